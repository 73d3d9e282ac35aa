`timescale 1ns / 1ps

package elaenia_seq_tb_pkg;

  localparam int SLOTS = 4;
  localparam int LANES = 16;
  localparam int RING = 1 << 18;
  localparam int STEP_RING = 4096;

  // Cycles that in_ready may stay low behind an LZ4 block's last step while a held configuration
  // waits: the step is taken in the next cycle and leaves stage 7 seven cycles later, the apply
  // follows once stage 7 is empty, and ready rises two cycles after the apply. No accepted step
  // waits for the apply.
  localparam int APPLY_HOLD = 11;

  localparam int ST_IDLE = 0;
  localparam int ST_CORE_RESET = 1;
  localparam int ST_ACTIVE = 2;
  localparam int ST_BUSY = 3;
  localparam int ST_LEAD_IN = 8;
  localparam int ST_FIRST_WHILE_OPEN = 9;
  localparam int ST_BLOCK_LENGTH = 10;
  localparam int ST_NO_BLOCK = 11;
  localparam int ST_ZERO_OFFSET = 12;
  localparam int ST_CUT = 13;

  localparam int CN_STEPS = 0;
  localparam int CN_BLOCKS = 1;
  localparam int CN_RECORDS = 2;
  localparam int CN_LITERAL_BYTES = 3;
  localparam int CN_MATCH_BYTES = 4;
  localparam int CN_STALL_CYCLES = 5;
  localparam int CN_PROTOCOL_ERRORS = 6;

  typedef struct {
    logic [127:0] raw;
    logic         prop_valid;
    logic         prop_first;
    logic [16:0]  block_bytes;
    logic [255:0] offset;
    logic [255:0] length;
  } step_t;

  typedef struct {
    int literal_length;
    int match_length;
    int offset;
    bit block_end;
    int trailing_length;
  } record_t;

  typedef struct {
    logic [3:0]  slot_valid;
    logic [67:0] literal_length;
    logic [63:0] match_length;
    logic [63:0] offset;
    logic [3:0]  block_end;
    logic [15:0] trailing_length;
    int          step;
    int          index;
  } transfer_t;

  typedef struct {
    byte unsigned value;
    int           step;
  } literal_t;

  typedef struct {
    int expected_base;
    int expected_length;
    int decoded_length;
    bit restart;
    bit closed;
    bit lz4;
  } block_t;

  function automatic string show_record(record_t r);
    return $sformatf("{lit %0d match %0d offset %0d end %0d trail %0d}", r.literal_length, r.match_length,
                     r.offset, r.block_end, r.trailing_length);
  endfunction

  class seq_reference;

    // applied configuration
    bit snappy;
    int min_match;
    int delay;

    // window and open block
    int step_count;
    logic [127:0] raw[512];
    bit open;
    int block_bytes;
    int block_steps;
    int coverage;

    // configuration captured while an LZ4 block is open, applied after its last step
    bit pending;
    bit pending_snappy;
    int pending_min;
    int pending_delay;
    bit applied;

    // predicted east streams and block contents
    transfer_t transfers[$];
    literal_t literals[$];
    block_t blocks[$];
    byte unsigned expected[RING];
    int expected_end;
    bit history_restart;

    longint count[7];
    logic [15:0] sticky;

    // latency bookkeeping by step id
    int next_id;
    int accept_cycle[STEP_RING];
    int extra_before[STEP_RING];
    int extra_total[STEP_RING];
    int group_ring[16];

    bit keep_log;
    record_t record_log[$];
    byte unsigned literal_log[$];

    function new();
      snappy = 0;
      min_match = 4;
      delay = 16;
      next_id = 0;
      keep_log = 0;
      reset();
    endfunction

    function void reset();
      step_count = 0;
      open = 0;
      block_bytes = 0;
      block_steps = 0;
      coverage = 0;
      pending = 0;
      applied = 0;
      transfers.delete();
      literals.delete();
      blocks.delete();
      expected_end = 0;
      history_restart = 1;
      foreach (count[i]) count[i] = 0;
      sticky = 0;
      foreach (group_ring[i]) group_ring[i] = 1;
    endfunction

    function void capture(bit new_snappy, int new_min, int new_delay, bit after_reset);
      bit changed = after_reset || new_snappy != snappy || new_min != min_match || new_delay != delay;
      sticky = 0;
      pending = 0;
      if (open && changed && !snappy) begin
        pending = 1;
        pending_snappy = new_snappy;
        pending_min = new_min;
        pending_delay = new_delay;
        return;
      end
      if (open && changed) cut();
      if (after_reset || new_delay != delay) step_count = 0;
      if (changed) history_restart = 1;
      snappy = new_snappy;
      min_match = new_min;
      delay = new_delay;
    endfunction

    // the held capture takes effect behind the block's last step, with no cut and no sticky clear
    function void apply_pending();
      if (pending_delay != delay) step_count = 0;
      history_restart = 1;
      snappy = pending_snappy;
      min_match = pending_min;
      delay = pending_delay;
      pending = 0;
      applied = 1;
    endfunction

    function void open_block(int bytes);
      block_t b;
      b.expected_base = expected_end;
      b.expected_length = 0;
      b.decoded_length = 0;
      b.restart = history_restart;
      b.closed = 0;
      b.lz4 = !snappy;
      blocks.push_back(b);
      history_restart = 0;
      open = 1;
      block_bytes = bytes;
      block_steps = 0;
      coverage = 0;
    endfunction

    function void close_block(int decoded);
      block_t b = blocks[blocks.size() - 1];
      b.expected_length = expected_end - b.expected_base;
      b.decoded_length = decoded;
      b.closed = 1;
      blocks[blocks.size() - 1] = b;
      open = 0;
    endfunction

    function void cut();
      record_t r[$];
      record_t closing;
      int base = 16 * block_steps;
      closing.literal_length = base > coverage ? base - coverage : 0;
      closing.match_length = 0;
      closing.offset = 0;
      closing.block_end = 1;
      closing.trailing_length = 0;
      r.push_back(closing);
      emit(r, -1);
      sticky[ST_CUT] = 1;
      close_block(base > coverage ? base : coverage);
    endfunction

    // records and transfers of one step, or of a cut with id -1
    function void emit(record_t r[$], int id);
      for (int j = 0; j * SLOTS < r.size(); j++) begin
        transfer_t t;
        t.slot_valid = 0;
        t.literal_length = 0;
        t.match_length = 0;
        t.offset = 0;
        t.block_end = 0;
        t.trailing_length = 0;
        t.step = id;
        t.index = j;
        for (int s = 0; s < SLOTS; s++) begin
          int n = j * SLOTS + s;
          if (n < r.size()) begin
            t.slot_valid[s] = 1'b1;
            t.literal_length[17*s +: 17] = 17'(r[n].literal_length);
            t.match_length[16*s +: 16] = 16'(r[n].match_length);
            t.offset[16*s +: 16] = 16'(r[n].offset);
            t.block_end[s] = r[n].block_end;
            t.trailing_length[4*s +: 4] = 4'(r[n].trailing_length);
          end
        end
        transfers.push_back(t);
      end
      foreach (r[n]) begin
        count[CN_RECORDS]++;
        count[CN_MATCH_BYTES] += r[n].match_length;
        if (r[n].block_end) count[CN_BLOCKS]++;
        if (keep_log) record_log.push_back(r[n]);
      end
    endfunction

    // one accepted step, giving its id and its record group count
    function void process(step_t x, int cycle, output int id, output int groups);
      record_t r[$];
      bit error = 0;
      bit used = 0;
      int earlier = 0;

      id = next_id++;
      raw[step_count % 512] = x.raw;

      if (step_count < delay) begin
        if (x.prop_valid) begin
          sticky[ST_LEAD_IN] = 1;
          error = 1;
        end
      end else if (x.prop_valid) begin
        if (x.prop_first && open) begin
          sticky[ST_FIRST_WHILE_OPEN] = 1;
          error = 1;
        end else if (x.prop_first && (x.block_bytes == 0 || x.block_bytes > 65536)) begin
          sticky[ST_BLOCK_LENGTH] = 1;
          error = 1;
        end else if (!x.prop_first && !open) begin
          sticky[ST_NO_BLOCK] = 1;
          error = 1;
        end else begin
          used = 1;
        end
      end

      if (used) begin
        if (x.prop_first) open_block(int'(x.block_bytes));
        if (resolve(x, id, r)) error = 1;
      end

      step_count++;
      count[CN_STEPS]++;
      if (error) count[CN_PROTOCOL_ERRORS]++;
      emit(r, id);
      applied = 0;
      if (pending && !open) apply_pending();

      groups = r.size() == 0 ? 1 : (r.size() + SLOTS - 1) / SLOTS;
      for (int k = 1; k <= 9; k++) earlier += group_ring[(id - k) & 15] - 1;
      group_ring[id & 15] = groups;
      accept_cycle[id % STEP_RING] = cycle;
      extra_before[id % STEP_RING] = earlier;
      extra_total[id % STEP_RING] = earlier + groups - 1;
    endfunction

    // coverage rule, records and literals of a step inside an open block
    function bit resolve(step_t x, int id, ref record_t r[$]);
      int base = 16 * block_steps;
      int size = block_bytes;
      int clip = snappy ? size : size - 5;
      int start = coverage;
      logic [127:0] source = raw[(step_count - delay) % 512];
      bit [15:0] covered = 0;
      bit zero_offset = 0;

      for (int i = 0; i < LANES; i++) begin
        int p = base + i;
        int length = int'(x.length[16*i +: 16]);
        int offset = int'(x.offset[16*i +: 16]);
        int e;
        int t;
        if (p >= size) break;
        if (length != 0 && offset == 0) begin
          zero_offset = 1;
          continue;
        end
        if (length == 0) continue;
        e = p + length < clip ? p + length : clip;
        t = e - min_match;
        if (!snappy && t > size - 12) t = size - 12;
        if (p > t || coverage > t) continue;
        begin
          record_t taken;
          int a = coverage > p ? coverage : p;
          taken.literal_length = a - coverage;
          taken.match_length = e - a;
          taken.offset = offset;
          taken.block_end = 0;
          taken.trailing_length = 0;
          r.push_back(taken);
          for (int y = a; y < e && y < base + LANES; y++) if (y >= base) covered[y-base] = 1'b1;
          coverage = e;
        end
      end
      if (zero_offset) sticky[ST_ZERO_OFFSET] = 1;

      for (int i = 0; i < LANES && base + i < size; i++) begin
        byte unsigned value = source[8*i +: 8];
        expected[expected_end % RING] = value;
        expected_end++;
        if (base + i >= start && !covered[i]) begin
          literal_t l;
          l.value = value;
          l.step = id;
          literals.push_back(l);
          count[CN_LITERAL_BYTES]++;
          if (keep_log) literal_log.push_back(value);
        end
      end

      block_steps++;
      if (base + LANES >= size) begin
        if (r.size() > 0) begin
          record_t last = r[r.size() - 1];
          last.block_end = 1;
          last.trailing_length = size - coverage;
          r[r.size() - 1] = last;
        end else begin
          record_t closing;
          closing.literal_length = size - coverage;
          closing.match_length = 0;
          closing.offset = 0;
          closing.block_end = 1;
          closing.trailing_length = 0;
          r.push_back(closing);
        end
        close_block(size);
      end
      return zero_offset;
    endfunction

  endclass

  // rebuilds each block from the records and literals taken at the east port
  class seq_decoder;

    seq_reference model;
    record_t records[$];
    byte unsigned literals[$];
    byte unsigned history[RING];
    int position;
    int base;
    bit open_block;
    int blocks_done;
    longint bytes_done;
    int last_length;
    int match_start;
    int match_end;
    string faults[$];

    function new(seq_reference source);
      model = source;
      blocks_done = 0;
      bytes_done = 0;
      reset();
    endfunction

    function void reset();
      records.delete();
      literals.delete();
      position = 0;
      base = 0;
      open_block = 0;
    endfunction

    function bit busy();
      return records.size() > 0 || literals.size() > 0 || open_block;
    endfunction

    function void put(byte unsigned value);
      history[position % RING] = value;
      position++;
    endfunction

    function void run();
      while (records.size() > 0) begin
        record_t r = records[0];
        int need = r.literal_length + (r.block_end ? r.trailing_length : 0);
        if (literals.size() < need) return;
        void'(records.pop_front());

        if (!open_block) begin
          if (model.blocks.size() == 0) begin
            faults.push_back($sformatf("decoder: record %s belongs to no block of the reference", show_record(r)));
            continue;
          end
          if (model.blocks[0].restart) position = 0;
          base = position;
          open_block = 1;
          match_start = -1;
          match_end = -1;
        end

        repeat (r.literal_length) put(literals.pop_front());
        if (r.match_length > 0) begin
          match_start = position - base;
          match_end = match_start + r.match_length;
        end
        if (r.match_length > 0 && (r.offset == 0 || r.offset > position)) begin
          faults.push_back($sformatf("decoder: record %s reaches before the history (%0d bytes)",
                                     show_record(r), position));
          position += r.match_length;
        end else begin
          for (int i = 0; i < r.match_length; i++) put(history[(position - r.offset) % RING]);
        end

        if (r.block_end) begin
          repeat (r.trailing_length) put(literals.pop_front());
          finish_block();
        end
      end
    endfunction

    function void finish_block();
      block_t b = model.blocks.pop_front();
      int length = position - base;
      if (!b.closed) faults.push_back("decoder: block ended before the reference closed it");

      // LZ4 end rules: five literals at the end, and no match starting in the last twelve bytes
      if (b.lz4 && match_start >= 0 && (length - match_end < 5 || length - match_start < 12)) begin
        faults.push_back($sformatf("decoder: LZ4 block %0d of %0d bytes has its last match at [%0d, %0d)",
                                   blocks_done, length, match_start, match_end));
      end
      if (length != b.decoded_length) begin
        faults.push_back($sformatf("decoder: block %0d decodes to %0d bytes, expected %0d", blocks_done, length,
                                   b.decoded_length));
      end
      for (int i = 0; i < b.expected_length && i < length; i++) begin
        byte unsigned got = history[(base + i) % RING];
        byte unsigned want = model.expected[(b.expected_base + i) % RING];
        if (got != want) begin
          faults.push_back($sformatf("decoder: block %0d byte %0d decodes to %02h, raw byte is %02h", blocks_done, i,
                                     got, want));
          break;
        end
      end
      open_block = 0;
      blocks_done++;
      bytes_done += length;
      last_length = length;
    endfunction

  endclass

endpackage

module elaenia_seq_tb;

  import elaenia_seq_tb_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_MIN_MATCH = 12'h004;
  localparam logic [11:0] REG_PROP_DELAY = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_SNAPSHOT = 12'h010;
  localparam logic [11:0] REG_COUNT = 12'h020;

  localparam int WORKLOAD_LINES = 16384;
  localparam int WORKLOAD_RECORDS = 65536;
  localparam int WORKLOAD_LITERALS = 262144;

  // clocks, resets and ports
  realtime period = 1.0;
  realtime apb_period = 10.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic in_valid = 1'b0;
  wire in_ready;
  logic [127:0] in_raw;
  logic in_prop_valid;
  logic in_prop_first;
  logic [16:0] in_prop_block_bytes;
  logic [255:0] in_prop_offset;
  logic [255:0] in_prop_length;

  wire rec_valid;
  logic rec_ready = 1'b1;
  wire [3:0] rec_slot_valid;
  wire [67:0] rec_literal_length;
  wire [63:0] rec_match_length;
  wire [63:0] rec_offset;
  wire [3:0] rec_block_end;
  wire [15:0] rec_trailing_length;
  wire lit_valid;
  logic lit_ready = 1'b1;
  wire [127:0] lit_data;
  wire [4:0] lit_bytes;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // reset pair: rst_n low for 1.5 clk cycles from a chosen phase after a clk edge, and
  // apb_presetn low for a chosen time from a chosen distance after rst_n falls
  bit pair_request = 0;
  real pair_phase = 0.3;
  realtime pair_distance = 0.0;
  realtime pair_apb_low = 25.0;
  logic pair_rst_n = 1'b1;
  logic pair_apb_presetn = 1'b1;

  always @(posedge clk) begin
    if (pair_request) begin
      pair_request = 0;
      fork
        begin
          #(pair_phase * period);
          pair_rst_n = 1'b0;
          #(1.5 * period);
          pair_rst_n = 1'b1;
        end
        begin
          #(pair_phase * period + pair_distance);
          pair_apb_presetn = 1'b0;
          #(pair_apb_low);
          pair_apb_presetn = 1'b1;
        end
      join
    end
  end

  // late core release: with rst_n held low by the pair, apb_presetn falls just after an
  // apb_pclk falling edge and rst_n rises a chosen time later
  bit pair_hold_request = 0;
  bit late_request = 0;
  realtime late_rise = 22.6;
  int posedge_cycle = 0;

  always @(posedge clk) begin
    posedge_cycle = cycle;
    if (pair_hold_request) begin
      pair_hold_request = 0;
      #(0.25 * period);
      pair_rst_n = 1'b0;
    end
  end

  always @(negedge apb_pclk) begin
    if (late_request) begin
      late_request = 0;
      #0.01;
      pair_apb_presetn = 1'b0;
      #(late_rise - 0.01);
      pair_rst_n = 1'b1;
      hold_hi = posedge_cycle + 3;
      stall_from = posedge_cycle + 3;
      core_up = 1;
      #(pair_apb_low - late_rise);
      pair_apb_presetn = 1'b1;
    end
  end

  // APB reset alone, falling a chosen time after the next apb_pclk edge
  bit apb_fall_request = 0;
  realtime apb_fall_delay = 15.0;

  always @(posedge apb_pclk) begin
    if (apb_fall_request) begin
      apb_fall_request = 0;
      #(apb_fall_delay);
      pair_apb_presetn = 1'b0;
      #(pair_apb_low);
      pair_apb_presetn = 1'b1;
    end
  end

  elaenia_seq dut (
    .clk                (clk),
    .rst_n              (rst_n & pair_rst_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_raw             (in_raw),
    .in_prop_valid      (in_prop_valid),
    .in_prop_first      (in_prop_first),
    .in_prop_block_bytes(in_prop_block_bytes),
    .in_prop_offset     (in_prop_offset),
    .in_prop_length     (in_prop_length),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_slot_valid     (rec_slot_valid),
    .rec_literal_length (rec_literal_length),
    .rec_match_length   (rec_match_length),
    .rec_offset         (rec_offset),
    .rec_block_end      (rec_block_end),
    .rec_trailing_length(rec_trailing_length),
    .lit_valid          (lit_valid),
    .lit_ready          (lit_ready),
    .lit_data           (lit_data),
    .lit_bytes          (lit_bytes),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn & pair_apb_presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           ()
  );

  seq_reference model;
  seq_decoder decoder;

  // random numbers
  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int urand(int n);
    return n <= 1 ? 0 : int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return urand(100) < percent;
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic step_t junk_step();
    step_t x;
    x.raw = rand128();
    x.prop_valid = rand32() & 1;
    x.prop_first = rand32() & 1;
    x.block_bytes = 17'(rand32());
    for (int i = 0; i < 8; i++) begin
      x.offset[32*i +: 32] = rand32();
      x.length[32*i +: 32] = rand32();
    end
    return x;
  endfunction

  // errors
  int cycle = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  // west driver
  step_t drive_q[$];
  step_t current;
  bit offering = 0;
  bit west_fire = 0;
  bit west_flush = 0;
  bit west_hold = 0;
  bit west_garbage = 0;
  int gap_percent = 0;
  int gap_max = 1;
  int gap_left = 0;

  // east sink
  localparam int SINK_READY = 0;
  localparam int SINK_FORMATTER = 1;
  localparam int SINK_HOLD_RECORDS = 2;
  localparam int SINK_LONG_STALLS = 3;

  int sink_mode = SINK_READY;
  int rec_percent = 100;
  int lit_percent = 100;
  int stall_left = 0;
  longint format_need = 0;
  longint format_got = 0;

  logic rst_n_next = 1'b0;

  always @(posedge clk) begin
    #(period * 0.25);
    rst_n = rst_n_next;
    drive_west();
    drive_east();
  end

  function automatic void drive_west();
    step_t x;
    if (west_fire && offering) offering = 0;
    west_fire = 0;
    if (west_flush) begin
      drive_q.delete();
      offering = 0;
      gap_left = 0;
      west_flush = 0;
    end
    if (!offering && !west_hold && !west_garbage) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (drive_q.size() > 0) begin
        current = drive_q.pop_front();
        offering = 1;
        gap_left = chance(gap_percent) ? 1 + urand(gap_max) : 0;
      end
    end
    x = offering ? current : junk_step();
    in_valid = offering || west_garbage;
    in_raw = x.raw;
    in_prop_valid = x.prop_valid;
    in_prop_first = x.prop_first;
    in_prop_block_bytes = x.block_bytes;
    in_prop_offset = x.offset;
    in_prop_length = x.length;
  endfunction

  function automatic void drive_east();
    case (sink_mode)
      SINK_FORMATTER: begin
        lit_ready = chance(lit_percent);
        rec_ready = format_need <= format_got && chance(rec_percent);
      end
      SINK_HOLD_RECORDS: begin
        lit_ready = 1'b1;
        rec_ready = 1'b0;
      end
      SINK_LONG_STALLS: begin
        if (stall_left == 0 && chance(1)) stall_left = 100 + urand(200);
        if (stall_left > 0) stall_left--;
        lit_ready = stall_left == 0;
        rec_ready = stall_left == 0 && format_need <= format_got;
      end
      default: begin
        lit_ready = 1'b1;
        rec_ready = 1'b1;
      end
    endcase
  endfunction

  // monitor state
  bit judge = 0;
  int hold_lo = -1;
  int hold_hi = -1;
  int quiet_from = -1;
  int ignore_lo = -1;
  int ignore_hi = -1;
  int flush_at = -1;
  bit core_up = 0;
  int stall_from = 0;
  longint stall_count = 0;
  bit latency_records = 0;
  bit latency_literals = 0;
  bit rate_on = 0;
  bit rate_pending = 0;
  bit rate_armed = 0;
  int rate_budget = 0;
  int rate_deadline = 0;
  int first_accept = -1;
  int last_accept = -1;
  longint watch_index = -1;
  int watch_cycle = -1;
  longint accepted = 0;
  int discarded = 0;
  int heavy_steps = 0;
  int max_groups = 0;
  int worst_record = 0;
  int worst_literal = 0;
  int worst_bound = 0;
  int east_stall = -1;
  int record_transfers = 0;
  int cut_records = 0;
  int literal_words = 0;
  bit rec_wait = 0;
  bit lit_wait = 0;
  bit rec_shown = 0;
  bit lit_shown = 0;
  logic [219:0] rec_last;
  logic [132:0] lit_last;

  wire [219:0] rec_bus = {rec_slot_valid, rec_literal_length, rec_match_length, rec_offset, rec_block_end,
                          rec_trailing_length};
  wire [132:0] lit_bus = {lit_data, lit_bytes};

  always @(negedge clk) begin
    cycle++;
    if (judge) monitor();
  end

  function automatic void monitor();
    check_shape();
    check_west();
    if (cycle >= ignore_lo && cycle <= ignore_hi) begin
      rec_wait = 0;
      lit_wait = 0;
    end else begin
      check_records();
      check_literals();
      decoder.run();
    end
    check_rate();
    if (!rec_ready || !lit_ready) east_stall = cycle;
    if (cycle == flush_at) flush_core();
    while (decoder.faults.size() > 0) fail(decoder.faults.pop_front());
  endfunction

  function automatic void check_shape();
    if ($isunknown({in_ready, rec_valid, lit_valid, rec_bus, lit_bus})) fail("unknown value on a core output");
    if (!rec_valid && rec_bus != 0) fail("rec_* not zero while rec_valid is low");
    if (rec_valid) begin
      if (!(rec_slot_valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        fail($sformatf("rec_slot_valid %b is not a prefix from slot 0", rec_slot_valid));
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (!rec_slot_valid[s] && (rec_literal_length[17*s +: 17] != 0 || rec_match_length[16*s +: 16] != 0 ||
                                   rec_offset[16*s +: 16] != 0 || rec_block_end[s] != 0 ||
                                   rec_trailing_length[4*s +: 4] != 0)) begin
          fail($sformatf("unused record slot %0d not zero", s));
        end
      end
    end
    if (!lit_valid && lit_bus != 0) fail("lit_data or lit_bytes not zero while lit_valid is low");
    if (lit_valid) begin
      if (lit_bytes == 0 || lit_bytes > 16) fail($sformatf("lit_bytes %0d outside 1 to 16", lit_bytes));
      else if (lit_bytes < 16 && (lit_data >> (8 * lit_bytes)) != 0) fail("literal bytes above lit_bytes not zero");
    end
    if (cycle >= hold_lo && cycle <= hold_hi && (in_ready || rec_valid || lit_valid)) begin
      fail("in_ready, rec_valid or lit_valid high while the core is in reset");
    end
    if (quiet_from >= 0 && cycle >= quiet_from && in_ready) fail("in_ready high while ENABLE is clear");
  endfunction

  function automatic void check_west();
    if (core_up && cycle >= stall_from && in_valid && !in_ready) stall_count++;
    if (in_valid && in_ready) begin
      west_fire = 1;
      if (cycle >= ignore_lo && cycle <= ignore_hi) discarded++;
      else if (west_garbage) fail("a step was taken while the core is in reset");
      else accept_step();
    end
  endfunction

  function automatic void accept_step();
    step_t x;
    int id;
    int groups;
    x.raw = in_raw;
    x.prop_valid = in_prop_valid;
    x.prop_first = in_prop_first;
    x.block_bytes = in_prop_block_bytes;
    x.offset = in_prop_offset;
    x.length = in_prop_length;
    model.process(x, cycle, id, groups);
    if (accepted == watch_index) watch_cycle = cycle;
    // in_ready stays low behind the block's last step until the held configuration is applied
    if (model.applied) begin
      rate_budget += APPLY_HOLD;
      rate_deadline = cycle + 12 + rate_budget;
    end
    if (groups > 1) begin
      rate_budget += groups - 1;
      rate_deadline = cycle + 12 + rate_budget;
      heavy_steps++;
    end
    if (groups > max_groups) max_groups = groups;
    if (first_accept < 0) first_accept = cycle;
    last_accept = cycle;
    accepted++;
    if (model.keep_log) compare_workload();
  endfunction

  function automatic string show_slots(logic [3:0] valid, logic [67:0] literal, logic [63:0] match,
                                       logic [63:0] offset, logic [3:0] last, logic [15:0] trailing);
    string text = "";
    for (int s = 0; s < SLOTS; s++) begin
      if (valid[s]) begin
        text = {text, $sformatf(" [lit %0d match %0d offset %0d end %0d trail %0d]", literal[17*s +: 17],
                                match[16*s +: 16], offset[16*s +: 16], last[s], trailing[4*s +: 4])};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  function automatic void check_records();
    transfer_t t;
    if (rec_wait && (!rec_valid || rec_bus != rec_last)) fail("record transfer withdrawn or changed before it was taken");
    rec_wait = rec_valid && !rec_ready;
    rec_last = rec_bus;
    if (!rec_valid) return;
    if (model.transfers.size() == 0) begin
      fail($sformatf("unexpected record transfer:%s", show_slots(rec_slot_valid, rec_literal_length,
                     rec_match_length, rec_offset, rec_block_end, rec_trailing_length)));
      if (rec_ready) take_records();
      return;
    end

    t = model.transfers[0];
    if (rec_slot_valid != t.slot_valid || rec_literal_length != t.literal_length ||
        rec_match_length != t.match_length || rec_offset != t.offset || rec_block_end != t.block_end ||
        rec_trailing_length != t.trailing_length) begin
      fail($sformatf("record transfer %0d of step %0d: expected%s, got%s", t.index, t.step,
                     show_slots(t.slot_valid, t.literal_length, t.match_length, t.offset, t.block_end,
                                t.trailing_length),
                     show_slots(rec_slot_valid, rec_literal_length, rec_match_length, rec_offset, rec_block_end,
                                rec_trailing_length)));
    end

    if (!rec_shown) begin
      rec_shown = 1;
      if (latency_records && t.step >= 0) begin
        int slot = t.step % STEP_RING;
        int latency = cycle - model.accept_cycle[slot];
        int low = 9 + t.index;
        int high = low + model.extra_before[slot];
        if (model.accept_cycle[slot] > east_stall) begin
          if (latency > worst_record) worst_record = latency;
          if (model.extra_total[slot] == 0 && latency > worst_bound) worst_bound = latency;
        end
        if (latency < low || latency > high) begin
          fail($sformatf("record transfer %0d of step %0d left %0d cycles after acceptance, expected %0d to %0d",
                         t.index, t.step, latency, low, high));
        end
      end
    end

    if (rec_ready) begin
      void'(model.transfers.pop_front());
      rec_shown = 0;
      record_transfers++;
      if (t.step < 0) cut_records++;
      take_records();
    end
  endfunction

  // the records of a transfer taken at the east port go to the decoder, expected or not
  function automatic void take_records();
    for (int s = 0; s < SLOTS; s++) begin
      if (rec_slot_valid[s]) begin
        record_t r;
        r.literal_length = int'(rec_literal_length[17*s +: 17]);
        r.match_length = int'(rec_match_length[16*s +: 16]);
        r.offset = int'(rec_offset[16*s +: 16]);
        r.block_end = rec_block_end[s];
        r.trailing_length = int'(rec_trailing_length[4*s +: 4]);
        decoder.records.push_back(r);
        format_need += r.literal_length + (r.block_end ? r.trailing_length : 0);
      end
    end
  endfunction

  function automatic void check_literals();
    int count;
    if (lit_wait && (!lit_valid || lit_bus != lit_last)) fail("literal word withdrawn or changed before it was taken");
    lit_wait = lit_valid && !lit_ready;
    lit_last = lit_bus;
    if (!lit_valid || lit_bytes == 0 || lit_bytes > 16) return;
    count = int'(lit_bytes);
    if (model.literals.size() < count) begin
      fail($sformatf("literal word of %0d bytes, only %0d literal bytes expected", count, model.literals.size()));
      return;
    end

    for (int i = 0; i < count; i++) begin
      if (lit_data[8*i +: 8] != model.literals[i].value) begin
        fail($sformatf("literal byte %0d of a %0d-byte word (step %0d): expected %02h, got %02h", i, count,
                       model.literals[i].step, model.literals[i].value, lit_data[8*i +: 8]));
        break;
      end
    end

    if (!lit_shown) begin
      lit_shown = 1;
      if (latency_literals) begin
        int first_latency = cycle - model.accept_cycle[model.literals[0].step % STEP_RING];
        if (count < 16 && first_latency < 14) begin
          fail($sformatf("partial literal word of %0d bytes left when its oldest byte was %0d cycles old", count,
                         first_latency));
        end
        for (int i = 0; i < count; i++) begin
          int slot = model.literals[i].step % STEP_RING;
          int latency = cycle - model.accept_cycle[slot];
          int high = 14 + model.extra_total[slot];
          if (model.accept_cycle[slot] > east_stall) begin
            if (latency > worst_literal) worst_literal = latency;
            if (model.extra_total[slot] == 0 && latency > worst_bound) worst_bound = latency;
          end
          if (latency < 10 || latency > high) begin
            fail($sformatf("literal byte of step %0d left %0d cycles after acceptance, expected 10 to %0d",
                           model.literals[i].step, latency, high));
            break;
          end
        end
      end
    end

    if (lit_ready) begin
      for (int i = 0; i < count; i++) begin
        void'(model.literals.pop_front());
        decoder.literals.push_back(lit_data[8*i +: 8]);
      end
      lit_shown = 0;
      literal_words++;
      format_got += count;
    end
  endfunction

  // every extra record transfer may cost one cycle of in_ready while its step and the steps
  // queued behind it pass stage 7
  function automatic void check_rate();
    if (rate_pending && in_ready) begin
      rate_pending = 0;
      rate_armed = 1;
    end
    if (cycle > rate_deadline) rate_budget = 0;
    if (rate_on && rate_armed && !in_ready) begin
      if (rate_budget > 0) rate_budget--;
      else fail("in_ready low at full rate with the east port ready");
    end
  endfunction

  // the core reset has acted, so everything in flight is gone
  function automatic void flush_core();
    model.reset();
    decoder.reset();
    rec_shown = 0;
    lit_shown = 0;
    rec_wait = 0;
    lit_wait = 0;
    format_need = 0;
    format_got = 0;
    stall_count = 0;
    core_up = 0;
    west_flush = 1;
  endfunction

  // apb
  bit apb_judge = 0;
  bit apb_hold = 0;
  bit apb_released = 0;
  int apb_done = 0;
  logic [1:0] shadow_ctrl = 2'b00;
  int shadow_min = 4;
  int shadow_delay = 16;
  longint snapshot[7];

  // the test sequences only set the next pin values and module processes apply them, because
  // pins written straight from class tasks did not wake the logic behind them in the simulator
  logic apb_presetn_next = 1'b0;
  logic apb_psel_next = 1'b0;
  logic apb_penable_next = 1'b0;
  logic apb_pwrite_next = 1'b0;
  logic [11:0] apb_paddr_next = 12'd0;
  logic [31:0] apb_pwdata_next = 32'd0;

  always @(posedge apb_pclk) begin
    #(apb_period * 0.25);
    apb_presetn = apb_presetn_next;
    apb_psel = apb_psel_next;
    apb_penable = apb_penable_next;
    apb_pwrite = apb_pwrite_next;
    apb_paddr = apb_paddr_next;
    apb_pwdata = apb_pwdata_next;
  end

  always @(negedge apb_pclk) begin
    if (apb_judge) begin
      if ($isunknown({apb_pready, apb_prdata, apb_pslverr})) fail("unknown value on an APB output");
      if (!apb_pready && (apb_prdata != 0 || apb_pslverr)) fail("apb_prdata or apb_pslverr not zero while apb_pready is low");
      if (apb_hold && apb_pready) fail("apb_pready high while the APB logic is in reset");
    end
  end

  // configuration
  bit core_fresh = 1;

  // upstream plan, in which transfer s carries raw step s and the proposal part for raw step s - D
  int plan_delay = 16;
  int plan_next = 0;
  int plan_sent = 0;
  logic [127:0] plan_raw[int];
  step_t plan_prop[int];

  // generated block contents and proposals
  byte unsigned stream[RING];
  int stream_end = 0;
  int run_start = 0;
  int run_end = -1;
  int run_period = 0;
  byte unsigned gen_content[$];
  int gen_offset[$];
  int gen_length[$];

  // a proposal part placed between two steps of the next planned block
  int stray_step = -1;
  step_t stray_value;

  // workload files
  logic [659:0] workload_lines[WORKLOAD_LINES];
  logic [55:0] workload_records[WORKLOAD_RECORDS];
  logic [8:0] workload_literals[WORKLOAD_LITERALS];
  int workload_record_index = 0;
  int workload_literal_index = 0;

  function automatic void compare_workload();
    while (model.record_log.size() > 0) begin
      record_t r = model.record_log.pop_front();
      logic [55:0] want = workload_records[workload_record_index % WORKLOAD_RECORDS];
      logic [55:0] got = {2'b00, 17'(r.literal_length), 16'(r.match_length), 16'(r.offset), r.block_end,
                          4'(r.trailing_length)};
      if (want[55:54] != 0) fail($sformatf("reference record %0d is not in the expected file", workload_record_index));
      else if (got != want) begin
        fail($sformatf("reference record %0d is %s, the expected file has %014h", workload_record_index,
                       show_record(r), want));
      end
      workload_record_index++;
    end
    while (model.literal_log.size() > 0) begin
      byte unsigned value = model.literal_log.pop_front();
      logic [8:0] want = workload_literals[workload_literal_index % WORKLOAD_LITERALS];
      if (want[8]) fail($sformatf("reference literal byte %0d is not in the expected file", workload_literal_index));
      else if (value != want[7:0]) begin
        fail($sformatf("reference literal byte %0d is %02h, the expected file has %02h", workload_literal_index,
                       value, want[7:0]));
      end
      workload_literal_index++;
    end
  endfunction

  string test_name = "";
  int seed = 1;
  int watchdog_cycles = 100000;

  // the test sequences sit in a class so that each task is compiled once instead of being inlined at every call
  class runner;

    function void apb_idle();
      apb_psel_next = 1'b0;
      apb_penable_next = 1'b0;
      apb_pwrite_next = 1'b0;
      apb_paddr_next = 12'(rand32());
      apb_pwdata_next = rand32();
    endfunction

    function void apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
      apb_psel_next = 1'b1;
      apb_penable_next = 1'b0;
      apb_pwrite_next = write;
      apb_paddr_next = address;
      apb_pwdata_next = write ? data : rand32();
    endfunction

    // from the setup phase on the pins to the cycle with apb_pready high
    task apb_complete(input logic [11:0] address, output logic [31:0] read_data, output bit error);
      int waits = 0;
      @(posedge apb_pclk);
      #(apb_period * 0.26);
      apb_penable_next = 1'b1;
      @(posedge apb_pclk);
      forever begin
        @(negedge apb_pclk);
        if (apb_pready) break;
        waits++;
        if (waits > 20) begin
          fail($sformatf("APB access to %03h never completed", address));
          break;
        end
      end
      read_data = apb_prdata;
      error = apb_pslverr;
      if (apb_released ? (waits < 1 || waits > 4) : waits != 1) begin
        fail($sformatf("APB access to %03h took %0d wait states", address, waits));
      end
      apb_released = 0;
    endtask

    // one access, whose setup phase reaches the pins at the next apb_pclk edge
    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output bit error);
      apb_setup(write, address, data);
      apb_complete(address, read_data, error);
      apb_idle();
      @(posedge apb_pclk);
      apb_done = cycle;
      #(apb_period * 0.26);
    endtask

    // a write, and a second access whose setup phase follows its completing edge
    task apb_pair(input logic [11:0] first_address, input logic [31:0] first_data, input bit write,
                  input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                  output bit first_error, output bit error);
      logic [31:0] unused;
      apb_setup(1, first_address, first_data);
      apb_complete(first_address, unused, first_error);
      apb_setup(write, address, data);
      apb_complete(address, read_data, error);
      apb_idle();
      @(posedge apb_pclk);
      apb_done = cycle;
      #(apb_period * 0.26);
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
      logic [31:0] unused;
      bit error;
      apb_access(1, address, data, unused, error);
      if (error != expect_error) begin
        fail($sformatf("write of %08h to %03h: pslverr %0d, expected %0d", data, address, error, expect_error));
      end
      if (!error) begin
        case (address & 12'hFFC)
          REG_CTRL: shadow_ctrl = data[1:0];
          REG_MIN_MATCH: shadow_min = int'(data[4:0]);
          REG_PROP_DELAY: shadow_delay = int'(data[7:0]);
          default: ;
        endcase
      end
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
      bit error;
      apb_access(0, address, 0, data, error);
      if (error != expect_error) begin
        fail($sformatf("read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
      end
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1,
                              input bit expect_error = 0);
      logic [31:0] data;
      reg_read(address, data, expect_error);
      if ((data & mask) != (value & mask)) begin
        fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", address, data, value, mask));
      end
    endtask

    task wait_status(input int index, input bit value, input int limit = 40);
      logic [31:0] data;
      for (int i = 0; i < limit; i++) begin
        reg_read(REG_STATUS, data);
        if (data[index] == value) return;
      end
      fail($sformatf("STATUS bit %0d never became %0d", index, value));
    endtask

    task check_status(input string label);
      logic [31:0] want = 0;
      logic [31:0] mask = 32'h0000_3F0F;
      repeat (3) @(posedge apb_pclk);
      want[ST_IDLE] = 1'b1;
      want[ST_ACTIVE] = shadow_ctrl[0];
      want[13:8] = model.sticky[13:8];
      begin
        logic [31:0] data;
        reg_read(REG_STATUS, data);
        if ((data & mask) != want) fail($sformatf("%s: STATUS %08h, expected %08h", label, data & mask, want));
      end
    endtask

    task read_counters(output longint value[7]);
      logic [31:0] low;
      logic [31:0] high;
      for (int n = 0; n < 7; n++) begin
        reg_read(REG_COUNT + 12'(8 * n), low);
        reg_read(REG_COUNT + 12'(8 * n + 4), high);
        if (high[31:16] != 0) fail($sformatf("COUNT%0d_HI bits 31 to 16 not zero", n));
        value[n] = {high[15:0], low};
      end
    endtask

    // snapshot compared with the reference while the core is idle
    task check_counters(input string label);
      longint want[7];
      reg_write(REG_SNAPSHOT, rand32());
      wait_status(ST_BUSY, 0);
      want = model.count;
      want[CN_STALL_CYCLES] = stall_count;
      read_counters(snapshot);
      for (int n = 0; n < 7; n++) begin
        if (snapshot[n] != (want[n] & 48'hFFFF_FFFF_FFFF)) begin
          fail($sformatf("%s: counter %0d reads %0d, expected %0d", label, n, snapshot[n], want[n]));
        end
      end
    endtask

    task disable_core();
      rate_armed = 0;
      rate_pending = 0;
      reg_write(REG_CTRL, {30'd0, shadow_ctrl[1], 1'b0});
      quiet_from = apb_done + 6;
      wait_status(ST_ACTIVE, 0);
    endtask

    task enable_core(input bit snappy);
      bit restart = core_fresh || shadow_delay != model.delay;
      bit changed = restart || snappy != model.snappy || shadow_min != model.min_match;
      bit defer = !core_fresh && changed && model.open && !model.snappy;
      model.capture(snappy, shadow_min, shadow_delay, core_fresh);
      if (defer) plan_defer(shadow_delay);
      else if (restart) plan_restart(shadow_delay);
      else if (changed) plan_drop();
      if (changed) stream_restart();
      core_fresh = 0;
      quiet_from = -1;
      reg_write(REG_CTRL, {30'd0, snappy, 1'b1});
      rate_pending = 1;
      wait_status(ST_ACTIVE, 1);
    endtask

    task configure(input bit snappy, input int min_match, input int delay);
      disable_core();
      reg_write(REG_MIN_MATCH, min_match);
      reg_write(REG_PROP_DELAY, delay);
      enable_core(snappy);
    endtask

    function void plan_restart(int delay);
      plan_raw.delete();
      plan_prop.delete();
      plan_delay = delay;
      plan_next = 0;
      plan_sent = 0;
    endfunction

    // An open LZ4 block keeps its proposals. With a new PROP_DELAY its steps go out first and
    // the steps behind them are numbered from 0.
    function void plan_defer(int delay);
      int last = plan_sent - 1;
      foreach (plan_prop[k]) if (k > last) last = k;
      if (delay == plan_delay) return;
      if (plan_sent > last + 1) fail("steps behind the open block were sent before its PROP_DELAY change");
      plan_send(last + 1);
      plan_restart(delay);
    endfunction

    function void plan_drop();
      int keys[$];
      foreach (plan_prop[k]) if (k >= plan_sent) keys.push_back(k);
      foreach (keys[i]) plan_prop.delete(keys[i]);
    endfunction

    function int plan_raw_step(logic [127:0] raw);
      plan_raw[plan_next] = raw;
      plan_next++;
      return plan_next - 1;
    endfunction

    function void plan_filler(int count);
      repeat (count) void'(plan_raw_step(rand128()));
    endfunction

    // a proposal part in a step of its own, outside every block
    function void plan_stray(step_t x);
      int r = plan_raw_step(rand128());
      plan_prop[r + plan_delay] = x;
    endfunction

    function void plan_send(int upto);
      while (plan_sent < upto) begin
        step_t x = junk_step();
        x.prop_valid = 1'b0;
        if (plan_prop.exists(plan_sent)) begin
          x = plan_prop[plan_sent];
          plan_prop.delete(plan_sent);
        end
        x.raw = plan_raw.exists(plan_sent) ? plan_raw[plan_sent] : rand128();
        plan_raw.delete(plan_sent);
        drive_q.push_back(x);
        plan_sent++;
      end
      if (plan_next < plan_sent) plan_next = plan_sent;
    endfunction

    function void plan_flush();
      plan_send(plan_next + plan_delay);
    endfunction

    function void stream_restart();
      stream_end = 0;
      run_end = -1;
    endfunction

    function void gen_clear(int size);
      gen_content.delete();
      gen_offset.delete();
      gen_length.delete();
      for (int i = 0; i < size; i++) begin
        gen_content.push_back(8'(rand32()));
        gen_offset.push_back(0);
        gen_length.push_back(0);
      end
    endfunction

    function byte unsigned byte_at(int position);
      return position < stream_end ? stream[position % RING] : gen_content[position - stream_end];
    endfunction

    function int pick_length(int rest);
      case (urand(12))
        0: return 1 + urand(3);
        1: return 4;
        2: return 5;
        3: return 12 + urand(6);
        4: return rest > 1 ? rest - 1 : 1;
        5: return rest;
        6: return rest + 1;
        7: return rest + 5 + urand(8);
        8: return rest + 200;
        9: return 16;
        10: return 1 + urand(rest < 64 ? 64 : rest);
        default: return 4 + urand(12);
      endcase
    endfunction

    // literal runs and copies of older bytes, proposals where a copy is
    function void make_random(int size, int copy_percent, int propose_percent);
      int pos = 0;
      gen_clear(size);
      while (pos < size) begin
        int history = stream_end + pos;
        if (history >= 4 && chance(copy_percent)) begin
          int far = history < 65535 ? history : 65535;
          int offset = chance(50) ? 1 + urand(far < 48 ? far : 48) : 1 + urand(far);
          int length = chance(80) ? 4 + urand(28) : 4 + urand(600);
          for (int j = 0; j < length && pos < size; j++) begin
            gen_content[pos] = byte_at(stream_end + pos - offset);
            if (chance(propose_percent)) begin
              gen_offset[pos] = offset;
              gen_length[pos] = chance(75) ? length - j : 1 + urand(length - j);
            end
            pos++;
          end
        end else begin
          pos += 1 + urand(10);
        end
      end
    endfunction

    // a run of one period, continued across blocks, in which any multiple of the period is a true offset
    function void make_periodic(int size, int period_bytes, int propose_percent);
      gen_clear(size);
      if (run_period != period_bytes || run_end != stream_end) run_start = stream_end;
      run_period = period_bytes;
      run_end = stream_end + size;
      for (int pos = 0; pos < size; pos++) begin
        int q = stream_end + pos;
        int reach = (q - run_start) / period_bytes;
        if (q - period_bytes >= run_start) gen_content[pos] = byte_at(q - period_bytes);
        if (reach > 0 && chance(propose_percent)) begin
          gen_offset[pos] = period_bytes * (1 + urand(reach < 4 ? reach : 4));
          gen_length[pos] = pick_length(size - pos);
        end
      end
    endfunction

    // proposals that each reach a little more than MIN_MATCH past the last one, for heavy steps
    function void make_staircase(int size, int min_match);
      int reach = 0;
      make_periodic(size, 1, 0);
      for (int pos = 1; pos < size; pos += 1 + urand(3)) begin
        int room = stream_end + pos - run_start;
        gen_offset[pos] = 1 + urand(room < 8 ? room : 8);
        if (reach > pos + 1 && chance(25)) begin
          gen_length[pos] = reach - pos - urand(2);
        end else begin
          int target = (reach > pos ? reach : pos) + min_match + urand(3);
          gen_length[pos] = target - pos;
          reach = target;
        end
      end
    endfunction

    function void plan_block(int size, int skip_percent = 0, int planned_steps = -1);
      int steps = planned_steps >= 0 ? planned_steps : (size + 15) / 16;
      for (int k = 0; k < steps; k++) begin
        logic [127:0] raw = rand128();
        step_t x = junk_step();
        int r;
        if (k > 0) while (chance(skip_percent)) plan_filler(1);
        if (k == stray_step) plan_stray(stray_value);
        for (int i = 0; i < LANES; i++) begin
          int pos = 16 * k + i;
          if (pos < size) begin
            raw[8*i +: 8] = gen_content[pos];
            x.offset[16*i +: 16] = 16'(gen_offset[pos]);
            x.length[16*i +: 16] = 16'(gen_length[pos]);
          end
        end
        r = plan_raw_step(raw);
        x.prop_valid = 1'b1;
        x.prop_first = k == 0;
        if (k == 0) x.block_bytes = 17'(size);
        plan_prop[r + plan_delay] = x;
      end
      stray_step = -1;
      for (int pos = 0; pos < size; pos++) stream[(stream_end + pos) % RING] = gen_content[pos];
      stream_end += size;
      if (run_end >= 0 && run_end != stream_end) run_end = -1;
    endfunction

    function int block_size();
      int draw = urand(100);
      if (draw < 70) return 1 + urand(300);
      if (draw < 95) return 300 + urand(1200);
      return 1500 + urand(3500);
    endfunction

    function void random_blocks(int count, int skip_percent);
      for (int b = 0; b < count; b++) begin
        int size = block_size();
        int draw = urand(100);
        if (draw < 30) make_periodic(size, 1 << urand(4), 60);
        else if (draw < 45) make_staircase(size, model.min_match);
        else make_random(size, 60, 70);
        plan_block(size, skip_percent);
        if (chance(20)) plan_filler(1 + urand(3));
      end
    endfunction

    // run control
    function bit outputs_pending();
      return drive_q.size() > 0 || offering || model.transfers.size() > 0 || model.literals.size() > 0 ||
             decoder.records.size() > 0;
    endfunction

    task tick(input int count = 1);
      repeat (count) @(posedge clk);
      #(period * 0.15);
    endtask

    task wait_sent(input int limit = 100000);
      int start = cycle;
      while (drive_q.size() > 0 || offering) begin
        tick();
        if (cycle - start > limit) begin
          fail("the upstream plan was never taken");
          return;
        end
      end
    endtask

    task wait_drain(input int limit = 100000);
      int start = cycle;
      while (outputs_pending()) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("outputs still pending after %0d cycles: %0d steps to send, %0d record transfers, %0d literal bytes",
                         limit, drive_q.size(), model.transfers.size(), model.literals.size()));
          return;
        end
      end
      tick(4);
    endtask

    task power_on(input bit keep_core = 0);
      rst_n_next = 1'b0;
      apb_presetn_next = 1'b0;
      apb_idle();
      hold_lo = 8;
      hold_hi = 1 << 30;
      quiet_from = 8;
      tick(8);
      judge = 1;
      repeat (4) @(posedge apb_pclk);
      apb_judge = 1;
      apb_hold = 1;
      apb_presetn_next = 1'b1;
      @(posedge apb_pclk);
      apb_hold = 0;
      repeat (3) @(posedge apb_pclk);
      if (!keep_core) core_release();
    endtask

    task core_release();
      int released;
      tick();
      rst_n_next = 1'b1;
      released = cycle;
      hold_hi = released + 3;
      stall_from = released + 3;
      core_up = 1;
      tick(3);
    endtask

    // rst_n low for a while, after which the first D steps are lead-in again
    task core_reset_pulse(input int low_cycles, input int blocks_after);
      int fell;
      int rose;
      tick();
      rst_n_next = 1'b0;
      fell = cycle;
      rate_armed = 0;
      rate_pending = 0;
      ignore_lo = fell + 1;
      ignore_hi = fell + 3;
      flush_at = fell + 3;
      hold_lo = fell + 4;
      hold_hi = 1 << 30;
      tick(3);
      west_garbage = 1;
      tick(low_cycles - 3);
      rst_n_next = 1'b1;
      rose = cycle;
      west_garbage = 0;
      west_hold = 1;
      hold_hi = rose + 3;
      stall_from = rose + 3;
      core_up = 1;
      core_fresh = 1;
      if (shadow_ctrl[0]) begin
        model.capture(shadow_ctrl[1], shadow_min, shadow_delay, 1);
        plan_restart(shadow_delay);
        stream_restart();
        core_fresh = 0;
        rate_pending = 1;
        random_blocks(blocks_after, 5);
        plan_flush();
      end
      tick(2);
      west_hold = 0;
    endtask

    // runs
    task test_workload();
      int lines = 0;
      int records = 0;
      int literals = 0;
      real rate;
      foreach (workload_lines[i]) workload_lines[i] = '1;
      foreach (workload_records[i]) workload_records[i] = '1;
      foreach (workload_literals[i]) workload_literals[i] = '1;
      $readmemh("tests/cases/workload.hex", workload_lines);
      $readmemh("tests/cases/workload_expected.hex", workload_records);
      $readmemh("tests/cases/workload_literals.hex", workload_literals);
      while (lines < WORKLOAD_LINES && !workload_lines[lines][659]) lines++;
      while (records < WORKLOAD_RECORDS && workload_records[records][55:54] == 0) records++;
      while (literals < WORKLOAD_LITERALS && !workload_literals[literals][8]) literals++;
      if (lines == 0 || records == 0 || literals == 0) fail("workload files missing or empty");

      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      model.keep_log = 1;
      configure(0, 4, 64);
      for (int i = 0; i < lines; i++) begin
        step_t x;
        logic [659:0] line = workload_lines[i];
        x.prop_valid = line[658];
        x.prop_first = line[657];
        x.block_bytes = line[656:640];
        x.raw = line[639:512];
        x.offset = line[511:256];
        x.length = line[255:0];
        drive_q.push_back(x);
      end
      wait_drain();
      compare_workload();
      if (workload_record_index != records || workload_literal_index != literals) begin
        fail($sformatf("reference formed %0d records and %0d literal bytes, the expected files hold %0d and %0d",
                       workload_record_index, workload_literal_index, records, literals));
      end
      check_counters("workload");
      check_status("workload");
      rate = last_accept > first_accept ? 16.0 * accepted / (last_accept - first_accept + 1) : 0.0;
      $display("INFO workload: %0d steps from %0d lines, %0d records, %0d literal bytes", accepted, lines, records,
               literals);
      $display("FIGURE bytes_per_cycle %0.3f", rate);
    endtask

    task test_random();
      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      gap_percent = 20;
      gap_max = 3;
      configure(0, 4, 16);
      random_blocks(40, 5);
      plan_flush();
      wait_drain();
      check_counters("LZ4, MIN_MATCH 4, PROP_DELAY 16");
      configure(1, 16, 192);
      random_blocks(30, 5);
      plan_flush();
      wait_drain();
      configure(0, 16, 192);
      random_blocks(30, 5);
      plan_flush();
      wait_drain();
      configure(1, 4, 16);
      random_blocks(40, 5);
      plan_flush();
      wait_drain();
      check_counters("random");
      check_status("random");
    endtask

    // one proposal, or a match from byte 0 and one proposal behind it, in a run of period 2
    function void boundary_block(int size, int first_length, int position, int length);
      make_periodic(size, 2, 0);
      if (first_length > 0) begin
        gen_offset[0] = 2;
        gen_length[0] = first_length;
      end
      if (position >= 0 && position < size) begin
        gen_offset[position] = 2 * (1 + urand(2));
        gen_length[position] = length;
      end
      plan_block(size);
    endfunction

    function void boundary_blocks(int size, int min_match);
      for (int p = size - 14; p <= size - 9; p++) boundary_block(size, 0, p, size - p + urand(3));
      for (int p = size - min_match - 1; p <= size - min_match + 1; p++) boundary_block(size, 0, p, size - p);
      for (int c = size - 14; c <= size - 9; c++) if (c > 1) boundary_block(size, c, 1, size);
      for (int d = -1; d <= 1; d++) boundary_block(size, size / 3, 2, size / 3 - 2 + min_match + d);
    endfunction

    // block edges: thresholds at both ends of short blocks
    task edge_blocks(input bit snappy, input int min_match);
      int sizes[] = '{1, 4, 5, 8, 10, 12, 13, 16, 17, 20, 21, 28, 29, 32, 33, 48};
      configure(snappy, min_match, 16);
      foreach (sizes[n]) begin
        repeat (3) begin
          if (chance(50)) make_periodic(sizes[n], 1 << urand(3), chance(50) ? 90 : 25);
          else make_random(sizes[n], 70, chance(50) ? 90 : 25);
          plan_block(sizes[n]);
        end
      end

      // one repeated byte, lane 1 proposing offset 1 and length 9
      make_periodic(10, 1, 0);
      gen_offset[1] = 1;
      gen_length[1] = 9;
      plan_block(10);

      // single proposals at the edges of the thresholds
      make_periodic(32, 2, 0);
      plan_block(32);
      foreach (sizes[n]) if (sizes[n] >= 13) boundary_blocks(sizes[n], min_match);
      boundary_blocks(100, min_match);

      // back-to-back one-step blocks
      for (int size = 1; size <= 16; size++) begin
        make_periodic(size, 1 << urand(3), 100);
        plan_block(size);
      end
      plan_flush();
      wait_drain();
    endtask

    task test_edges();
      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      edge_blocks(0, 4);
      edge_blocks(0, 16);
      edge_blocks(1, 4);
      edge_blocks(1, 16);
      check_counters("edges");

      // 65,536 bytes with proposals too short to take
      configure(0, 4, 16);
      gen_clear(65536);
      for (int pos = 0; pos < 65536; pos++) begin
        if (pos > 0 && chance(30)) begin
          gen_offset[pos] = 1 + urand(pos < 65535 ? pos : 65535);
          gen_length[pos] = 1 + urand(3);
        end
      end
      plan_block(65536);
      plan_flush();
      wait_drain();
      check_counters("65,536-byte block");
      check_status("edges");
    endtask

    // dense steps with k takes on lanes 0 to k-1, each extending the coverage by 4
    function void dense_block(input int pattern[$]);
      int size = 16 * (pattern.size() + 8);
      int reach_end = 0;
      make_periodic(size, 4, 0);
      foreach (pattern[k]) begin
        int base = 16 * (k + 1);
        int from = reach_end > base ? reach_end : base;
        for (int j = 0; j < pattern[k]; j++) begin
          gen_offset[base + j] = 4 * (1 + urand(2));
          gen_length[base + j] = from + 4 * (j + 1) - (base + j);
        end
        if (pattern[k] > 0) reach_end = from + 4 * pattern[k];
      end
      plan_block(size);
    endfunction

    task dense_phase(input bit snappy);
      int pattern[$];
      configure(snappy, 4, 16);

      pattern = '{16, 16, 0, 0, 0, 0, 0, 0, 0, 16, 0, 0, 0, 0, 3, 4, 4, 16};
      dense_block(pattern);
      pattern.delete();
      repeat (12) pattern.push_back(5);
      repeat (8) pattern.push_back(0);
      repeat (6) pattern.push_back(5);
      dense_block(pattern);
      pattern = '{8, 0, 0, 6, 0, 0, 7, 0, 0, 0, 0, 4, 4, 4, 4};
      dense_block(pattern);

      // 16-byte blocks with matches of length 4 at lanes 0, 4, 8 and 12
      for (int b = 0; b < 48; b++) begin
        int size = snappy ? 16 : 32;
        make_periodic(size, 4, 0);
        for (int i = 0; i < 16; i += 4) begin
          if (stream_end + i - 4 >= run_start) begin
            gen_offset[i] = 4;
            gen_length[i] = 4;
          end
        end
        plan_block(size);
      end
      plan_flush();
      wait_drain();
    endtask

    // Snappy blocks of 144 to 400 bytes with every match trimmed to MIN_MATCH by the one before:
    // sixteen in a step and none or one in each of the next three, or five and three in turn
    task trimmed_phase();
      int pattern[$];
      configure(1, 4, 16);
      for (int b = 0; b < 16; b++) begin
        int steps = 1 + urand(17);
        pattern.delete();
        for (int k = 0; k < steps; k++) begin
          if (b % 2 == 0) pattern.push_back(k % 4 == 0 ? 16 : urand(2));
          else pattern.push_back(k % 2 == 0 ? 5 : 3);
        end
        dense_block(pattern);
      end
      plan_flush();
      wait_drain();
    endtask

    task test_dense();
      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      dense_phase(1);
      dense_phase(0);
      trimmed_phase();
      check_counters("dense");
      check_status("dense");
      $display("INFO dense: %0d heavy steps, at most %0d record transfers in one step", heavy_steps, max_groups);
    endtask

    // one literal, then a long match, repeated
    function void sparse_block(input int size, input int stride);
      make_periodic(size, 1, 0);
      for (int pos = 0; pos < size; pos += stride) begin
        gen_content[pos] = 8'(rand32());
        for (int j = pos + 1; j < pos + stride && j < size; j++) gen_content[j] = gen_content[pos];
        if (pos + 1 < size) begin
          gen_offset[pos + 1] = 1;
          gen_length[pos + 1] = stride - 1;
        end
        for (int j = pos + 2; j < pos + stride && j < size; j++) begin
          if (chance(20)) begin
            gen_offset[j] = 1;
            gen_length[j] = pos + stride - j;
          end
        end
      end
      run_end = -1;
      plan_block(size);
    endfunction

    task test_backpressure();
      configure(1, 4, 16);
      sink_mode = SINK_FORMATTER;
      lit_percent = 100;
      rec_percent = 70;
      latency_literals = 1;
      gap_percent = 10;
      gap_max = 4;
      sparse_block(4096, 4001);
      sparse_block(2048, 500);
      sparse_block(3000, 97);
      sparse_block(1024, 300);
      plan_flush();
      wait_drain();
      check_counters("sparse literals");

      latency_literals = 0;
      lit_percent = 60;
      rec_percent = 50;
      configure(0, 4, 16);
      random_blocks(50, 10);
      plan_flush();
      wait_drain();
      configure(1, 8, 32);
      random_blocks(30, 10);
      plan_flush();
      wait_drain();
      // long stalls fill both FIFOs until the credits stop the west port
      sink_mode = SINK_LONG_STALLS;
      configure(0, 4, 16);
      for (int b = 0; b < 16; b++) begin
        int size = 500 + urand(2500);
        if (b % 2 == 0) make_random(size, 5, 70);
        else make_staircase(size, 4);
        plan_block(size, 5);
      end
      plan_flush();
      wait_drain();
      sink_mode = SINK_READY;
      check_counters("back-pressure");
      check_status("back-pressure");
    endtask

    task test_core_reset();
      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      gap_percent = 15;
      gap_max = 3;
      configure(1, 8, 32);
      random_blocks(30, 5);
      plan_flush();
      tick(400);
      fork
        core_reset_pulse(20, 20);
        repeat (3) reg_expect(REG_CTRL, {30'd0, shadow_ctrl});
      join
      reg_expect(REG_MIN_MATCH, 8);
      reg_expect(REG_PROP_DELAY, 32);
      wait_drain();
      check_counters("after the core reset");
      check_status("after the core reset");
      $display("INFO core reset: %0d steps taken during the reset entry were discarded", discarded);
    endtask

    task apb_reset_pulse();
      logic [31:0] unused;
      bit error;
      apb_presetn_next = 1'b0;
      @(posedge apb_pclk);
      rate_armed = 0;
      rate_pending = 0;
      repeat (3) @(posedge apb_pclk);
      quiet_from = cycle + 6;
      apb_hold = 1;
      repeat (4) @(posedge apb_pclk);
      #(apb_period * 0.26);

      // release and the first access reach the pins at the same edge
      apb_presetn_next = 1'b1;
      apb_hold = 0;
      shadow_ctrl = 2'b00;
      shadow_min = 4;
      shadow_delay = 16;
      apb_released = 1;
      reg_write(REG_MIN_MATCH, 8);
    endtask

    task test_apb_reset();
      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      gap_percent = 10;
      gap_max = 2;
      configure(1, 8, 64);
      for (int b = 0; b < 12; b++) begin
        int size = 1000 + urand(3000);
        make_random(size, 60, 70);
        plan_block(size, 3);
      end
      plan_flush();
      tick(500);
      apb_reset_pulse();
      reg_expect(REG_MIN_MATCH, 8);
      reg_expect(REG_CTRL, 0);
      reg_expect(REG_PROP_DELAY, 16);
      wait_status(ST_ACTIVE, 0);
      reg_write(REG_PROP_DELAY, 64);
      enable_core(1);
      wait_drain();
      check_counters("after the APB reset");
      check_status("after the APB reset");
    endtask

    // a block left open after some steps. With a follower its proposals stop there, and the next
    // block's first step waits right behind them to meet the cut
    task open_block_then(input int size, input int sent_steps, input bit follower = 0);
      int first = plan_next;
      make_random(size, 60, 70);
      plan_block(size, 0, follower ? sent_steps : -1);
      if (follower) begin
        stream_restart();
        make_random(300, 60, 70);
        plan_block(300);
      end
      plan_send(first + plan_delay + sent_steps);
      wait_sent();
      wait_drain();
    endtask

    // A core reset of 1.5 clk cycles and an APB reset 0 to 23 clk cycles after it, with traffic
    // running and a snapshot answered before. The access whose setup phase falls in the APB reset
    // is a SNAPSHOT write or a STATUS read. SNAPSHOT_BUSY may read set only while a snapshot is
    // pending, and the counters read true values once CORE_RESET has cleared.
    task reset_pair(input int distance, input bit late_phase, input bit write_snapshot);
      int fell;
      int rose;
      bit pending = 0;
      logic [31:0] data;
      bit error;

      random_blocks(6, 5);
      plan_flush();
      tick(100);
      reg_write(REG_SNAPSHOT, rand32());
      wait_status(ST_BUSY, 0);

      tick();
      pair_phase = late_phase ? 0.7 : 0.3;
      pair_distance = distance * period;
      pair_apb_low = (late_phase ? 27.0 : 22.0) * period;
      pair_request = 1;
      fell = cycle + 1;
      rose = fell + (late_phase ? 2 : 1);
      rate_armed = 0;
      rate_pending = 0;
      ignore_lo = fell + 1;
      ignore_hi = fell + 3;
      flush_at = fell + 3;
      hold_lo = fell + 4;
      hold_hi = rose + 3;
      stall_from = rose + 3;
      quiet_from = fell + distance + 45;
      tick(5);
      core_up = 1;
      core_fresh = 1;

      // the access set up while the APB reset is still in effect
      while (pair_apb_presetn) @(posedge apb_pclk);
      while (!pair_apb_presetn) @(posedge apb_pclk);
      #(apb_period * 0.26);
      shadow_ctrl = 2'b00;
      shadow_min = 4;
      shadow_delay = 16;
      apb_released = 1;
      if (write_snapshot) begin
        apb_access(1, REG_SNAPSHOT, rand32(), data, error);
        if (error) fail($sformatf("SNAPSHOT write refused after a reset pair %0d cycles apart", distance));
        pending = 1;
      end else begin
        apb_access(0, REG_STATUS, 0, data, error);
        if (error || data[ST_BUSY]) begin
          fail($sformatf("STATUS %08h (pslverr %0d) after a reset pair %0d cycles apart, with no snapshot pending",
                         data, error, distance));
        end
      end

      for (int i = 0; i < 40; i++) begin
        reg_read(REG_STATUS, data);
        if (data[ST_BUSY] && !pending) fail($sformatf("STATUS %08h with no snapshot pending", data));
        if (!data[ST_BUSY]) pending = 0;
        if (!data[ST_CORE_RESET] && !pending) break;
      end
      if (data[ST_CORE_RESET] || pending) fail($sformatf("STATUS %08h long after a reset pair", data));

      reg_write(REG_MIN_MATCH, 4 + urand(5));
      reg_write(REG_PROP_DELAY, 17 + urand(48));
      enable_core(urand(2));
      random_blocks(3, 0);
      plan_flush();
      wait_drain();
      check_counters($sformatf("reset pair %0d cycles apart", distance));
      check_status($sformatf("reset pair %0d cycles apart", distance));
    endtask

    // Both resets, then MIN_MATCH 8, PROP_DELAY 100 and ENABLE written while the core is held in
    // reset with a step offered. The APB reset and the core's release come within a few ns of each
    // other, so the core leaves reset while its synchronized ENABLE is still high. It may capture
    // the written words or nothing, and the stream must start without lead-in errors.
    task late_release(input realtime rise);
      int fell;
      wait_drain();
      disable_core();
      tick();
      pair_hold_request = 1;
      fell = cycle + 1;
      rate_armed = 0;
      rate_pending = 0;
      ignore_lo = fell + 1;
      ignore_hi = fell + 3;
      flush_at = fell + 3;
      hold_lo = fell + 4;
      hold_hi = 1 << 30;
      tick(8);

      reg_write(REG_MIN_MATCH, 8);
      reg_write(REG_PROP_DELAY, 100);
      reg_write(REG_CTRL, 1);
      model.capture(0, 8, 100, 1);
      core_fresh = 0;
      plan_restart(100);
      stream_restart();
      random_blocks(2, 0);
      plan_flush();
      tick(20);

      late_rise = rise;
      pair_apb_low = 25.0;
      late_request = 1;
      @(negedge apb_pclk);
      quiet_from = cycle + 32;
      while (pair_apb_presetn) @(posedge apb_pclk);
      while (!pair_apb_presetn) @(posedge apb_pclk);
      #(apb_period * 0.26);
      shadow_ctrl = 2'b00;
      shadow_min = 4;
      shadow_delay = 16;
      apb_released = 1;
      reg_write(REG_MIN_MATCH, 8);
      reg_write(REG_PROP_DELAY, 100);
      enable_core(0);
      wait_drain();
      check_status($sformatf("core released %0.1f ns after the APB reset", rise));
      check_counters($sformatf("core released %0.1f ns after the APB reset", rise));
    endtask

    // ENABLE cleared and set again in back-to-back writes while heavy steps drain, with an APB
    // reset that takes effect at the edge after the enabling write. A capture that waits for the
    // steps in flight may take the written words or none, so the stream goes on unchanged once
    // software writes the same configuration again.
    task reset_behind_enable(input int offset, input bit snappy, input int delay);
      logic [31:0] data;
      bit first_error;
      bit error;
      heavy_block(150, 4, 1);
      plan_flush();
      tick(300 + offset);

      rate_armed = 0;
      rate_pending = 0;
      apb_setup(1, REG_CTRL, {30'd0, snappy, 1'b0});
      apb_complete(REG_CTRL, data, first_error);
      apb_fall_delay = 15.0;
      pair_apb_low = 25.0;
      apb_fall_request = 1;
      apb_setup(1, REG_CTRL, {30'd0, snappy, 1'b1});
      apb_complete(REG_CTRL, data, error);
      apb_idle();
      if (first_error || error) fail("CTRL write refused ahead of the APB reset");
      quiet_from = cycle + 20;
      while (pair_apb_presetn) @(posedge apb_pclk);
      while (!pair_apb_presetn) @(posedge apb_pclk);
      #(apb_period * 0.26);
      shadow_ctrl = 2'b00;
      shadow_min = 4;
      shadow_delay = 16;
      apb_released = 1;
      wait_status(ST_ACTIVE, 0);
      reg_write(REG_MIN_MATCH, 4);
      reg_write(REG_PROP_DELAY, delay);
      enable_core(snappy);
      wait_drain();
      check_status($sformatf("APB reset behind an enabling write, offset %0d", offset));
    endtask

    task test_reset_pair();
      realtime late_rises[] = '{21.5, 22.2, 22.4, 22.6, 22.8, 23.0, 23.6, 24.5};
      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      configure(1, 6, 40);
      for (int distance = 0; distance < 24; distance++) reset_pair(distance, distance % 4 >= 2, distance % 2 == 0);
      foreach (late_rises[i]) late_release(late_rises[i]);
      configure(0, 4, 40);
      for (int offset = 0; offset < 12; offset++) reset_behind_enable(offset, 0, 40);
    endtask

    // An LZ4 block of 75 steps whose MIN_MATCH change waits for its end, with the next blocks
    // queued behind it, and ENABLE cleared around the acceptance of the block's last step: by a
    // CTRL write, or by an APB reset after which MIN_MATCH is written again. Every step accepted
    // leaves, IDLE sets, and setting ENABLE again resumes the stream with the change applied.
    task disable_at_block_end(input int lead, input bit by_reset);
      logic [31:0] data;
      bit error;
      int first = plan_next;
      int size = 1200;
      int steps = (size + 15) / 16;
      int new_min = model.min_match == 4 ? 5 : 4;
      int start;
      int effect;
      int left;
      make_random(size, 60, 70);
      plan_block(size);
      plan_send(first + plan_delay + 1);
      wait_sent();
      wait_drain();
      disable_core();
      reg_write(REG_MIN_MATCH, new_min);
      enable_core(0);
      if (!model.pending) fail("MIN_MATCH change not held for the open LZ4 block");
      watch_index = accepted + steps - 1;
      watch_cycle = -1;
      make_random(600, 60, 70);
      plan_block(600);
      random_blocks(2, 0);
      plan_flush();
      start = cycle;
      while (accepted < watch_index - lead && cycle - start < 2000) tick();
      if (cycle - start >= 2000) fail("the LZ4 block's steps were not taken");

      rate_armed = 0;
      rate_pending = 0;
      if (by_reset) begin
        apb_fall_delay = 1.0;
        pair_apb_low = 25.0;
        apb_fall_request = 1;
        // the reset's synchronizer takes two apb_pclk edges, and ENABLE clears at the third
        while (pair_apb_presetn) @(posedge apb_pclk);
        repeat (2) @(posedge apb_pclk);
        effect = cycle;
        quiet_from = cycle + 6;
        while (!pair_apb_presetn) @(posedge apb_pclk);
        #(apb_period * 0.26);
        shadow_ctrl = 2'b00;
        shadow_min = 4;
        shadow_delay = 16;
        apb_released = 1;
      end else begin
        apb_setup(1, REG_CTRL, 32'd0);
        apb_complete(REG_CTRL, data, error);
        effect = cycle;
        if (error) fail("CTRL write clearing ENABLE refused");
        apb_idle();
        @(posedge apb_pclk);
        apb_done = cycle;
        #(apb_period * 0.26);
        shadow_ctrl = 2'b00;
        quiet_from = apb_done + 6;
      end
      wait_status(ST_ACTIVE, 0);
      $display("INFO ENABLE cleared by %s at cycle %0d, the LZ4 block's last step accepted at %0d",
               by_reset ? "an APB reset" : "a CTRL write", effect, watch_cycle);

      // what was accepted leaves with ENABLE clear
      start = cycle;
      while ((model.transfers.size() > 0 || model.literals.size() > 0) && cycle - start < 600) tick();
      if (model.transfers.size() > 0 || model.literals.size() > 0) begin
        fail($sformatf("ENABLE cleared %0d cycles from the LZ4 block's last step: %0d record transfers and %0d literal bytes of accepted steps still missing 600 cycles later",
                       effect - watch_cycle, model.transfers.size(), model.literals.size()));
      end
      wait_status(ST_IDLE, 1);
      watch_index = -1;
      if (by_reset) reg_write(REG_MIN_MATCH, new_min);
      left = drive_q.size() + offering;
      enable_core(0);
      if (left == 0) fail("no step left to send behind the cleared ENABLE");
      wait_drain();
      check_status($sformatf("ENABLE cleared by %s %0d cycles from an LZ4 block's last step",
                             by_reset ? "an APB reset" : "a CTRL write", effect - watch_cycle));
    endtask

    task test_config();
      longint first[7];
      longint again[7];

      // core held in reset
      reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_3F0E);
      reg_expect(REG_CTRL, 0);
      reg_expect(REG_MIN_MATCH, 4);
      reg_expect(REG_PROP_DELAY, 16);
      reg_expect(REG_SNAPSHOT, 0);
      read_counters(first);
      foreach (first[n]) if (first[n] != 0) fail($sformatf("counter %0d reads %0d in reset", n, first[n]));
      reg_write(REG_SNAPSHOT, 1);
      reg_expect(REG_COUNT, 0);
      reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0006);

      // refused writes
      reg_write(REG_MIN_MATCH, 3, 1);
      reg_write(REG_MIN_MATCH, 17, 1);
      reg_write(REG_MIN_MATCH, 0, 1);
      reg_write(REG_MIN_MATCH, 31, 1);
      reg_write(REG_PROP_DELAY, 15, 1);
      reg_write(REG_PROP_DELAY, 193, 1);
      reg_write(REG_PROP_DELAY, 0, 1);
      reg_write(REG_PROP_DELAY, 255, 1);
      reg_write(REG_STATUS, 32'hFFFF_FFFF, 1);
      reg_write(REG_COUNT, 1, 1);
      reg_write(REG_COUNT + 12'h034, 1, 1);
      reg_write(12'h014, 1, 1);
      reg_write(12'h058, 1, 1);
      reg_write(12'hFFC, 1, 1);
      reg_expect(12'h014, 0, '1, 1);
      reg_expect(12'h01C, 0, '1, 1);
      reg_expect(12'h058, 0, '1, 1);
      reg_expect(12'h05C, 0, '1, 1);
      reg_expect(12'h100, 0, '1, 1);
      reg_expect(12'hFFC, 0, '1, 1);
      reg_expect(REG_MIN_MATCH, 4);
      reg_expect(REG_PROP_DELAY, 16);

      // accepted writes, unused bits ignored
      reg_write(REG_MIN_MATCH, 16);
      reg_write(REG_PROP_DELAY, 192);
      reg_expect(REG_MIN_MATCH, 16);
      reg_expect(REG_PROP_DELAY, 192);
      reg_write(REG_MIN_MATCH, 32'hFFFF_FFE4);
      reg_write(REG_PROP_DELAY, 32'h0000_0110);
      reg_expect(REG_MIN_MATCH + 12'h003, 4);
      reg_expect(REG_PROP_DELAY + 12'h001, 16);
      reg_write(REG_CTRL, 32'hFFFF_FFFE);
      reg_expect(REG_CTRL, 2);
      reg_write(REG_CTRL, 0);

      // the core leaves reset, and the snapshot requested meanwhile has been answered with zeros
      core_release();
      wait_status(ST_CORE_RESET, 0);
      wait_status(ST_BUSY, 0);
      reg_expect(REG_STATUS, 0, 32'h0000_3F0E);
      read_counters(first);
      foreach (first[n]) if (first[n] != 0) fail($sformatf("counter %0d reads %0d after reset", n, first[n]));

      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      gap_percent = 10;
      gap_max = 2;
      configure(0, 4, 16);

      // refused while enabled
      reg_write(REG_MIN_MATCH, 8, 1);
      reg_write(REG_PROP_DELAY, 32, 1);
      reg_write(REG_CTRL, 3, 1);
      reg_write(REG_CTRL, 2, 1);
      reg_write(REG_CTRL, 1);
      reg_expect(REG_CTRL, 1);
      reg_expect(REG_MIN_MATCH, 4);
      reg_expect(REG_PROP_DELAY, 16);

      random_blocks(20, 5);
      plan_flush();
      wait_drain();
      check_status("enabled");
      check_counters("enabled");

      // right behind a snapshot request the bank is busy
      begin
        logic [31:0] data;
        bit first_error;
        bit error;
        apb_pair(REG_SNAPSHOT, rand32(), 1, REG_SNAPSHOT, rand32(), data, first_error, error);
        if (first_error || !error) fail("a second snapshot request right behind the first was not refused");
        wait_status(ST_BUSY, 0);
        apb_pair(REG_SNAPSHOT, rand32(), 0, REG_STATUS, 0, data, first_error, error);
        if (first_error || error || !data[ST_BUSY]) fail($sformatf("STATUS %08h right behind a snapshot request", data));
        wait_status(ST_BUSY, 0);
        apb_pair(REG_SNAPSHOT, rand32(), 0, REG_COUNT, 0, data, first_error, error);
        if (first_error || error || data != 0) fail($sformatf("COUNT0_LO %08h while the snapshot is busy", data));
        wait_status(ST_BUSY, 0);

        // right behind the write that clears ENABLE, ACTIVE is still set
        rate_armed = 0;
        rate_pending = 0;
        apb_pair(REG_CTRL, 0, 1, REG_MIN_MATCH, 8, data, first_error, error);
        if (first_error || !error) fail("MIN_MATCH written while ACTIVE was still set");
        shadow_ctrl = 2'b00;
        quiet_from = apb_done + 6;
        wait_status(ST_ACTIVE, 0);
        reg_expect(REG_MIN_MATCH, 4);
        enable_core(0);
        rate_armed = 0;
        rate_pending = 0;
        apb_pair(REG_CTRL, 0, 1, REG_CTRL, 2, data, first_error, error);
        if (first_error || !error) fail("FORMAT changed while ACTIVE was still set");
        shadow_ctrl = 2'b00;
        quiet_from = apb_done + 6;
        wait_status(ST_ACTIVE, 0);
        reg_expect(REG_CTRL, 0);
        enable_core(0);
      end

      // the snapshot bank holds until the next request
      first = snapshot;
      random_blocks(6, 0);
      plan_flush();
      wait_drain();
      read_counters(again);
      foreach (again[n]) if (again[n] != first[n]) fail($sformatf("counter %0d changed without a snapshot", n));
      check_counters("second snapshot");

      // IDLE clears while a record waits at the east port
      rate_on = 0;
      latency_records = 0;
      sink_mode = SINK_HOLD_RECORDS;
      make_periodic(64, 4, 100);
      plan_block(64);
      plan_flush();
      wait_sent();
      tick(20);
      reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0005);
      sink_mode = SINK_READY;
      wait_drain();
      reg_expect(REG_STATUS, 32'h0000_0005, 32'h0000_0005);
      rate_on = 1;
      latency_records = 1;

      // LZ4 block of 400 bytes whose first step takes one match, [8, 48), and then waits for a
      // MIN_MATCH change. The block goes on to its end under MIN_MATCH 4.
      begin
        int first = plan_next;
        int done = decoder.blocks_done;
        make_periodic(400, 8, 0);
        gen_offset[8] = 8;
        gen_length[8] = 40;
        plan_block(400);
        plan_send(first + plan_delay + 1);
        wait_sent();
        wait_drain();
        disable_core();
        reg_write(REG_MIN_MATCH, 5);
        enable_core(0);
        plan_flush();
        wait_drain();
        if (decoder.blocks_done != done + 1 || decoder.last_length != 400) begin
          fail($sformatf("LZ4 block held over a MIN_MATCH change: %0d blocks decoded, the last of %0d bytes, expected one of 400",
                         decoder.blocks_done - done, decoder.last_length));
        end
        check_status("MIN_MATCH change in an LZ4 block");
        random_blocks(4, 0);
        plan_flush();
        wait_drain();
      end

      // ENABLE cleared around the last step of an LZ4 block whose MIN_MATCH change waits
      for (int lead = 4; lead <= 24; lead += 2) disable_at_block_end(lead, 0);
      for (int lead = 12; lead <= 32; lead += 2) disable_at_block_end(lead, 1);

      // PROP_DELAY change with an LZ4 block open, which runs to its end before the lead-in
      open_block_then(900, 20);
      disable_core();
      reg_write(REG_PROP_DELAY, 48);
      enable_core(0);
      check_status("PROP_DELAY change");
      random_blocks(6, 0);
      plan_flush();
      wait_drain();

      // FORMAT change with an LZ4 block open, in one CTRL write
      open_block_then(700, 13);
      disable_core();
      plan_flush();
      enable_core(1);
      wait_drain();
      check_status("FORMAT change");
      random_blocks(6, 0);
      plan_flush();
      wait_drain();

      // MIN_MATCH change with a Snappy block open, giving a cut
      open_block_then(500, 7, 1);
      disable_core();
      reg_write(REG_MIN_MATCH, 12);
      plan_flush();
      enable_core(1);
      wait_drain();
      check_status("MIN_MATCH change");
      random_blocks(6, 0);
      plan_flush();
      wait_drain();

      // same configuration with a block open, which goes on
      open_block_then(800, 9);
      disable_core();
      enable_core(1);
      check_status("same configuration");
      plan_flush();
      wait_drain();

      // change with no block open
      configure(0, 6, 48);
      check_status("change without an open block");
      random_blocks(6, 0);
      plan_flush();
      wait_drain();
      check_counters("configuration");
      reg_expect(REG_CTRL, 1);
      reg_expect(REG_MIN_MATCH, 6);
      reg_expect(REG_PROP_DELAY, 48);
    endtask

    function step_t stray_part(input bit first, input int bytes);
      step_t x = junk_step();
      x.prop_valid = 1'b1;
      x.prop_first = first;
      x.block_bytes = 17'(bytes);
      return x;
    endfunction

    task test_errors();
      step_t x;
      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      gap_percent = 10;
      gap_max = 2;
      configure(0, 4, 16);

      // LEAD_IN
      plan_prop[3] = stray_part(1, 40);
      random_blocks(3, 0);
      plan_flush();
      wait_drain();
      check_status("LEAD_IN");

      // NO_BLOCK, and a step without a proposal part whose other fields are set
      plan_stray(stray_part(0, 0));
      x = stray_part(1, 0);
      x.prop_valid = 1'b0;
      plan_stray(x);
      random_blocks(2, 0);
      plan_flush();
      wait_drain();
      check_status("NO_BLOCK");

      // BLOCK_LENGTH opens no block
      plan_stray(stray_part(1, 0));
      plan_stray(stray_part(0, 0));
      plan_stray(stray_part(1, 65537));
      plan_stray(stray_part(1, 131071));
      make_random(256, 60, 70);
      plan_block(256);
      plan_flush();
      wait_drain();
      check_status("BLOCK_LENGTH");

      // FIRST_WHILE_OPEN inside a block, which stays open
      make_random(300, 60, 70);
      stray_step = 9;
      stray_value = stray_part(1, 32);
      plan_block(300);
      plan_flush();
      wait_drain();
      check_status("FIRST_WHILE_OPEN");
      check_counters("errors");

      // ZERO_OFFSET lanes count as no proposal, and the rest is taken normally
      make_periodic(96, 2, 100);
      for (int pos = 20; pos < 96; pos += 9) begin
        gen_offset[pos] = 0;
        gen_length[pos] = 1 + urand(40);
      end
      plan_block(96);
      plan_flush();
      wait_drain();
      check_status("ZERO_OFFSET");
      check_counters("ZERO_OFFSET");

      // two errors in one step, of which only the first in table order is raised
      configure(0, 4, 24);
      plan_prop[2] = stray_part(1, 0);
      plan_prop[5] = stray_part(0, 0);
      x = stray_part(1, 70000);
      x.offset = 0;
      plan_prop[9] = x;
      random_blocks(2, 0);
      plan_flush();
      wait_drain();
      check_status("errors in lead-in steps");

      // FIRST_WHILE_OPEN with zero offsets, whose part is not used, so no ZERO_OFFSET
      make_periodic(200, 4, 100);
      stray_step = 6;
      stray_value = stray_part(1, 64);
      stray_value.offset = 0;
      plan_block(200);
      plan_flush();
      wait_drain();
      check_status("FIRST_WHILE_OPEN with zero offsets");

      // two zero-offset lanes in one step
      make_periodic(48, 4, 100);
      gen_offset[17] = 0;
      gen_length[17] = 9;
      gen_offset[22] = 0;
      gen_length[22] = 3;
      plan_block(48);
      plan_flush();
      wait_drain();
      check_status("two zero offsets in one step");
      check_counters("errors");
    endtask

    // a block whose first steps each take all sixteen lanes, so four record transfers a step. It
    // is left open after them unless it is to be sent whole
    function void heavy_block(input int steps, input int stride, input bit whole = 0);
      int size = 16 * stride * steps + 128;
      int reach_end = 16;
      make_periodic(size, 4, 0);
      for (int k = 1; k < steps; k++) begin
        int base = 16 * k;
        for (int j = 0; j < LANES; j++) begin
          gen_offset[base + j] = 4 * (1 + urand(2));
          gen_length[base + j] = reach_end + stride * (j + 1) - (base + j);
        end
        reach_end += LANES * stride;
      end
      plan_block(size, 0, whole ? -1 : steps);
    endfunction

    // a write repeated back to back for as long as it is refused
    task write_retry(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error = 1;
      int refused = 0;
      while (error) begin
        apb_setup(1, address, data);
        apb_complete(address, unused, error);
        if (!error) break;
        refused++;
        if (refused > 16) begin
          fail($sformatf("write of %08h to %03h still refused after %0d tries", data, address, refused));
          break;
        end
      end
    endtask

    // ENABLE cleared and set again with a new configuration as fast as the bus allows, while the
    // upstream still offers steps of the open block. Writes that meet ACTIVE still set on the APB
    // side are refused and repeated at once.
    task quick_change(input bit snappy, input int min_match, input int delay, output int pending);
      logic [31:0] unused;
      bit error;
      int left;
      bit restart = delay != model.delay;
      bit defer = model.open && !model.snappy && (restart || snappy != model.snappy || min_match != model.min_match);
      rate_armed = 0;
      rate_pending = 0;
      apb_setup(1, REG_CTRL, {30'd0, shadow_ctrl[1], 1'b0});
      apb_complete(REG_CTRL, unused, error);
      if (error) fail("CTRL write clearing ENABLE refused");
      shadow_ctrl[0] = 1'b0;
      quiet_from = cycle + 6;
      if (min_match != shadow_min) begin
        write_retry(REG_MIN_MATCH, min_match);
        shadow_min = min_match;
      end
      if (delay != shadow_delay) begin
        write_retry(REG_PROP_DELAY, delay);
        shadow_delay = delay;
      end
      write_retry(REG_CTRL, {30'd0, snappy, 1'b1});

      // The enabling write completes at the next edge and the core cannot take a step before it
      // captures, so the model captures here. Steps still queued go in after the cut.
      if (in_ready) fail("in_ready high after ENABLE was cleared and ACTIVE fell");
      pending = model.transfers.size();
      left = drive_q.size() + offering;
      model.capture(snappy, min_match, delay, 0);
      if (defer) begin
        plan_defer(delay);
      end else if (restart) begin
        plan_restart(delay);
        plan_next = left;
        plan_sent = left;
      end else begin
        plan_drop();
      end
      stream_restart();
      quiet_from = -1;
      random_blocks(4, 0);
      plan_flush();
      shadow_ctrl = {snappy, 1'b1};

      apb_idle();
      @(posedge apb_pclk);
      apb_done = cycle;
      rate_pending = 1;
      #(apb_period * 0.26);
      wait_status(ST_ACTIVE, 1);
    endtask

    // The change starts zero to three cycles after a heavy step is taken, which moves the
    // enabling write across the four-cycle rhythm of the heavy steps still in the intake.
    task heavy_then_change(input int steps, input int phase, input bit snappy, input int min_match,
                           input int delay);
      int first = plan_next;
      int start = cycle;
      int taken;
      int pending;
      heavy_block(steps, model.min_match, !model.snappy);
      plan_send(first + plan_delay + steps);
      while (drive_q.size() > 4 && cycle - start < 2000) tick();
      taken = accepted;
      while (accepted == taken && cycle - start < 2000) tick();
      if (cycle - start >= 2000) fail("heavy steps not taken");
      tick(phase);
      quick_change(snappy, min_match, delay, pending);
      if (pending == 0) fail("no record transfer pending at the capture, so no step was in flight");
      $display("INFO change to format %0d, MIN_MATCH %0d, PROP_DELAY %0d at phase %0d: %0d record transfers in flight",
               snappy, min_match, delay, phase, pending);
      wait_drain();
      check_status($sformatf("change to format %0d, MIN_MATCH %0d, PROP_DELAY %0d", snappy, min_match, delay));
    endtask

    // capture right behind steps in flight, with apb_pclk as fast as clk
    task test_capture();
      latency_records = 1;
      latency_literals = 1;
      rate_on = 1;
      configure(0, 4, 16);
      random_blocks(4, 0);
      plan_flush();
      wait_drain();
      for (int phase = 0; phase < 4; phase++) begin
        heavy_then_change(24, phase, 1, 4, 16);
        heavy_then_change(24, phase, 0, 4, 16);
      end
      heavy_then_change(24, 0, 0, 8, 16);
      heavy_then_change(20, 2, 0, 8, 40);
      heavy_then_change(30, 1, 1, 4, 16);
      random_blocks(10, 5);
      plan_flush();
      wait_drain();
      check_counters("capture");
      check_status("capture");
    endtask

    task main();
      $display("INFO test %s, seed %0d, clk period %0.3f ns, apb_pclk period %0.3f ns", test_name, seed, period,
               apb_period);
      power_on(test_name == "config");

      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "edges": test_edges();
        "dense": test_dense();
        "backpressure": test_backpressure();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "config": test_config();
        "errors": test_errors();
        "capture": test_capture();
        "reset_pair": test_reset_pair();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_drain();
      if (model.transfers.size() > 0 || model.literals.size() > 0) fail("outputs missing at the end");
      if (decoder.busy()) fail("decoder left with records or literals it could not use");
      if (model.open) fail("a block is still open at the end");
      $display("INFO %0d steps, %0d record transfers, %0d literal words, %0d blocks (%0d bytes) decoded",
               accepted, record_transfers, literal_words, decoder.blocks_done, decoder.bytes_done);
      $display("INFO worst latency without back-pressure: records %0d, literals %0d cycles; %0d heavy steps, %0d cut records, %0d steps with protocol errors",
               worst_record, worst_literal, heavy_steps, cut_records, model.count[CN_PROTOCOL_ERRORS]);
      if (worst_record > 0 || worst_literal > 0) begin
        $display("FIGURE latency_cycles %0d", worst_record > worst_literal ? worst_record : worst_literal);
      end
      // steps with no heavy step among themselves and the nine before
      if (worst_bound > 0) $display("FIGURE latency_bound_cycles %0d", worst_bound);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
    endtask

  endclass

  // top
  runner run;


  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("apb_period_ns=%f", apb_period)) apb_period = 10.0 * period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0193);
    if (rng_state == 0) rng_state = 1;
    fork
      forever #(period / 2) clk = ~clk;
      begin
        #(period * 0.37);
        forever #(apb_period / 2) apb_pclk = ~apb_pclk;
      end
      begin
        #(period * watchdog_cycles);
        $display("ERROR watchdog: %s still running after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    model = new();
    decoder = new(model);
    run = new();
    run.main();
    $finish;
  end

endmodule
