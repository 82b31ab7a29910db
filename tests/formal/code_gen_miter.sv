// Code generator against a mutant

module code_gen_miter
  import fireworm_pkg::*;
#(
  parameter bit INVARIANTS = 1'b1
) (
  input logic                   clk,
  input logic                   reset_n,
  input logic                   flush,
  input logic                   in_valid,
  input logic                   in_frame,
  input logic [15:0]            in_data,
  input logic [STAMP_WIDTH-1:0] in_stamp,
  input logic [11:0]            subframes,
  input logic [15:0]            lfsr_seed
);

  // The link sends at most one beat per 10 ns and the input FIFO and its
  // capture register hold 9, so the core, reading one beat per 8.51 ns, sees
  // at most 67 beats back to back. The limit leaves a margin over that.
  localparam int RUN_LIMIT = 100;

  localparam int FIELDS = PIXEL_WIDTH + 6 + 16 + STAMP_WIDTH;

  logic                   reference_valid;
  logic                   mutant_valid;
  logic                   reference_frame_start;
  logic                   mutant_frame_start;
  logic [PIXEL_WIDTH-1:0] reference_pixel;
  logic [FIELDS-1:0]      reference_fields;
  logic [FIELDS-1:0]      mutant_fields;
  logic                   reference_penult;
  logic                   mutant_penult;
  logic                   reference_busy;
  logic                   mutant_busy;

  assign reference_pixel = reference_fields[FIELDS-1 -: PIXEL_WIDTH];

  code_gen u_reference (
    .test_mode    (1'b0),
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_frame     (in_frame),
    .in_data      (in_data),
    .in_stamp     (in_stamp),
    .subframes    (subframes),
    .lfsr_seed    (lfsr_seed),
    .a_valid      (reference_valid),
    .a_frame_start(reference_frame_start),
    .a_pixel      (reference_fields[FIELDS-1 -: PIXEL_WIDTH]),
    .a_first      (reference_fields[29]),
    .a_last       (reference_fields[28]),
    .a_penult     (reference_penult),
    .a_cm         (reference_fields[27]),
    .a_res        (reference_fields[26]),
    .a_odd        (reference_fields[25]),
    .a_chip       (reference_fields[24]),
    .a_taps       (reference_fields[23:8]),
    .a_stamp      (reference_fields[7:0]),
    .fs_busy_code (reference_busy)
  );

  `MUTANT u_mutant (
    .test_mode    (1'b0),
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_frame     (in_frame),
    .in_data      (in_data),
    .in_stamp     (in_stamp),
    .subframes    (subframes),
    .lfsr_seed    (lfsr_seed),
    .a_valid      (mutant_valid),
    .a_frame_start(mutant_frame_start),
    .a_pixel      (mutant_fields[FIELDS-1 -: PIXEL_WIDTH]),
    .a_first      (mutant_fields[29]),
    .a_last       (mutant_fields[28]),
    .a_penult     (mutant_penult),
    .a_cm         (mutant_fields[27]),
    .a_res        (mutant_fields[26]),
    .a_odd        (mutant_fields[25]),
    .a_chip       (mutant_fields[24]),
    .a_taps       (mutant_fields[23:8]),
    .a_stamp      (mutant_fields[7:0]),
    .fs_busy_code (mutant_busy)
  );

  // Judge nothing before the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Bound the beats back to back, as the clock rates do
  logic [7:0] run_length = '0;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      run_length <= run_length + 8'd1;
    end else begin
      run_length <= '0;
    end
  end

  always_comb begin
    rate_limit: assume (!in_valid || run_length < 8'(RUN_LIMIT));
  end

  // Track whether the mutant has sampled the subframe state since it last changed
  logic boundary;
  logic idle_seen;

  assign boundary = !flush && (u_mutant.start || (u_mutant.accept && u_mutant.subframe_end));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_seen <= 1'b0;
    end else if (!u_mutant.accept) begin
      idle_seen <= 1'b1;
    end else if (boundary) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= idle_seen;
    end
  end

  // Check the invariants that make the proof inductive
  // Both copies share their subframe state, the mutant's a_penult follows it
  // after an idle cycle, and without one the pixel count stays within the run.
  always_comb begin
    if (INVARIANTS && reset_seen) begin
      state_same: assert (u_reference.active == u_mutant.active &&
                          u_reference.pixel == u_mutant.pixel &&
                          u_reference.subframes_left == u_mutant.subframes_left &&
                          u_reference.first_subframe == u_mutant.first_subframe &&
                          u_reference.odd_subframe == u_mutant.odd_subframe &&
                          u_reference.lfsr == u_mutant.lfsr);
      parity_same: assert (!u_reference.active || u_reference.even_count == u_mutant.even_count);
      penult_follows: assert (!idle_seen || u_mutant.a_penult == u_mutant.penult_subframe);
      pixel_within_run: assert (idle_seen || 8'(u_mutant.pixel) <= run_length);
      pixel_short: assert (idle_seen || u_mutant.pixel < PIXEL_WIDTH'(256));
    end
  end

  // Compare every output, a_penult from pixel RUN_LIMIT of a subframe on
  always_comb begin
    if (reset_seen) begin
      valid_same: assert (reference_valid == mutant_valid);
      frame_start_same: assert (reference_frame_start == mutant_frame_start);
      if (reference_valid) begin
        fields_same: assert (reference_fields == mutant_fields);
        if (reference_pixel >= PIXEL_WIDTH'(RUN_LIMIT)) begin
          penult_same: assert (reference_penult == mutant_penult);
        end
      end
    end
  end

  // Show that the two do differ at the unit's outputs
  always_comb begin
    penult_differs: cover (reset_seen && reference_valid && reference_penult != mutant_penult);
  end

endmodule
