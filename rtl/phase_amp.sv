// Phase and amplitude unit

module phase_amp
  import fireworm_pkg::*;
#(
  parameter int ITERATIONS = CORDIC_ITERATIONS
) (
  input  logic                   test_mode,

  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   flush,

  input  logic                   b_valid,
  input  logic                   b_frame_first,
  input  logic [STAMP_WIDTH-1:0] b_stamp,
  input  logic [63:0]            b_y,
  input  logic                   b_load,

  input  logic [11:0]            phase_offset,
  input  logic [11:0]            depth_gain,

  output logic                   c_valid,
  output logic                   c_frame_first,
  output logic [STAMP_WIDTH-1:0] c_stamp,
  output logic [11:0]            c_depth,
  output logic [7:0]             c_logamp,
  output logic                   fs_busy_phase
);

  // Stage 0 rotates into the right half plane, stages 1 to CORDIC_STAGES
  // iterate two at a time, and the last stage calibrates and takes the log.
  localparam int CORDIC_STAGES = (ITERATIONS + 1) / 2;
  localparam int LATENCY = CORDIC_STAGES + 2;

  logic                     local_reset_n;
  logic [LATENCY-1:0]       valid_pipe;
  logic [LATENCY-1:0]       frame_first_pipe;
  logic [STAMP_WIDTH-1:0]   stamp_pipe [LATENCY];
  logic [CORDIC_STAGES:0]   token_pipe;

  logic [11:0]              offset_negated;
  logic [11:0]              pending_gain;
  logic [11:0]              active_gain;

  logic signed [21:0]       x_pipe [CORDIC_STAGES + 1];
  logic signed [21:0]       y_pipe [CORDIC_STAGES + 1];
  logic [19:0]              z_pipe [CORDIC_STAGES + 1];

  // Release one edge after the core reset
  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(local_reset_n)
  );

  // Carry valid, frame marker and token down the pipeline
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      valid_pipe <= '0;
      token_pipe <= '0;
    end else if (flush) begin
      valid_pipe <= '0;
      token_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], b_valid};
      token_pipe <= {token_pipe[CORDIC_STAGES-1:0], b_load};
    end
  end

  always_ff @(posedge clk) begin
    frame_first_pipe <= {frame_first_pipe[LATENCY-2:0], b_frame_first};
    stamp_pipe[0] <= b_stamp;
    for (int stage = 1; stage < LATENCY; stage++) begin
      stamp_pipe[stage] <= stamp_pipe[stage - 1];
    end
  end

  // Register the frame-start flag beside the unit
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      fs_busy_phase <= 1'b0;
    end else begin
      fs_busy_phase <= b_load || (|token_pipe);
    end
  end

  // Load the settings with the token
  // The offset is used in stage 0, so it changes as b_load arrives. The gain
  // is used in the last stage and waits there for the token, so beats still
  // ahead of the token keep the old gain.
  always_ff @(posedge clk) begin
    if (b_load && !flush) begin
      offset_negated <= -phase_offset;
      pending_gain <= depth_gain;
    end
    if (token_pipe[CORDIC_STAGES] && !flush) begin
      active_gain <= pending_gain;
    end
  end

  // Form I and Q
  logic signed [16:0] in_phase;
  logic signed [16:0] quadrature;
  logic signed [21:0] in_phase_scaled;
  logic signed [21:0] quadrature_scaled;

  assign in_phase = $signed({1'b0, b_y[15:0]}) - $signed({1'b0, b_y[47:32]});
  assign quadrature = $signed({1'b0, b_y[31:16]}) - $signed({1'b0, b_y[63:48]});
  assign in_phase_scaled = {{3{in_phase[16]}}, in_phase, 2'b00};
  assign quadrature_scaled = {{3{quadrature[16]}}, quadrature, 2'b00};

  // Rotate by half a turn when I is negative
  // Z starts at 128 - 256 phase_offset on top of the half turn. Z only adds
  // constants modulo 2^20, so Z[19:8] ends as the offset-corrected phase
  // rounded to 12 bits, and no adder is needed after the last iteration.
  always_ff @(posedge clk) begin
    z_pipe[0] <= {offset_negated ^ {in_phase[16], 11'd0}, 8'h80};
    if (in_phase[16]) begin
      x_pipe[0] <= -in_phase_scaled;
      y_pipe[0] <= -quadrature_scaled;
    end else begin
      x_pipe[0] <= in_phase_scaled;
      y_pipe[0] <= quadrature_scaled;
    end
  end

  // Iterate two at a time
  for (genvar stage = 0; stage < CORDIC_STAGES; stage++) begin : g_cordic
    localparam int FIRST = 2 * stage;
    localparam int COUNT = (ITERATIONS - FIRST > 1) ? 2 : 1;

    cordic_stage #(
      .FIRST_ITERATION(FIRST),
      .ITERATIONS     (COUNT)
    ) u_stage (
      .clk  (clk),
      .x_in (x_pipe[stage]),
      .y_in (y_pipe[stage]),
      .z_in (z_pipe[stage]),
      .x_out(x_pipe[stage + 1]),
      .y_out(y_pipe[stage + 1]),
      .z_out(z_pipe[stage + 1])
    );
  end

  // Find the leading one of the magnitude
  logic [21:0] magnitude;
  logic [24:0] magnitude_padded;
  logic [4:0]  exponent;
  logic [2:0]  fraction;

  assign magnitude = x_pipe[CORDIC_STAGES];
  assign magnitude_padded = {magnitude, 3'b000};

  always_comb begin
    exponent = '0;
    for (int position = 1; position < 22; position++) begin
      if (magnitude[position]) begin
        exponent = 5'(position);
      end
    end
  end

  assign fraction = magnitude_padded[exponent +: 3];

  // Scale and clamp the depth
  logic [11:0] difference;
  logic [12:0] depth_scaled;

  assign difference = z_pipe[CORDIC_STAGES][19:8];
  assign depth_scaled = 13'((24'(difference) * 24'(active_gain)) >> 11);

  always_ff @(posedge clk) begin
    c_depth <= depth_scaled[12] ? 12'hFFF : depth_scaled[11:0];
    c_logamp <= {exponent, fraction};
  end

  assign c_valid = valid_pipe[LATENCY-1];
  assign c_frame_first = frame_first_pipe[LATENCY-1];
  assign c_stamp = stamp_pipe[LATENCY-1];

endmodule
