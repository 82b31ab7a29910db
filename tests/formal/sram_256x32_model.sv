// Region memory for the estimator proof

module sram_256x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] din,
  output logic [31:0] dout,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
  /* verilator lint_on UNUSEDSIGNAL */
);

  // The miter drives every read word through this net instead of keeping
  // contents, so a read returns any value the miter chooses. The output
  // register holds between reads and passes a written word through on a
  // write with ren, as the macro does.
  logic [31:0] fill;

  always_ff @(posedge clk) begin
    if (men && wen && ren) begin
      dout <= din;
    end else if (men && ren) begin
      dout <= fill;
    end
  end

endmodule
