// PN code generator

module code_gen
  import fireworm_pkg::*;
(
  input  logic                   test_mode,

  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   flush,

  input  logic                   in_valid,
  input  logic                   in_frame,
  input  logic [15:0]            in_data,
  input  logic [STAMP_WIDTH-1:0] in_stamp,

  input  logic [11:0]            subframes,
  input  logic [15:0]            lfsr_seed,

  output logic                   a_valid,
  output logic                   a_frame_start,
  output logic [PIXEL_WIDTH-1:0] a_pixel,
  output logic                   a_first,
  output logic                   a_last,
  output logic                   a_penult,
  output logic                   a_cm,
  output logic                   a_res,
  output logic                   a_odd,
  output logic                   a_chip,
  output logic [15:0]            a_taps,
  output logic [STAMP_WIDTH-1:0] a_stamp,
  output logic                   fs_busy_code
);

  logic                   local_reset_n;
  logic                   active;
  logic [PIXEL_WIDTH-1:0] pixel;
  logic [11:0]            subframes_left;
  logic                   first_subframe;
  logic                   odd_subframe;
  logic                   even_count;
  logic [15:0]            lfsr;

  logic                   start;
  logic                   accept;
  logic                   subframe_end;
  logic                   last_subframe;
  logic                   penult_subframe;
  logic [11:0]            subframe_count;
  logic [15:0]            seed;
  logic [15:0]            lfsr_next;

  // Release one edge after the core reset
  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(local_reset_n)
  );

  // Decode the beat
  assign start = in_valid && in_frame;
  assign accept = in_valid && (in_frame || active);
  assign subframe_end = pixel == PIXEL_WIDTH'(PIXELS - 1);
  assign last_subframe = subframes_left == 12'd0;
  assign penult_subframe = subframes_left == 12'd1;

  // Apply the setting floors
  assign subframe_count = (subframes < 12'd3) ? 12'd3 : subframes;
  assign seed = (lfsr_seed == 16'd0) ? 16'hFFFF : lfsr_seed;

  // Step the Fibonacci LFSR
  assign lfsr_next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  // Track pixel and subframe
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      active <= 1'b0;
      pixel <= '0;
      subframes_left <= '0;
      first_subframe <= 1'b0;
      odd_subframe <= 1'b0;
      lfsr <= 16'hFFFF;
    end else if (flush) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      pixel <= PIXEL_WIDTH'(1);
      subframes_left <= subframe_count - 12'd1;
      first_subframe <= 1'b1;
      odd_subframe <= 1'b0;
      lfsr <= seed;
    end else if (accept) begin
      if (subframe_end) begin
        pixel <= '0;
        subframes_left <= subframes_left - 12'd1;
        first_subframe <= 1'b0;
        odd_subframe <= !odd_subframe;
        lfsr <= lfsr_next;
        if (last_subframe) begin
          active <= 1'b0;
        end
      end else begin
        pixel <= pixel + PIXEL_WIDTH'(1);
      end
    end
  end

  // Keep the subframe parity for the residual window
  always_ff @(posedge clk) begin
    if (start) begin
      even_count <= !subframe_count[0];
    end
  end

  // Register valid and frame start
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      a_valid <= 1'b0;
      a_frame_start <= 1'b0;
    end else begin
      a_valid <= accept && !flush;
      a_frame_start <= start && !flush;
    end
  end

  // Tag the beat
  // Fields hold between beats to keep the broadcast to the tap banks quiet.
  always_ff @(posedge clk) begin
    if (accept) begin
      a_taps <= in_data;
      a_stamp <= in_stamp;
      if (start) begin
        a_pixel <= '0;
        a_first <= 1'b1;
        a_last <= 1'b0;
        a_penult <= 1'b0;
        a_cm <= 1'b1;
        a_res <= 1'b1;
        a_odd <= 1'b0;
        a_chip <= seed[15];
      end else begin
        a_pixel <= pixel;
        a_first <= first_subframe;
        a_last <= last_subframe;
        a_penult <= penult_subframe;
        a_cm <= !last_subframe;
        a_res <= !last_subframe && !(penult_subframe && even_count);
        a_odd <= odd_subframe;
        a_chip <= lfsr[15];
      end
    end
  end

  // Register the frame-start flag beside the unit
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      fs_busy_code <= 1'b0;
    end else begin
      fs_busy_code <= a_frame_start;
    end
  end

endmodule
