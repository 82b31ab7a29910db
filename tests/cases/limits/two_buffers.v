// Two buffers, each driving an output port, for the limit listing check
// (make limits-check)
module two_buffers (input a, output over, output near, output clear);
  sg13g2_buf_1 u_over (.A(a), .X(over));
  sg13g2_buf_1 u_near (.A(a), .X(near));
  sg13g2_buf_1 u_clear (.A(a), .X(clear));
endmodule
