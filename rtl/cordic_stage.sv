// CORDIC vectoring stage

module cordic_stage #(
  parameter int FIRST_ITERATION = 0,
  parameter int ITERATIONS = 2
) (
  input  logic               clk,
  input  logic signed [21:0] x_in,
  input  logic signed [21:0] y_in,
  input  logic [19:0]        z_in,
  output logic signed [21:0] x_out,
  output logic signed [21:0] y_out,
  output logic [19:0]        z_out
);

  // Angle table, one turn is 2^20
  localparam logic [19:0] ANGLES [18] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213,
    20'd2607, 20'd1304, 20'd652, 20'd326, 20'd163, 20'd81,
    20'd41, 20'd20, 20'd10, 20'd5, 20'd3, 20'd1
  };

  logic signed [21:0] x_next;
  logic signed [21:0] y_next;
  logic [19:0]        z_next;

  // Rotate towards Y = 0
  // Each step is one adder with the addend complemented by the sign of Y,
  // which is shorter than an add and a subtract followed by a select.
  always_comb begin
    logic signed [21:0] x_shifted;
    logic signed [21:0] y_shifted;
    logic               negative;
    x_next = x_in;
    y_next = y_in;
    z_next = z_in;
    for (int step = 0; step < ITERATIONS; step++) begin
      negative = y_next[21];
      x_shifted = x_next >>> (FIRST_ITERATION + step);
      y_shifted = y_next >>> (FIRST_ITERATION + step);
      x_next = x_next + (y_shifted ^ {22{negative}}) + 22'(negative);
      y_next = y_next + (x_shifted ^ {22{!negative}}) + 22'(!negative);
      z_next = z_next + (negative ? -ANGLES[FIRST_ITERATION + step] : ANGLES[FIRST_ITERATION + step]);
    end
  end

  always_ff @(posedge clk) begin
    x_out <= x_next;
    y_out <= y_next;
    z_out <= z_next;
  end

endmodule
