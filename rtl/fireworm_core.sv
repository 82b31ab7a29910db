// Fireworm-DPP core

module fireworm_core
  import fireworm_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        link_clk,
  input  logic        link_valid,
  input  logic        link_frame,
  input  logic [15:0] link_data,

  output logic        out_clk,
  output logic        out_valid,
  output logic        out_frame,
  output logic [19:0] out_data,

  input  logic        ring_clk,
  input  logic        ring_cs_n,
  input  logic        ring_din,
  output logic        ring_dout,

  input  logic        test_mode
);

  // Clocks and resets
  logic link_domain_clk;
  logic ring_domain_clk;
  logic staging_released;
  logic core_released;
  logic link_released;
  logic ring_released;
  logic staging_reset_n;
  logic core_reset_n;
  logic control_reset_n;
  logic link_reset_n;
  logic ring_reset_n;
  logic scan_en;

  // Pipeline control
  logic flush;
  logic flush_request;
  logic rx_ready;
  logic link_stop;
  logic bist_start_previous;
  logic bist_start_rise;
  logic copy_busy;

  // Link receiver to code generator
  logic [STAMP_WIDTH-1:0] link_count;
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
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   t_chip;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]            t_taps;
  logic [STAMP_WIDTH-1:0] t_stamp;
  logic [63:0]            t_sum;

  // Stream B
  logic                   b_valid;
  logic                   b_frame_first;
  logic [STAMP_WIDTH-1:0] b_stamp;
  logic [63:0]            b_y;
  logic                   b_load;

  // Stream C
  logic                   c_valid;
  logic                   c_frame_first;
  logic [STAMP_WIDTH-1:0] c_stamp;
  logic [11:0]            c_depth;
  logic [7:0]             c_logamp;

  // Frame-start tokens
  logic fs_busy_link;
  logic fs_busy_code;
  logic fs_busy_demod;
  logic fs_busy_accum;
  logic fs_busy_est;
  logic fs_busy_phase;

  // Staging register
  logic [11:0] subframes;
  logic [15:0] lfsr_seed;
  logic [15:0] ambient_gain;
  logic [1:0]  foreign_shift;
  logic [11:0] tap_weight0;
  logic [11:0] tap_weight1;
  logic [11:0] tap_weight2;
  logic [11:0] tap_weight3;
  logic [11:0] phase_offset;
  logic [11:0] depth_gain;
  logic        core_soft_reset;
  logic        link_soft_reset;
  logic        bist_start;
  logic [3:0]  bist_inject;

  // Memory BIST
  logic              bist_active;
  logic              bist_done;
  logic [MACROS-1:0] bist_fail;
  logic              bist_clk;
  logic              bist_port_en;
  logic [MACROS-1:0] bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic              bist_wdata;
  logic              bist_odd;
  logic              ftest_en;
  logic [MACROS-1:0] ftest_men;
  logic              ftest_wen;
  logic              ftest_ren;
  logic [8:0]        ftest_addr;
  logic              ftest_wdata;
  logic [4:0]        bist_pair_ones;
  logic [4:0]        bist_pair_zeros;
  logic [31:0]       bist_cm_q;
  logic [31:0]       bist_res_q;

  // Output bus and scan outputs
  logic [19:0] framer_data;
  (* keep *)
  logic [7:0]  scan_out;

  // Take every clock from core_clk in test_mode
  clock_mux u_link_clock_mux (
    .functional_clk(link_clk),
    .test_clk      (core_clk),
    .select_test   (test_mode),
    .clk_out       (link_domain_clk)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk(ring_clk),
    .test_clk      (core_clk),
    .select_test   (test_mode),
    .clk_out       (ring_domain_clk)
  );

  // Release rst_n in each domain
  // The staging register, the core half of the handshake and the output
  // FIFO's pointers see rst_n alone. core_soft_reset asserts at once and
  // releases through the core synchronizer. The link domain sees rst_n alone,
  // and link_soft_reset acts through the FIFOs: the input FIFO is reset from
  // its core half, and the output FIFO is emptied in step with link_clk. In
  // test_mode rst_n drives every reset directly, and the soft resets are held
  // off: their configuration bits shift in a scan chain, and would otherwise
  // clear the synchronizers of other chains.
  sync_2ff u_staging_reset_sync (
    .clk    (core_clk),
    .reset_n(rst_n),
    .d      (1'b1),
    .q      (staging_released)
  );

  sync_2ff u_core_reset_sync (
    .clk    (core_clk),
    .reset_n(rst_n & (test_mode | ~core_soft_reset)),
    .d      (1'b1),
    .q      (core_released)
  );

  sync_2ff u_link_reset_sync (
    .clk    (link_domain_clk),
    .reset_n(rst_n),
    .d      (1'b1),
    .q      (link_released)
  );

  sync_2ff u_ring_reset_sync (
    .clk    (ring_domain_clk),
    .reset_n(rst_n),
    .d      (1'b1),
    .q      (ring_released)
  );

  assign staging_reset_n = test_mode ? rst_n : staging_released;
  assign core_reset_n = test_mode ? rst_n : core_released;
  assign link_reset_n = test_mode ? rst_n : link_released;
  assign ring_reset_n = test_mode ? rst_n : ring_released;

  // Release the control registers one edge after the core reset
  // core_reset_n drives only a stage in each unit, which stands in the unit's
  // own area and resets that unit alone, so no reset net crosses the die
  // within one cycle. This stage serves the flush and bist_start registers.
  reset_stage u_control_reset_stage (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .reset_n      (core_reset_n),
    .stage_reset_n(control_reset_n)
  );

  // Scan enable shares the link_valid pin
  assign scan_en = test_mode & link_valid;

  // Flush the pipeline
  // The input FIFO's core half in reset, a link stop, a BIST start and a BIST
  // run each flush every unit. A link stop flushes for one cycle only: the
  // output FIFO may wait for a stopped link_clk to empty, and the beats of
  // the next frame must not be lost meanwhile. The bist_start edge detector
  // resets high so that a 1 held over a core reset starts nothing.
  assign bist_start_rise = bist_start & ~bist_start_previous;
  assign flush_request = ~rx_ready | link_stop | bist_start_rise | bist_active;

  always_ff @(posedge core_clk or negedge control_reset_n) begin
    if (!control_reset_n) begin
      bist_start_previous <= 1'b1;
      flush <= 1'b1;
    end else begin
      bist_start_previous <= bist_start;
      flush <= flush_request;
    end
  end

  // Hold the copy into staging while a frame start is in flight
  assign copy_busy = fs_busy_link | fs_busy_code | fs_busy_demod | fs_busy_accum | fs_busy_est | fs_busy_phase;

  link_rx u_link_rx (
    .test_mode   (test_mode),
    .link_clk    (link_domain_clk),
    .link_reset_n(link_reset_n),
    .soft_reset  (link_soft_reset & ~test_mode),
    .link_valid  (link_valid),
    .link_frame  (link_frame),
    .link_data   (link_data),
    .link_count  (link_count),
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .flush       (flush),
    .rx_ready    (rx_ready),
    .in_valid    (in_valid),
    .in_frame    (in_frame),
    .in_data     (in_data),
    .in_stamp    (in_stamp),
    .fs_busy_link(fs_busy_link)
  );

  code_gen u_code_gen (
    .test_mode    (test_mode),
    .clk          (core_clk),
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
    .test_mode     (test_mode),
    .clk           (core_clk),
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
    .test_mode    (test_mode),
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .flush        (flush),
    .a_valid      (a_valid),
    .a_frame_start(a_frame_start),
    .a_pixel      (a_pixel),
    .a_first      (a_first),
    .a_last       (a_last),
    .a_penult     (a_penult),
    .a_cm         (a_cm),
    .a_res        (a_res),
    .a_odd        (a_odd),
    .a_chip       (a_chip),
    .a_taps       (a_taps),
    .a_stamp      (a_stamp),
    .t_valid      (t_valid),
    .t_frame_start(t_frame_start),
    .t_pixel      (t_pixel),
    .t_first      (t_first),
    .t_last       (t_last),
    .t_penult     (t_penult),
    .t_cm         (t_cm),
    .t_res        (t_res),
    .t_odd        (t_odd),
    .t_chip       (t_chip),
    .t_taps       (t_taps),
    .t_stamp      (t_stamp),
    .t_sum        (t_sum),
    .fs_busy_accum(fs_busy_accum),
    .bist_clk     (bist_clk),
    .bist_port_en (bist_port_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_odd     (bist_odd),
    .ftest_en     (ftest_en),
    .ftest_men    (ftest_men),
    .ftest_wen    (ftest_wen),
    .ftest_ren    (ftest_ren),
    .ftest_addr   (ftest_addr),
    .ftest_wdata  (ftest_wdata),
    .bist_pair_ones (bist_pair_ones),
    .bist_pair_zeros(bist_pair_zeros)
  );

  estimator u_estimator (
    .test_mode    (test_mode),
    .clk          (core_clk),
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
    .bist_clk     (bist_clk),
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
    .bist_cm_q    (bist_cm_q),
    .bist_res_q   (bist_res_q)
  );

  phase_amp u_phase_amp (
    .test_mode    (test_mode),
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .flush        (flush),
    .b_valid      (b_valid),
    .b_frame_first(b_frame_first),
    .b_stamp      (b_stamp),
    .b_y          (b_y),
    .b_load       (b_load),
    .phase_offset (phase_offset),
    .depth_gain   (depth_gain),
    .c_valid      (c_valid),
    .c_frame_first(c_frame_first),
    .c_stamp      (c_stamp),
    .c_depth      (c_depth),
    .c_logamp     (c_logamp),
    .fs_busy_phase(fs_busy_phase)
  );

  out_framer u_out_framer (
    .test_mode    (test_mode),
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .power_reset_n(staging_reset_n),
    .flush        (flush),
    .drop         (bist_start_rise),
    .soft_reset   (core_soft_reset | link_soft_reset),
    .c_valid      (c_valid),
    .c_frame_first(c_frame_first),
    .c_stamp      (c_stamp),
    .c_depth      (c_depth),
    .c_logamp     (c_logamp),
    .link_stop    (link_stop),
    .link_clk     (link_domain_clk),
    .link_reset_n (link_reset_n),
    .link_count   (link_count),
    .out_clk      (out_clk),
    .out_valid    (out_valid),
    .out_frame    (out_frame),
    .out_data     (framer_data)
  );

  cfg_ring u_cfg_ring (
    .test_mode      (test_mode),
    .ring_clk       (ring_domain_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_cs_n      (ring_cs_n),
    .ring_din       (ring_din),
    .ring_dout      (ring_dout),
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .staging_reset_n(staging_reset_n),
    .copy_busy      (copy_busy),
    .link_stop      (link_stop),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .subframes      (subframes),
    .lfsr_seed      (lfsr_seed),
    .ambient_gain   (ambient_gain),
    .foreign_shift  (foreign_shift),
    .tap_weight0    (tap_weight0),
    .tap_weight1    (tap_weight1),
    .tap_weight2    (tap_weight2),
    .tap_weight3    (tap_weight3),
    .phase_offset   (phase_offset),
    .depth_gain     (depth_gain),
    .core_soft_reset(core_soft_reset),
    .link_soft_reset(link_soft_reset),
    .bist_start     (bist_start),
    .bist_inject    (bist_inject)
  );

  mbist u_mbist (
    .test_mode   (test_mode),
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .status_reset_n(staging_reset_n),
    .scan_en     (scan_en),
    .bist_start  (bist_start),
    .bist_inject (bist_inject),
    .bist_active (bist_active),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_clk    (bist_clk),
    .bist_port_en(bist_port_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_odd    (bist_odd),
    .ftest_en    (ftest_en),
    .ftest_men   (ftest_men),
    .ftest_wen   (ftest_wen),
    .ftest_ren   (ftest_ren),
    .ftest_addr  (ftest_addr),
    .ftest_wdata (ftest_wdata),
    .bist_pair_ones (bist_pair_ones),
    .bist_pair_zeros(bist_pair_zeros),
    .bist_cm_q   (bist_cm_q),
    .bist_res_q  (bist_res_q)
  );

  // Placeholder scan outputs
  // Each tie cell stands for the last flip-flop of a scan chain. Scan stitching
  // removes the tie and drives scan_out from the chain's end instead.
  (* keep *) sg13g2_tielo u_scan_out_tie0 (.L_LO(scan_out[0]));
  (* keep *) sg13g2_tielo u_scan_out_tie1 (.L_LO(scan_out[1]));
  (* keep *) sg13g2_tielo u_scan_out_tie2 (.L_LO(scan_out[2]));
  (* keep *) sg13g2_tielo u_scan_out_tie3 (.L_LO(scan_out[3]));
  (* keep *) sg13g2_tielo u_scan_out_tie4 (.L_LO(scan_out[4]));
  (* keep *) sg13g2_tielo u_scan_out_tie5 (.L_LO(scan_out[5]));
  (* keep *) sg13g2_tielo u_scan_out_tie6 (.L_LO(scan_out[6]));
  (* keep *) sg13g2_tielo u_scan_out_tie7 (.L_LO(scan_out[7]));

  // Select the scan outputs in test_mode
  assign out_data = {framer_data[19:8], test_mode ? scan_out : framer_data[7:0]};

endmodule
