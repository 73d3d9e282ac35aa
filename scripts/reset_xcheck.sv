`timescale 1ns / 1ps

module reset_xcheck_tb;

  parameter int RESET_APB_CYCLES = 6;
  parameter int IDLE_CYCLES = 200;
  parameter int ENABLED_CYCLES = 200;
  parameter int REPORT_LIMIT = 20;

  localparam real CLK_HALF = 0.5;
  localparam real APB_HALF = 5.0;

  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  wire         in_ready;
  wire         rec_valid;
  wire  [3:0]  rec_slot_valid;
  wire         lit_valid;
  wire  [4:0]  lit_bytes;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  elaenia_seq dut (
    .in_valid            (1'b0),
    .in_ready            (in_ready),
    .in_raw              (128'd0),
    .in_prop_valid       (1'b0),
    .in_prop_first       (1'b0),
    .in_prop_block_bytes (17'd0),
    .in_prop_offset      (256'd0),
    .in_prop_length      (256'd0),
    .rec_valid           (rec_valid),
    .rec_ready           (1'b0),
    .rec_slot_valid      (rec_slot_valid),
    .rec_literal_length  (),
    .rec_match_length    (),
    .rec_offset          (),
    .rec_block_end       (),
    .rec_trailing_length (),
    .lit_valid           (lit_valid),
    .lit_ready           (1'b0),
    .lit_data            (),
    .lit_bytes           (lit_bytes),
    .apb_pclk            (apb_pclk),
    .apb_presetn         (apb_presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            ()
  );

  always #(CLK_HALF) clk = ~clk;
  always #(APB_HALF) apb_pclk = ~apb_pclk;

  // control outputs
  string phase = "reset";
  bit    watching = 1'b0;
  int    samples = 0;
  int    unknown = 0;
  int    faults = 0;

  task automatic check_outputs();
    logic [12:0] control;
    control = {in_ready, rec_valid, lit_valid, apb_pready, apb_pslverr, rec_slot_valid, lit_bytes};
    samples++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("reset_xcheck unknown in %s at %t: in_ready %b rec_valid %b lit_valid %b apb_pready %b apb_pslverr %b rec_slot_valid %b lit_bytes %b",
                 phase, $realtime, in_ready, rec_valid, lit_valid, apb_pready, apb_pslverr, rec_slot_valid, lit_bytes);
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      check_outputs();
    end
  end

  // apb
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 8 && !done; wait_cycle++) begin
      @(posedge apb_pclk);
      done = apb_pready === 1'b1;
      read_data = apb_prdata;
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  logic [31:0] read_data;
  bit          done;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_APB_CYCLES) @(posedge apb_pclk);
    @(negedge clk);
    check_outputs();

    // idle after release
    @(negedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    phase = "idle";
    watching = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // CTRL.ENABLE, then STATUS.ACTIVE
    phase = "enable";
    apb_access(1'b1, 12'h000, 32'h1, read_data, done);
    if (!done) begin
      faults++;
      $error("reset_xcheck: the write of CTRL did not complete");
    end
    phase = "enabled";
    repeat (ENABLED_CYCLES) @(posedge clk);
    apb_access(1'b0, 12'h00c, 32'h0, read_data, done);
    if (!done || read_data[2] !== 1'b1) begin
      faults++;
      $error("reset_xcheck: STATUS reads %h, ACTIVE is not set", read_data);
    end
    @(negedge clk);
    watching = 1'b0;

    $display("reset_xcheck %0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown != 0 || faults != 0) begin
      $error("reset_xcheck: %0d unknown samples, %0d other faults", unknown, faults);
      $display("reset_xcheck FAIL");
    end else begin
      $display("reset_xcheck PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("reset_xcheck: watchdog");
    $finish;
  end

endmodule
