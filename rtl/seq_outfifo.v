module seq_outfifo #(
  parameter SLOTS = 4
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         s7_rec_valid,
  input  wire [3:0]   s7_rec_slot_valid,
  input  wire [255:0] s7_rec_word,
  input  wire         lit_word_valid,
  input  wire [127:0] lit_word_data,
  input  wire [4:0]   lit_word_bytes,
  input  wire         rec_ready,
  input  wire         lit_ready,
  output wire         rec_valid,
  output wire [3:0]   rec_slot_valid,
  output wire [67:0]  rec_literal_length,
  output wire [63:0]  rec_match_length,
  output wire [63:0]  rec_offset,
  output wire [3:0]   rec_block_end,
  output wire [15:0]  rec_trailing_length,
  output wire         lit_valid,
  output wire [127:0] lit_data,
  output wire [4:0]   lit_bytes,
  output reg          credit_ok,
  output wire         fifo_empty
);

  localparam integer REC_CREDIT = 16 * ((16 + SLOTS - 1) / SLOTS);
  localparam integer LIT_CREDIT = 16 * 2;
  localparam [7:0] REC_LIMIT = 8'd128 - REC_CREDIT[7:0];
  localparam [7:0] LIT_LIMIT = 8'd128 - LIT_CREDIT[7:0];

  genvar slot;

  // Each FIFO drains through a two-entry queue (head drives the east port, skid behind
  // it). Reads are issued while the queue and the read in flight leave room for the
  // returning word, which keeps the head refilled every cycle out of a non-empty FIFO.
  // The room check includes this cycle's take, so it depends on the ready input.

  // record word
  wire [219:0] rec_in_word;
  wire [255:0] rec_write_word;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_rec_slot
      if (slot < SLOTS) begin : g_used
        assign rec_in_word[55*slot +: 55] = {s7_rec_slot_valid[slot], s7_rec_word[64*slot +: 54] & {54{s7_rec_slot_valid[slot]}}};
      end else begin : g_unused
        assign rec_in_word[55*slot +: 55] = 55'd0;
      end
      assign rec_write_word[64*slot +: 64] = {9'd0, rec_in_word[55*slot +: 55]};
    end
  endgenerate

  // record queue state
  reg [7:0] rec_count;
  reg [6:0] rec_write_pointer;
  reg [6:0] rec_read_pointer;
  reg rec_inflight;
  reg rec_head_valid;
  reg [219:0] rec_head_word;
  reg rec_skid_valid;
  reg [219:0] rec_skid_word;
  wire [255:0] rec_read_data;
  wire [219:0] rec_macro_word;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_rec_read
      assign rec_macro_word[55*slot +: 55] = rec_read_data[64*slot +: 55];
    end
  endgenerate

  // record queue control
  wire rec_pop;
  wire rec_left_two;
  wire rec_left_one;
  wire rec_left_none;
  wire rec_room;
  wire rec_direct;
  wire rec_read;
  wire rec_write;
  wire rec_landing_any;
  wire rec_landing_two;
  wire [219:0] rec_first_word;
  wire rec_head_load;
  wire rec_head_from_skid;
  wire rec_head_from_first;
  wire rec_skid_load;
  wire [7:0] rec_count_next;

  assign rec_pop = rec_head_valid & rec_ready;

  assign rec_left_two = rec_skid_valid & ~rec_pop;

  assign rec_left_one = rec_pop ? rec_skid_valid : (rec_head_valid & ~rec_skid_valid);

  assign rec_left_none = ~rec_left_two & ~rec_left_one;

  assign rec_room = rec_left_none | (rec_left_one & ~rec_inflight);

  assign rec_direct = s7_rec_valid & (rec_count == 8'd0) & rec_room;

  assign rec_read = (rec_count != 8'd0) & rec_room;

  assign rec_write = s7_rec_valid & ~rec_direct;

  assign rec_landing_any = rec_inflight | rec_direct;

  assign rec_landing_two = rec_inflight & rec_direct;

  assign rec_first_word = rec_inflight ? rec_macro_word : rec_in_word;

  assign rec_head_load = core_reset | ~rec_head_valid | rec_pop;

  assign rec_head_from_skid = rec_pop & rec_skid_valid;

  assign rec_head_from_first = rec_left_none & rec_landing_any;

  assign rec_skid_load = (rec_left_one & rec_landing_any) | (rec_left_none & rec_landing_two);

  assign rec_count_next = rec_count + {7'd0, rec_write} - {7'd0, rec_read};

  // record macros
  seq_sram_tp128x64 u_rec0 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (rec_write),
    .write_address (rec_write_pointer),
    .write_data    (rec_write_word[63:0]),
    .read          (rec_read),
    .read_address  (rec_read_pointer),
    .read_data     (rec_read_data[63:0])
  );

  seq_sram_tp128x64 u_rec1 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (rec_write),
    .write_address (rec_write_pointer),
    .write_data    (rec_write_word[127:64]),
    .read          (rec_read),
    .read_address  (rec_read_pointer),
    .read_data     (rec_read_data[127:64])
  );

  seq_sram_tp128x64 u_rec2 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (rec_write),
    .write_address (rec_write_pointer),
    .write_data    (rec_write_word[191:128]),
    .read          (rec_read),
    .read_address  (rec_read_pointer),
    .read_data     (rec_read_data[191:128])
  );

  seq_sram_tp128x64 u_rec3 (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (rec_write),
    .write_address (rec_write_pointer),
    .write_data    (rec_write_word[255:192]),
    .read          (rec_read),
    .read_address  (rec_read_pointer),
    .read_data     (rec_read_data[255:192])
  );

  // record pointers
  always @(posedge clk) begin
    if (core_reset) begin
      rec_count <= 8'd0;
      rec_write_pointer <= 7'd0;
      rec_read_pointer <= 7'd0;
      rec_inflight <= 1'b0;
    end else begin
      rec_count <= rec_count_next;
      rec_write_pointer <= rec_write_pointer + {6'd0, rec_write};
      rec_read_pointer <= rec_read_pointer + {6'd0, rec_read};
      rec_inflight <= rec_read;
    end
  end

  // record head and skid
  wire rec_head_clk;
  wire rec_skid_clk;

  always @(posedge clk) begin
    if (core_reset) begin
      rec_head_valid <= 1'b0;
      rec_skid_valid <= 1'b0;
    end else begin
      rec_head_valid <= (rec_head_valid & ~rec_pop) | rec_head_from_skid | rec_head_from_first;
      rec_skid_valid <= rec_left_two | rec_skid_load;
    end
  end

  seq_clock_gate u_rec_head_gate (
    .clk         (clk),
    .enable      (rec_head_load),
    .test_enable (scan_en),
    .gated_clk   (rec_head_clk)
  );

  // The head is loaded with zero when it empties, so the east outputs are zero while
  // rec_valid is low.
  always @(posedge rec_head_clk) begin
    if (core_reset) begin
      rec_head_word <= 220'd0;
    end else if (rec_head_from_skid) begin
      rec_head_word <= rec_skid_word;
    end else if (rec_head_from_first) begin
      rec_head_word <= rec_first_word;
    end else begin
      rec_head_word <= 220'd0;
    end
  end

  seq_clock_gate u_rec_skid_gate (
    .clk         (clk),
    .enable      (rec_skid_load),
    .test_enable (scan_en),
    .gated_clk   (rec_skid_clk)
  );

  always @(posedge rec_skid_clk) begin
    if (rec_left_one) begin
      rec_skid_word <= rec_first_word;
    end else begin
      rec_skid_word <= rec_in_word;
    end
  end

  // record east port
  assign rec_valid = rec_head_valid;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_rec_port
      assign rec_literal_length[17*slot +: 17] = rec_head_word[55*slot +: 17];
      assign rec_match_length[16*slot +: 16] = rec_head_word[55*slot + 17 +: 16];
      assign rec_offset[16*slot +: 16] = rec_head_word[55*slot + 33 +: 16];
      assign rec_block_end[slot] = rec_head_word[55*slot + 49];
      assign rec_trailing_length[4*slot +: 4] = rec_head_word[55*slot + 50 +: 4];
      assign rec_slot_valid[slot] = rec_head_word[55*slot + 54];
    end
  endgenerate

  // literal queue state
  wire [132:0] lit_in_word;
  reg [7:0] lit_count;
  reg [6:0] lit_write_pointer;
  reg [6:0] lit_read_pointer;
  reg lit_inflight;
  reg [4:0] lit_inflight_bytes;
  reg [4:0] lit_byte_count [0:127];
  reg lit_head_valid;
  reg [132:0] lit_head_word;
  reg lit_skid_valid;
  reg [132:0] lit_skid_word;
  wire [127:0] lit_read_data;

  assign lit_in_word = {lit_word_bytes, lit_word_data};

  // literal queue control
  wire lit_pop;
  wire lit_left_two;
  wire lit_left_one;
  wire lit_left_none;
  wire lit_room;
  wire lit_direct;
  wire lit_read;
  wire lit_write;
  wire lit_landing_any;
  wire lit_landing_two;
  wire [132:0] lit_first_word;
  wire lit_head_load;
  wire lit_head_from_skid;
  wire lit_head_from_first;
  wire lit_skid_load;
  wire [7:0] lit_count_next;

  assign lit_pop = lit_head_valid & lit_ready;

  assign lit_left_two = lit_skid_valid & ~lit_pop;

  assign lit_left_one = lit_pop ? lit_skid_valid : (lit_head_valid & ~lit_skid_valid);

  assign lit_left_none = ~lit_left_two & ~lit_left_one;

  assign lit_room = lit_left_none | (lit_left_one & ~lit_inflight);

  assign lit_direct = lit_word_valid & (lit_count == 8'd0) & lit_room;

  assign lit_read = (lit_count != 8'd0) & lit_room;

  assign lit_write = lit_word_valid & ~lit_direct;

  assign lit_landing_any = lit_inflight | lit_direct;

  assign lit_landing_two = lit_inflight & lit_direct;

  assign lit_first_word = lit_inflight ? {lit_inflight_bytes, lit_read_data} : lit_in_word;

  assign lit_head_load = core_reset | ~lit_head_valid | lit_pop;

  assign lit_head_from_skid = lit_pop & lit_skid_valid;

  assign lit_head_from_first = lit_left_none & lit_landing_any;

  assign lit_skid_load = (lit_left_one & lit_landing_any) | (lit_left_none & lit_landing_two);

  assign lit_count_next = lit_count + {7'd0, lit_write} - {7'd0, lit_read};

  // literal macros
  seq_sram_tp128x64 u_lit_lo (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (lit_write),
    .write_address (lit_write_pointer),
    .write_data    (lit_word_data[63:0]),
    .read          (lit_read),
    .read_address  (lit_read_pointer),
    .read_data     (lit_read_data[63:0])
  );

  seq_sram_tp128x64 u_lit_hi (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (lit_write),
    .write_address (lit_write_pointer),
    .write_data    (lit_word_data[127:64]),
    .read          (lit_read),
    .read_address  (lit_read_pointer),
    .read_data     (lit_read_data[127:64])
  );

  // byte counts beside the macros, read with the same timing
  always @(posedge clk) begin
    if (lit_write) begin
      lit_byte_count[lit_write_pointer] <= lit_word_bytes;
    end
  end

  always @(posedge clk) begin
    if (lit_read) begin
      lit_inflight_bytes <= lit_byte_count[lit_read_pointer];
    end
  end

  // literal pointers
  always @(posedge clk) begin
    if (core_reset) begin
      lit_count <= 8'd0;
      lit_write_pointer <= 7'd0;
      lit_read_pointer <= 7'd0;
      lit_inflight <= 1'b0;
    end else begin
      lit_count <= lit_count_next;
      lit_write_pointer <= lit_write_pointer + {6'd0, lit_write};
      lit_read_pointer <= lit_read_pointer + {6'd0, lit_read};
      lit_inflight <= lit_read;
    end
  end

  // literal head and skid
  wire lit_head_clk;
  wire lit_skid_clk;

  always @(posedge clk) begin
    if (core_reset) begin
      lit_head_valid <= 1'b0;
      lit_skid_valid <= 1'b0;
    end else begin
      lit_head_valid <= (lit_head_valid & ~lit_pop) | lit_head_from_skid | lit_head_from_first;
      lit_skid_valid <= lit_left_two | lit_skid_load;
    end
  end

  seq_clock_gate u_lit_head_gate (
    .clk         (clk),
    .enable      (lit_head_load),
    .test_enable (scan_en),
    .gated_clk   (lit_head_clk)
  );

  always @(posedge lit_head_clk) begin
    if (core_reset) begin
      lit_head_word <= 133'd0;
    end else if (lit_head_from_skid) begin
      lit_head_word <= lit_skid_word;
    end else if (lit_head_from_first) begin
      lit_head_word <= lit_first_word;
    end else begin
      lit_head_word <= 133'd0;
    end
  end

  seq_clock_gate u_lit_skid_gate (
    .clk         (clk),
    .enable      (lit_skid_load),
    .test_enable (scan_en),
    .gated_clk   (lit_skid_clk)
  );

  always @(posedge lit_skid_clk) begin
    if (lit_left_one) begin
      lit_skid_word <= lit_first_word;
    end else begin
      lit_skid_word <= lit_in_word;
    end
  end

  // literal east port
  assign lit_valid = lit_head_valid;

  assign lit_data = lit_head_word[127:0];

  assign lit_bytes = lit_head_word[132:128];

  // credits
  always @(posedge clk) begin
    if (core_reset) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= (rec_count_next <= REC_LIMIT) & (lit_count_next <= LIT_LIMIT);
    end
  end

  assign fifo_empty = (rec_count == 8'd0) & ~rec_inflight & ~rec_head_valid & (lit_count == 8'd0) & ~lit_inflight & ~lit_head_valid;

endmodule
