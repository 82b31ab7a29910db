// Demodulator against a mutant

module demod_miter
  import fireworm_pkg::*;
(
  input logic                   clk,
  input logic                   reset_n,
  input logic                   flush,
  input logic                   in_valid,
  input logic                   in_frame_start,
  input logic [PIXEL_WIDTH-1:0] in_pixel,
  input logic                   in_first,
  input logic                   in_last,
  input logic                   in_penult,
  input logic                   in_cm,
  input logic                   in_res,
  input logic                   in_odd,
  input logic                   in_chip,
  input logic [15:0]            in_taps,
  input logic [STAMP_WIDTH-1:0] in_stamp
);

  localparam int FIELDS = 1 + PIXEL_WIDTH + 7 + 16 + STAMP_WIDTH;

  logic              reference_valid;
  logic              mutant_valid;
  logic [FIELDS-1:0] reference_fields;
  logic [FIELDS-1:0] mutant_fields;
  logic              reference_busy;
  logic              mutant_busy;

  demod u_reference (
    .test_mode     (1'b0),
    .clk           (clk),
    .reset_n       (reset_n),
    .flush         (flush),
    .in_valid      (in_valid),
    .in_frame_start(in_frame_start),
    .in_pixel      (in_pixel),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_penult     (in_penult),
    .in_cm         (in_cm),
    .in_res        (in_res),
    .in_odd        (in_odd),
    .in_chip       (in_chip),
    .in_taps       (in_taps),
    .in_stamp      (in_stamp),
    .a_valid       (reference_valid),
    .a_frame_start (reference_fields[FIELDS-1]),
    .a_pixel       (reference_fields[FIELDS-2 -: PIXEL_WIDTH]),
    .a_first       (reference_fields[30]),
    .a_last        (reference_fields[29]),
    .a_penult      (reference_fields[28]),
    .a_cm          (reference_fields[27]),
    .a_res         (reference_fields[26]),
    .a_odd         (reference_fields[25]),
    .a_chip        (reference_fields[24]),
    .a_taps        (reference_fields[23:8]),
    .a_stamp       (reference_fields[7:0]),
    .fs_busy_demod (reference_busy)
  );

  `MUTANT u_mutant (
    .test_mode     (1'b0),
    .clk           (clk),
    .reset_n       (reset_n),
    .flush         (flush),
    .in_valid      (in_valid),
    .in_frame_start(in_frame_start),
    .in_pixel      (in_pixel),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_penult     (in_penult),
    .in_cm         (in_cm),
    .in_res        (in_res),
    .in_odd        (in_odd),
    .in_chip       (in_chip),
    .in_taps       (in_taps),
    .in_stamp      (in_stamp),
    .a_valid       (mutant_valid),
    .a_frame_start (mutant_fields[FIELDS-1]),
    .a_pixel       (mutant_fields[FIELDS-2 -: PIXEL_WIDTH]),
    .a_first       (mutant_fields[30]),
    .a_last        (mutant_fields[29]),
    .a_penult      (mutant_fields[28]),
    .a_cm          (mutant_fields[27]),
    .a_res         (mutant_fields[26]),
    .a_odd         (mutant_fields[25]),
    .a_chip        (mutant_fields[24]),
    .a_taps        (mutant_fields[23:8]),
    .a_stamp       (mutant_fields[7:0]),
    .fs_busy_demod (mutant_busy)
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

  // Compare the stream, its fields only under a_valid
  always_comb begin
    if (reset_seen) begin
      valid_same: assert (reference_valid == mutant_valid);
      if (reference_valid) begin
        fields_same: assert (reference_fields == mutant_fields);
      end
    end
  end

  // Show that the two do differ at the unit's outputs
  always_comb begin
    outputs_differ: cover (reset_seen && reference_fields != mutant_fields);
  end

endmodule
