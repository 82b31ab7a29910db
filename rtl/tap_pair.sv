// Tap bank pair

module tap_pair (
  input  logic        test_mode,

  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,

  input  logic        read_even,
  input  logic        read_odd,
  input  logic [8:0]  read_address,
  input  logic [15:0] add_taps,
  input  logic        add_first,
  input  logic        sum_select,
  input  logic [63:0] sum_in,
  output logic [63:0] sum_out,
  output logic        sum_ones,
  output logic        sum_zeros,

  input  logic        bist_clk,
  input  logic        bist_port_en,
  input  logic [1:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_odd,
  input  logic        ftest_en,
  input  logic [1:0]  ftest_men,
  input  logic        ftest_wen,
  input  logic        ftest_ren,
  input  logic [8:0]  ftest_addr,
  input  logic        ftest_wdata
);

  logic            local_reset_n;

  // Index 0 is the even bank, index 1 the odd bank
  logic [1:0]      read_request;
  logic [1:0]      men_q;
  logic [1:0]      ren_q;
  logic [1:0]      wen_q;
  logic [1:0][8:0] address_q;
  logic [1:0]      issued_q;
  logic [1:0]      read_done_q;
  logic [1:0]      captured_q;
  logic [63:0]     dout [2];
  logic [63:0]     capture_q [2];
  logic [63:0]     sum_q;
  logic [63:0]     base;
  logic [63:0]     lane_sum;
  logic            select_odd;
  logic            ftest_write;

  // Release one edge after the core reset
  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(local_reset_n)
  );

  assign read_request = {read_odd, read_even};

  // Follow each functional read to its write three edges later
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      issued_q <= '0;
      read_done_q <= '0;
      captured_q <= '0;
    end else if (flush) begin
      issued_q <= '0;
      read_done_q <= '0;
      captured_q <= '0;
    end else begin
      issued_q <= read_request;
      read_done_q <= issued_q;
      captured_q <= read_done_q;
    end
  end

  // Load the enables at the macro pins, test values first
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      men_q <= '0;
      ren_q <= '0;
      wen_q <= '0;
    end else if (ftest_en) begin
      men_q <= ftest_men & {2{ftest_wen | ftest_ren}};
      ren_q <= ftest_men & {2{ftest_ren}};
      wen_q <= ftest_men & {2{ftest_wen}};
    end else if (flush) begin
      men_q <= '0;
      ren_q <= '0;
      wen_q <= '0;
    end else begin
      men_q <= read_request | captured_q;
      ren_q <= read_request;
      wen_q <= captured_q;
    end
  end

  // Hold each bank's read address for its write
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (ftest_en) begin
        address_q[bank] <= ftest_addr;
      end else if (read_request[bank]) begin
        address_q[bank] <= read_address;
      end
    end
  end

  // Capture both banks with nothing in front of the flops
  always_ff @(posedge clk) begin
    capture_q[0] <= dout[0];
    capture_q[1] <= dout[1];
  end

  // Add this subframe's counts to the bank word. Outside a BIST run mbist holds
  // bist_odd at 0, and during one the counts are 0, so the word passes unchanged.
  assign select_odd = captured_q[1] | bist_odd;
  assign base = select_odd ? capture_q[1] : capture_q[0];

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      lane_sum[16*tap +: 16] = (add_first ? 16'd0 : base[16*tap +: 16]) + {12'd0, add_taps[4*tap +: 4]};
    end
  end

  // Register the sum, which is also the write data of both banks
  assign ftest_write = ftest_en & ftest_wen;

  always_ff @(posedge clk) begin
    if (ftest_write) begin
      sum_q <= {64{ftest_wdata}};
    end else begin
      sum_q <= lane_sum;
    end
  end

  // OR the sum into the bus from the pair before on the pair's own beats
  assign sum_out = sum_in | (sum_q & {64{sum_select}});

  // Reduce the registered word for the BIST compare here, beside its
  // register. A March or functional-pin read expects a word of all ones or
  // all zeros, so these two bits say all that the compare needs, and the
  // 64-bit word no longer crosses the core to the BIST controller.
  assign sum_ones = &sum_q;
  assign sum_zeros = ~|sum_q;

  sram_512x64 u_bank_even (
    .clk      (clk),
    .men      (men_q[0]),
    .wen      (wen_q[0]),
    .ren      (ren_q[0]),
    .addr     (address_q[0]),
    .din      (sum_q),
    .dout     (dout[0]),
    .bist_clk (bist_clk),
    .bist_en  (bist_port_en),
    .bist_men (bist_men[0]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din ({64{bist_wdata}})
  );

  sram_512x64 u_bank_odd (
    .clk      (clk),
    .men      (men_q[1]),
    .wen      (wen_q[1]),
    .ren      (ren_q[1]),
    .addr     (address_q[1]),
    .din      (sum_q),
    .dout     (dout[1]),
    .bist_clk (bist_clk),
    .bist_en  (bist_port_en),
    .bist_men (bist_men[1]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din ({64{bist_wdata}})
  );

endmodule
