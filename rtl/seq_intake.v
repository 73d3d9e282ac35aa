module seq_intake #(
  parameter SIDE_WIDTH = 297
) (
  input  wire                  clk,
  input  wire                  core_reset,
  input  wire                  scan_en,

  input  wire                  in_valid,
  output reg                   in_ready,
  input  wire [127:0]          in_raw,
  input  wire                  in_prop_valid,
  input  wire                  in_prop_first,
  input  wire [16:0]           in_prop_block_bytes,
  input  wire [255:0]          in_prop_offset,
  input  wire [255:0]          in_prop_length,

  input  wire                  cfg_format,
  input  wire [4:0]            cfg_min_match,
  input  wire [7:0]            cfg_prop_delay,
  input  wire                  core_active,
  input  wire                  capture,
  input  wire                  capture_restart,
  input  wire                  capture_changed,
  input  wire                  change_waiting,
  input  wire                  credit_ok,
  input  wire                  advance,

  output reg                   s1_valid,
  output reg                   s1_use,
  output reg                   s1_first,
  output reg                   s1_last,
  output reg                   s1_cut,
  output reg  [15:0]           s1_enable,
  output reg  [16*18-1:0]      s1_end,
  output reg  [16*18-1:0]      s1_threshold,
  output reg  [SIDE_WIDTH-1:0] s1_side,

  output reg                   win_write,
  output reg  [7:0]            win_row,
  output wire [255:0]          win_data,

  output reg                   ev_step,
  output reg                   ev_stall,
  output reg                   ev_error_step,
  output reg  [4:0]            ev_errors,
  output reg                   ev_cut,

  output wire                  block_open,
  output wire                  intake_empty,
  output wire                  intake_drained
);

  // side band fields, kept in step with seq_trim and the top
  localparam SIDE_LEAD = 0;
  localparam SIDE_READ = 1;
  localparam SIDE_SLOT = 2;
  localparam SIDE_BASE = 11;
  localparam SIDE_END = 24;
  localparam SIDE_OFFSET = 41;

  localparam STEP_WIDTH = 659;

  // west port and skid buffer
  reg                   head_valid;
  reg                   skid0_valid;
  reg                   skid1_valid;
  reg  [STEP_WIDTH-1:0] head;
  reg  [STEP_WIDTH-1:0] skid0;
  reg  [STEP_WIDTH-1:0] skid1;
  reg                   cut_pending;

  // open block, from the steps taken
  reg                   open;
  reg [16:0]            open_end;
  reg [16:4]            open_base;
  reg [17:0]            open_span;
  reg [17:0]            open_clip_room;
  reg [17:0]            open_reach_room;
  reg [17:0]            open_start_room;
  reg [17:0]            open_clip_end;
  reg [17:0]            open_cap;

  wire [STEP_WIDTH-1:0] in_step = {in_prop_length, in_prop_offset, in_prop_block_bytes, in_prop_first, in_prop_valid, in_raw};

  wire accept = in_valid & in_ready;
  wire take_cut = advance & cut_pending;
  wire take_step = advance & head_valid & ~cut_pending;

  // Ready looks only at the entries held, at its own last value and at the step
  // being accepted, never at advance. Three entries still keep the full rate.
  wire room = ~skid0_valid | (~skid1_valid & ~in_ready);

  // While a configuration change waits for the open block's end, the intake takes
  // no step behind the block's last one: ready stays high only while the block has
  // more steps left than the proposal steps held and being accepted. Each of these
  // ends at most one of the block's steps, so none of them lies behind the block.
  wire [2:0] held_steps = {2'd0, head_valid & head[128]} + {2'd0, skid0_valid & skid0[128]}
                        + {2'd0, skid1_valid & skid1[128]} + {2'd0, accept & in_prop_valid};
  wire       block_left = open & ($signed(open_span) > $signed({11'd0, held_steps, 4'd0}));

  always @(posedge clk) begin
    if (core_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= core_active & credit_ok & room & (~change_waiting | block_left);
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else if (take_step) begin
      head_valid <= skid0_valid | accept;
      skid0_valid <= skid1_valid | (skid0_valid & accept);
      skid1_valid <= skid1_valid & accept;
    end else begin
      head_valid <= head_valid | accept;
      skid0_valid <= skid0_valid | (head_valid & accept);
      skid1_valid <= skid1_valid | (skid0_valid & accept);
    end
  end

  wire head_load = (take_step & (skid0_valid | accept)) | (~head_valid & accept);
  wire skid0_load = (take_step & (skid1_valid | (skid0_valid & accept))) | (~take_step & head_valid & ~skid0_valid & accept);
  wire skid1_load = ~take_step & skid0_valid & ~skid1_valid & accept;

  wire head_clk;
  wire skid0_clk;
  wire skid1_clk;

  seq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  seq_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (skid0_load),
    .test_enable (scan_en),
    .gated_clk   (skid0_clk)
  );

  seq_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (skid1_load),
    .test_enable (scan_en),
    .gated_clk   (skid1_clk)
  );

  always @(posedge head_clk) begin
    head <= (take_step & skid0_valid) ? skid0 : in_step;
  end

  always @(posedge skid0_clk) begin
    skid0 <= (take_step & skid1_valid) ? skid1 : in_step;
  end

  always @(posedge skid1_clk) begin
    skid1 <= in_step;
  end

  // head fields
  wire [127:0] head_raw = head[127:0];
  wire         head_prop = head[128];
  wire         head_first = head[129];
  wire [16:0]  head_bytes = head[146:130];
  wire [255:0] head_offset = head[402:147];
  wire [255:0] head_length = head[658:403];

  // step count and lead-in
  reg  [8:0] step_count;
  reg        lead_done;

  wire       lead_in = ~lead_done & (step_count < {1'b0, cfg_prop_delay});
  wire [8:0] read_slot = step_count - {1'b0, cfg_prop_delay};
  wire       read_needed = ~lead_in & ~read_slot[0];

  always @(posedge clk) begin
    if (core_reset | (capture & capture_restart)) begin
      step_count <= 9'd0;
      lead_done <= 1'b0;
    end else if (take_step) begin
      step_count <= step_count + 9'd1;
      lead_done <= lead_done | ~lead_in;
    end
  end

  // configuration margins
  reg [4:0] min_match;
  reg [4:0] clip_margin;
  reg [4:0] threshold_margin;
  reg [4:0] reach_margin;

  always @(posedge clk) begin
    min_match <= cfg_min_match;
    clip_margin <= cfg_format ? 5'd0 : 5'd5;
    threshold_margin <= cfg_format ? cfg_min_match : ((cfg_min_match > 5'd7) ? cfg_min_match + 5'd5 : 5'd12);
    reach_margin <= cfg_format ? 5'd0 : ((cfg_min_match > 5'd7) ? 5'd5 : 5'd12 - cfg_min_match);
  end

  // block tracking
  // The bounds of the lane tests are kept relative to the step base in registers (declared
  // with the west port). A lane then compares its own L + i with a ready value and needs
  // no wide add in front.

  assign block_open = open;

  wire length_bad = (head_bytes == 17'd0) | (head_bytes[16] & |head_bytes[15:0]);
  wire error_lead = head_prop & lead_in;
  wire error_first_open = head_prop & ~lead_in & head_first & open;
  wire error_length = head_prop & ~lead_in & head_first & ~open & length_bad;
  wire error_no_block = head_prop & ~lead_in & ~head_first & ~open;
  wire use_step = head_prop & ~lead_in & (head_first ? (~open & ~length_bad) : open);

  wire [17:0] first_bytes = {1'b0, head_bytes};
  wire [17:0] first_clip_end = first_bytes - {13'd0, clip_margin};
  wire [17:0] first_cap = first_bytes - {13'd0, threshold_margin};
  wire [17:0] first_reach_room = first_bytes - {13'd0, reach_margin};

  wire [16:0] step_end = head_first ? head_bytes : open_end;
  wire [16:4] step_base = head_first ? 13'd0 : open_base;
  wire [17:0] step_span = head_first ? first_bytes : open_span;
  wire [17:0] step_clip_room = head_first ? first_clip_end : open_clip_room;
  wire [17:0] step_reach_room = head_first ? first_reach_room : open_reach_room;
  wire [17:0] step_start_room = head_first ? first_cap : open_start_room;
  wire [17:0] step_clip_end = head_first ? first_clip_end : open_clip_end;
  wire [17:0] step_cap = head_first ? first_cap : open_cap;
  wire        step_last = $signed(step_span) <= $signed(18'd16);

  always @(posedge clk) begin
    if (core_reset) begin
      open <= 1'b0;
    end else if (take_cut) begin
      open <= 1'b0;
    end else if (take_step & use_step) begin
      open <= ~step_last;
    end
  end

  always @(posedge clk) begin
    if (take_step & use_step & ~step_last) begin
      open_end <= step_end;
      open_base <= step_base + 13'd1;
      open_span <= step_span - 18'd16;
      open_clip_room <= step_clip_room - 18'd16;
      open_reach_room <= step_reach_room - 18'd16;
      open_start_room <= step_start_room - 18'd16;
      open_clip_end <= step_clip_end;
      open_cap <= step_cap;
    end
  end

  // lanes
  wire [15:0]      lane_enable;
  wire [15:0]      lane_zero_offset;
  wire [16*18-1:0] lane_end;
  wire [16*18-1:0] lane_threshold;
  wire [17:0]      base_position = {1'b0, step_base, 4'd0};

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : lane
      localparam [3:0] INDEX = i;

      wire [15:0] length = head_length[16*i+15:16*i];
      wire [15:0] offset = head_offset[16*i+15:16*i];
      wire [17:0] index = {14'd0, INDEX};

      // reach is p + L, and reach_less is p + L - M
      wire [17:0] reach_offset = {2'd0, length} + index;
      wire [17:0] reach = base_position + reach_offset;
      wire [17:0] reach_less = base_position + {2'd0, length} + (index - {13'd0, min_match});
      wire [18:0] clip_excess = {3'd0, length} + {15'd0, INDEX} - {step_clip_room[17], step_clip_room};
      wire [18:0] cap_excess = {3'd0, length} + {15'd0, INDEX} - {step_reach_room[17], step_reach_room};
      wire        clipped = ~clip_excess[18];
      wire        capped = ~cap_excess[18];

      assign lane_end[18*i+17:18*i] = clipped ? step_clip_end : reach;
      assign lane_threshold[18*i+17:18*i] = capped ? step_cap : reach_less;

      // p <= t reduces to L >= M and p <= the step's threshold cap
      assign lane_enable[i] = use_step & (|offset) & (length >= {11'd0, min_match}) & ($signed(index) <= $signed(step_start_room));
      assign lane_zero_offset[i] = use_step & ~(|offset) & (|length) & ($signed(index) < $signed(step_span));
    end
  endgenerate

  // cut injection
  always @(posedge clk) begin
    if (core_reset) begin
      cut_pending <= 1'b0;
    end else if (capture & capture_changed & open) begin
      cut_pending <= 1'b1;
    end else if (advance) begin
      cut_pending <= 1'b0;
    end
  end

  // stage 1 control
  always @(posedge clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s1_use <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_cut <= 1'b0;
      s1_enable <= 16'd0;
    end else if (advance) begin
      s1_valid <= take_step | take_cut;
      s1_use <= take_cut | (take_step & use_step);
      s1_first <= take_step & use_step & head_first;
      s1_last <= take_cut | (take_step & use_step & step_last);
      s1_cut <= take_cut;
      s1_enable <= take_step ? lane_enable : 16'd0;
    end
  end

  // stage 1 data
  wire stage1_load = take_step | take_cut;
  wire stage1_clk;

  seq_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  wire [SIDE_WIDTH-1:0] step_side;
  wire [SIDE_WIDTH-1:0] cut_side;

  assign step_side[SIDE_LEAD] = lead_in;
  assign step_side[SIDE_READ] = read_needed;
  assign step_side[SIDE_BASE-1:SIDE_SLOT] = read_slot;
  assign step_side[SIDE_END-1:SIDE_BASE] = step_base;
  assign step_side[SIDE_OFFSET-1:SIDE_END] = step_end;
  assign step_side[SIDE_WIDTH-1:SIDE_OFFSET] = head_offset;

  // A cut reads no raw step, so it carries the lead flag. Its end field holds the
  // base of the block's next step.
  assign cut_side[SIDE_LEAD] = 1'b1;
  assign cut_side[SIDE_READ] = 1'b0;
  assign cut_side[SIDE_BASE-1:SIDE_SLOT] = 9'd0;
  assign cut_side[SIDE_END-1:SIDE_BASE] = 13'd0;
  assign cut_side[SIDE_OFFSET-1:SIDE_END] = {open_base, 4'd0};
  assign cut_side[SIDE_WIDTH-1:SIDE_OFFSET] = 256'd0;

  always @(posedge stage1_clk) begin
    s1_end <= lane_end;
    s1_threshold <= lane_threshold;
    s1_side <= take_cut ? cut_side : step_side;
  end

  // window write, even and odd raw steps combined
  wire even_load = take_step & ~step_count[0];
  wire odd_load = take_step & step_count[0];
  wire even_clk;
  wire odd_clk;

  seq_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  seq_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_load),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  reg [127:0] even_raw;
  reg [127:0] odd_raw;

  always @(posedge even_clk) begin
    even_raw <= head_raw;
  end

  always @(posedge odd_clk) begin
    odd_raw <= head_raw;
    win_row <= step_count[8:1];
  end

  assign win_data = {odd_raw, even_raw};

  always @(posedge clk) begin
    if (core_reset) begin
      win_write <= 1'b0;
    end else begin
      win_write <= odd_load;
    end
  end

  // counter events
  wire [4:0] step_errors = {|lane_zero_offset, error_no_block, error_length, error_first_open, error_lead};

  always @(posedge clk) begin
    if (core_reset) begin
      ev_step <= 1'b0;
      ev_stall <= 1'b0;
      ev_error_step <= 1'b0;
      ev_errors <= 5'd0;
      ev_cut <= 1'b0;
    end else begin
      ev_step <= accept;
      ev_stall <= in_valid & ~in_ready;
      ev_error_step <= take_step & (|step_errors);
      ev_errors <= take_step ? step_errors : 5'd0;
      ev_cut <= take_cut;
    end
  end

  assign intake_empty = ~head_valid & ~s1_valid & ~cut_pending;

  assign intake_drained = ~s1_valid & ~cut_pending;

endmodule
