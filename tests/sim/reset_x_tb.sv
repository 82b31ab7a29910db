// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real LINK_PERIOD = 10.0;
  localparam real RING_PERIOD = 100.0;
  localparam integer PIXELS = 5120;
  localparam integer SUBFRAMES = 3;
  localparam integer RING_LENGTH = 142;
  localparam integer RESET_RING_CYCLES = 4;
  localparam integer IDLE_LINK_CYCLES = 300;

  // Reset values of the ring map, bit 141 first
  localparam [RING_LENGTH-1:0] RING_RESET = {
    12'd3, 16'hACE1, 16'h6000, 2'd0, 12'h800, 12'h800, 12'h800, 12'h800, 12'h000, 12'h800,
    1'b0, 1'b0, 1'b0, 4'd0, 1'b0, 16'h0000
  };

  // Every input is known from time 0
  reg         core_clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         link_clk = 1'b0;
  reg         link_valid = 1'b0;
  reg         link_frame = 1'b0;
  reg  [15:0] link_data = 16'h0000;
  reg         ring_clk = 1'b0;
  reg         ring_cs_n = 1'b1;
  reg         ring_din = 1'b0;
  reg         test_mode = 1'b0;
  wire        out_clk;
  wire        out_valid;
  wire        out_frame;
  wire [19:0] out_data;
  wire        ring_dout;

  fireworm_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .link_clk  (link_clk),
    .link_valid(link_valid),
    .link_frame(link_frame),
    .link_data (link_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .out_data  (out_data),
    .ring_clk  (ring_clk),
    .ring_cs_n (ring_cs_n),
    .ring_din  (ring_din),
    .ring_dout (ring_dout),
    .test_mode (test_mode)
  );

  // Fault for the negative run
  // The link domain, with the output FIFO's head register and the output
  // registers, then never sees its reset, so out_valid must turn X.
`ifdef RESET_X_FAULT
`ifdef CORE_NETLIST
  initial force dut.u_core.link_reset_n = 1'b1;
