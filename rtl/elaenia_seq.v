module elaenia_seq (
  in_valid,
  in_ready,
  in_raw,
  in_prop_valid,
  in_prop_first,
  in_prop_block_bytes,
  in_prop_offset,
  in_prop_length,
  rec_valid,
  rec_ready,
  rec_slot_valid,
  rec_literal_length,
  rec_match_length,
  rec_offset,
  rec_block_end,
  rec_trailing_length,
  lit_valid,
  lit_ready,
  lit_data,
  lit_bytes,
  apb_pclk,
  apb_presetn,
  apb_psel,
  apb_penable,
  apb_pwrite,
  apb_paddr,
  apb_pwdata,
  apb_prdata,
  apb_pready,
  apb_pslverr,
  clk,
  rst_n,
  scan_en,
  scan_in,
  scan_out
);

  parameter SLOTS = 4;

  // Scan chains: 28 for the 12,337 flops on clk at 450 a chain, and one for the
  // 77 flops on apb_pclk, because no chain mixes the two clock domains.
  localparam SCAN_CHAINS = 29;

  localparam SIDE_WIDTH = 297;

  // west
  input  wire                   in_valid;
  output wire                   in_ready;
  input  wire [127:0]           in_raw;
  input  wire                   in_prop_valid;
  input  wire                   in_prop_first;
  input  wire [16:0]            in_prop_block_bytes;
  input  wire [255:0]           in_prop_offset;
  input  wire [255:0]           in_prop_length;

  // east
  output wire                   rec_valid;
  input  wire                   rec_ready;
  output wire [3:0]             rec_slot_valid;
  output wire [67:0]            rec_literal_length;
  output wire [63:0]            rec_match_length;
  output wire [63:0]            rec_offset;
  output wire [3:0]             rec_block_end;
  output wire [15:0]            rec_trailing_length;
  output wire                   lit_valid;
  input  wire                   lit_ready;
  output wire [127:0]           lit_data;
  output wire [4:0]             lit_bytes;

  // south
  input  wire                   apb_pclk;
  input  wire                   apb_presetn;
  input  wire                   apb_psel;
  input  wire                   apb_penable;
  input  wire                   apb_pwrite;
  input  wire [11:0]            apb_paddr;
  input  wire [31:0]            apb_pwdata;
  output wire [31:0]            apb_prdata;
  output wire                   apb_pready;
  output wire                   apb_pslverr;
  input  wire                   clk;
  input  wire                   rst_n;
  input  wire                   scan_en;
  input  wire [SCAN_CHAINS-1:0] scan_in;
  output wire [SCAN_CHAINS-1:0] scan_out;

  // resets
  wire core_reset_n;
  wire apb_reset_n;
  wire core_reset = ~core_reset_n;
  wire apb_reset = ~apb_reset_n;

  seq_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  seq_sync u_apb_reset_sync (
    .clk (apb_pclk),
    .d   (apb_presetn),
    .q   (apb_reset_n)
  );

  // configuration and control
  wire       cfg_format;
  wire [4:0] cfg_min_match;
  wire [7:0] cfg_prop_delay;
  wire       core_active;
  wire       capture;
  wire       capture_restart;
  wire       capture_changed;
  wire       change_waiting;
  wire       block_open;
  wire       credit_ok;
  wire       advance;

  // status
  wire intake_empty;
  wire intake_drained;
  wire scan_empty;
  wire trim_empty;
  wire literal_empty;
  wire fifo_empty;
  wire pipe_empty = intake_empty & scan_empty & trim_empty;
  wire pipe_drained = intake_drained & scan_empty & trim_empty;
  wire pipe_idle = pipe_empty & literal_empty & fifo_empty;

  // counter events
  wire        ev_step;
  wire        ev_stall;
  wire        ev_error_step;
  wire [4:0]  ev_errors;
  wire        ev_cut;
  wire [4:0]  ev_records;
  wire [17:0] ev_match_bytes;
  wire        ev_block;
  wire [4:0]  ev_literal_bytes;

  // stage 1
  wire                  s1_valid;
  wire                  s1_use;
  wire                  s1_first;
  wire                  s1_last;
  wire                  s1_cut;
  wire [15:0]           s1_enable;
  wire [16*18-1:0]      s1_end;
  wire [16*18-1:0]      s1_threshold;
  wire [SIDE_WIDTH-1:0] s1_side;

  // window write
  wire         win_write;
  wire [7:0]   win_row;
  wire [255:0] win_data;

  seq_intake #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_intake (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_raw              (in_raw),
    .in_prop_valid       (in_prop_valid),
    .in_prop_first       (in_prop_first),
    .in_prop_block_bytes (in_prop_block_bytes),
    .in_prop_offset      (in_prop_offset),
    .in_prop_length      (in_prop_length),
    .cfg_format          (cfg_format),
    .cfg_min_match       (cfg_min_match),
    .cfg_prop_delay      (cfg_prop_delay),
    .core_active         (core_active),
    .capture             (capture),
    .capture_restart     (capture_restart),
    .capture_changed     (capture_changed),
    .change_waiting      (change_waiting),
    .credit_ok           (credit_ok),
    .advance             (advance),
    .s1_valid            (s1_valid),
    .s1_use              (s1_use),
    .s1_first            (s1_first),
    .s1_last             (s1_last),
    .s1_cut              (s1_cut),
    .s1_enable           (s1_enable),
    .s1_end              (s1_end),
    .s1_threshold        (s1_threshold),
    .s1_side             (s1_side),
    .win_write           (win_write),
    .win_row             (win_row),
    .win_data            (win_data),
    .ev_step             (ev_step),
    .ev_stall            (ev_stall),
    .ev_error_step       (ev_error_step),
    .ev_errors           (ev_errors),
    .ev_cut              (ev_cut),
    .block_open          (block_open),
    .intake_empty        (intake_empty),
    .intake_drained      (intake_drained)
  );

  // stages 4 and 5
  wire                  s4_valid;
  wire [SIDE_WIDTH-1:0] s4_side;
  wire                  s5_valid;
  wire                  s5_use;
  wire                  s5_first;
  wire                  s5_last;
  wire                  s5_cut;
  wire [15:0]           s5_taken;
  wire [16:0]           s5_cover_in;
  wire [16:0]           s5_cover_out;
  wire [16*17-1:0]      s5_end;
  wire [SIDE_WIDTH-1:0] s5_side;

  seq_scan #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_scan (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .advance      (advance),
    .s1_valid     (s1_valid),
    .s1_use       (s1_use),
    .s1_first     (s1_first),
    .s1_last      (s1_last),
    .s1_cut       (s1_cut),
    .s1_enable    (s1_enable),
    .s1_end       (s1_end),
    .s1_threshold (s1_threshold),
    .s1_side      (s1_side),
    .s4_valid     (s4_valid),
    .s4_side      (s4_side),
    .s5_valid     (s5_valid),
    .s5_use       (s5_use),
    .s5_first     (s5_first),
    .s5_last      (s5_last),
    .s5_cut       (s5_cut),
    .s5_taken     (s5_taken),
    .s5_cover_in  (s5_cover_in),
    .s5_cover_out (s5_cover_out),
    .s5_end       (s5_end),
    .s5_side      (s5_side),
    .scan_empty   (scan_empty)
  );

  // stages 6 and 7
  wire         s6_valid;
  wire [15:0]  s6_literal_mask;
  wire         s7_rec_valid;
  wire [3:0]   s7_rec_slot_valid;
  wire [255:0] s7_rec_word;

  seq_trim #(
    .SLOTS      (SLOTS),
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_trim (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .s5_valid          (s5_valid),
    .s5_use            (s5_use),
    .s5_first          (s5_first),
    .s5_last           (s5_last),
    .s5_cut            (s5_cut),
    .s5_taken          (s5_taken),
    .s5_cover_in       (s5_cover_in),
    .s5_cover_out      (s5_cover_out),
    .s5_end            (s5_end),
    .s5_side           (s5_side),
    .advance           (advance),
    .s6_valid          (s6_valid),
    .s6_literal_mask   (s6_literal_mask),
    .s7_rec_valid      (s7_rec_valid),
    .s7_rec_slot_valid (s7_rec_slot_valid),
    .s7_rec_word       (s7_rec_word),
    .ev_records        (ev_records),
    .ev_match_bytes    (ev_match_bytes),
    .ev_block          (ev_block),
    .trim_empty        (trim_empty)
  );

  // literal path, read fields from the stage 4 side band
  wire         lit_word_valid;
  wire [127:0] lit_word_data;
  wire [4:0]   lit_word_bytes;

  seq_literal u_literal (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .window_restart   (capture & capture_restart),
    .win_write        (win_write),
    .win_row          (win_row),
    .win_data         (win_data),
    .s4_valid         (s4_valid),
    .s4_lead          (s4_side[0]),
    .s4_read_needed   (s4_side[1]),
    .s4_read_slot     (s4_side[10:2]),
    .s6_valid         (s6_valid),
    .s6_literal_mask  (s6_literal_mask),
    .lit_word_valid   (lit_word_valid),
    .lit_word_data    (lit_word_data),
    .lit_word_bytes   (lit_word_bytes),
    .ev_literal_bytes (ev_literal_bytes),
    .literal_empty    (literal_empty)
  );

  // output fifos and east registers
  seq_outfifo #(
    .SLOTS (SLOTS)
  ) u_outfifo (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .s7_rec_valid        (s7_rec_valid),
    .s7_rec_slot_valid   (s7_rec_slot_valid),
    .s7_rec_word         (s7_rec_word),
    .lit_word_valid      (lit_word_valid),
    .lit_word_data       (lit_word_data),
    .lit_word_bytes      (lit_word_bytes),
    .rec_ready           (rec_ready),
    .lit_ready           (lit_ready),
    .rec_valid           (rec_valid),
    .rec_slot_valid      (rec_slot_valid),
    .rec_literal_length  (rec_literal_length),
    .rec_match_length    (rec_match_length),
    .rec_offset          (rec_offset),
    .rec_block_end       (rec_block_end),
    .rec_trailing_length (rec_trailing_length),
    .lit_valid           (lit_valid),
    .lit_data            (lit_data),
    .lit_bytes           (lit_bytes),
    .credit_ok           (credit_ok),
    .fifo_empty          (fifo_empty)
  );

  // registers
  seq_regs u_regs (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .apb_pclk         (apb_pclk),
    .apb_reset        (apb_reset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .pipe_empty       (pipe_empty),
    .pipe_drained     (pipe_drained),
    .block_open       (block_open),
    .pipe_idle        (pipe_idle),
    .ev_step          (ev_step),
    .ev_stall         (ev_stall),
    .ev_error_step    (ev_error_step),
    .ev_errors        (ev_errors),
    .ev_cut           (ev_cut),
    .ev_records       (ev_records),
    .ev_match_bytes   (ev_match_bytes),
    .ev_block         (ev_block),
    .ev_literal_bytes (ev_literal_bytes),
    .cfg_format       (cfg_format),
    .cfg_min_match    (cfg_min_match),
    .cfg_prop_delay   (cfg_prop_delay),
    .core_active      (core_active),
    .capture          (capture),
    .capture_restart  (capture_restart),
    .capture_changed  (capture_changed),
    .change_waiting   (change_waiting)
  );

  // Scan outputs are driven once the chains are stitched.
  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
