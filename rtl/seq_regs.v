module seq_regs (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,
  input  wire        apb_pclk,
  input  wire        apb_reset,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  input  wire        pipe_empty,
  input  wire        pipe_drained,
  input  wire        block_open,
  input  wire        pipe_idle,
  input  wire        ev_step,
  input  wire        ev_stall,
  input  wire        ev_error_step,
  input  wire [4:0]  ev_errors,
  input  wire        ev_cut,
  input  wire [4:0]  ev_records,
  input  wire [17:0] ev_match_bytes,
  input  wire        ev_block,
  input  wire [4:0]  ev_literal_bytes,
  output reg         cfg_format,
  output reg  [4:0]  cfg_min_match,
  output reg  [7:0]  cfg_prop_delay,
  output wire        core_active,
  output reg         capture,
  output reg         capture_restart,
  output reg         capture_changed,
  output wire        change_waiting
);

  localparam COUNTERS = 7;
  localparam LOW_WIDTH = 32;
  localparam HIGH_WIDTH = 16;
  localparam ENTRY_WIDTH = LOW_WIDTH + HIGH_WIDTH + 1;
  localparam INCREMENT_WIDTH = 18;
  localparam BANK_WIDTH = COUNTERS * ENTRY_WIDTH;
  localparam RESET_HOLD = 4'd15;

  // apb domain state
  reg                  ctrl_enable;
  reg                  ctrl_format;
  reg  [4:0]           min_match;
  reg  [7:0]           prop_delay;
  reg                  held_format;
  reg  [4:0]           held_min_match;
  reg  [7:0]           held_prop_delay;
  reg  [2:0]           reset_settle;
  reg                  snapshot_request;
  reg                  snapshot_loaded;
  reg                  response_ready;
  reg                  response_error;
  reg  [31:0]          response_data;
  reg                  commit_ctrl;
  reg                  commit_min_match;
  reg                  commit_prop_delay;
  reg                  commit_snapshot;

  // core domain state
  reg                  active_state;
  reg                  restart_pending;
  reg                  apply_pending;
  reg                  pending_format;
  reg  [4:0]           pending_min_match;
  reg  [7:0]           pending_prop_delay;
  reg                  enable_echo;
  reg  [3:0]           reset_hold;
  reg                  reset_status;
  reg                  idle_status;
  reg  [5:0]           sticky;
  reg                  acknowledge;
  reg                  step_event;
  reg                  stall_event;
  reg                  error_step_event;
  reg  [4:0]           error_events;
  reg                  cut_event;
  reg  [4:0]           record_events;
  reg  [17:0]          match_byte_events;
  reg                  block_event;
  reg  [4:0]           literal_byte_events;
  reg  [BANK_WIDTH-1:0] snapshot_bank;

  wire                 enable_seen;
  wire                 request_seen;
  wire                 acknowledge_seen;
  wire                 active_seen;
  wire                 reset_seen;
  wire                 idle_seen;
  wire                 echo_seen;
  wire [5:0]           sticky_seen;
  wire [BANK_WIDTH-1:0] counts;

  // synchronizers into the core
  seq_sync u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable_seen)
  );

  seq_sync u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_seen)
  );

  // synchronizers into the apb side
  seq_sync u_acknowledge_sync (
    .clk (apb_pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  seq_sync u_echo_sync (
    .clk (apb_pclk),
    .d   (enable_echo),
    .q   (echo_seen)
  );

  seq_sync u_active_sync (
    .clk (apb_pclk),
    .d   (active_state),
    .q   (active_seen)
  );

  seq_sync u_reset_sync (
    .clk (apb_pclk),
    .d   (reset_status),
    .q   (reset_seen)
  );

  seq_sync u_idle_sync (
    .clk (apb_pclk),
    .d   (idle_status),
    .q   (idle_seen)
  );

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_sticky_sync
      seq_sync u_sync (
        .clk (apb_pclk),
        .d   (sticky[bit_index]),
        .q   (sticky_seen[bit_index])
      );
    end
  endgenerate

  // address decode
  wire [9:0] word = apb_paddr[11:2];

  wire is_ctrl = word == 10'd0;

  wire is_min_match = word == 10'd1;

  wire is_prop_delay = word == 10'd2;

  wire is_status = word == 10'd3;

  wire is_snapshot = word == 10'd4;

  wire is_counter = word >= 10'd8 && word <= 10'd21;

  wire is_mapped = is_ctrl | is_min_match | is_prop_delay | is_status | is_snapshot | is_counter;

  // core reset as the apb side sees it
  // CORE_RESET is held for seven more apb cycles, so that the snapshot
  // handshake, forced to 0 meanwhile, has settled when it clears.
  always @(posedge apb_pclk) begin
    if (reset_seen) begin
      reset_settle <= 3'd7;
    end else if (reset_settle != 3'd0) begin
      reset_settle <= reset_settle - 3'd1;
    end
  end

  wire core_in_reset = reset_seen | (reset_settle != 3'd0);

  // access checks
  wire config_locked = ctrl_enable | active_seen;

  wire snapshot_busy = (snapshot_request != acknowledge_seen) & !core_in_reset;

  wire min_match_in_range = apb_pwdata[4:0] >= 5'd4 && apb_pwdata[4:0] <= 5'd16;

  wire prop_delay_in_range = apb_pwdata[7:0] >= 8'd16 && apb_pwdata[7:0] <= 8'd192;

  wire ctrl_refused = is_ctrl & config_locked & (apb_pwdata[1] != ctrl_format);

  wire min_match_refused = is_min_match & (config_locked | !min_match_in_range);

  wire prop_delay_refused = is_prop_delay & (config_locked | !prop_delay_in_range);

  wire write_refused = ctrl_refused | min_match_refused | prop_delay_refused | is_status | is_counter | (is_snapshot & snapshot_busy);

  wire access_error = !is_mapped | (apb_pwrite & write_refused);

  // counter read through the snapshot bank
  // The bank is core-domain data. Every bit is qualified here by the synchronized
  // acknowledge, so the apb side never samples the bank while the core may load it.
  wire counter_valid = snapshot_loaded & !snapshot_busy & !core_in_reset;

  wire [BANK_WIDTH-1:0] bank_visible = snapshot_bank & {BANK_WIDTH{counter_valid}};

  wire [3:0] counter_offset = word[3:0] - 4'd8;

  wire [2:0] counter_select = counter_offset[3:1];

  reg [ENTRY_WIDTH-1:0] counter_entry;

  always @(*) begin
    case (counter_select)
      3'd0: counter_entry = bank_visible[0 * ENTRY_WIDTH +: ENTRY_WIDTH];
      3'd1: counter_entry = bank_visible[1 * ENTRY_WIDTH +: ENTRY_WIDTH];
      3'd2: counter_entry = bank_visible[2 * ENTRY_WIDTH +: ENTRY_WIDTH];
      3'd3: counter_entry = bank_visible[3 * ENTRY_WIDTH +: ENTRY_WIDTH];
      3'd4: counter_entry = bank_visible[4 * ENTRY_WIDTH +: ENTRY_WIDTH];
      3'd5: counter_entry = bank_visible[5 * ENTRY_WIDTH +: ENTRY_WIDTH];
      3'd6: counter_entry = bank_visible[6 * ENTRY_WIDTH +: ENTRY_WIDTH];
      default: counter_entry = {ENTRY_WIDTH{1'b0}};
    endcase
  end

  // the high half still owes the carry of the last low-half add
  wire [HIGH_WIDTH-1:0] counter_high = counter_entry[LOW_WIDTH +: HIGH_WIDTH] + {{(HIGH_WIDTH - 1){1'b0}}, counter_entry[ENTRY_WIDTH-1]};

  wire [31:0] counter_word = counter_offset[0] ? {16'd0, counter_high} : counter_entry[31:0];

  // read mux
  wire [31:0] status_word = {18'd0, sticky_seen, 4'd0, snapshot_busy, active_seen, core_in_reset, idle_seen};

  reg [31:0] read_value;

  always @(*) begin
    case (word)
      10'd0: read_value = {30'd0, ctrl_format, ctrl_enable};
      10'd1: read_value = {27'd0, min_match};
      10'd2: read_value = {24'd0, prop_delay};
      10'd3: read_value = status_word;
      default: read_value = is_counter ? counter_word : 32'd0;
    endcase
  end

  // apb response, one wait state
  wire access_start = apb_psel & apb_penable & !response_ready;

  wire access_end = apb_psel & apb_penable & response_ready;

  wire write_accepted = access_start & apb_pwrite & !access_error;

  always @(posedge apb_pclk) begin
    if (apb_reset) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      commit_ctrl <= 1'b0;
      commit_min_match <= 1'b0;
      commit_prop_delay <= 1'b0;
      commit_snapshot <= 1'b0;
    end else begin
      response_ready <= access_start;
      response_error <= access_start & access_error;
      commit_ctrl <= write_accepted & is_ctrl;
      commit_min_match <= write_accepted & is_min_match;
      commit_prop_delay <= write_accepted & is_prop_delay;
      commit_snapshot <= write_accepted & is_snapshot;
    end
  end

  always @(posedge apb_pclk) begin
    if (access_start) begin
      response_data <= apb_pwrite ? 32'd0 : read_value;
    end
  end

  // The outputs are masked by the reset itself, so that pready is low from the
  // first cycle of an apb reset and not one cycle later.
  assign apb_pready = response_ready & !apb_reset;

  assign apb_pslverr = response_error & apb_pready;

  assign apb_prdata = response_data & {32{apb_pready}};

  // configuration registers
  wire write_ctrl = commit_ctrl & access_end;

  wire write_min_match = commit_min_match & access_end;

  wire write_prop_delay = commit_prop_delay & access_end;

  wire       format_next = apb_reset ? 1'b0 : write_ctrl ? apb_pwdata[1] : ctrl_format;
  wire [4:0] min_match_next = apb_reset ? 5'd4 : write_min_match ? apb_pwdata[4:0] : min_match;
  wire [7:0] prop_delay_next = apb_reset ? 8'd16 : write_prop_delay ? apb_pwdata[7:0] : prop_delay;

  always @(posedge apb_pclk) begin
    if (apb_reset) begin
      ctrl_enable <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  always @(posedge apb_pclk) begin
    ctrl_format <= format_next;
    min_match <= min_match_next;
    prop_delay <= prop_delay_next;
  end

  // configuration words for the core
  // The core samples this copy. It follows the registers only while ENABLE is
  // clear and the core's synchronized ENABLE is seen low, so an apb reset
  // cannot change it while the core may still capture.
  wire held_follows = !ctrl_enable & !echo_seen;

  always @(posedge apb_pclk) begin
    if (held_follows) begin
      held_format <= format_next;
      held_min_match <= min_match_next;
      held_prop_delay <= prop_delay_next;
    end
  end

  // snapshot request toggle
  // The request is held through an apb reset, so a pending snapshot still
  // completes. It is forced low while the core is in reset, which also settles
  // power-up, and the acknowledge follows it there.
  always @(posedge apb_pclk) begin
    if (core_in_reset) begin
      snapshot_request <= 1'b0;
    end else if (commit_snapshot & access_end) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // A bank copied before a core reset is not shown after it.
  always @(posedge apb_pclk) begin
    if (apb_reset | core_in_reset) begin
      snapshot_loaded <= 1'b0;
    end else if (commit_snapshot & access_end) begin
      snapshot_loaded <= 1'b1;
    end
  end

  // enable and capture
  wire format_differs = held_format != cfg_format;

  wire min_match_differs = held_min_match != cfg_min_match;

  wire prop_delay_differs = held_prop_delay != cfg_prop_delay;

  wire config_differs = format_differs | min_match_differs | prop_delay_differs;

  wire capture_now = enable_seen & !core_reset & !active_state & pipe_empty;

  // An open LZ4 block keeps its configuration to its end, because a cut would
  // break the format's end-of-block rules. The capture copies the changed words
  // into the core, and the copy is applied when the block's last step has left
  // the pipeline, whatever ENABLE and the apb reset do meanwhile. The intake
  // accepts no step behind the block's last one until then.
  wire defer_now = capture_now & block_open & !cfg_format & config_differs;

  wire apply_now = !core_reset & !capture_now & apply_pending & !block_open & pipe_drained;

  wire take_config = (capture_now & !defer_now) | apply_now;

  // the words a capture or an apply loads
  wire       next_format = apply_now ? pending_format : held_format;
  wire [4:0] next_min_match = apply_now ? pending_min_match : held_min_match;
  wire [7:0] next_prop_delay = apply_now ? pending_prop_delay : held_prop_delay;

  always @(posedge clk) begin
    if (core_reset) begin
      active_state <= 1'b0;
    end else if (capture_now) begin
      active_state <= 1'b1;
    end else if (!enable_seen) begin
      active_state <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      restart_pending <= 1'b1;
    end else if (take_config) begin
      restart_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      apply_pending <= 1'b0;
    end else if (capture_now) begin
      apply_pending <= defer_now;
    end else if (apply_now) begin
      apply_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (defer_now) begin
      pending_format <= held_format;
      pending_min_match <= held_min_match;
      pending_prop_delay <= held_prop_delay;
    end
  end

  always @(posedge clk) begin
    capture <= take_config;
    capture_restart <= take_config & (restart_pending | (next_prop_delay != cfg_prop_delay));
    capture_changed <= capture_now & !defer_now & config_differs;
  end

  assign change_waiting = apply_pending;

  always @(posedge clk) begin
    if (core_reset) begin
      cfg_format <= 1'b0;
      cfg_min_match <= 5'd4;
      cfg_prop_delay <= 8'd16;
    end else if (take_config) begin
      cfg_format <= next_format;
      cfg_min_match <= next_min_match;
      cfg_prop_delay <= next_prop_delay;
    end
  end

  // echo of the synchronized ENABLE for the held configuration words
  always @(posedge clk) begin
    enable_echo <= enable_seen;
  end

  assign core_active = active_state & enable_seen;

  // core status
  // CORE_RESET is held for fifteen cycles after the reset so that a short core
  // reset still spans a whole apb clock period.
  always @(posedge clk) begin
    if (core_reset) begin
      reset_hold <= RESET_HOLD;
    end else if (reset_hold != 4'd0) begin
      reset_hold <= reset_hold - 4'd1;
    end
  end

  always @(posedge clk) begin
    reset_status <= core_reset | (reset_hold != 4'd0);
    idle_status <= pipe_idle;
  end

  always @(posedge clk) begin
    if (core_reset | capture_now) begin
      sticky <= 6'd0;
    end else begin
      sticky <= sticky | {cut_event, error_events};
    end
  end

  // event registers
  always @(posedge clk) begin
    if (core_reset) begin
      step_event <= 1'b0;
      stall_event <= 1'b0;
      error_step_event <= 1'b0;
      error_events <= 5'd0;
      cut_event <= 1'b0;
      record_events <= 5'd0;
      match_byte_events <= 18'd0;
      block_event <= 1'b0;
      literal_byte_events <= 5'd0;
    end else begin
      step_event <= ev_step;
      stall_event <= ev_stall;
      error_step_event <= ev_error_step;
      error_events <= ev_errors;
      cut_event <= ev_cut;
      record_events <= ev_records;
      match_byte_events <= ev_match_bytes;
      block_event <= ev_block;
      literal_byte_events <= ev_literal_bytes;
    end
  end

  // counters
  // Each counter is split at bit 32. The carry out of the low half is registered and
  // added to the high half one cycle later, which keeps the adders short. The value
  // of a counter is therefore {high + carry, low}, and the bank keeps all three.
  wire [COUNTERS*INCREMENT_WIDTH-1:0] increments = {
    {17'd0, error_step_event},
    {17'd0, stall_event},
    match_byte_events,
    {13'd0, literal_byte_events},
    {13'd0, record_events},
    {17'd0, block_event},
    {17'd0, step_event}
  };

  // kogge-stone adder, carry out on top
  function [LOW_WIDTH:0] prefix_add;
    input [LOW_WIDTH-1:0] left;
    input [LOW_WIDTH-1:0] right;
    reg [LOW_WIDTH-1:0] generate_bits;
    reg [LOW_WIDTH-1:0] propagate_bits;
    reg [LOW_WIDTH-1:0] half_sum;
    integer span;
    integer position;
    begin
      generate_bits = left & right;
      propagate_bits = left ^ right;
      half_sum = propagate_bits;
      for (span = 1; span < LOW_WIDTH; span = span * 2) begin
        for (position = LOW_WIDTH - 1; position >= span; position = position - 1) begin
          generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
          propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
        end
      end
      prefix_add = {generate_bits[LOW_WIDTH-1], half_sum ^ {generate_bits[LOW_WIDTH-2:0], 1'b0}};
    end
  endfunction

  // kogge-stone incrementer
  function [HIGH_WIDTH-1:0] prefix_increment;
    input [HIGH_WIDTH-1:0] value;
    input carry_in;
    reg [HIGH_WIDTH-1:0] carries;
    integer span;
    integer position;
    begin
      carries = {value[HIGH_WIDTH-2:0], carry_in};
      for (span = 1; span < HIGH_WIDTH; span = span * 2) begin
        for (position = HIGH_WIDTH - 1; position >= span; position = position - 1) begin
          carries[position] = carries[position] & carries[position - span];
        end
      end
      prefix_increment = value ^ carries;
    end
  endfunction

  genvar counter;

  generate
    for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_counter
      wire [INCREMENT_WIDTH-1:0] increment = increments[counter * INCREMENT_WIDTH +: INCREMENT_WIDTH];

      reg [LOW_WIDTH-1:0] low;

      reg [HIGH_WIDTH-1:0] high;

      reg carry;

      wire [LOW_WIDTH:0] low_sum = prefix_add(low, {{(LOW_WIDTH - INCREMENT_WIDTH){1'b0}}, increment});

      wire count_enable = core_reset | carry | (|increment);

      wire count_clock;

      seq_clock_gate u_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
      );

      always @(posedge count_clock) begin
        if (core_reset) begin
          low <= {LOW_WIDTH{1'b0}};
          high <= {HIGH_WIDTH{1'b0}};
          carry <= 1'b0;
        end else begin
          low <= low_sum[LOW_WIDTH-1:0];
          high <= prefix_increment(high, carry);
          carry <= low_sum[LOW_WIDTH];
        end
      end

      assign counts[counter * ENTRY_WIDTH +: ENTRY_WIDTH] = {carry, high, low};
    end
  endgenerate

  // snapshot bank
  // The acknowledge follows the synchronized request, so a request is taken
  // exactly once. A request seen in core reset is acknowledged without a copy.
  wire snapshot_take = !core_reset & (request_seen != acknowledge);

  wire bank_clock;

  seq_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  always @(posedge bank_clock) begin
    snapshot_bank <= counts;
  end

  always @(posedge clk) begin
    acknowledge <= request_seen;
  end

endmodule
