module seq_sram_tp128x64 (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        write,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);

  wire write_clk;
  wire read_clk;

  // each port clocked only in cycles with an access
  seq_macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  seq_macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
