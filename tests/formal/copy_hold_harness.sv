// Copy hold against frame starts in flight

module copy_hold_harness
  import fireworm_pkg::*;
(
  input logic              clk,
  input logic              core_reset_n,
  input logic              staging_reset_n,
  input logic              flush,

  input logic              link_valid,
  input logic              link_frame,
  input logic [15:0]       link_data,

  input logic [11:0]       subframes,
  input logic [15:0]       lfsr_seed,
  input logic [15:0]       ambient_gain,
  input logic [1:0]        foreign_shift,
  input logic [11:0]       tap_weight0,
  input logic [11:0]       tap_weight1,
  input logic [11:0]       tap_weight2,
  input logic [11:0]       tap_weight3,
  input logic [11:0]       phase_offset,
  input logic [11:0]       depth_gain,

  input logic              bist_port_en,
  input logic [MACROS-1:0] bist_men,
  input logic              bist_wen,
  input logic              bist_ren,
  input logic [8:0]        bist_addr,
  input logic              bist_wdata,
  input logic              bist_odd,
  input logic              ftest_en,
  input logic [MACROS-1:0] ftest_men,
  input logic              ftest_wen,
  input logic              ftest_ren,
  input logic [8:0]        ftest_addr,
  input logic              ftest_wdata
);

  // Link receiver to code generator
  logic                   in_valid;
  logic                   in_frame;
  logic [15:0]            in_data;
  logic [STAMP_WIDTH-1:0] in_stamp;

  // Code generator to demodulator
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

  // Stream A
  logic                   a_valid;
  logic                   a_frame_start;
  logic [PIXEL_WIDTH-1:0] a_pixel;
  logic                   a_first;
  logic                   a_last;
  logic                   a_penult;
  logic                   a_cm;
  logic                   a_res;
  logic                   a_odd;
  logic                   a_chip;
  logic [15:0]            a_taps;
  logic [STAMP_WIDTH-1:0] a_stamp;

  // Tap accumulator to estimator
  logic                   t_valid;
  logic                   t_frame_start;
  logic [PIXEL_WIDTH-1:0] t_pixel;
  logic                   t_first;
  logic                   t_last;
  logic                   t_penult;
  logic                   t_cm;
  logic                   t_res;
  logic                   t_odd;
  logic [15:0]            t_taps;
  logic [STAMP_WIDTH-1:0] t_stamp;
  logic [63:0]            t_sum;

  // Stream B
  logic                   b_valid;
  logic                   b_frame_first;
  logic [STAMP_WIDTH-1:0] b_stamp;
  logic [63:0]            b_y;
  logic                   b_load;

  // Frame-start tokens
  logic fs_busy_link;
  logic fs_busy_code;
  logic fs_busy_demod;
  logic fs_busy_accum;
  logic fs_busy_est;
  logic fs_busy_phase;
  logic copy_busy;

  // Reset staging only together with the core, as rst_n does
  always_comb begin
    staging_with_core: assume (staging_reset_n || !core_reset_n);
  end

  // Start from a reset by rst_n
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (!staging_reset_n);
    end
  end

  // Pipeline units as in the core, in one clock
  `LINK_RX u_link_rx (
    .test_mode   (1'b0),
    .link_clk    (clk),
    .link_reset_n(1'b1),
    .soft_reset  (1'b0),
    .link_valid  (link_valid),
    .link_frame  (link_frame),
    .link_data   (link_data),
    .link_count  (),
    .clk         (clk),
    .reset_n     (core_reset_n),
    .flush       (flush),
    .rx_ready    (),
    .in_valid    (in_valid),
    .in_frame    (in_frame),
    .in_data     (in_data),
    .in_stamp    (in_stamp),
    .fs_busy_link(fs_busy_link)
  );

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
    .fs_busy_code (fs_busy_code)
  );

  demod u_demod (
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
    .a_valid       (a_valid),
    .a_frame_start (a_frame_start),
    .a_pixel       (a_pixel),
    .a_first       (a_first),
    .a_last        (a_last),
    .a_penult      (a_penult),
    .a_cm          (a_cm),
    .a_res         (a_res),
    .a_odd         (a_odd),
    .a_chip        (a_chip),
    .a_taps        (a_taps),
    .a_stamp       (a_stamp),
    .fs_busy_demod (fs_busy_demod)
  );

  tap_accum u_tap_accum (
    .test_mode     (1'b0),
    .clk           (clk),
    .reset_n       (core_reset_n),
    .flush         (flush),
    .a_valid       (a_valid),
    .a_frame_start (a_frame_start),
    .a_pixel       (a_pixel),
    .a_first       (a_first),
    .a_last        (a_last),
    .a_penult      (a_penult),
    .a_cm          (a_cm),
    .a_res         (a_res),
    .a_odd         (a_odd),
    .a_chip        (a_chip),
    .a_taps        (a_taps),
    .a_stamp       (a_stamp),
    .t_valid       (t_valid),
    .t_frame_start (t_frame_start),
    .t_pixel       (t_pixel),
    .t_first       (t_first),
    .t_last        (t_last),
    .t_penult      (t_penult),
    .t_cm          (t_cm),
    .t_res         (t_res),
    .t_odd         (t_odd),
    .t_chip        (),
    .t_taps        (t_taps),
    .t_stamp       (t_stamp),
    .t_sum         (t_sum),
    .fs_busy_accum (fs_busy_accum),
    .bist_clk      (clk),
    .bist_port_en  (bist_port_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_odd      (bist_odd),
    .ftest_en      (ftest_en),
    .ftest_men     (ftest_men),
    .ftest_wen     (ftest_wen),
    .ftest_ren     (ftest_ren),
    .ftest_addr    (ftest_addr),
    .ftest_wdata   (ftest_wdata),
    .bist_pair_ones(),
    .bist_pair_zeros()
  );

  estimator u_estimator (
    .test_mode    (1'b0),
    .clk          (clk),
    .reset_n      (core_reset_n),
    .flush        (flush),
    .t_valid      (t_valid),
    .t_frame_start(t_frame_start),
    .t_pixel      (t_pixel),
    .t_first      (t_first),
    .t_last       (t_last),
    .t_penult     (t_penult),
    .t_cm         (t_cm),
    .t_res        (t_res),
    .t_odd        (t_odd),
    .t_taps       (t_taps),
    .t_stamp      (t_stamp),
    .t_sum        (t_sum),
    .ambient_gain (ambient_gain),
    .foreign_shift(foreign_shift),
    .tap_weight0  (tap_weight0),
    .tap_weight1  (tap_weight1),
    .tap_weight2  (tap_weight2),
    .tap_weight3  (tap_weight3),
    .b_valid      (b_valid),
    .b_frame_first(b_frame_first),
    .b_stamp      (b_stamp),
    .b_y          (b_y),
    .b_load       (b_load),
    .fs_busy_est  (fs_busy_est),
    .bist_clk     (clk),
    .bist_port_en (bist_port_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .ftest_en     (ftest_en),
    .ftest_men    (ftest_men),
    .ftest_wen    (ftest_wen),
    .ftest_ren    (ftest_ren),
    .ftest_addr   (ftest_addr),
    .ftest_wdata  (ftest_wdata),
    .bist_cm_q    (),
    .bist_res_q   ()
  );

  phase_amp u_phase_amp (
    .test_mode    (1'b0),
    .clk          (clk),
    .reset_n      (core_reset_n),
    .flush        (flush),
    .b_valid      (b_valid),
    .b_frame_first(b_frame_first),
    .b_stamp      (b_stamp),
    .b_y          (b_y),
    .b_load       (b_load),
    .phase_offset (phase_offset),
    .depth_gain   (depth_gain),
    .c_valid      (),
    .c_frame_first(),
    .c_stamp      (),
    .c_depth      (),
    .c_logamp     (),
    .fs_busy_phase(fs_busy_phase)
  );

  // OR the flags as the core does
  // The script holds the second line to the one in rtl/fireworm_core.sv.
  // FLAGS_LEFT_OUT leaves out the code generator's and the demodulator's
  // flags, for a control that must fail.
`ifdef FLAGS_LEFT_OUT
  assign copy_busy = fs_busy_link | fs_busy_accum | fs_busy_est | fs_busy_phase;
