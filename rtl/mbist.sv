// Memory BIST controller

module mbist
  import fireworm_pkg::*;
(
  input  logic              test_mode,

  input  logic              clk,
  input  logic              reset_n,
  input  logic              status_reset_n,
  input  logic              scan_en,

  input  logic              bist_start,
  input  logic [3:0]        bist_inject,
  output logic              bist_active,
  output logic              bist_done,
  output logic [MACROS-1:0] bist_fail,

  output logic              bist_clk,
  output logic              bist_port_en,
  output logic [MACROS-1:0] bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic              bist_wdata,
  output logic              bist_odd,
  output logic              ftest_en,
  output logic [MACROS-1:0] ftest_men,
  output logic              ftest_wen,
  output logic              ftest_ren,
  output logic [8:0]        ftest_addr,
  output logic              ftest_wdata,

  input  logic [4:0]        bist_pair_ones,
  input  logic [4:0]        bist_pair_zeros,
  input  logic [31:0]       bist_cm_q,
  input  logic [31:0]       bist_res_q
);

  localparam int TAP_BANKS = 10;
  localparam int CM_MACRO = 10;
  localparam int RES_MACRO = 11;
  localparam int LAST_ELEMENT = 5;
  localparam int FTEST_STEPS = 10;
  localparam int SETUP_CYCLES = 40;
  localparam int DRAIN_CYCLES = 8;

  // Compare each word in the cycle it sits on its return bus
  localparam int TAP_MARCH_STAGE = BIST_PORT_READ_LATENCY_TAP;
  localparam int TAP_FTEST_STAGE = FTEST_READ_LATENCY_TAP;
  localparam int REGION_MARCH_STAGE = BIST_PORT_READ_LATENCY_REGION;
  localparam int REGION_FTEST_STAGE = FTEST_READ_LATENCY_REGION;
  localparam int PIPE_DEPTH = 5;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MARCH,
    MARCH_DRAIN,
    FTEST,
    FTEST_DRAIN
  } state_t;

  typedef struct packed {
    logic              ftest;
    logic              expect_one;
    logic [MACROS-1:0] men;
  } compare_t;

  logic              local_reset_n;
  state_t            state_q;
  logic              start_level_q;
  logic              start;
  logic              pass_q;
  logic [2:0]        element_q;
  logic [8:0]        address_q;
  logic              write_step_q;
  logic [4:0]        ftest_step_q;
  logic [3:0]        wait_q;
  logic              clock_enable_q;
  logic              active_q;
  logic              done_q;
  logic [MACROS-1:0] fail_q;
  logic [MACROS-1:0] inject_q;

  logic              op_read;
  logic              op_write;
  logic              op_data;
  logic [8:0]        op_address;
  logic [MACROS-1:0] op_men;
  logic              element_down;
  logic              element_end;
  logic [3:0]        ftest_index;
  logic              fail_clear;

  logic [PIPE_DEPTH-1:0] pipe_valid_q;
  compare_t              pipe_q [PIPE_DEPTH];
  logic [MACROS-1:0]     strobe;
  logic [MACROS-1:0]     expect_one;
  logic [MACROS-1:0]     mismatch;

  // Release one edge after the core reset
  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(local_reset_n)
  );

  // Start on a rising bist_start. The level resets high, so a 1 held through a reset starts nothing.
  assign start = bist_start & ~start_level_q;

  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      start_level_q <= 1'b1;
    end else begin
      start_level_q <= bist_start;
    end
  end

  // Select the macros of a pass, leaving the region memories out above address 255.
  // Each pair returns one bank at a time, so the first pass covers the even banks and
  // the region memories and the second pass the odd banks.
  function automatic logic [MACROS-1:0] pass_men(logic odd_pass, logic upper_half);
    logic [MACROS-1:0] men;
    for (int bank = 0; bank < TAP_BANKS; bank++) begin
      men[bank] = ((bank % 2) == 1) == odd_pass;
    end
    men[CM_MACRO] = ~odd_pass & ~upper_half;
    men[RES_MACRO] = ~odd_pass & ~upper_half;
    return men;
  endfunction

  // Decode the March C- element (w0, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0)
  assign element_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign element_end = element_down ? (address_q == 9'd0) : (address_q == 9'd511);
  assign ftest_index = 4'(ftest_step_q % 5'(FTEST_STEPS));

  always_comb begin
    op_read = 1'b0;
    op_write = 1'b0;
    op_data = 1'b0;
    op_address = address_q;
    op_men = pass_men(pass_q, address_q[8]);
    if (state_q == MARCH) begin
      if (element_q == 3'd0) begin
        op_write = 1'b1;
      end else if (element_q == 3'(LAST_ELEMENT)) begin
        op_read = 1'b1;
      end else if (write_step_q) begin
        op_write = 1'b1;
        op_data = (element_q == 3'd1) | (element_q == 3'd3);
      end else begin
        op_read = 1'b1;
        op_data = (element_q == 3'd2) | (element_q == 3'd4);
      end
    end else if (state_q == FTEST) begin
      op_read = (ftest_step_q >= 5'(FTEST_STEPS));
      op_write = ~op_read;
      op_data = (ftest_index != 4'd0);
      if (ftest_index == 4'd0) begin
        op_address = 9'd0;
      end else begin
        op_address = 9'd1 << (ftest_index - 4'd1);
      end
      op_men = pass_men(pass_q, op_address[8]);
    end
  end

  // Step the sequence
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      state_q <= IDLE;
      pass_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      write_step_q <= 1'b0;
      ftest_step_q <= '0;
      wait_q <= '0;
      clock_enable_q <= 1'b0;
      active_q <= 1'b0;
      done_q <= 1'b0;
    end else if (start) begin
      state_q <= SETUP;
      pass_q <= 1'b0;
      address_q <= '0;
      clock_enable_q <= 1'b1;
      active_q <= 1'b1;
      done_q <= 1'b0;
    end else begin
      case (state_q)
        SETUP: begin
          if (fail_clear) begin
            state_q <= MARCH;
            element_q <= '0;
            address_q <= '0;
            write_step_q <= 1'b0;
          end else begin
            address_q <= address_q + 9'd1;
          end
        end
        MARCH: begin
          if (op_read & (element_q != 3'(LAST_ELEMENT))) begin
            write_step_q <= 1'b1;
          end else if (element_end) begin
            write_step_q <= 1'b0;
            if (element_q == 3'(LAST_ELEMENT)) begin
              state_q <= MARCH_DRAIN;
              wait_q <= 4'(DRAIN_CYCLES - 1);
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= ((element_q == 3'd2) | (element_q == 3'd3)) ? 9'd511 : 9'd0;
            end
          end else begin
            write_step_q <= 1'b0;
            address_q <= element_down ? address_q - 9'd1 : address_q + 9'd1;
          end
        end
        MARCH_DRAIN: begin
          if (wait_q == '0) begin
            state_q <= FTEST;
            ftest_step_q <= '0;
          end else begin
            wait_q <= wait_q - 4'd1;
          end
        end
        FTEST: begin
          if (ftest_step_q == 5'(2 * FTEST_STEPS - 1)) begin
            state_q <= FTEST_DRAIN;
            wait_q <= 4'(DRAIN_CYCLES - 1);
          end else begin
            ftest_step_q <= ftest_step_q + 5'd1;
          end
        end
        FTEST_DRAIN: begin
          if (wait_q != '0) begin
            wait_q <= wait_q - 4'd1;
          end else if (!pass_q) begin
            state_q <= MARCH;
            pass_q <= 1'b1;
            element_q <= '0;
            address_q <= '0;
            write_step_q <= 1'b0;
          end else begin
            state_q <= IDLE;
            clock_enable_q <= 1'b0;
            active_q <= 1'b0;
            done_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Register the BIST port and the functional-pin test bus. bist_port_en changes only
  // while the BIST clock gate is open, so the clock select inside each macro never
  // makes an edge of its own.
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      bist_port_en <= 1'b0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_odd <= 1'b0;
      ftest_en <= 1'b0;
      ftest_men <= '0;
      ftest_wen <= 1'b0;
      ftest_ren <= 1'b0;
    end else begin
      bist_port_en <= (state_q == MARCH) | (state_q == MARCH_DRAIN);
      bist_men <= (state_q == MARCH) ? op_men : '0;
      bist_wen <= (state_q == MARCH) & op_write;
      bist_ren <= (state_q == MARCH) & op_read;
      bist_odd <= (state_q != IDLE) & pass_q;
      ftest_en <= (state_q == FTEST) | (state_q == FTEST_DRAIN);
      ftest_men <= (state_q == FTEST) ? op_men : '0;
      ftest_wen <= (state_q == FTEST) & op_write;
      ftest_ren <= (state_q == FTEST) & op_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= op_address;
    bist_wdata <= op_data;
    ftest_addr <= op_address;
    ftest_wdata <= op_data;
  end

  // Carry each read to the cycle its word can be compared
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      pipe_valid_q <= '0;
    end else if (start) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[PIPE_DEPTH-2:0], op_read};
    end
  end

  always_ff @(posedge clk) begin
    pipe_q[0] <= '{ftest: (state_q == FTEST), expect_one: op_data, men: op_men};
    for (int stage = 1; stage < PIPE_DEPTH; stage++) begin
      pipe_q[stage] <= pipe_q[stage-1];
    end
  end

  // Compare each macro's word against the expected background
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      logic march_hit;
      logic ftest_hit;
      if (macro < TAP_BANKS) begin
        march_hit = pipe_valid_q[TAP_MARCH_STAGE] & ~pipe_q[TAP_MARCH_STAGE].ftest & pipe_q[TAP_MARCH_STAGE].men[macro];
        ftest_hit = pipe_valid_q[TAP_FTEST_STAGE] & pipe_q[TAP_FTEST_STAGE].ftest & pipe_q[TAP_FTEST_STAGE].men[macro];
        expect_one[macro] = march_hit ? pipe_q[TAP_MARCH_STAGE].expect_one : pipe_q[TAP_FTEST_STAGE].expect_one;
      end else begin
        march_hit = pipe_valid_q[REGION_MARCH_STAGE] & ~pipe_q[REGION_MARCH_STAGE].ftest & pipe_q[REGION_MARCH_STAGE].men[macro];
        ftest_hit = pipe_valid_q[REGION_FTEST_STAGE] & pipe_q[REGION_FTEST_STAGE].ftest & pipe_q[REGION_FTEST_STAGE].men[macro];
        expect_one[macro] = march_hit ? pipe_q[REGION_MARCH_STAGE].expect_one : pipe_q[REGION_FTEST_STAGE].expect_one;
      end
      strobe[macro] = march_hit | ftest_hit;
    end

    for (int bank = 0; bank < TAP_BANKS; bank++) begin
      mismatch[bank] = expect_one[bank] ? ~bist_pair_ones[bank/2] : ~bist_pair_zeros[bank/2];
    end
    mismatch[CM_MACRO] = (bist_cm_q != {32{expect_one[CM_MACRO]}});
    mismatch[RES_MACRO] = (bist_res_q != {32{expect_one[RES_MACRO]}});
  end

  // Clear the fail bits at the end of setup
  // The ring may still show the last run's bist_done for three ring_clk
  // periods after a start or a core reset, and reads the fail bits under it.
  // Setup outlasts that, and the bits see rst_n alone, so they stay those of
  // the last run until the ring shows bist_done 0.
  assign fail_clear = (state_q == SETUP) & (address_q == 9'(SETUP_CYCLES - 1));

  always_ff @(posedge clk or negedge status_reset_n) begin
    if (!status_reset_n) begin
      fail_q <= '0;
    end else if (fail_clear) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail_q | (strobe & (mismatch | inject_q));
    end
  end

  // Force the first compare of an injected macro to fail
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      inject_q <= '0;
    end else if (start) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        inject_q[macro] <= (bist_inject == 4'(macro + 1));
      end
    end else begin
      inject_q <= inject_q & ~strobe;
    end
  end

  clock_gate u_bist_clock_gate (
    .clk        (clk),
    .enable     (clock_enable_q),
    .test_enable(scan_en),
    .gated_clk  (bist_clk)
  );

  assign bist_active = active_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
