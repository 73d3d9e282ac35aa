module tiny (clk, d, q);
 input clk;
 input [1:0] d;
 output q;

 INVx1_ASAP7_75t_R u0 (.A(d[0]), .Y(q));
endmodule
