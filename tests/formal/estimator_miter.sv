// Estimator against a mutant

module estimator_miter
  import fireworm_pkg::*;
#(
  parameter bit INVARIANTS = 1'b1
) (
  input logic                   clk,
  input logic                   reset_n,
  input logic                   flush,

  input logic                   beat_valid,
  input logic                   beat_frame,
  input logic                   beat_odd,
  input logic [15:0]            beat_taps,
  input logic [STAMP_WIDTH-1:0] beat_stamp,
  input logic [63:0]            beat_sum,
  input logic                   enter_penult,
  input logic                   next_res_window,

  input logic [15:0]            ambient_gain,
  input logic [1:0]             foreign_shift,
  input logic [11:0]            tap_weight0,
  input logic [11:0]            tap_weight1,
  input logic [11:0]            tap_weight2,
  input logic [11:0]            tap_weight3,

  input logic [31:0]            cm_word,
  input logic [31:0]            res_word,
  input logic [31:0]            cm_word_extra,
  input logic [31:0]            res_word_extra
);

  localparam int LAST_PIXEL = PIXELS - 1;
  localparam int LAST_RUN = PIXELS / 8 - 1;
  localparam int OUTPUTS = 1 + 1 + STAMP_WIDTH + 64 + 1 + 1;

  typedef enum logic [1:0] {
    SUBFRAME_EARLY  = 2'd0,
    SUBFRAME_PENULT = 2'd1,
    SUBFRAME_LAST   = 2'd2
  } subframe_t;

  // Beat source
  // It follows the code generator: a frame starts at pixel 0 of subframe 0,
  // pixels count up in raster order, and a flush, a reset or a new frame
  // start ends the frame. The count of subframes before the last two is
  // free, as is the residual window of every subframe after the first.
  logic                   active;
  logic [PIXEL_WIDTH-1:0] pixel;
  subframe_t              subframe;
  logic                   first;
  logic                   res_window;
  logic                   start;
  logic                   take;

  logic                   t_valid;
  logic                   t_frame_start;
  logic [PIXEL_WIDTH-1:0] t_pixel;
  logic                   t_first;
  logic                   t_last;
  logic                   t_penult;
  logic                   t_cm;
  logic                   t_res;

  assign start = beat_valid & beat_frame;
  assign take = beat_valid & (beat_frame | active);

  assign t_valid = take;
  assign t_frame_start = start;
  assign t_pixel = start ? '0 : pixel;
  assign t_first = start | first;
  assign t_last = !start & (subframe == SUBFRAME_LAST);
  assign t_penult = !start & (subframe == SUBFRAME_PENULT);
  assign t_cm = start | (subframe != SUBFRAME_LAST);
  assign t_res = start | res_window;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (flush) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (take && pixel == PIXEL_WIDTH'(LAST_PIXEL) && subframe == SUBFRAME_LAST) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!flush && start) begin
      pixel <= PIXEL_WIDTH'(1);
      subframe <= SUBFRAME_EARLY;
      first <= 1'b1;
      res_window <= 1'b1;
    end else if (!flush && take) begin
      if (pixel == PIXEL_WIDTH'(LAST_PIXEL)) begin
        pixel <= '0;
        first <= 1'b0;
        res_window <= next_res_window;
        if (subframe != SUBFRAME_EARLY) begin
          subframe <= SUBFRAME_LAST;
        end else if (enter_penult) begin
          subframe <= SUBFRAME_PENULT;
        end
      end else begin
        pixel <= pixel + PIXEL_WIDTH'(1);
      end
    end
  end

  // Hold flush through a reset, as the core's flush register does
  always_comb begin
    flush_in_reset: assume (reset_n || flush);
  end

  // Both copies on the same beats, functional pins only
  logic [OUTPUTS-1:0] reference_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;

  estimator u_reference (
    .test_mode    (1'b0),
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .t_valid      (t_valid),
    .t_frame_start(t_frame_start),
    .t_pixel      (t_pixel),
    .t_first      (t_first),
    .t_last       (t_last),
    .t_penult     (t_penult),
    .t_cm         (t_cm),
    .t_res        (t_res),
    .t_odd        (beat_odd),
    .t_taps       (beat_taps),
    .t_stamp      (beat_stamp),
    .t_sum        (beat_sum),
    .ambient_gain (ambient_gain),
    .foreign_shift(foreign_shift),
    .tap_weight0  (tap_weight0),
    .tap_weight1  (tap_weight1),
    .tap_weight2  (tap_weight2),
    .tap_weight3  (tap_weight3),
    .b_valid      (reference_outputs[OUTPUTS-1]),
    .b_frame_first(reference_outputs[OUTPUTS-2]),
    .b_stamp      (reference_outputs[OUTPUTS-3 -: STAMP_WIDTH]),
    .b_y          (reference_outputs[65:2]),
    .b_load       (reference_outputs[1]),
    .fs_busy_est  (reference_outputs[0]),
    .bist_clk     (1'b0),
    .bist_port_en (1'b0),
    .bist_men     ('0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    ('0),
    .bist_wdata   (1'b0),
    .ftest_en     (1'b0),
    .ftest_men    ('0),
    .ftest_wen    (1'b0),
    .ftest_ren    (1'b0),
    .ftest_addr   ('0),
    .ftest_wdata  (1'b0),
    .bist_cm_q    (),
    .bist_res_q   ()
  );

  `MUTANT u_mutant (
    .test_mode    (1'b0),
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .t_valid      (t_valid),
    .t_frame_start(t_frame_start),
    .t_pixel      (t_pixel),
    .t_first      (t_first),
    .t_last       (t_last),
    .t_penult     (t_penult),
    .t_cm         (t_cm),
    .t_res        (t_res),
    .t_odd        (beat_odd),
    .t_taps       (beat_taps),
    .t_stamp      (beat_stamp),
    .t_sum        (beat_sum),
    .ambient_gain (ambient_gain),
    .foreign_shift(foreign_shift),
    .tap_weight0  (tap_weight0),
    .tap_weight1  (tap_weight1),
    .tap_weight2  (tap_weight2),
    .tap_weight3  (tap_weight3),
    .b_valid      (mutant_outputs[OUTPUTS-1]),
    .b_frame_first(mutant_outputs[OUTPUTS-2]),
    .b_stamp      (mutant_outputs[OUTPUTS-3 -: STAMP_WIDTH]),
    .b_y          (mutant_outputs[65:2]),
    .b_load       (mutant_outputs[1]),
    .fs_busy_est  (mutant_outputs[0]),
    .bist_clk     (1'b0),
    .bist_port_en (1'b0),
    .bist_men     ('0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    ('0),
    .bist_wdata   (1'b0),
    .ftest_en     (1'b0),
    .ftest_men    ('0),
    .ftest_wen    (1'b0),
    .ftest_ren    (1'b0),
    .ftest_addr   ('0),
    .ftest_wdata  (1'b0),
    .bist_cm_q    (),
    .bist_res_q   ()
  );

  // Feed the read words
  // A read that both copies make gets the same word, because the memories
  // hold the same words while the writes match. A read of the mutant alone
  // gets a word of its own.
  logic reference_cm_read;
  logic reference_res_read;
  logic mutant_cm_read;
  logic mutant_res_read;

  assign reference_cm_read = u_reference.cm_men_q & u_reference.cm_ren_q;
  assign reference_res_read = u_reference.res_men_q & u_reference.res_ren_q;
  assign mutant_cm_read = u_mutant.cm_men_q & u_mutant.cm_ren_q;
  assign mutant_res_read = u_mutant.res_men_q & u_mutant.res_ren_q;

  assign u_reference.u_cm_mem.fill = cm_word;
  assign u_reference.u_res_mem.fill = res_word;
  assign u_mutant.u_cm_mem.fill = reference_cm_read ? cm_word : cm_word_extra;
  assign u_mutant.u_res_mem.fill = reference_res_read ? res_word : res_word_extra;

  // Compare the outputs and the memory pins
  always_comb begin
    outputs_same: assert (reference_outputs == mutant_outputs);

    cm_write_same: assert (u_reference.cm_wen_q == u_mutant.cm_wen_q);
    res_write_same: assert (u_reference.res_wen_q == u_mutant.res_wen_q);
    if (u_reference.cm_wen_q) begin
      cm_word_same: assert (u_reference.cm_address_q == u_mutant.cm_address_q &&
                            u_reference.cm_wdata_q == u_mutant.cm_wdata_q);
    end
    if (u_reference.res_wen_q) begin
      res_word_same: assert (u_reference.res_address_q == u_mutant.res_address_q &&
                             u_reference.res_wdata_q == u_mutant.res_wdata_q);
    end

    if (reference_cm_read) begin
      cm_read_kept: assert (mutant_cm_read && u_reference.cm_address_q == u_mutant.cm_address_q);
    end
    if (reference_res_read) begin
      res_read_kept: assert (mutant_res_read && u_reference.res_address_q == u_mutant.res_address_q);
    end

    no_write_through: assert (!(u_reference.cm_wen_q && u_reference.cm_ren_q) &&
                              !(u_reference.res_wen_q && u_reference.res_ren_q) &&
                              !(u_mutant.cm_wen_q && u_mutant.cm_ren_q) &&
                              !(u_mutant.res_wen_q && u_mutant.res_ren_q));
  end

  // Show that the mutant reads alone, and that a capture register, which is
  // also a BIST port of the unit, then differs
  always_comb begin
    extra_read: cover (mutant_cm_read && !reference_cm_read);
    capture_differs: cover (u_reference.bist_cm_q != u_mutant.bist_cm_q);
  end

  // Tie the products of the two copies
  // Each product register loads its operands' product in every cycle, so
  // equal operands give equal products one cycle later. The solver cannot
  // show that for two multipliers bit by bit, so it is assumed here.
  logic [3:0] lane_operands_same;
  logic       low_operands_same;
  logic       high_operands_same;

  always_ff @(posedge clk) begin
    lane_operands_same[0] <= u_reference.g_lane[0].u_weight_lane.excess_q == u_mutant.g_lane[0].u_weight_lane.excess_q &&
                             u_reference.g_lane[0].u_weight_lane.weight_q == u_mutant.g_lane[0].u_weight_lane.weight_q;
    lane_operands_same[1] <= u_reference.g_lane[1].u_weight_lane.excess_q == u_mutant.g_lane[1].u_weight_lane.excess_q &&
                             u_reference.g_lane[1].u_weight_lane.weight_q == u_mutant.g_lane[1].u_weight_lane.weight_q;
    lane_operands_same[2] <= u_reference.g_lane[2].u_weight_lane.excess_q == u_mutant.g_lane[2].u_weight_lane.excess_q &&
                             u_reference.g_lane[2].u_weight_lane.weight_q == u_mutant.g_lane[2].u_weight_lane.weight_q;
    lane_operands_same[3] <= u_reference.g_lane[3].u_weight_lane.excess_q == u_mutant.g_lane[3].u_weight_lane.excess_q &&
                             u_reference.g_lane[3].u_weight_lane.weight_q == u_mutant.g_lane[3].u_weight_lane.weight_q;
    low_operands_same <= u_reference.u_ambient_share.mixed_q[11:0] == u_mutant.u_ambient_share.mixed_q[11:0] &&
                         u_reference.gain_q == u_mutant.gain_q;
    high_operands_same <= u_reference.u_ambient_share.mixed_q[23:12] == u_mutant.u_ambient_share.mixed_q[23:12] &&
                          u_reference.gain_q == u_mutant.gain_q;
  end

  always_comb begin
    if (lane_operands_same[0]) begin
      lane0_product: assume (u_reference.g_lane[0].u_weight_lane.scaled_q == u_mutant.g_lane[0].u_weight_lane.scaled_q);
    end
    if (lane_operands_same[1]) begin
      lane1_product: assume (u_reference.g_lane[1].u_weight_lane.scaled_q == u_mutant.g_lane[1].u_weight_lane.scaled_q);
    end
    if (lane_operands_same[2]) begin
      lane2_product: assume (u_reference.g_lane[2].u_weight_lane.scaled_q == u_mutant.g_lane[2].u_weight_lane.scaled_q);
    end
    if (lane_operands_same[3]) begin
      lane3_product: assume (u_reference.g_lane[3].u_weight_lane.scaled_q == u_mutant.g_lane[3].u_weight_lane.scaled_q);
    end
    if (low_operands_same) begin
      low_product: assume (u_reference.u_ambient_share.low_product_q == u_mutant.u_ambient_share.low_product_q);
    end
    if (high_operands_same) begin
      high_product: assume (u_reference.u_ambient_share.high_product_q == u_mutant.u_ambient_share.high_product_q);
    end
  end

  // Track where the beats stand
  logic       accept;
  logic [2:0] slot;
  logic [2:0] seen_slot;

  assign accept = u_reference.accept;
  assign slot = t_pixel[2:0];

  always_ff @(posedge clk) begin
    if (accept) begin
      seen_slot <= slot;
    end
  end

  // Mark the words that came from a read of the mutant alone, stage by stage
  logic cm_dout_tag;
  logic res_dout_tag;
  logic cm_capture_tag;
  logic res_capture_tag;
  logic word_tag;
  logic mixed_tag;
  logic product_tag;
  logic share_tag;

  always_ff @(posedge clk) begin
    if (mutant_cm_read) begin
      cm_dout_tag <= !reference_cm_read;
    end
    if (mutant_res_read) begin
      res_dout_tag <= !reference_res_read;
    end
    cm_capture_tag <= cm_dout_tag;
    res_capture_tag <= res_dout_tag;
    word_tag <= cm_capture_tag | res_capture_tag;
    mixed_tag <= word_tag;
    product_tag <= mixed_tag;
    if (u_mutant.u_ambient_share.valid_q[2]) begin
      share_tag <= product_tag | !u_reference.u_ambient_share.valid_q[2];
    end
  end

  // Follow the read at pixel 3 of the run
  logic       cm_run_read;
  logic       res_run_read;
  logic [1:0] cm_run_read_age;
  logic [1:0] res_run_read_age;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cm_run_read <= 1'b0;
      res_run_read <= 1'b0;
    end else if (accept && slot == 3'd0) begin
      cm_run_read <= 1'b0;
      res_run_read <= 1'b0;
    end else if (accept && slot == 3'd3) begin
      cm_run_read <= u_reference.cm_read;
      res_run_read <= u_reference.res_read;
    end
  end

  always_ff @(posedge clk) begin
    if (u_reference.cm_read) begin
      cm_run_read_age <= 2'd1;
    end else if (cm_run_read_age != 2'd3) begin
      cm_run_read_age <= cm_run_read_age + 2'd1;
    end
    if (u_reference.res_read) begin
      res_run_read_age <= 2'd1;
    end else if (res_run_read_age != 2'd3) begin
      res_run_read_age <= res_run_read_age + 2'd1;
    end
  end

  // Follow the prefetch of the design
  logic       fetch_run;
  logic [2:0] fetch_age;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_run <= 1'b0;
    end else if (flush) begin
      fetch_run <= 1'b0;
    end else if (accept && slot == 3'd0) begin
      fetch_run <= 1'b0;
    end else if (accept && slot == 3'd1) begin
      fetch_run <= u_reference.prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (u_reference.prefetch) begin
      fetch_age <= 3'd1;
    end else if (fetch_age != 3'd7) begin
      fetch_age <= fetch_age + 3'd1;
    end
  end

  // Check the invariants that make the proof inductive
  logic [5:0]  reference_fetch_pipe;
  logic [5:0]  mutant_fetch_pipe;
  logic        prefetch_run;
  logic        first_write;

  assign reference_fetch_pipe = {u_reference.u_ambient_share.valid_q, u_reference.fetch_q};
  assign mutant_fetch_pipe = {u_mutant.u_ambient_share.valid_q, u_mutant.fetch_q};
  assign prefetch_run = (subframe == SUBFRAME_LAST && pixel[PIXEL_WIDTH-1:3] != 10'(LAST_RUN)) ||
                        (subframe == SUBFRAME_PENULT && pixel[PIXEL_WIDTH-1:3] == 10'(LAST_RUN));
  assign first_write = first && u_reference.current_row == 3'd0;

  // Allow each prefetch in flight only as many beats as cycles since it
  logic pipe_slots_ok;

  always_comb begin
    pipe_slots_ok = 1'b1;
    for (int position = 0; position < 6; position++) begin
      if ((reference_fetch_pipe[position] || mutant_fetch_pipe[position]) && 32'(seen_slot) > position + 1) begin
        pipe_slots_ok = 1'b0;
      end
    end
  end

  always_comb begin
    if (INVARIANTS) begin
      // Registers that the mutant leaves alone
      run_same: assert (u_reference.current_row == u_mutant.current_row &&
                        u_reference.current_region == u_mutant.current_region &&
                        u_reference.upcoming_run == u_mutant.upcoming_run &&
                        u_reference.cm_run_q == u_mutant.cm_run_q &&
                        u_reference.res_run_q == u_mutant.res_run_q &&
                        u_reference.cm_write_q == u_mutant.cm_write_q &&
                        u_reference.res_write_q == u_mutant.res_write_q &&
                        u_reference.write_first_q == u_mutant.write_first_q);
      beat_same: assert (u_reference.gain_q == u_mutant.gain_q &&
                         u_reference.shift_q == u_mutant.shift_q &&
                         u_reference.share_q == u_mutant.share_q &&
                         u_reference.send_q == u_mutant.send_q &&
                         u_reference.token_q == u_mutant.token_q &&
                         u_reference.frame_first_q == u_mutant.frame_first_q &&
                         u_reference.sum_q == u_mutant.sum_q);
      stamp_same: assert (u_reference.stamp_q[1] == u_mutant.stamp_q[1] &&
                          u_reference.stamp_q[2] == u_mutant.stamp_q[2] &&
                          u_reference.stamp_q[3] == u_mutant.stamp_q[3] &&
                          u_reference.stamp_q[4] == u_mutant.stamp_q[4]);
      lane_same: assert (
        u_reference.g_lane[0].u_weight_lane.weight_q == u_mutant.g_lane[0].u_weight_lane.weight_q &&
        u_reference.g_lane[0].u_weight_lane.excess_q == u_mutant.g_lane[0].u_weight_lane.excess_q &&
        u_reference.g_lane[0].u_weight_lane.scaled_q == u_mutant.g_lane[0].u_weight_lane.scaled_q &&
        u_reference.g_lane[0].u_weight_lane.weighted_q == u_mutant.g_lane[0].u_weight_lane.weighted_q &&
        u_reference.g_lane[1].u_weight_lane.weight_q == u_mutant.g_lane[1].u_weight_lane.weight_q &&
        u_reference.g_lane[1].u_weight_lane.excess_q == u_mutant.g_lane[1].u_weight_lane.excess_q &&
        u_reference.g_lane[1].u_weight_lane.scaled_q == u_mutant.g_lane[1].u_weight_lane.scaled_q &&
        u_reference.g_lane[1].u_weight_lane.weighted_q == u_mutant.g_lane[1].u_weight_lane.weighted_q &&
        u_reference.g_lane[2].u_weight_lane.weight_q == u_mutant.g_lane[2].u_weight_lane.weight_q &&
        u_reference.g_lane[2].u_weight_lane.excess_q == u_mutant.g_lane[2].u_weight_lane.excess_q &&
        u_reference.g_lane[2].u_weight_lane.scaled_q == u_mutant.g_lane[2].u_weight_lane.scaled_q &&
        u_reference.g_lane[2].u_weight_lane.weighted_q == u_mutant.g_lane[2].u_weight_lane.weighted_q &&
        u_reference.g_lane[3].u_weight_lane.weight_q == u_mutant.g_lane[3].u_weight_lane.weight_q &&
        u_reference.g_lane[3].u_weight_lane.excess_q == u_mutant.g_lane[3].u_weight_lane.excess_q &&
        u_reference.g_lane[3].u_weight_lane.scaled_q == u_mutant.g_lane[3].u_weight_lane.scaled_q &&
        u_reference.g_lane[3].u_weight_lane.weighted_q == u_mutant.g_lane[3].u_weight_lane.weighted_q);

      // Memory pins
      enables_formed: assert (
        u_reference.cm_men_q == (u_reference.cm_ren_q | u_reference.cm_wen_q) &&
        u_reference.res_men_q == (u_reference.res_ren_q | u_reference.res_wen_q) &&
        u_mutant.cm_men_q == (u_mutant.cm_ren_q | u_mutant.cm_wen_q) &&
        u_mutant.res_men_q == (u_mutant.res_ren_q | u_mutant.res_wen_q));
      if (mutant_cm_read && !reference_cm_read) begin
        cm_extra_after_pixel_1: assert (seen_slot == 3'd1 && !fetch_run && !cm_run_read && !res_run_read);
      end
      if (mutant_res_read && !reference_res_read) begin
        res_extra_after_pixel_1: assert (seen_slot == 3'd1 && !fetch_run && !cm_run_read && !res_run_read);
      end
      if (u_reference.cm_write_q || u_reference.res_write_q) begin
        write_after_pixel_7: assert (seen_slot == 3'd7);
      end
      if (u_reference.cm_write_q && !u_reference.write_first_q) begin
        cm_write_after_read: assert (cm_run_read && cm_run_read_age == 2'd3);
      end
      if (u_reference.res_write_q && !u_reference.write_first_q) begin
        res_write_after_read: assert (res_run_read && res_run_read_age == 2'd3);
      end

      // The mutant keeps every prefetch of the design
      pipe_covered: assert ((reference_fetch_pipe & ~mutant_fetch_pipe) == 6'd0);

      // Words from a read of the mutant alone
      if (!cm_dout_tag) begin
        cm_dout_same: assert (u_reference.cm_dout == u_mutant.cm_dout);
      end
      if (!res_dout_tag) begin
        res_dout_same: assert (u_reference.res_dout == u_mutant.res_dout);
      end
      if (!cm_capture_tag) begin
        cm_capture_same: assert (u_reference.cm_capture_q == u_mutant.cm_capture_q);
      end
      if (!res_capture_tag) begin
        res_capture_same: assert (u_reference.res_capture_q == u_mutant.res_capture_q);
      end
      if (!word_tag) begin
        word_same: assert (u_reference.u_ambient_share.cm_q == u_mutant.u_ambient_share.cm_q &&
                           u_reference.u_ambient_share.magnitude_q == u_mutant.u_ambient_share.magnitude_q &&
                           u_reference.u_ambient_share.over_q == u_mutant.u_ambient_share.over_q);
      end
      if (!mixed_tag) begin
        mixed_same: assert (u_reference.u_ambient_share.mixed_q == u_mutant.u_ambient_share.mixed_q);
      end
      if (!product_tag) begin
        product_same: assert (u_reference.u_ambient_share.low_product_q == u_mutant.u_ambient_share.low_product_q &&
                              u_reference.u_ambient_share.high_product_q == u_mutant.u_ambient_share.high_product_q);
      end
      if (!share_tag) begin
        share_same: assert (u_reference.u_ambient_share.share_q == u_mutant.u_ambient_share.share_q);
      end

      // The read at pixel 3
      if (cm_run_read) begin
        cm_read_in_run: assert (seen_slot >= 3'd3);
        cm_read_age: assert (cm_run_read_age >= 2'd1 &&
                             (seen_slot < 3'd5 ? 32'(cm_run_read_age) >= 32'(seen_slot) - 2 : cm_run_read_age == 2'd3));
        if (cm_run_read_age == 2'd1) begin
          cm_read_at_pins: assert (reference_cm_read);
        end
        if (cm_run_read_age >= 2'd2) begin
          cm_read_dout_clean: assert (!cm_dout_tag);
        end
        if (cm_run_read_age == 2'd3) begin
          cm_read_capture_clean: assert (!cm_capture_tag);
        end
      end
      if (res_run_read) begin
        res_read_in_run: assert (seen_slot >= 3'd3);
        res_read_age: assert (res_run_read_age >= 2'd1 &&
                              (seen_slot < 3'd5 ? 32'(res_run_read_age) >= 32'(seen_slot) - 2 : res_run_read_age == 2'd3));
        if (res_run_read_age == 2'd1) begin
          res_read_at_pins: assert (reference_res_read);
        end
        if (res_run_read_age >= 2'd2) begin
          res_read_dout_clean: assert (!res_dout_tag);
        end
        if (res_run_read_age == 2'd3) begin
          res_read_capture_clean: assert (!res_capture_tag);
        end
      end

      // The beat source against the last beat taken
      subframe_known: assert (subframe != subframe_t'(2'd3));
      if (active) begin
        slot_follows: assert (seen_slot == pixel[2:0] - 3'd1);
        if (first) begin
          first_is_early: assert (subframe == SUBFRAME_EARLY);
        end
        if (seen_slot >= 3'd3 && seen_slot <= 3'd6) begin
          cm_read_planned: assert (cm_run_read == ((subframe != SUBFRAME_LAST) && !first_write));
          res_read_planned: assert (res_run_read == (res_window && !first_write));
        end
        if (seen_slot >= 3'd1 && seen_slot <= 3'd6) begin
          fetch_planned: assert (fetch_run == prefetch_run);
        end
        if (pixel[2:0] == 3'd0 && subframe == SUBFRAME_LAST) begin
          fetch_before_last: assert (fetch_run);
        end
      end

      // The prefetch of the design on its way to the share
      if (fetch_run) begin
        fetch_in_run: assert (seen_slot != 3'd0 && fetch_age >= seen_slot && fetch_age != 3'd0);
        fetch_pipe: assert (mutant_fetch_pipe == reference_fetch_pipe &&
                            reference_fetch_pipe == ((fetch_age <= 3'd6) ? 6'(1) << (fetch_age - 3'd1) : 6'd0));
        if (fetch_age == 3'd1) begin
          fetch_at_pins: assert (reference_cm_read && reference_res_read);
        end
        if (fetch_age >= 3'd2) begin
          fetch_dout_clean: assert (!cm_dout_tag && !res_dout_tag);
        end
        if (fetch_age >= 3'd3) begin
          fetch_capture_clean: assert (!cm_capture_tag && !res_capture_tag);
        end
        if (fetch_age >= 3'd4) begin
          fetch_word_clean: assert (!word_tag);
        end
        if (fetch_age >= 3'd5) begin
          fetch_mixed_clean: assert (!mixed_tag);
        end
        if (fetch_age >= 3'd6) begin
          fetch_product_clean: assert (!product_tag);
        end
        if (fetch_age == 3'd7) begin
          fetch_share_clean: assert (!share_tag);
        end
      end

      // A prefetch in flight keeps the next one at least a run away
      pipe_recent: assert (pipe_slots_ok);
      if ((|reference_fetch_pipe || |mutant_fetch_pipe) && seen_slot == 3'd0) begin
        pipe_after_start: assert (!active || (first && pixel == PIXEL_WIDTH'(1)));
      end
    end
  end

endmodule
