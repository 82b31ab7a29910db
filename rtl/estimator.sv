// Region estimator

module estimator
  import fireworm_pkg::*;
(
  input  logic                   test_mode,

  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   flush,

  input  logic                   t_valid,
  input  logic                   t_frame_start,
  input  logic [PIXEL_WIDTH-1:0] t_pixel,
  input  logic                   t_first,
  input  logic                   t_last,
  input  logic                   t_penult,
  input  logic                   t_cm,
  input  logic                   t_res,
  input  logic                   t_odd,
  input  logic [15:0]            t_taps,
  input  logic [STAMP_WIDTH-1:0] t_stamp,
  input  logic [63:0]            t_sum,

  input  logic [15:0]            ambient_gain,
  input  logic [1:0]             foreign_shift,
  input  logic [11:0]            tap_weight0,
  input  logic [11:0]            tap_weight1,
  input  logic [11:0]            tap_weight2,
  input  logic [11:0]            tap_weight3,

  output logic                   b_valid,
  output logic                   b_frame_first,
  output logic [STAMP_WIDTH-1:0] b_stamp,
  output logic [63:0]            b_y,
  output logic                   b_load,
  output logic                   fs_busy_est,

  input  logic                   bist_clk,
  input  logic                   bist_port_en,
  // Bits 9:0 belong to the tap banks, and address bit 8 only to them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MACROS-1:0]      bist_men,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]             bist_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   bist_wdata,
  input  logic                   ftest_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MACROS-1:0]      ftest_men,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ftest_wen,
  input  logic                   ftest_ren,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]             ftest_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ftest_wdata,
  output logic [31:0]            bist_cm_q,
  output logic [31:0]            bist_res_q
);

  localparam int CM_MACRO = 10;
  localparam int RES_MACRO = 11;
  localparam int STAGES = 4;
  localparam int RUNS_PER_ROW = COLUMNS / 8;
  localparam int LAST_RUN = PIXELS / 8 - 1;

  typedef struct packed {
    logic [3:0] column;
    logic [2:0] row;
    logic [6:0] base;
    logic [6:0] region;
  } run_t;

  localparam run_t FIRST_RUN = '{column: 4'd0, row: 3'd0, base: 7'd0, region: 7'd0};
  localparam run_t SECOND_RUN = '{column: 4'd1, row: 3'd0, base: 7'd0, region: 7'd1};

  // Step to the next run of eight pixels in raster order
  function automatic run_t next_run(run_t run);
    run_t result;
    result = run;
    if (run.column == 4'(RUNS_PER_ROW - 1)) begin
      result.column = 4'd0;
      result.row = run.row + 3'd1;
      if (run.row == 3'd7) begin
        if (run.base == 7'(REGIONS - RUNS_PER_ROW)) begin
          result.base = 7'd0;
        end else begin
          result.base = run.base + 7'(RUNS_PER_ROW);
        end
      end
      result.region = result.base;
    end else begin
      result.column = run.column + 4'd1;
      result.region = run.region + 7'd1;
    end
    return result;
  endfunction

  logic                   local_reset_n;
  logic                   region_reset_n;
  logic                   accept;
  logic [2:0]             slot;
  logic                   pixel_zero;
  logic                   last_run;
  logic                   run_start;
  logic                   run_end;
  logic                   first_write;
  logic                   prefetch;
  logic                   cm_read;
  logic                   res_read;
  logic [2:0]             current_row;
  logic [6:0]             current_region;
  run_t                   upcoming_run;

  logic [5:0]             cm_contribution;
  logic [6:0]             res_difference;
  logic [6:0]             res_contribution;
  logic [8:0]             cm_run_q;
  logic [8:0]             res_run_q;
  logic                   cm_write_q;
  logic                   res_write_q;
  logic                   write_first_q;

  logic                   cm_men_q;
  logic                   cm_ren_q;
  logic                   cm_wen_q;
  logic [7:0]             cm_address_q;
  logic [31:0]            cm_wdata_q;
  logic [31:0]            cm_dout;
  logic [31:0]            cm_capture_q;
  logic                   res_men_q;
  logic                   res_ren_q;
  logic                   res_wen_q;
  logic [7:0]             res_address_q;
  logic [31:0]            res_wdata_q;
  logic [31:0]            res_dout;
  logic [31:0]            res_capture_q;
  logic                   ftest_write;

  logic [2:0]             fetch_q;
  logic [15:0]            gain_q;
  logic [1:0]             shift_q;
  logic [15:0]            next_share;
  logic [15:0]            share_q;

  logic [STAGES:1]        send_q;
  logic [STAGES:1]        token_q;
  logic [STAGES:1]        frame_first_q;
  logic [STAMP_WIDTH-1:0] stamp_q [1:STAGES];
  logic [63:0]            sum_q;
  logic [11:0]            weight_setting [4];

  // Release one edge after the core reset
  // The region memories stand at the north end, away from the beat pipeline
  // in the east strip, so their registers and the run logic have a stage of
  // their own.
  reset_stage u_region_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(region_reset_n)
  );

  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(local_reset_n)
  );

  // Classify the incoming beat
  assign accept = t_valid & ~flush;
  assign slot = t_pixel[2:0];
  assign pixel_zero = (t_pixel == '0);
  assign last_run = (t_pixel[PIXEL_WIDTH-1:3] == 10'(LAST_RUN));
  assign run_start = accept & (slot == 3'd0);
  assign run_end = accept & (slot == 3'd7);
  assign first_write = t_first & (current_row == 3'd0);

  // Prefetch the next run's region at pixel 1 of a run in the last subframe, and of
  // the last run before it. The accumulating read uses pixel 3 and the write follows
  // pixel 7, so no two accesses meet on a port, even across that boundary.
  assign prefetch = accept & (slot == 3'd1) & ((t_last & ~last_run) | (t_penult & last_run));

  // Read the run's own region, except for a first write
  assign cm_read = accept & (slot == 3'd3) & t_cm & ~first_write;
  assign res_read = accept & (slot == 3'd3) & t_res & ~first_write;

  // Track the region of the current and the next run
  always_ff @(posedge clk or negedge region_reset_n) begin
    if (!region_reset_n) begin
      current_row <= FIRST_RUN.row;
      current_region <= FIRST_RUN.region;
      upcoming_run <= SECOND_RUN;
    end else if (run_start) begin
      if (pixel_zero) begin
        current_row <= FIRST_RUN.row;
        current_region <= FIRST_RUN.region;
        upcoming_run <= SECOND_RUN;
      end else begin
        current_row <= upcoming_run.row;
        current_region <= upcoming_run.region;
        upcoming_run <= next_run(upcoming_run);
      end
    end
  end

  // Add up the run in registers
  assign cm_contribution = 6'(t_taps[3:0]) + 6'(t_taps[7:4]) + 6'(t_taps[11:8]) + 6'(t_taps[15:12]);
  assign res_difference = 7'(t_taps[3:0]) + 7'(t_taps[7:4]) - 7'(t_taps[11:8]) - 7'(t_taps[15:12]);
  assign res_contribution = t_odd ? 7'd0 - res_difference : res_difference;

  always_ff @(posedge clk) begin
    if (accept) begin
      if (slot == 3'd0) begin
        cm_run_q <= 9'(cm_contribution);
        res_run_q <= {{2{res_contribution[6]}}, res_contribution};
      end else begin
        cm_run_q <= cm_run_q + 9'(cm_contribution);
        res_run_q <= res_run_q + {{2{res_contribution[6]}}, res_contribution};
      end
    end
  end

  // Write the run back one edge after its last pixel
  always_ff @(posedge clk or negedge region_reset_n) begin
    if (!region_reset_n) begin
      cm_write_q <= 1'b0;
      res_write_q <= 1'b0;
    end else begin
      cm_write_q <= run_end & t_cm;
      res_write_q <= run_end & t_res;
    end
  end

  always_ff @(posedge clk) begin
    if (run_end) begin
      write_first_q <= first_write;
    end
  end

  // Drive the region memory pins from registers, test values first
  assign ftest_write = ftest_en & ftest_wen;

  always_ff @(posedge clk or negedge region_reset_n) begin
    if (!region_reset_n) begin
      cm_men_q <= 1'b0;
      cm_ren_q <= 1'b0;
      cm_wen_q <= 1'b0;
      res_men_q <= 1'b0;
      res_ren_q <= 1'b0;
      res_wen_q <= 1'b0;
    end else if (ftest_en) begin
      cm_men_q <= ftest_men[CM_MACRO] & (ftest_wen | ftest_ren);
      cm_ren_q <= ftest_men[CM_MACRO] & ftest_ren;
      cm_wen_q <= ftest_men[CM_MACRO] & ftest_wen;
      res_men_q <= ftest_men[RES_MACRO] & (ftest_wen | ftest_ren);
      res_ren_q <= ftest_men[RES_MACRO] & ftest_ren;
      res_wen_q <= ftest_men[RES_MACRO] & ftest_wen;
    end else begin
      cm_men_q <= prefetch | cm_read | (cm_write_q & ~flush);
      cm_ren_q <= prefetch | cm_read;
      cm_wen_q <= cm_write_q & ~flush;
      res_men_q <= prefetch | res_read | (res_write_q & ~flush);
      res_ren_q <= prefetch | res_read;
      res_wen_q <= res_write_q & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (ftest_en) begin
      cm_address_q <= ftest_addr[7:0];
      res_address_q <= ftest_addr[7:0];
    end else if (prefetch) begin
      cm_address_q <= {1'b0, upcoming_run.region};
      res_address_q <= {1'b0, upcoming_run.region};
    end else begin
      cm_address_q <= {1'b0, current_region};
      res_address_q <= {1'b0, current_region};
    end
  end

  always_ff @(posedge clk) begin
    if (ftest_write) begin
      cm_wdata_q <= {32{ftest_wdata}};
      res_wdata_q <= {32{ftest_wdata}};
    end else if (write_first_q) begin
      cm_wdata_q <= 32'(cm_run_q);
      res_wdata_q <= {{23{res_run_q[8]}}, res_run_q};
    end else begin
      cm_wdata_q <= cm_capture_q + 32'(cm_run_q);
      res_wdata_q <= res_capture_q + {{23{res_run_q[8]}}, res_run_q};
    end
  end

  // Capture both memories with nothing in front of the flops
  always_ff @(posedge clk) begin
    cm_capture_q <= cm_dout;
    res_capture_q <= res_dout;
  end

  assign bist_cm_q = cm_capture_q;
  assign bist_res_q = res_capture_q;

  sram_256x32 u_cm_mem (
    .clk      (clk),
    .men      (cm_men_q),
    .wen      (cm_wen_q),
    .ren      (cm_ren_q),
    .addr     (cm_address_q),
    .din      (cm_wdata_q),
    .dout     (cm_dout),
    .bist_clk (bist_clk),
    .bist_en  (bist_port_en),
    .bist_men (bist_men[CM_MACRO]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din ({32{bist_wdata}})
  );

  sram_256x32 u_res_mem (
    .clk      (clk),
    .men      (res_men_q),
    .wen      (res_wen_q),
    .ren      (res_ren_q),
    .addr     (res_address_q),
    .din      (res_wdata_q),
    .dout     (res_dout),
    .bist_clk (bist_clk),
    .bist_en  (bist_port_en),
    .bist_men (bist_men[RES_MACRO]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din ({32{bist_wdata}})
  );

  // Take the frame's share settings with the frame start
  always_ff @(posedge clk) begin
    if (accept & t_frame_start) begin
      gain_q <= ambient_gain;
      shift_q <= foreign_shift;
    end
  end

  // Follow each prefetch until its words sit in the capture registers
  always_ff @(posedge clk or negedge region_reset_n) begin
    if (!region_reset_n) begin
      fetch_q <= '0;
    end else if (flush) begin
      fetch_q <= '0;
    end else begin
      fetch_q <= {fetch_q[1:0], prefetch};
    end
  end

  ambient_share u_ambient_share (
    .clk          (clk),
    .reset_n      (region_reset_n),
    .flush        (flush),
    .words_valid  (fetch_q[2]),
    .cm_word      (cm_capture_q),
    .res_word     (res_capture_q),
    .ambient_gain (gain_q),
    .foreign_shift(shift_q),
    .next_share   (next_share)
  );

  // Switch to the run's share as its first pixel enters
  always_ff @(posedge clk) begin
    if (run_start & t_last) begin
      share_q <= next_share;
    end
  end

  // Step the beat's control bits
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      send_q <= '0;
      token_q <= '0;
    end else if (flush) begin
      send_q <= '0;
      token_q <= '0;
    end else begin
      send_q <= {send_q[STAGES-1:1], t_valid & t_last};
      token_q <= {token_q[STAGES-1:1], t_valid & t_frame_start};
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= t_sum;
    frame_first_q <= {frame_first_q[STAGES-1:1], t_last & pixel_zero};
    stamp_q[1] <= t_stamp;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stamp_q[stage] <= stamp_q[stage-1];
    end
  end

  // Weight each tap
  assign weight_setting[0] = tap_weight0;
  assign weight_setting[1] = tap_weight1;
  assign weight_setting[2] = tap_weight2;
  assign weight_setting[3] = tap_weight3;

  for (genvar tap = 0; tap < 4; tap++) begin : g_lane
    weight_lane u_weight_lane (
      .clk           (clk),
      .tap_sum       (sum_q[16*tap +: 16]),
      .share         (share_q),
      .weight_setting(weight_setting[tap]),
      .weight_load   (token_q[1]),
      .weighted      (b_y[16*tap +: 16])
    );
  end

  assign b_valid = send_q[STAGES];
  assign b_frame_first = send_q[STAGES] & frame_first_q[STAGES];
  assign b_stamp = stamp_q[STAGES];
  assign b_load = token_q[STAGES];

  // Register the frame-start flag beside the unit
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      fs_busy_est <= 1'b0;
    end else begin
      fs_busy_est <= |token_q;
    end
  end

endmodule
