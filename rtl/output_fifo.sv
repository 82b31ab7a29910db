// Output FIFO

module output_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_draining
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  function automatic logic [ADDRESS_WIDTH:0] to_gray(logic [ADDRESS_WIDTH:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic                   clear_pending;
  logic                   drained;
  logic                   drained_seen;
  logic [WIDTH-1:0]       memory [DEPTH];
  logic [ADDRESS_WIDTH:0] write_binary;
  logic [ADDRESS_WIDTH:0] write_binary_next;
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] write_gray_seen;
  logic [ADDRESS_WIDTH:0] read_binary;
  logic [ADDRESS_WIDTH:0] read_binary_next;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] read_gray_seen;
  logic                   push;
  logic                   pop;

  // Empty the FIFO by a handshake
  // The writer stops at a clear and holds clear_pending until the reader
  // reports itself drained. The reader pops every word in step with its own
  // clock, so no reset crosses into the read side, and a reader whose clock
  // is stopped leaves the writer waiting. A clear is taken one writer cycle
  // after the last push, so the reader sees the final write pointer no later
  // than the request.
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      clear_pending <= 1'b1;
    end else if (clear) begin
      clear_pending <= 1'b1;
    end else if (drained_seen) begin
      clear_pending <= 1'b0;
    end
  end

  sync_2ff u_clear_sync (
    .clk    (read_clk),
    .reset_n(read_reset_n),
    .d      (clear_pending),
    .q      (read_draining)
  );

  // Report drained one reader cycle after the last pop
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      drained <= 1'b0;
    end else begin
      drained <= read_draining & ~read_valid;
    end
  end

  sync_2ff u_drained_sync (
    .clk    (write_clk),
    .reset_n(write_reset_n),
    .d      (drained),
    .q      (drained_seen)
  );

  // Write side
  // A stale acknowledge from the clear before also holds the writer, so a
  // clear that it ends at once has nothing left to empty.
  assign write_ready = ~clear & ~clear_pending & ~drained_seen;
  assign push = write_enable & write_ready & ~write_full;
  assign write_binary_next = write_binary + (ADDRESS_WIDTH + 1)'(push);

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      memory[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  for (genvar bit_index = 0; bit_index <= ADDRESS_WIDTH; bit_index++) begin : gen_read_pointer_sync
    sync_2ff u_sync (
      .clk    (write_clk),
      .reset_n(write_reset_n),
      .d      (read_gray[bit_index]),
      .q      (read_gray_seen[bit_index])
    );
  end

  assign write_full = write_gray == {~read_gray_seen[ADDRESS_WIDTH -: 2], read_gray_seen[ADDRESS_WIDTH-2:0]};

  // Read side
  assign read_valid = read_gray != write_gray_seen;
  assign pop = (read_enable | read_draining) & read_valid;
  assign read_binary_next = read_binary + (ADDRESS_WIDTH + 1)'(pop);
  assign read_data = memory[read_binary[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
    end
  end

  for (genvar bit_index = 0; bit_index <= ADDRESS_WIDTH; bit_index++) begin : gen_write_pointer_sync
    sync_2ff u_sync (
      .clk    (read_clk),
      .reset_n(read_reset_n),
      .d      (write_gray[bit_index]),
      .q      (write_gray_seen[bit_index])
    );
  end

endmodule
