// Link receiver

module link_rx
  import fireworm_pkg::*;
(
  input  logic                   test_mode,

  input  logic                   link_clk,
  input  logic                   link_reset_n,
  input  logic                   soft_reset,
  input  logic                   link_valid,
  input  logic                   link_frame,
  input  logic [15:0]            link_data,
  output logic [STAMP_WIDTH-1:0] link_count,

  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   flush,
  output logic                   rx_ready,

  output logic                   in_valid,
  output logic                   in_frame,
  output logic [15:0]            in_data,
  output logic [STAMP_WIDTH-1:0] in_stamp,
  output logic                   fs_busy_link
);

  localparam int BEAT_WIDTH = 1 + 16 + STAMP_WIDTH;

  logic                   capture_valid;
  logic                   capture_frame;
  logic [15:0]            capture_data;
  logic                   write_ready;
  logic                   write_full;
  logic                   local_reset_n;
  logic                   read_valid;
  logic [BEAT_WIDTH-1:0]  read_beat;
  logic                   fetch_valid;
  logic                   fetch_frame;
  logic [15:0]            fetch_data;
  logic [STAMP_WIDTH-1:0] fetch_stamp;
  logic                   frame_seen;

  // Capture beside the pads
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= link_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_valid) begin
      capture_frame <= link_frame;
      capture_data <= link_data;
    end
  end

  // Count link cycles
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_count <= '0;
    end else begin
      link_count <= link_count + 1'b1;
    end
  end

  // Release the core side one edge after the core reset
  // link_soft_reset resets the input FIFO from this side, so that it asserts
  // in step with the core clock that reads the FIFO.
  reset_stage u_reset_stage (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (reset_n & ~soft_reset),
    .stage_reset_n(local_reset_n)
  );

  // Stamp and cross into the core
  async_fifo #(
    .WIDTH(BEAT_WIDTH),
    .DEPTH(INPUT_FIFO_DEPTH)
  ) u_input_fifo (
    .test_mode    (test_mode),
    .write_clk    (link_clk),
    .write_reset_n(link_reset_n),
    .write_enable (capture_valid),
    .write_data   ({capture_frame, capture_data, link_count}),
    .write_ready  (write_ready),
    .write_full   (write_full),
    .read_clk     (clk),
    .read_reset_n (local_reset_n),
    .read_enable  (1'b1),
    .read_valid   (read_valid),
    .read_data    (read_beat),
    .read_active  (rx_ready)
  );

  // Read one beat per core cycle
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      {fetch_frame, fetch_data, fetch_stamp} <= read_beat;
    end
  end

  // Hold each beat one more cycle before the code generator
  // The copy into staging sees the frame-start flags two cycles late. A frame
  // start is flagged from the cycle in which it is at the FIFO head and
  // reaches the code generator two cycles later, so no copy can land after
  // the code generator has loaded its fields and before the phase unit has.
  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fetch_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      in_frame <= fetch_frame;
      in_data <= fetch_data;
      in_stamp <= fetch_stamp;
    end
  end

  // Flag a frame start from the FIFO head to the code generator's input
  // The head word is read only with read_valid, as the fetch register reads it.
  assign frame_seen = (read_valid & read_beat[BEAT_WIDTH-1]) | (fetch_valid & fetch_frame) | (in_valid & in_frame);

  always_ff @(posedge clk or negedge local_reset_n) begin
    if (!local_reset_n) begin
      fs_busy_link <= 1'b0;
    end else begin
      fs_busy_link <= frame_seen;
    end
  end

  // Check that no beat is lost at the input FIFO
  input_fifo_overflow: assert property (
    @(posedge link_clk) disable iff (test_mode)
    !(capture_valid && write_ready && write_full)
  );

endmodule