`else
  initial force dut.\u_core.link_reset_n = 1'b1;
`endif
`endif

  // Register output delays of the core's gate netlist
`ifdef REGISTER_DELAYS
  initial begin
    `include "register_delays.vh"
  end
`endif

  // Clocks at unrelated phases
  initial begin
    #1.37;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #3.11;
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  initial begin
    #17.9;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Error count and checks
  integer errors = 0;
  reg     checking = 1'b0;
  integer link_checks = 0;
  integer ring_checks = 0;
  integer core_checks = 0;
  integer depth_beats = 0;
  integer frame_marks = 0;

  task automatic flag(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR at %0.3f ns: %0s", $realtime, what);
    end
  endtask

  // Sample the depth outputs in the middle of each out_clk cycle
  always @(negedge link_clk) begin
    if (checking) begin
      link_checks = link_checks + 1;
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        flag("out_valid is X or Z");
      if (out_frame !== 1'b0 && out_frame !== 1'b1)
        flag("out_frame is X or Z");
      if (^out_data === 1'bx)
        flag("out_data has X or Z bits");
      if (out_valid === 1'b1) begin
        depth_beats = depth_beats + 1;
        if (out_frame === 1'b1)
          frame_marks = frame_marks + 1;
      end
    end
  end

  // Check out_clk a quarter period after each link_clk edge
  always @(link_clk) begin
    #(LINK_PERIOD / 4.0);
    if (checking && out_clk !== link_clk)
      flag("out_clk does not follow link_clk");
  end

  // ring_dout may change up to 40 ns after the rising edge of ring_clk
  always @(posedge ring_clk) begin
    #(RING_PERIOD * 0.45);
    if (checking) begin
      ring_checks = ring_checks + 1;
      if (ring_dout !== 1'b0 && ring_dout !== 1'b1)
        flag("ring_dout is X or Z");
    end
  end

  // Check again at every core clock edge, where most control registers switch
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks = core_checks + 1;
      if ((out_valid !== 1'b0 && out_valid !== 1'b1) || (ring_dout !== 1'b0 && ring_dout !== 1'b1))
        flag("a control output is X or Z at a core_clk sample");
    end
  end

  // Ring read that shifts every bit back in
  reg [RING_LENGTH-1:0] ring_word;

  task automatic ring_read;
    integer i;
    begin
      @(posedge ring_clk);
      #35.0;
      ring_cs_n = 1'b0;
      #10.0;
      ring_word[RING_LENGTH-1] = ring_dout;
      ring_din = ring_dout;
      for (i = 1; i <= RING_LENGTH; i = i + 1) begin
        @(posedge ring_clk);
        #35.0;
        if (i == RING_LENGTH)
          ring_cs_n = 1'b1;
        #10.0;
        if (i < RING_LENGTH) begin
          ring_word[RING_LENGTH-1-i] = ring_dout;
          ring_din = ring_dout;
        end
      end
      ring_din = 1'b0;
      @(posedge ring_clk);
    end
  endtask

  // Known tap counts, high ambient with a phase across the frame
  function automatic [15:0] beat_data(input integer subframe, input integer pixel);
    integer k;
    reg [3:0] count;
    begin
      for (k = 0; k < 4; k = k + 1) begin
        count = 4'd11 + ((pixel / 7 + k * 3 + subframe) % 5);
        beat_data[4*k +: 4] = count;
      end
    end
  endfunction

  // One frame at the reset value of SUBFRAMES, full link rate
  task automatic send_frame;
    integer s;
    integer p;
    begin
      for (s = 0; s < SUBFRAMES; s = s + 1) begin
        for (p = 0; p < PIXELS; p = p + 1) begin
          @(posedge link_clk);
          #2.0;
          link_valid = 1'b1;
          link_frame = (s == 0 && p == 0);
          link_data = beat_data(s, p);
        end
        $display("[%0.1f ns] subframe %0d sent", $realtime, s);
      end
      @(posedge link_clk);
      #2.0;
      link_valid = 1'b0;
      link_frame = 1'b0;
      link_data = 16'h0000;
    end
  endtask

  integer i;

  initial begin
    $display("RUN reset_x: rst_n for %0d ring_clk cycles, then idle, a ring read and one frame",
             RESET_RING_CYCLES);

    // Assert rst_n, check from the second edge of every clock on
    #30.0;
    rst_n = 1'b0;
    $display("[%0.1f ns] rst_n asserted", $realtime);
    repeat (2) @(posedge ring_clk);
    #1.0;
    checking = 1'b1;
    $display("[%0.1f ns] checks start", $realtime);
    repeat (RESET_RING_CYCLES - 2) @(posedge ring_clk);

    // Release 2 ns after a rising core_clk edge
    @(posedge core_clk);
    #2.0;
    rst_n = 1'b1;
    $display("[%0.1f ns] rst_n released", $realtime);

    repeat (IDLE_LINK_CYCLES) @(posedge link_clk);
    $display("[%0.1f ns] %0d idle link cycles checked", $realtime, IDLE_LINK_CYCLES);

    ring_read;
    if (^ring_word === 1'bx)
      flag("the ring read holds X or Z bits");
    else if (ring_word !== RING_RESET)
      flag("the ring read differs from the reset values of the ring map");
    $display("[%0.1f ns] ring read %036h", $realtime, ring_word);
    repeat (20) @(posedge ring_clk);

    send_frame;
    repeat (100) @(posedge link_clk);

    $display("[%0.1f ns] checked %0d link, %0d core and %0d ring samples, %0d depth beats, %0d frame marks",
             $realtime, link_checks, core_checks, ring_checks, depth_beats, frame_marks);
    if (depth_beats != PIXELS || frame_marks != 1)
      flag("the frame did not give exactly one frame of depth beats");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #400000.0;
    $display("ERROR: watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
