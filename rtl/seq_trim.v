module seq_trim #(
  parameter SLOTS = 4,
  parameter SIDE_WIDTH = 297
) (
  input  wire                  clk,
  input  wire                  core_reset,
  input  wire                  scan_en,

  input  wire                  s5_valid,
  input  wire                  s5_use,
  input  wire                  s5_first,
  input  wire                  s5_last,
  input  wire                  s5_cut,
  input  wire [15:0]           s5_taken,
  input  wire [16:0]           s5_cover_in,
  input  wire [16:0]           s5_cover_out,
  input  wire [16*17-1:0]      s5_end,
  input  wire [SIDE_WIDTH-1:0] s5_side,

  output wire                  advance,

  output reg                   s6_valid,
  output reg  [15:0]           s6_literal_mask,

  output wire                  s7_rec_valid,
  output reg  [3:0]            s7_rec_slot_valid,
  output reg  [4*64-1:0]       s7_rec_word,

  output reg  [4:0]            ev_records,
  output reg  [17:0]           ev_match_bytes,
  output reg                   ev_block,

  output wire                  trim_empty
);

  // side band fields, as packed by seq_intake
  localparam SIDE_BASE = 11;
  localparam SIDE_END = 24;
  localparam SIDE_OFFSET = 41;

  localparam GROUPS = (16 + SLOTS - 1) / SLOTS;

  function [4:0] count_ones;
    input [15:0] bits;
    reg   [15:0] pairs;
    reg   [11:0] quads;
    reg   [7:0]  octets;
    integer      n;
    begin
      for (n = 0; n < 8; n = n + 1) begin
        pairs[2*n+:2] = {1'b0, bits[2*n]} + {1'b0, bits[2*n+1]};
      end
      for (n = 0; n < 4; n = n + 1) begin
        quads[3*n+:3] = {1'b0, pairs[4*n+:2]} + {1'b0, pairs[4*n+2+:2]};
      end
      for (n = 0; n < 2; n = n + 1) begin
        octets[4*n+:4] = {1'b0, quads[6*n+:3]} + {1'b0, quads[6*n+3+:3]};
      end
      count_ones = {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
    end
  endfunction

  // stage 6: step fields
  // The taken mask is used without the valid gate to keep that fan-out off the trim
  // paths. The scan takes no lane of an unused or empty step.
  wire         use_step = s5_valid & s5_use;
  wire [15:0]  taken = s5_taken;
  wire [16:4]  base = s5_side[SIDE_END-1:SIDE_BASE];
  wire [16:0]  block_end = s5_side[SIDE_OFFSET-1:SIDE_END];

  // coverage ahead of each lane
  reg [16*17-1:0] cover_prev;
  reg [16:0]      pick;
  reg [15:0]      below;
  reg [15:0]      between;
  integer         lane_at;
  integer         from;

  always @* begin
    cover_prev = {16*17{1'b0}};
    for (lane_at = 0; lane_at < 16; lane_at = lane_at + 1) begin
      below = taken & ((16'd1 << lane_at) - 16'd1);
      pick = {17{~|below}} & s5_cover_in;
      for (from = 0; from < lane_at; from = from + 1) begin
        between = below & ~((16'd2 << from) - 16'd1);
        pick = pick | ({17{taken[from] & ~|between}} & s5_end[17*from+:17]);
      end
      cover_prev[17*lane_at+:17] = pick;
    end
  end

  // literal mask, shifts and the block end lane
  wire [15:0]     lane_top;
  wire [16*4-1:0] lane_shift;
  wire [15:0]     literal_mask;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : lane
      localparam [3:0] INDEX = k;

      wire [16:0] position = {base, INDEX};
      wire [16:0] prev = cover_prev[17*k+16:17*k];
      wire [4:0]  shift = count_ones(~taken & ((16'd1 << k) - 16'd1));

      assign lane_top[k] = taken[k] & ~|(taken & ~((16'd2 << k) - 16'd1));
      assign lane_shift[4*k+3:4*k] = shift[3:0];
      assign literal_mask[k] = use_step & ~s5_cut & ~taken[k] & (position < block_end) & (position >= prev);
    end
  endgenerate

  // record count and group count
  wire [4:0]  count = count_ones(taken);
  wire        closing = use_step & s5_last & (taken == 16'd0);
  wire [4:0]  records = count + {4'd0, closing};
  wire [4:0]  groups_less = (records == 5'd0) ? 5'd0 : (records - 5'd1) / SLOTS;
  wire [17:0] closing_gap = {1'b0, block_end} - {1'b0, s5_cover_in};
  wire [16:0] closing_literal = closing_gap[17] ? 17'd0 : closing_gap[16:0];
  wire [3:0]  trailing = block_end[3:0] - s5_cover_out[3:0];

  // stage 6 registers
  reg             s6_block;
  reg [4:0]       s6_records;
  reg [2:0]       s6_extra;
  reg             s6_closing;
  reg [15:0]      s6_taken;
  reg [15:0]      s6_end_flag;
  reg [16:4]      s6_base;
  reg [16*17-1:0] s6_prev;
  reg [16*17-1:0] s6_end;
  reg [255:0]     s6_offset;
  reg [16*4-1:0]  s6_shift;
  reg [3:0]       s6_trailing;
  reg [16:0]      s6_closing_literal;

  always @(posedge clk) begin
    if (core_reset) begin
      s6_valid <= 1'b0;
    end else if (advance) begin
      s6_valid <= s5_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      s6_literal_mask <= literal_mask;
      s6_block <= use_step & s5_last;
      s6_records <= records;
      s6_extra <= groups_less[2:0];
      s6_closing <= closing;
    end
  end

  wire stage6_clk;

  seq_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (advance & s5_valid),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always @(posedge stage6_clk) begin
    s6_taken <= taken;
    s6_end_flag <= s5_last ? lane_top : 16'd0;
    s6_base <= base;
    s6_prev <= cover_prev;
    s6_end <= s5_end;
    s6_offset <= s5_side[SIDE_OFFSET+255:SIDE_OFFSET];
    s6_shift <= lane_shift;
    s6_trailing <= trailing;
    s6_closing_literal <= closing_literal;
  end

  // record fields from the trimmed starts
  wire [16*50-1:0] lane_record;

  generate
    for (k = 0; k < 16; k = k + 1) begin : field
      localparam [3:0] INDEX = k;

      wire [16:0] position = {s6_base, INDEX};
      wire [16:0] prev = s6_prev[17*k+16:17*k];
      wire [16:0] finish = s6_end[17*k+16:17*k];
      wire [17:0] gap = {1'b0, position} - {1'b0, prev};
      wire        gap_positive = ~gap[17] & (|gap[16:0]);
      wire [15:0] from_position = finish[15:0] - position[15:0];
      wire [15:0] from_prev = finish[15:0] - prev[15:0];
      wire [16:0] literal = gap_positive ? gap[16:0] : 17'd0;
      wire [15:0] match = gap_positive ? from_position : from_prev;

      assign lane_record[50*k+49:50*k] = {s6_end_flag[k], s6_offset[16*k+15:16*k], match, literal};
    end
  endgenerate

  // compaction into record order
  // Each taken lane moves down by the number of lanes below it that are not taken, one
  // bit of that count per level, so record r lands at position r without collisions.
  reg [16*50-1:0] ordered;
  reg [15:0]      ordered_valid;
  reg [16*50-1:0] level_data;
  reg [15:0]      level_valid;
  reg [16*4-1:0]  level_shift;
  reg [16*50-1:0] next_data;
  reg [15:0]      next_valid;
  reg [16*4-1:0]  next_shift;
  reg             from_above;
  reg             stays;
  integer         level;
  integer         place;

  always @* begin
    level_data = lane_record;
    level_valid = s6_taken;
    level_shift = s6_shift;
    for (level = 0; level < 4; level = level + 1) begin
      for (place = 0; place < 16; place = place + 1) begin
        if (place + (1 << level) < 16) begin
          from_above = level_valid[place+(1<<level)] & level_shift[4*(place+(1<<level))+level];
          next_shift[4*place+:4] = from_above ? level_shift[4*(place+(1<<level))+:4] : level_shift[4*place+:4];
          next_data[50*place+:50] = from_above ? level_data[50*(place+(1<<level))+:50] : level_data[50*place+:50];
        end else begin
          from_above = 1'b0;
          next_shift[4*place+:4] = level_shift[4*place+:4];
          next_data[50*place+:50] = level_data[50*place+:50];
        end
        stays = level_valid[place] & ~level_shift[4*place+level];
        next_valid[place] = from_above | stays;
      end
      level_data = next_data;
      level_valid = next_valid;
      level_shift = next_shift;
    end
    ordered = level_data;
    for (place = 0; place < 16; place = place + 1) begin
      ordered_valid[place] = s6_records > place[4:0];
    end
    if (s6_closing) begin
      ordered[49:0] = {1'b1, 16'd0, 16'd0, s6_closing_literal};
    end
  end

  // stage 7: one transfer a cycle for the step's groups
  reg                s7_valid;
  reg                s7_has_records;
  reg                s7_hold;
  reg [2:0]          s7_left;
  reg [GROUPS-1:0]   s7_cycle;
  reg                s7_first_cycle;
  reg [16*50-1:0]    s7_record;
  reg [15:0]         s7_record_valid;
  reg [3:0]          s7_trailing;

  // The hold flag is loaded from the group count of stage 6, so advance is already low
  // in a heavy step's first cycle here.
  assign advance = ~s7_hold;

  always @(posedge clk) begin
    if (core_reset) begin
      s7_valid <= 1'b0;
      s7_has_records <= 1'b0;
      s7_hold <= 1'b0;
      s7_left <= 3'd0;
      s7_cycle <= {GROUPS{1'b0}};
      s7_first_cycle <= 1'b0;
    end else if (advance) begin
      s7_valid <= s6_valid;
      s7_has_records <= s6_valid & (s6_records != 5'd0);
      s7_hold <= s6_valid & (s6_extra != 3'd0);
      s7_left <= s6_valid ? s6_extra : 3'd0;
      s7_cycle <= {{(GROUPS-1){1'b0}}, s6_valid & (s6_records != 5'd0)};
      s7_first_cycle <= s6_valid;
    end else begin
      s7_hold <= s7_left > 3'd1;
      s7_left <= s7_left - 3'd1;
      s7_cycle <= s7_cycle << 1;
      s7_first_cycle <= 1'b0;
    end
  end

  wire stage7_clk;

  seq_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (advance & s6_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always @(posedge stage7_clk) begin
    s7_record <= ordered;
    s7_record_valid <= ordered_valid;
    s7_trailing <= s6_closing ? 4'd0 : s6_trailing;
  end

  // group select
  reg [49:0] record;
  reg        present;
  integer    slot_at;
  integer    group_at;

  always @* begin
    s7_rec_word = {4*64{1'b0}};
    s7_rec_slot_valid = 4'd0;
    for (slot_at = 0; slot_at < SLOTS; slot_at = slot_at + 1) begin
      record = 50'd0;
      present = 1'b0;
      for (group_at = 0; group_at < GROUPS; group_at = group_at + 1) begin
        if (group_at * SLOTS + slot_at < 16) begin
          record = record | ({50{s7_cycle[group_at]}} & s7_record[50*(group_at*SLOTS+slot_at)+:50]);
          present = present | (s7_cycle[group_at] & s7_record_valid[group_at*SLOTS+slot_at]);
        end
      end
      s7_rec_word[64*slot_at+:64] = {64{present}} & {9'd0, 1'b1, s7_trailing & {4{record[49]}}, record};
      s7_rec_slot_valid[slot_at] = present;
    end
  end

  assign s7_rec_valid = s7_valid & s7_has_records;

  // counter events
  // The match bytes are summed over the step's first two cycles in stage 7 and count
  // one cycle after the records. The pending sum keeps the trim from reading empty.
  reg [4*18-1:0] match_part;
  reg [4*18-1:0] match_quarter;
  reg            match_part_valid;
  integer        quarter;
  integer        member;

  always @* begin
    match_quarter = {4*18{1'b0}};
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
      for (member = 0; member < 4; member = member + 1) begin
        match_quarter[18*quarter+:18] = match_quarter[18*quarter+:18] + ({18{s7_record_valid[4*quarter+member]}} & {2'd0, s7_record[50*(4*quarter+member)+17+:16]});
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      match_part_valid <= 1'b0;
    end else begin
      match_part_valid <= s7_first_cycle & s7_has_records;
    end
  end

  always @(posedge clk) begin
    match_part <= match_quarter;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      ev_records <= 5'd0;
      ev_match_bytes <= 18'd0;
      ev_block <= 1'b0;
    end else begin
      ev_records <= (advance & s6_valid) ? s6_records : 5'd0;
      ev_block <= advance & s6_valid & s6_block;
      ev_match_bytes <= match_part_valid ? (match_part[17:0] + match_part[35:18] + match_part[53:36] + match_part[71:54]) : 18'd0;
    end
  end

  assign trim_empty = ~s6_valid & ~s7_valid & ~match_part_valid;

endmodule
