`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 29;
  parameter int WINDOW = 512;

  localparam int CYCLES = 3 * WINDOW;
  localparam real CLK_HALF = 5.0;
  localparam real APB_HALF = 8.0;

  logic              clk = 1'b1;
  logic              apb_pclk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] driven [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [CHAINS-1:0] apb_chains = '0;

  elaenia_seq dut (
    .in_valid            (1'b0),
    .in_ready            (),
    .in_raw              (128'd0),
    .in_prop_valid       (1'b0),
    .in_prop_first       (1'b0),
    .in_prop_block_bytes (17'd0),
    .in_prop_offset      (256'd0),
    .in_prop_length      (256'd0),
    .rec_valid           (),
    .rec_ready           (1'b0),
    .rec_slot_valid      (),
    .rec_literal_length  (),
    .rec_match_length    (),
    .rec_offset          (),
    .rec_block_end       (),
    .rec_trailing_length (),
    .lit_valid           (),
    .lit_ready           (1'b0),
    .lit_data            (),
    .lit_bytes           (),
    .apb_pclk            (apb_pclk),
    .apb_presetn         (1'b0),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'd0),
    .apb_pwdata          (32'd0),
    .apb_prdata          (),
    .apb_pready          (),
    .apb_pslverr         (),
    .clk                 (clk),
    .rst_n               (1'b0),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Alternating bits, then a single one in zeros, then pairs. The one lands
  // at a different cycle in each chain, so a chain's length shows once.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < WINDOW) begin
      return logic'((cycle + chain) % 2);
    end else if (cycle < 2 * WINDOW) begin
      return logic'(cycle == WINDOW + 8 + chain);
    end else begin
      return logic'(((cycle >> 1) + chain) % 2);
    end
  endfunction

  // Each domain samples its outputs and drives its inputs on the falling edge.
  task automatic shift(input bit apb_side);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (apb_side) begin
        #(APB_HALF) apb_pclk = 1'b0;
      end else begin
        #(CLK_HALF) clk = 1'b0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (apb_chains[chain] == apb_side) begin
          seen[chain][cycle] = scan_out[chain];
          driven[chain][cycle] = pattern(chain, cycle);
          scan_in[chain] = driven[chain][cycle];
        end
      end
      if (apb_side) begin
        #(APB_HALF) apb_pclk = 1'b1;
      end else begin
        #(CLK_HALF) clk = 1'b1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("apb_chains=%h", apb_chains)) begin
      $error("scan_shift: no +apb_chains given");
      $finish;
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift chain %0d clock %s", chain, apb_chains[chain] ? "apb_pclk" : "clk");
      $display("scan_shift chain %0d in %b", chain, driven[chain]);
      $display("scan_shift chain %0d out %b", chain, seen[chain]);
    end
    $display("scan_shift window %0d", WINDOW);
    $display("scan_shift cycles %0d", CYCLES);
    $finish;
  end

endmodule
