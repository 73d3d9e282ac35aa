module seq_scan #(
  parameter SIDE_WIDTH = 1
) (
  input  wire                  clk,
  input  wire                  core_reset,
  input  wire                  scan_en,
  input  wire                  advance,

  input  wire                  s1_valid,
  input  wire                  s1_use,
  input  wire                  s1_first,
  input  wire                  s1_last,
  input  wire                  s1_cut,
  input  wire [15:0]           s1_enable,
  input  wire [16*18-1:0]      s1_end,
  input  wire [16*18-1:0]      s1_threshold,
  input  wire [SIDE_WIDTH-1:0] s1_side,

  output wire                  s4_valid,
  output wire [SIDE_WIDTH-1:0] s4_side,

  output reg                   s5_valid,
  output reg                   s5_use,
  output reg                   s5_first,
  output reg                   s5_last,
  output reg                   s5_cut,
  output reg  [15:0]           s5_taken,
  output reg  [16:0]           s5_cover_in,
  output reg  [16:0]           s5_cover_out,
  output reg  [16*17-1:0]      s5_end,
  output reg  [SIDE_WIDTH-1:0] s5_side,

  output wire                  scan_empty
);

  // Lane pairs (from, to) are kept as 16 x 16 matrices, bit 16 * from + to.
  // Registers hold only the pairs with to >= from + distance, packed row by row.
  localparam NEAR_BITS = 120;
  localparam FAR_BITS = 78;

  function integer pair;
    input integer distance;
    input integer from;
    input integer to;
    begin
      pair = from * (16 - distance) - (from * (from - 1)) / 2 + to - from - distance;
    end
  endfunction

  function [NEAR_BITS-1:0] pack_near;
    input [255:0] matrix;
    integer from;
    integer to;
    begin
      pack_near = {NEAR_BITS{1'b0}};
      for (from = 0; from < 16; from = from + 1) begin
        for (to = from + 1; to < 16; to = to + 1) begin
          pack_near[pair(1, from, to)] = matrix[16 * from + to];
        end
      end
    end
  endfunction

  function [255:0] unpack_near;
    input [NEAR_BITS-1:0] packed_pairs;
    integer from;
    integer to;
    begin
      unpack_near = 256'd0;
      for (from = 0; from < 16; from = from + 1) begin
        for (to = from + 1; to < 16; to = to + 1) begin
          unpack_near[16 * from + to] = packed_pairs[pair(1, from, to)];
        end
      end
    end
  endfunction

  function [FAR_BITS-1:0] pack_far;
    input [255:0] matrix;
    integer from;
    integer to;
    begin
      pack_far = {FAR_BITS{1'b0}};
      for (from = 0; from < 12; from = from + 1) begin
        for (to = from + 4; to < 16; to = to + 1) begin
          pack_far[pair(4, from, to)] = matrix[16 * from + to];
        end
      end
    end
  endfunction

  function [255:0] unpack_far;
    input [FAR_BITS-1:0] packed_pairs;
    integer from;
    integer to;
    begin
      unpack_far = 256'd0;
      for (from = 0; from < 12; from = from + 1) begin
        for (to = from + 4; to < 16; to = to + 1) begin
          unpack_far[16 * from + to] = packed_pairs[pair(4, from, to)];
        end
      end
    end
  endfunction

  function [16*17-1:0] positions;
    input [16*18-1:0] value;
    integer lane;
    begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        positions[17 * lane +: 17] = value[18 * lane +: 17];
      end
    end
  endfunction

  // exclusive prefix or, bit i covers bits below i
  function [15:0] earlier;
    input [15:0] value;
    reg [15:0] span;
    begin
      span = value << 1;
      span = span | (span << 1);
      span = span | (span << 2);
      span = span | (span << 4);
      span = span | (span << 8);
      earlier = span;
    end
  endfunction

  // a <= b, prefix tree
  function at_most;
    input [16:0] a;
    input [16:0] b;
    reg [31:0] greater;
    reg [31:0] equal;
    integer width;
    integer bit_pair;
    begin
      greater = {15'd0, b & ~a};
      equal = {15'h7fff, ~(a ^ b)};
      for (width = 16; width > 0; width = width / 2) begin
        for (bit_pair = 0; bit_pair < width; bit_pair = bit_pair + 1) begin
          greater[bit_pair] = greater[2 * bit_pair + 1] | (equal[2 * bit_pair + 1] & greater[2 * bit_pair]);
          equal[bit_pair] = equal[2 * bit_pair + 1] & equal[2 * bit_pair];
        end
      end
      at_most = greater[0] | equal[0];
    end
  endfunction

  // one-hot select of a lane value
  function [16:0] select;
    input [15:0] choice;
    input [16*17-1:0] value;
    reg [16*17-1:0] term;
    integer lane;
    begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        term[17 * lane +: 17] = {17{choice[lane]}} & value[17 * lane +: 17];
      end
      for (lane = 0; lane < 8; lane = lane + 1) begin
        term[17 * lane +: 17] = term[34 * lane +: 17] | term[34 * lane + 17 +: 17];
      end
      for (lane = 0; lane < 4; lane = lane + 1) begin
        term[17 * lane +: 17] = term[34 * lane +: 17] | term[34 * lane + 17 +: 17];
      end
      for (lane = 0; lane < 2; lane = lane + 1) begin
        term[17 * lane +: 17] = term[34 * lane +: 17] | term[34 * lane + 17 +: 17];
      end
      select = term[16:0] | term[33:17];
    end
  endfunction

  // pointer of the pointer
  function [255:0] jump;
    input [255:0] pointer;
    reg [15:0] term;
    integer from;
    integer via;
    integer to;
    begin
      for (from = 0; from < 16; from = from + 1) begin
        for (to = 0; to < 16; to = to + 1) begin
          for (via = 0; via < 16; via = via + 1) begin
            term[via] = pointer[16 * from + via] & pointer[16 * via + to];
          end
          jump[16 * from + to] = |term;
        end
      end
    end
  endfunction

  // chain of the pointer joined to the chain
  function [255:0] extend;
    input [255:0] chain;
    input [255:0] pointer;
    reg [15:0] term;
    integer from;
    integer via;
    integer to;
    begin
      for (from = 0; from < 16; from = from + 1) begin
        for (to = 0; to < 16; to = to + 1) begin
          for (via = 0; via < 16; via = via + 1) begin
            term[via] = pointer[16 * from + via] & chain[16 * via + to];
          end
          extend[16 * from + to] = chain[16 * from + to] | pointer[16 * from + to] | (|term);
        end
      end
    end
  endfunction

  // lanes without a successor
  function [14:0] tails;
    input [255:0] next;
    integer lane;
    begin
      for (lane = 0; lane < 15; lane = lane + 1) begin
        tails[lane] = ~|next[16 * lane +: 16];
      end
    end
  endfunction

  // coverage at the end of each chain
  function [15*17-1:0] reaches;
    input [255:0] chain;
    input [15:0] tail;
    input [16*17-1:0] end_value;
    reg [15:0] last;
    integer from;
    integer to;
    begin
      for (from = 0; from < 15; from = from + 1) begin
        for (to = 0; to < 16; to = to + 1) begin
          last[to] = tail[to] & (to == from || chain[16 * from + to]);
        end
        reaches[17 * from +: 17] = select(last, end_value);
      end
    end
  endfunction

  // lanes taken from the first taken lane on
  function [15:0] follow;
    input [15:0] choice;
    input [255:0] chain;
    reg [15:0] term;
    integer from;
    integer to;
    begin
      for (to = 0; to < 16; to = to + 1) begin
        for (from = 0; from < 16; from = from + 1) begin
          term[from] = choice[from] & chain[16 * from + to];
        end
        follow[to] = choice[to] | (|term);
      end
    end
  endfunction

  // clock gates
  wire stage2_clock;
  wire stage3_clock;
  wire stage4_clock;
  wire stage5_clock;
  wire stage5_load;

  assign stage5_load = advance | core_reset;

  seq_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  seq_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  seq_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  seq_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage5_load),
    .test_enable (scan_en),
    .gated_clk   (stage5_clock)
  );

  // step flags
  reg stage2_valid;
  reg stage2_use;
  reg stage2_first;
  reg stage2_last;
  reg stage2_cut;
  reg stage3_valid;
  reg stage3_use;
  reg stage3_first;
  reg stage3_last;
  reg stage3_cut;
  reg stage4_valid;
  reg stage4_use;
  reg stage4_first;
  reg stage4_last;
  reg stage4_cut;

  always @(posedge clk) begin
    if (core_reset) begin
      stage2_valid <= 1'b0;
      stage2_use <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_cut <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_use <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
      stage3_cut <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_use <= 1'b0;
      stage4_first <= 1'b0;
      stage4_last <= 1'b0;
      stage4_cut <= 1'b0;
      s5_valid <= 1'b0;
      s5_use <= 1'b0;
      s5_first <= 1'b0;
      s5_last <= 1'b0;
      s5_cut <= 1'b0;
    end else if (advance) begin
      stage2_valid <= s1_valid;
      stage2_use <= s1_use;
      stage2_first <= s1_first;
      stage2_last <= s1_last;
      stage2_cut <= s1_cut;
      stage3_valid <= stage2_valid;
      stage3_use <= stage2_use;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
      stage3_cut <= stage2_cut;
      stage4_valid <= stage3_valid;
      stage4_use <= stage3_use;
      stage4_first <= stage3_first;
      stage4_last <= stage3_last;
      stage4_cut <= stage3_cut;
      s5_valid <= stage4_valid;
      s5_use <= stage4_use;
      s5_first <= stage4_first;
      s5_last <= stage4_last;
      s5_cut <= stage4_cut;
    end
  end

  assign s4_valid = stage4_valid;
  assign scan_empty = ~(stage2_valid | stage3_valid | stage4_valid | s5_valid);

  // stage 2, successor search
  // A taken lane leaves its end as the 17-bit coverage, so the successor test
  // compares that end with the threshold exactly as the recurrence does.
  wire [16*17-1:0] lane_end;
  wire [16*17-1:0] lane_threshold;
  wire [15:0] eligible;
  wire [255:0] successor;

  assign lane_end = positions(s1_end);
  assign lane_threshold = positions(s1_threshold);

  genvar lane;
  genvar other;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : search
      wire [15:0] candidate;

      assign eligible[lane] = s1_enable[lane] & ~s1_threshold[18 * lane + 17];

      for (other = 0; other < 16; other = other + 1) begin : compare
        if (other > lane) begin : later
          assign candidate[other] = eligible[other] & at_most(lane_end[17 * lane +: 17], lane_threshold[17 * other +: 17]);
        end else begin : lower
          assign candidate[other] = 1'b0;
        end
      end

      assign successor[16 * lane +: 16] = candidate & ~earlier(candidate);
    end
  endgenerate

  reg [15:0] stage2_eligible;
  reg [16*17-1:0] stage2_threshold;
  reg [16*17-1:0] stage2_end;
  reg [NEAR_BITS-1:0] stage2_next;
  reg [SIDE_WIDTH-1:0] stage2_side;

  always @(posedge stage2_clock) begin
    stage2_eligible <= eligible;
    stage2_threshold <= lane_threshold;
    stage2_end <= lane_end;
    stage2_next <= pack_near(successor);
    stage2_side <= s1_side;
  end

  // stage 3, doubling to the fourth successor
  wire [255:0] next_lane;
  wire [255:0] pointer_two;
  wire [255:0] pointer_four;
  wire [255:0] chain_four;

  assign next_lane = unpack_near(stage2_next);
  assign pointer_two = jump(next_lane);
  assign pointer_four = jump(pointer_two);
  assign chain_four = extend(next_lane, pointer_two);

  reg [15:0] stage3_eligible;
  reg [16*17-1:0] stage3_threshold;
  reg [16*17-1:0] stage3_end;
  reg [FAR_BITS-1:0] stage3_pointer;
  reg [NEAR_BITS-1:0] stage3_chain;
  reg [14:0] stage3_tail;
  reg [SIDE_WIDTH-1:0] stage3_side;

  always @(posedge stage3_clock) begin
    stage3_eligible <= stage2_eligible;
    stage3_threshold <= stage2_threshold;
    stage3_end <= stage2_end;
    stage3_pointer <= pack_far(pointer_four);
    stage3_chain <= pack_near(chain_four);
    stage3_tail <= tails(next_lane);
    stage3_side <= stage2_side;
  end

  // stage 4, doubling to the whole chain
  // The one chain lane without a successor is the last, and its end is the reach.
  wire [255:0] pointer_held;
  wire [255:0] pointer_eight;
  wire [255:0] chain_eight;
  wire [255:0] chain_all;

  assign pointer_held = unpack_far(stage3_pointer);
  assign pointer_eight = jump(pointer_held);
  assign chain_eight = extend(unpack_near(stage3_chain), pointer_held);
  assign chain_all = extend(chain_eight, pointer_eight);

  reg [15:0] stage4_eligible;
  reg [16*17-1:0] stage4_threshold;
  reg [16*17-1:0] stage4_end;
  reg [NEAR_BITS-1:0] stage4_chain;
  reg [15*17-1:0] stage4_reach;
  reg [SIDE_WIDTH-1:0] stage4_side;

  always @(posedge stage4_clock) begin
    stage4_eligible <= stage3_eligible;
    stage4_threshold <= stage3_threshold;
    stage4_end <= stage3_end;
    stage4_chain <= pack_near(chain_all);
    stage4_reach <= reaches(chain_all, {1'b1, stage3_tail}, stage3_end);
    stage4_side <= stage3_side;
  end

  assign s4_side = stage4_side;

  // stage 5, coverage recurrence
  // A first step hits every eligible lane without waiting for the compare. The
  // coverage is also held in four copies, one for each group of four
  // comparators, to keep its fanout off the loop.
  reg [4*17-1:0] cover_copy;
  wire active;
  wire from_zero;
  wire [15:0] hit;
  wire [15:0] first_hit;
  wire none;
  wire [16:0] cover_start;
  wire [16:0] cover_next;

  assign active = stage4_valid & stage4_use;
  assign from_zero = active & stage4_first;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : recur
      assign hit[lane] = active & stage4_eligible[lane] & (from_zero | at_most(cover_copy[17 * (lane / 4) +: 17], stage4_threshold[17 * lane +: 17]));
    end
  endgenerate

  assign first_hit = hit & ~earlier(hit);
  assign none = ~|hit;
  assign cover_start = from_zero ? 17'd0 : s5_cover_out;
  assign cover_next = select(first_hit, {stage4_end[15*17 +: 17], stage4_reach}) | ({17{none}} & cover_start);

  always @(posedge stage5_clock) begin
    if (core_reset) begin
      s5_cover_out <= 17'd0;
      cover_copy <= {4*17{1'b0}};
      s5_taken <= 16'd0;
    end else begin
      s5_cover_out <= cover_next;
      cover_copy <= {4{cover_next}};
      s5_taken <= follow(first_hit, unpack_near(stage4_chain));
    end
    s5_cover_in <= cover_start;
    s5_end <= stage4_end;
    s5_side <= stage4_side;
  end

endmodule
