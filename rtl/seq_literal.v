module seq_literal (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         advance,
  input  wire         window_restart,
  input  wire         win_write,
  input  wire [7:0]   win_row,
  input  wire [255:0] win_data,
  input  wire         s4_valid,
  input  wire         s4_lead,
  input  wire         s4_read_needed,
  input  wire [8:0]   s4_read_slot,
  input  wire         s6_valid,
  input  wire [15:0]  s6_literal_mask,
  output reg          lit_word_valid,
  output reg  [127:0] lit_word_data,
  output reg  [4:0]   lit_word_bytes,
  output wire [4:0]   ev_literal_bytes,
  output wire         literal_empty
);

  genvar lane;
  genvar level;
  genvar output_byte;
  genvar bit_index;

  // window access
  wire read_now;
  wire write_now;
  wire [255:0] write_data;
  wire [7:0] write_row;
  wire [7:0] bank_address;
  wire bank_enable;
  wire [255:0] bank_read_data;

  reg write_buffer_valid;
  reg [7:0] write_buffer_row;
  reg [255:0] write_buffer_data;
  wire write_buffer_load;
  wire write_buffer_clk;

  assign read_now = advance & s4_valid & s4_read_needed & ~s4_lead;

  assign write_now = (write_buffer_valid | win_write) & ~read_now;

  assign write_data = write_buffer_valid ? write_buffer_data : win_data;

  assign write_row = write_buffer_valid ? write_buffer_row : win_row;

  assign bank_address = read_now ? s4_read_slot[8:1] : write_row;

  assign bank_enable = read_now | write_now;

  seq_sram_sp256x64 u_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable),
    .write       (write_now),
    .address     (bank_address),
    .write_data  (write_data[63:0]),
    .read_data   (bank_read_data[63:0])
  );

  seq_sram_sp256x64 u_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable),
    .write       (write_now),
    .address     (bank_address),
    .write_data  (write_data[127:64]),
    .read_data   (bank_read_data[127:64])
  );

  seq_sram_sp256x64 u_bank2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable),
    .write       (write_now),
    .address     (bank_address),
    .write_data  (write_data[191:128]),
    .read_data   (bank_read_data[191:128])
  );

  seq_sram_sp256x64 u_bank3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable),
    .write       (write_now),
    .address     (bank_address),
    .write_data  (write_data[255:192]),
    .read_data   (bank_read_data[255:192])
  );

  // write buffer
  // A write that meets a read waits here for one cycle. Reads and writes each come at
  // most every second cycle, so one row is enough.
  assign write_buffer_load = win_write & (read_now | write_buffer_valid);

  seq_clock_gate u_write_buffer_gate (
    .clk         (clk),
    .enable      (write_buffer_load),
    .test_enable (scan_en),
    .gated_clk   (write_buffer_clk)
  );

  always @(posedge write_buffer_clk) begin
    write_buffer_row <= win_row;
    write_buffer_data <= win_data;
  end

  always @(posedge clk) begin
    if (core_reset | window_restart) begin
      write_buffer_valid <= 1'b0;
    end else if (win_write) begin
      write_buffer_valid <= read_now | write_buffer_valid;
    end else begin
      write_buffer_valid <= write_buffer_valid & read_now;
    end
  end

  // read row capture
  // The macros drive unknown data once disabled, so the row read at the stage 5 edge is
  // copied in the next cycle whether or not the step advances.
  reg read_pending;
  reg [255:0] read_row_data;
  reg s5_odd;
  wire read_row_clk;

  always @(posedge clk) begin
    if (core_reset | window_restart) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
    end
  end

  seq_clock_gate u_read_row_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_row_clk)
  );

  always @(posedge read_row_clk) begin
    read_row_data <= bank_read_data;
  end

  always @(posedge clk) begin
    if (advance) begin
      s5_odd <= s4_read_slot[0];
    end
  end

  // stage 6 raw bytes
  reg [127:0] s6_raw;
  wire [127:0] s5_raw;
  wire stage_clk;

  assign s5_raw = s5_odd ? read_row_data[255:128] : (read_pending ? bank_read_data[127:0] : read_row_data[127:0]);

  seq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    s6_raw <= s5_raw;
  end

  // literal positions
  // Kogge-Stone prefix count of the mask, lane i lands on output byte position[i].
  wire [79:0] prefix_sum [0:4];
  wire [63:0] position;
  wire [4:0] literal_count;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_prefix_init
      assign prefix_sum[0][5*lane +: 5] = {4'd0, s6_literal_mask[lane]};
    end

    for (level = 1; level < 5; level = level + 1) begin : g_prefix_level
      for (lane = 0; lane < 16; lane = lane + 1) begin : g_prefix_lane
        if (lane >= (1 << (level - 1))) begin : g_add
          assign prefix_sum[level][5*lane +: 5] = prefix_sum[level-1][5*lane +: 5] + prefix_sum[level-1][5*(lane-(1<<(level-1))) +: 5];
        end else begin : g_pass
          assign prefix_sum[level][5*lane +: 5] = prefix_sum[level-1][5*lane +: 5];
        end
      end
    end

    assign position[3:0] = 4'd0;

    for (lane = 1; lane < 16; lane = lane + 1) begin : g_position
      assign position[4*lane +: 4] = prefix_sum[4][5*(lane-1) +: 4];
    end
  endgenerate

  assign literal_count = prefix_sum[4][79:75];

  // byte crossbar
  // Output byte j takes the literal lane whose position is j, so every select row is one-hot.
  wire [255:0] select;
  wire [127:0] byte_plane;
  wire [127:0] gathered;

  generate
    for (output_byte = 0; output_byte < 16; output_byte = output_byte + 1) begin : g_select_row
      for (lane = 0; lane < 16; lane = lane + 1) begin : g_select_lane
        if (lane >= output_byte) begin : g_reach
          wire [3:0] output_index = output_byte;
          assign select[16*output_byte + lane] = s6_literal_mask[lane] & (position[4*lane +: 4] == output_index);
        end else begin : g_none
          assign select[16*output_byte + lane] = 1'b0;
        end
      end
    end

    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_plane
      for (lane = 0; lane < 16; lane = lane + 1) begin : g_plane_lane
        assign byte_plane[16*bit_index + lane] = s6_raw[8*lane + bit_index];
      end
    end

    for (output_byte = 0; output_byte < 16; output_byte = output_byte + 1) begin : g_gather_byte
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_gather_bit
        assign gathered[8*output_byte + bit_index] = |(select[16*output_byte +: 16] & byte_plane[16*bit_index +: 16]);
      end
    end
  endgenerate

  // stage 7 gathered bytes
  reg s7_literal_valid;
  reg [127:0] s7_literal_bytes;
  reg [4:0] s7_literal_count;

  always @(posedge stage_clk) begin
    s7_literal_bytes <= gathered;
    s7_literal_count <= literal_count;
  end

  // The gathered bytes enter the packer once, in the first cycle of the step in stage 7.
  always @(posedge clk) begin
    if (core_reset) begin
      s7_literal_valid <= 1'b0;
    end else begin
      s7_literal_valid <= advance & s6_valid;
    end
  end

  assign ev_literal_bytes = s7_literal_valid ? s7_literal_count : 5'd0;

  // packer
  reg [3:0] packer_count;
  reg [1:0] packer_age;
  reg [119:0] packer_bytes;
  wire [119:0] packer_keep;
  wire [127:0] incoming_bytes;
  wire [4:0] incoming_count;
  wire [247:0] combined;
  wire [4:0] combined_count;
  wire word_full;
  wire word_flush;
  wire word_emit;
  wire packer_clk;
  wire word_clk;

  generate
    for (lane = 0; lane < 15; lane = lane + 1) begin : g_keep
      wire [3:0] lane_index = lane;
      assign packer_keep[8*lane +: 8] = {8{packer_count > lane_index}};
    end
  endgenerate

  assign incoming_bytes = s7_literal_valid ? s7_literal_bytes : 128'd0;

  assign incoming_count = s7_literal_valid ? s7_literal_count : 5'd0;

  assign combined = {128'd0, packer_bytes & packer_keep} | ({120'd0, incoming_bytes} << {packer_count, 3'b000});

  assign combined_count = {1'b0, packer_count} + incoming_count;

  assign word_full = combined_count[4];

  // age flush, so the oldest byte leaves by the fourth edge after it entered
  assign word_flush = (packer_count != 4'd0) & (packer_age == 2'd3);

  assign word_emit = word_full | word_flush;

  seq_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (s7_literal_valid),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  always @(posedge packer_clk) begin
    if (word_full) begin
      packer_bytes <= combined[247:128];
    end else begin
      packer_bytes <= combined[119:0];
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      packer_count <= 4'd0;
      packer_age <= 2'd0;
    end else if (word_full) begin
      packer_count <= combined_count[3:0];
      packer_age <= 2'd0;
    end else if (word_flush) begin
      packer_count <= 4'd0;
      packer_age <= 2'd0;
    end else begin
      packer_count <= combined_count[3:0];
      packer_age <= (packer_count != 4'd0) ? packer_age + 2'd1 : 2'd0;
    end
  end

  // stage 8 word
  seq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_emit),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    lit_word_data <= combined[127:0];
    lit_word_bytes <= word_full ? 5'd16 : combined_count;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      lit_word_valid <= 1'b0;
    end else begin
      lit_word_valid <= word_emit;
    end
  end

  assign literal_empty = ~s7_literal_valid & (packer_count == 4'd0) & ~lit_word_valid;

endmodule
