// Demodulator reset against a mutant

module demod_reset_miter
  import fireworm_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   flush,
  input logic                   in_valid,
  input logic                   in_frame,
  input logic [15:0]            in_data,
  input logic [STAMP_WIDTH-1:0] in_stamp,
  input logic [11:0]            subframes,
  input logic [15:0]            lfsr_seed,
  input logic                   soft_reset_next
);

  localparam int FIELDS = PIXEL_WIDTH + 7 + 16 + STAMP_WIDTH;

  logic                   staging_reset_n;
  logic                   core_reset_n;
  logic                   core_soft_reset;

  logic                   code_valid;
  logic                   code_frame_start;
  logic [PIXEL_WIDTH-1:0] code_pixel;
  logic                   code_first;
  logic                   code_last;
  logic                   code_penult;
  logic                   code_cm;
  logic                   code_res;
  logic                   code_odd;
  logic                   code_chip;
  logic [15:0]            code_taps;
  logic [STAMP_WIDTH-1:0] code_stamp;
  logic                   code_busy;

  logic                   reference_valid;
  logic                   mutant_valid;
  logic                   reference_frame_start;
  logic                   mutant_frame_start;
  logic [FIELDS-1:0]      reference_fields;
  logic [FIELDS-1:0]      mutant_fields;
  logic                   reference_busy;
  logic                   mutant_busy;

  // Release the resets as the core does outside test_mode
  sync_2ff u_staging_reset_sync (
    .clk    (clk),
    .reset_n(rst_n),
    .d      (1'b1),
    .q      (staging_reset_n)
  );

  sync_2ff u_core_reset_sync (
    .clk    (clk),
    .reset_n(rst_n & ~core_soft_reset),
    .d      (1'b1),
    .q      (core_reset_n)
  );

  // Model core_soft_reset in staging
  // A copy into staging, which alone changes it, waits while a frame start is
  // at the code generator's input or output.
  always_ff @(posedge clk or negedge staging_reset_n) begin
    if (!staging_reset_n) begin
      core_soft_reset <= 1'b0;
    end else if (!code_frame_start && !(in_valid && in_frame)) begin
      core_soft_reset <= soft_reset_next;
    end else begin
      core_soft_reset <= core_soft_reset;
    end
  end

  code_gen u_code_gen (
    .test_mode    (1'b0),
    .clk          (clk),
    .reset_n      (core_reset_n),
    .flush        (flush),
    .in_valid     (in_valid),
    .in_frame     (in_frame),
    .in_data      (in_data),
    .in_stamp     (in_stamp),
    .subframes    (subframes),
    .lfsr_seed    (lfsr_seed),
    .a_valid      (code_valid),
    .a_frame_start(code_frame_start),
    .a_pixel      (code_pixel),
    .a_first      (code_first),
    .a_last       (code_last),
    .a_penult     (code_penult),
    .a_cm         (code_cm),
    .a_res        (code_res),
    .a_odd        (code_odd),
    .a_chip       (code_chip),
    .a_taps       (code_taps),
    .a_stamp      (code_stamp),
    .fs_busy_code (code_busy)
  );

  demod u_reference (
    .test_mode     (1'b0),
    .clk           (clk),
    .reset_n       (core_reset_n),
    .flush         (flush),
    .in_valid      (code_valid),
    .in_frame_start(code_frame_start),
    .in_pixel      (code_pixel),
    .in_first      (code_first),
    .in_last       (code_last),
    .in_penult     (code_penult),
    .in_cm         (code_cm),
    .in_res        (code_res),
    .in_odd        (code_odd),
    .in_chip       (code_chip),
    .in_taps       (code_taps),
    .in_stamp      (code_stamp),
    .a_valid       (reference_valid),
    .a_frame_start (reference_frame_start),
    .a_pixel       (reference_fields[FIELDS-1 -: PIXEL_WIDTH]),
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
    .reset_n       (core_reset_n),
    .flush         (flush),
    .in_valid      (code_valid),
    .in_frame_start(code_frame_start),
    .in_pixel      (code_pixel),
    .in_first      (code_first),
    .in_last       (code_last),
    .in_penult     (code_penult),
    .in_cm         (code_cm),
    .in_res        (code_res),
    .in_odd        (code_odd),
    .in_chip       (code_chip),
    .in_taps       (code_taps),
    .in_stamp      (code_stamp),
    .a_valid       (mutant_valid),
    .a_frame_start (mutant_frame_start),
    .a_pixel       (mutant_fields[FIELDS-1 -: PIXEL_WIDTH]),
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

  // Judge nothing before the first power-on reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Compare the stream, and the frame-start flag wherever staging can copy
  // A frame-start flag only holds the copy into staging, which rst_n resets.
  always_comb begin
    if (reset_seen) begin
      valid_same: assert (reference_valid == mutant_valid);
      if (staging_reset_n) begin
        frame_start_same: assert (reference_frame_start == mutant_frame_start);
        busy_same: assert (reference_busy == mutant_busy);
      end
      if (reference_valid) begin
        fields_same: assert (reference_fields == mutant_fields);
      end
    end
  end

  // Show that the two do differ at the unit's outputs
  always_comb begin
    frame_start_differs: cover (reset_seen && reference_frame_start != mutant_frame_start);
  end

endmodule