`else
  assign copy_busy = fs_busy_link | fs_busy_code | fs_busy_demod | fs_busy_accum | fs_busy_est | fs_busy_phase;
`endif

  // Ring with its request free
  // The script cuts the request synchronizer's output, so that a copy can be
  // asked for in any cycle and the ring side drops out of the proof.
  cfg_ring u_cfg_ring (
    .test_mode      (1'b0),
    .ring_clk       (clk),
    .ring_reset_n   (staging_reset_n),
    .ring_cs_n      (1'b1),
    .ring_din       (1'b0),
    .ring_dout      (),
    .clk            (clk),
    .reset_n        (core_reset_n),
    .staging_reset_n(staging_reset_n),
    .copy_busy      (copy_busy),
    .link_stop      (1'b0),
    .bist_done      (1'b0),
    .bist_fail      ('0),
    .subframes      (),
    .lfsr_seed      (),
    .ambient_gain   (),
    .foreign_shift  (),
    .tap_weight0    (),
    .tap_weight1    (),
    .tap_weight2    (),
    .tap_weight3    (),
    .phase_offset   (),
    .depth_gain     (),
    .core_soft_reset(),
    .link_soft_reset(),
    .bist_start     (),
    .bist_inject    ()
  );

  // Mark a frame start from the look-ahead register to the phase unit's load
  // The code generator loads at the edge after in_valid and in_frame, the
  // estimator after t_frame_start and token_q[1], and the phase unit after
  // b_load, which is the estimator's token_q[4].
  logic in_flight;
  logic copy;

  assign in_flight = (in_valid & in_frame)
                   | code_frame_start
                   | a_frame_start
                   | (|u_tap_accum.token_q)
                   | (|u_estimator.token_q);
  assign copy = u_cfg_ring.copy;

  // Check the hold and the copy
  always_comb begin
    hold_in_flight: assert (!in_flight || u_cfg_ring.copy_hold);
    no_copy_in_flight: assert (!(in_flight && copy));
  end

  // Show the window and a copy on each side of it
  // The copy after the window must follow a phase unit load with no flush or
  // core reset since, which would end the window early.
  logic hold_before = 1'b0;
  logic phase_load_held = 1'b0;

  always_ff @(posedge clk) begin
    hold_before <= u_cfg_ring.copy_hold;
    if (flush || !core_reset_n) begin
      phase_load_held <= 1'b0;
    end else if (b_load && u_cfg_ring.copy_hold) begin
      phase_load_held <= 1'b1;
    end
  end

  always_comb begin
    window_reached: cover (b_load && u_cfg_ring.copy_hold);
    copy_before_window: cover (copy && u_link_rx.fetch_valid && u_link_rx.fetch_frame && !in_flight);
    copy_after_window: cover (copy && hold_before && phase_load_held && staging_reset_n && core_reset_n && !flush);
  end

endmodule
