module tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0, n1, n2;
  BUF u_in (.A(d), .Y(n0));
  DFF r0 (.CLK(clk), .D(n0), .Q(n1));
  DFF r1 (.CLK(clk), .D(n1), .Q(n2));
  BUF u_out (.A(n2), .Y(q));
endmodule
