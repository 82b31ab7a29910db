// Tap accumulator

module tap_accum
  import fireworm_pkg::*;
(
  input  logic                   test_mode,

  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   flush,

  input  logic                   a_valid,
  input  logic                   a_frame_start,
  input  logic [PIXEL_WIDTH-1:0] a_pixel,
  input  logic                   a_first,
  input  logic                   a_last,
  input  logic                   a_penult,
  input  logic                   a_cm,
  input  logic                   a_res,
  input  logic                   a_odd,
  input  logic                   a_chip,
  input  logic [15:0]            a_taps,
  input  logic [STAMP_WIDTH-1:0] a_stamp,

  output logic                   t_valid,
  output logic                   t_frame_start,
  output logic [PIXEL_WIDTH-1:0] t_pixel,
  output logic                   t_first,
  output logic                   t_last,
  output logic                   t_penult,
  output logic                   t_cm,
  output logic                   t_res,
  output logic                   t_odd,
  output logic                   t_chip,
  output logic [15:0]            t_taps,
  output logic [STAMP_WIDTH-1:0] t_stamp,
  output logic [63:0]            t_sum,
  output logic                   fs_busy_accum,

  input  logic                   bist_clk,
  input  logic                   bist_port_en,
  // Bits 11:10 belong to the region memories
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MACROS-1:0]      bist_men,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_wdata,
  input  logic                   bist_odd,
  input  logic                   ftest_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MACROS-1:0]      ftest_men,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ftest_wen,
  input  logic                   ftest_ren,
  input  logic [8:0]             ftest_addr,
  input  logic                   ftest_wdata,
  output logic [4:0]             bist_pair_ones,
  output logic [4:0]             bist_pair_zeros
);

  localparam int STAGES = 4;

  typedef struct packed {
    logic [PIXEL_WIDTH-1:0] pixel;
    logic                   first;
    logic                   last;
    logic                   penult;
    logic                   cm;
    logic                   res;
    logic                   odd;
    logic                   chip;
    logic [15:0]            taps;
    logic [STAMP_WIDTH-1:0] stamp;
    logic [4:0]             pair;
  } beat_t;

  logic            local_reset_n;
  logic [9:0]      next_bank;
  logic [8:0]      next_address;
  logic            pixel_zero;
  logic            accept;
  logic [9:0]      beat_bank;
  logic [8:0]      beat_address;
  logic [9:0]      read_request;
  beat_t           beat;
  beat_t           stage_q [1:STAGES];
  logic [STAGES:1] valid_q;
  logic [STAGES:1] token_q;
  logic [15:0]     add_taps;
  logic            add_first;
  logic [63:0]     sum_bus [5];

  // Release one edge after the core reset
  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(local_reset_n)
  );

  assign accept = a_valid & ~flush;

  // Count the bank and address of the next beat instead of dividing the pixel by ten,
  // because a divider would not fit in front of the address registers. Beats come
  // in raster order, and the count restarts at every pixel 0.
  assign pixel_zero = (a_pixel == '0);
  assign beat_bank = pixel_zero ? 10'd1 : next_bank;
  assign beat_address = pixel_zero ? 9'd0 : next_address;

  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      next_bank <= 10'd1;
      next_address <= '0;
    end else if (accept) begin
      next_bank <= {beat_bank[8:0], beat_bank[9]};
      next_address <= beat_address + {8'd0, beat_bank[9]};
    end
  end

  assign read_request = beat_bank & {10{accept}};

  // Gather the fields that travel with the beat
  always_comb begin
    beat.pixel = a_pixel;
    beat.first = a_first;
    beat.last = a_last;
    beat.penult = a_penult;
    beat.cm = a_cm;
    beat.res = a_res;
    beat.odd = a_odd;
    beat.chip = a_chip;
    beat.taps = a_taps;
    beat.stamp = a_stamp;
    for (int pair = 0; pair < 5; pair++) begin
      beat.pair[pair] = beat_bank[2*pair] | beat_bank[2*pair+1];
    end
  end

  // Step the valid bits and the frame-start token
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      valid_q <= '0;
      token_q <= '0;
    end else if (flush) begin
      valid_q <= '0;
      token_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], a_valid};
      token_q <= {token_q[STAGES-1:1], a_valid & a_frame_start};
    end
  end

  // Step the beat fields
  always_ff @(posedge clk) begin
    stage_q[1] <= beat;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_q[stage] <= stage_q[stage-1];
    end
  end

  // Zero the counts between beats so that a BIST read passes the adder unchanged
  assign add_taps = valid_q[STAGES-1] ? stage_q[STAGES-1].taps : 16'd0;
  assign add_first = valid_q[STAGES-1] & stage_q[STAGES-1].first;

  tap_pair u_pair0 (
    .test_mode   (test_mode),
    .clk         (clk),
    .reset_n     (reset_n),
    .flush       (flush),
    .read_even   (read_request[0]),
    .read_odd    (read_request[1]),
    .read_address(beat_address),
    .add_taps    (add_taps),
    .add_first   (add_first),
    .sum_select  (stage_q[STAGES].pair[0]),
    .sum_in      ('0),
    .sum_out     (sum_bus[0]),
    .sum_ones    (bist_pair_ones[0]),
    .sum_zeros   (bist_pair_zeros[0]),
    .bist_clk    (bist_clk),
    .bist_port_en(bist_port_en),
    .bist_men    (bist_men[1:0]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_odd    (bist_odd),
    .ftest_en    (ftest_en),
    .ftest_men   (ftest_men[1:0]),
    .ftest_wen   (ftest_wen),
    .ftest_ren   (ftest_ren),
    .ftest_addr  (ftest_addr),
    .ftest_wdata (ftest_wdata)
  );

  tap_pair u_pair1 (
    .test_mode   (test_mode),
    .clk         (clk),
    .reset_n     (reset_n),
    .flush       (flush),
    .read_even   (read_request[2]),
    .read_odd    (read_request[3]),
    .read_address(beat_address),
    .add_taps    (add_taps),
    .add_first   (add_first),
    .sum_select  (stage_q[STAGES].pair[1]),
    .sum_in      (sum_bus[0]),
    .sum_out     (sum_bus[1]),
    .sum_ones    (bist_pair_ones[1]),
    .sum_zeros   (bist_pair_zeros[1]),
    .bist_clk    (bist_clk),
    .bist_port_en(bist_port_en),
    .bist_men    (bist_men[3:2]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_odd    (bist_odd),
    .ftest_en    (ftest_en),
    .ftest_men   (ftest_men[3:2]),
    .ftest_wen   (ftest_wen),
    .ftest_ren   (ftest_ren),
    .ftest_addr  (ftest_addr),
    .ftest_wdata (ftest_wdata)
  );

  tap_pair u_pair2 (
    .test_mode   (test_mode),
    .clk         (clk),
    .reset_n     (reset_n),
    .flush       (flush),
    .read_even   (read_request[4]),
    .read_odd    (read_request[5]),
    .read_address(beat_address),
    .add_taps    (add_taps),
    .add_first   (add_first),
    .sum_select  (stage_q[STAGES].pair[2]),
    .sum_in      (sum_bus[3]),
    .sum_out     (sum_bus[2]),
    .sum_ones    (bist_pair_ones[2]),
    .sum_zeros   (bist_pair_zeros[2]),
    .bist_clk    (bist_clk),
    .bist_port_en(bist_port_en),
    .bist_men    (bist_men[5:4]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_odd    (bist_odd),
    .ftest_en    (ftest_en),
    .ftest_men   (ftest_men[5:4]),
    .ftest_wen   (ftest_wen),
    .ftest_ren   (ftest_ren),
    .ftest_addr  (ftest_addr),
    .ftest_wdata (ftest_wdata)
  );

  tap_pair u_pair3 (
    .test_mode   (test_mode),
    .clk         (clk),
    .reset_n     (reset_n),
    .flush       (flush),
    .read_even   (read_request[6]),
    .read_odd    (read_request[7]),
    .read_address(beat_address),
    .add_taps    (add_taps),
    .add_first   (add_first),
    .sum_select  (stage_q[STAGES].pair[3]),
    .sum_in      (sum_bus[4]),
    .sum_out     (sum_bus[3]),
    .sum_ones    (bist_pair_ones[3]),
    .sum_zeros   (bist_pair_zeros[3]),
    .bist_clk    (bist_clk),
    .bist_port_en(bist_port_en),
    .bist_men    (bist_men[7:6]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_odd    (bist_odd),
    .ftest_en    (ftest_en),
    .ftest_men   (ftest_men[7:6]),
    .ftest_wen   (ftest_wen),
    .ftest_ren   (ftest_ren),
    .ftest_addr  (ftest_addr),
    .ftest_wdata (ftest_wdata)
  );

  tap_pair u_pair4 (
    .test_mode   (test_mode),
    .clk         (clk),
    .reset_n     (reset_n),
    .flush       (flush),
    .read_even   (read_request[8]),
    .read_odd    (read_request[9]),
    .read_address(beat_address),
    .add_taps    (add_taps),
    .add_first   (add_first),
    .sum_select  (stage_q[STAGES].pair[4]),
    .sum_in      ('0),
    .sum_out     (sum_bus[4]),
    .sum_ones    (bist_pair_ones[4]),
    .sum_zeros   (bist_pair_zeros[4]),
    .bist_clk    (bist_clk),
    .bist_port_en(bist_port_en),
    .bist_men    (bist_men[9:8]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_odd    (bist_odd),
    .ftest_en    (ftest_en),
    .ftest_men   (ftest_men[9:8]),
    .ftest_wen   (ftest_wen),
    .ftest_ren   (ftest_ren),
    .ftest_addr  (ftest_addr),
    .ftest_wdata (ftest_wdata)
  );

  // Join the two halves of the sum chain beside the estimator. Each pair ORs
  // its sum into the bus on its own beats, from pair 0 north to pair 1 and from
  // pair 4 south to pair 2, so one bus runs along the column at any height.
  // t_sum has no register after this OR, so the estimator registers it before
  // any logic.
  assign t_sum = sum_bus[1] | sum_bus[2];

  assign t_valid = valid_q[STAGES];
  assign t_frame_start = token_q[STAGES];
  assign t_pixel = stage_q[STAGES].pixel;
  assign t_first = stage_q[STAGES].first;
  assign t_last = stage_q[STAGES].last;
  assign t_penult = stage_q[STAGES].penult;
  assign t_cm = stage_q[STAGES].cm;
  assign t_res = stage_q[STAGES].res;
  assign t_odd = stage_q[STAGES].odd;
  assign t_chip = stage_q[STAGES].chip;
  assign t_taps = stage_q[STAGES].taps;
  assign t_stamp = stage_q[STAGES].stamp;

  // Register the frame-start flag beside the unit
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      fs_busy_accum <= 1'b0;
    end else begin
      fs_busy_accum <= |token_q;
    end
  end

endmodule
