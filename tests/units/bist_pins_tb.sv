// Memory BIST functional-pin testbench

module bist_pins_tb;
  import fireworm_pkg::*;
  import pin_fault_pkg::*;

  localparam real CLOCK_PERIOD = 8.51;
  localparam int RUN_LIMIT = 40000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic flush;

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  // Stream A stays idle
  logic        a_valid = 1'b0;
  logic        a_frame_start = 1'b0;
  logic [12:0] a_pixel = '0;
  logic [15:0] a_taps = '0;
  logic [7:0]  a_stamp = '0;

  logic        t_valid;
  logic        t_frame_start;
  logic [12:0] t_pixel;
  logic        t_first;
  logic        t_last;
  logic        t_penult;
  logic        t_cm;
  logic        t_res;
  logic        t_odd;
  logic        t_chip;
  logic [15:0] t_taps;
  logic [7:0]  t_stamp;
  logic [63:0] t_sum;
  logic        fs_busy_accum;

  logic        b_valid;
  logic        b_frame_first;
  logic [7:0]  b_stamp;
  logic [63:0] b_y;
  logic        b_load;
  logic        fs_busy_est;

  logic              bist_start = 1'b0;
  logic              bist_start_previous;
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

  // Flush as the core does, from a BIST start and a BIST run
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_start_previous <= 1'b1;
      flush <= 1'b1;
    end else begin
      bist_start_previous <= bist_start;
      flush <= (bist_start & ~bist_start_previous) | bist_active;
    end
  end

  mbist u_mbist (
    .test_mode   (1'b0),
    .clk         (clk),
    .reset_n     (reset_n),
    .status_reset_n(reset_n),
    .scan_en     (1'b0),
    .bist_start  (bist_start),
    .bist_inject (4'd0),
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

  tap_accum u_tap_accum (
    .test_mode    (1'b0),
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .a_valid      (a_valid),
    .a_frame_start(a_frame_start),
    .a_pixel      (a_pixel),
    .a_first      (1'b0),
    .a_last       (1'b0),
    .a_penult     (1'b0),
    .a_cm         (1'b0),
    .a_res        (1'b0),
    .a_odd        (1'b0),
    .a_chip       (1'b0),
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
    .t_odd        (t_odd),
    .t_taps       (t_taps),
    .t_stamp      (t_stamp),
    .t_sum        (t_sum),
    .ambient_gain (16'h6000),
    .foreign_shift(2'd0),
    .tap_weight0  (12'h800),
    .tap_weight1  (12'h800),
    .tap_weight2  (12'h800),
    .tap_weight3  (12'h800),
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

  // Macro paths by number, as bist_fail counts them
  function automatic string macro_path_of(int macro);
    string bank;
    bank = (macro % 2 == 1) ? string'("odd") : string'("even");
    if (macro < 10)
      return $sformatf("u_tap_accum.u_pair%0d.u_bank_%s.macro", macro / 2, bank);
    if (macro == 10)
      return "u_estimator.u_cm_mem.macro";
    return "u_estimator.u_res_mem.macro";
  endfunction

  // Watch the fail bits, and which part of the run raised each
  int                errors = 0;
  longint            cycle = 0;
  logic [MACROS-1:0] fail_seen = '0;
  logic [MACROS-1:0] raised_in_march = '0;
  logic [MACROS-1:0] raised_in_pin_check = '0;
  int                pin_check_passes = 0;
  logic              ftest_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (ftest_en && !ftest_seen) begin
      pin_check_passes++;
      $display("[%0d] functional-pin check %0d starts, fail bits %03h", cycle, pin_check_passes, bist_fail);
    end
    ftest_seen = ftest_en;
    if (bist_fail != fail_seen) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (bist_fail[macro] && !fail_seen[macro]) begin
          if (ftest_en)
            raised_in_pin_check[macro] = 1'b1;
          else
            raised_in_march[macro] = 1'b1;
          $display("[%0d] fail bit %0d set during %s", cycle, macro, ftest_en ? string'("the functional-pin check") : string'("March C-"));
        end
      end
      if (bist_done) begin
        $display("ERROR: fail bits changed to %03h after bist_done", bist_fail);
        errors++;
      end
      fail_seen = bist_fail;
    end
  end

  // Pick the fault of this run
  string             fault_name;
  int                fault_macro;
  logic              bist_pin_fault;
  logic [MACROS-1:0] expected;

  task automatic choose_fault();
    if (!$value$plusargs("fault=%s", fault_name))
      fault_name = "none";
    fault_macro = -1;
    bist_pin_fault = 1'b0;
    case (fault_name)
      "none": ;
      "din": begin
        fault_macro = 5;
        pin = PIN_DIN;
        pin_bit = 37;
        stuck_value = 1'b1;
      end
      "addr": begin
        fault_macro = 11;
        pin = PIN_ADDR;
        pin_bit = 6;
        stuck_value = 1'b0;
      end
      "wen": begin
        fault_macro = 8;
        pin = PIN_WEN;
        pin_bit = 0;
        stuck_value = 1'b0;
      end
      // A BIST pin open, which March C- itself must find
      "bist_din": begin
        fault_macro = 2;
        pin = PIN_BIST_DIN;
        pin_bit = 9;
        stuck_value = 1'b0;
        bist_pin_fault = 1'b1;
      end
      default: begin
        $display("ERROR: unknown fault %s", fault_name);
        errors++;
      end
    endcase
    expected = '0;
    if (fault_macro >= 0) begin
      macro_path = macro_path_of(fault_macro);
      expected[fault_macro] = 1'b1;
    end
    if ($value$plusargs("expect=%h", expected))
      $display("expected fail bits set to %03h by +expect", expected);
    $display("RUN fault=%s: macro %0d (%s), expected fail bits %03h", fault_name, fault_macro,
             fault_macro >= 0 ? macro_path : "none", expected);
  endtask

  initial begin
    longint start_cycle;
    choose_fault();

    // Reset, then raise bist_start from 0
    repeat (4) @(posedge clk);
    #1 reset_n = 1'b1;
    repeat (4) @(posedge clk);
    #1 bist_start = 1'b1;
    start_cycle = cycle;

    // Wait for the end of the run
    while (!bist_done && cycle < start_cycle + RUN_LIMIT + 10)
      @(posedge clk);
    repeat (20) @(negedge clk);

    // Judge the run
    $display("[%0d] bist_done %0d after %0d cycles, fail bits %03h", cycle, bist_done, cycle - start_cycle, bist_fail);
    if (!bist_done || cycle - start_cycle > RUN_LIMIT) begin
      $display("ERROR: the run did not end within %0d core cycles", RUN_LIMIT);
      errors++;
    end
    if (pin_check_passes != 2) begin
      $display("ERROR: %0d functional-pin checks seen, 2 expected", pin_check_passes);
      errors++;
    end
    if (bist_fail != expected) begin
      $display("ERROR: fail bits %03h, expected %03h", bist_fail, expected);
      errors++;
    end
    if (bist_pin_fault) begin
      if (!raised_in_march[fault_macro]) begin
        $display("ERROR: March C- did not set fail bit %0d for a BIST pin open", fault_macro);
        errors++;
      end
    end else begin
      if (raised_in_march != '0) begin
        $display("ERROR: March C- through the BIST pins set fail bits %03h", raised_in_march);
        errors++;
      end
      if (fault_macro >= 0 && !raised_in_pin_check[fault_macro]) begin
        $display("ERROR: the functional-pin check did not set fail bit %0d", fault_macro);
        errors++;
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
