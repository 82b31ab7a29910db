// Tap demodulator

module demod
  import fireworm_pkg::*;
(
  input  logic                   test_mode,

  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   flush,

  input  logic                   in_valid,
  input  logic                   in_frame_start,
  input  logic [PIXEL_WIDTH-1:0] in_pixel,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic                   in_penult,
  input  logic                   in_cm,
  input  logic                   in_res,
  input  logic                   in_odd,
  input  logic                   in_chip,
  input  logic [15:0]            in_taps,
  input  logic [STAMP_WIDTH-1:0] in_stamp,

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
  output logic                   fs_busy_demod
);

  logic local_reset_n;

  // Release one edge after the core reset
  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(local_reset_n)
  );

  // Register valid and frame start
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      a_valid <= 1'b0;
      a_frame_start <= 1'b0;
    end else begin
      a_valid <= in_valid && !flush;
      a_frame_start <= in_valid && in_frame_start && !flush;
    end
  end

  // Swap tap 0 with 2 and tap 1 with 3 on a set chip
  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_pixel <= in_pixel;
      a_first <= in_first;
      a_last <= in_last;
      a_penult <= in_penult;
      a_cm <= in_cm;
      a_res <= in_res;
      a_odd <= in_odd;
      a_chip <= in_chip;
      a_taps <= in_chip ? {in_taps[7:0], in_taps[15:8]} : in_taps;
      a_stamp <= in_stamp;
    end
  end

  // Register the frame-start flag beside the unit
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      fs_busy_demod <= 1'b0;
    end else begin
      fs_busy_demod <= a_frame_start;
    end
  end

endmodule
