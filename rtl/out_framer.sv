// Output framer

module out_framer
  import fireworm_pkg::*;
(
  input  logic                   test_mode,

  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   power_reset_n,
  input  logic                   flush,
  input  logic                   drop,
  input  logic                   soft_reset,

  input  logic                   c_valid,
  input  logic                   c_frame_first,
  input  logic [STAMP_WIDTH-1:0] c_stamp,
  input  logic [11:0]            c_depth,
  input  logic [7:0]             c_logamp,
  output logic                   link_stop,

  input  logic                   link_clk,
  input  logic                   link_reset_n,
  input  logic [STAMP_WIDTH-1:0] link_count,

  output logic                   out_clk,
  output logic                   out_valid,
  output logic                   out_frame,
  output logic [19:0]            out_data
);

  localparam int ENTRY_WIDTH = 1 + 20 + STAMP_WIDTH;

  logic                   local_reset_n;
  logic                   write_request;
  logic                   write_ready;
  logic                   write_full;
  logic                   empty_request;
  logic                   fifo_clear;
  logic                   read_valid;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic                   read_draining;
  logic                   head_valid;
  logic                   head_frame;
  logic [19:0]            head_beat;
  logic [STAMP_WIDTH-1:0] head_release;
  logic [STAMP_WIDTH-1:0] head_ahead;
  logic                   head_due;
  logic                   head_late;
  logic                   head_free;

  // Release the core side one edge after the core reset
  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .stage_reset_n(local_reset_n)
  );

  // Write side and link stop
  // A write to a full FIFO is taken as a stopped link. A beat refused while
  // the FIFO is being emptied belongs to a frame that is dropped already.
  assign write_request = c_valid & ~flush;

  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      link_stop <= 1'b0;
      empty_request <= 1'b0;
    end else begin
      link_stop <= write_request & write_ready & write_full;
      empty_request <= drop;
    end
  end

  // Empty the FIFO on a link stop, a drop or a soft reset
  assign fifo_clear = link_stop | empty_request | soft_reset;

  output_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(OUTPUT_FIFO_DEPTH)
  ) u_output_fifo (
    .write_clk    (clk),
    .write_reset_n(power_reset_n),
    .clear        (fifo_clear),
    .write_enable (write_request),
    .write_data   ({c_frame_first, c_logamp, c_depth, c_stamp + STAMP_WIDTH'(RELEASE_CYCLES)}),
    .write_ready  (write_ready),
    .write_full   (write_full),
    .read_clk     (link_clk),
    .read_reset_n (link_reset_n),
    .read_enable  (head_free),
    .read_valid   (read_valid),
    .read_data    (read_entry),
    .read_draining(read_draining)
  );

  // Compare the head entry with the link count
  // Nothing is sent while the FIFO drains.
  assign head_ahead = head_release - link_count;
  assign head_due = head_valid & ~read_draining & (head_ahead == '0);
  assign head_late = head_valid & (head_ahead > STAMP_WIDTH'(RELEASE_CYCLES));
  assign head_free = ~head_valid | head_due | head_late;

  // Empty the head while the FIFO drains
  // The drain flag comes from the FIFO's synchronizer, so the head and the
  // output registers change only at link_clk edges.
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      head_valid <= 1'b0;
    end else if (read_draining) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= read_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    if (head_free && read_valid) begin
      {head_frame, head_beat, head_release} <= read_entry;
    end
  end

  // Output registers
  // These carry a reset although they are data, because the pins must read 0
  // whenever out_valid is 0, in reset too.
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= head_due;
      out_frame <= head_due & head_frame;
      out_data <= head_due ? head_beat : '0;
    end
  end

  // Forward the link clock beside the output registers
  clock_mux u_out_clock_mux (
    .functional_clk(link_clk),
    .test_clk      (clk),
    .select_test   (test_mode),
    .clk_out       (out_clk)
  );

endmodule
