// Hazel-CLS top-level testbench

`timescale 1ns/1ps

module hazel_cls_tb;
  import cls_model_pkg::*;

  // Run settings
  real   period_ns = 1.0;
  real   hclk_period_ns = 2.0;
  string test_name = "workload";
  int    seed = 1;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         key_valid = 1'b0;
  logic [127:0] key_data = '0;
  logic [15:0]  key_tag = '0;
  wire          res_valid;
  wire [63:0]   res_bitmap;
  wire [15:0]   res_tag;
  wire          res_miss;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         other_ready = 1'b1;
  wire          hready;
  wire [31:0]   hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  assign hready = hreadyout & other_ready;

  hazel_cls dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_tag    (key_tag),
    .res_valid  (res_valid),
    .res_bitmap (res_bitmap),
    .res_tag    (res_tag),
    .res_miss   (res_miss),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Register offsets
  localparam bit [11:0] STAGE0 = 12'h000;
  localparam bit [11:0] CMD = 12'h020;
  localparam bit [11:0] STATUS = 12'h024;
  localparam bit [11:0] CTRL = 12'h028;
  localparam bit [11:0] READBACK0 = 12'h040;
  localparam bit [11:0] RBSTAT = 12'h060;
  localparam bit [11:0] ID = 12'h07C;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_CLEAR = 2;
  localparam int OP_CLEAR_ERROR = 3;
  localparam int OP_RAW = 4;

  localparam int T_ROOT = 0;
  localparam int T_FIRST = 1;
  localparam int T_SECOND = 2;
  localparam int T_RULE = 3;
  localparam int T_COUNTERS = 4;

  // Failure accounting
  int failures = 0;
  int checks = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  longint core_edge = 0;
  longint hclk_edge = 0;
  always @(posedge core_clk) core_edge++;
  always @(posedge hclk) hclk_edge++;

  // Watchdog
  initial begin
    #400000.0;
    $display("watchdog expired at %0.3f ns in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------------------------

  typedef struct {
    bit [127:0] key;
    bit [15:0]  tag;
    longint     edge_number;
    realtime    time_taken;
    int         idle_before;
  } key_record_t;

  typedef struct {
    command_t   command;
    int         seq;
    realtime    accept_time;
    int         accept_idle;
    int         exclusion_idle;
    bit         is_clear;
    bit         is_node;
    bit         captured;
    realtime    captured_time;
    bit         has_deadline;
    realtime    deadline;
    bit         has_probe;
    bit [127:0] probe;
  } pending_t;

  typedef struct {
    longint  edge_number;
    access_t access;
  } timed_access_t;

  typedef struct {
    readback_t readback;
    bit        counters;
  } read_expect_t;

  int         rule_slots = 4;
  cls_tables  states[$];
  pending_t   pending[$];
  pending_t   uncertain[$];
  cls_errors  errors;
  bit         errors_uncertain = 1'b0;
  timed_access_t access_buffer[$];
  read_expect_t  read_expect[$];
  int         table_seq = 0;
  bit         last_accepted_read = 1'b0;

  // Commit statistics
  int commits_exact = 0;
  int commits_total = 0;
  int commit_wait_histogram[4];
  int consecutive_commits = 0;
  int last_commit_idle = -10;
  int node_commits_exact = 0;
  int node_commits_first = 0;

  // Idle cycles and key bookkeeping
  int         idle_count = 0;
  realtime    idle_times[$];
  key_record_t inflight[$];

  function automatic bit results_equal(result_t a, bit miss, bit [63:0] bitmap);
    return a.miss == miss && a.bitmap == bitmap;
  endfunction

  function automatic void sb_init(int slots);
    cls_tables tables = new(slots);
    rule_slots = slots;
    states.delete();
    states.push_back(tables);
    pending.delete();
    uncertain.delete();
    errors = new();
    errors.clear();
    errors_uncertain = 1'b0;
  endfunction

  function automatic void rebuild_states();
    cls_tables base = states[0];
    cls_errors scratch = new();
    readback_t unused;
    states.delete();
    states.push_back(base);
    foreach (pending[i]) begin
      cls_tables next = states[states.size() - 1].copy();
      unused = execute(next, scratch, pending[i].command);
      states.push_back(next);
    end
  endfunction

  function automatic void flush_accesses(longint up_to_edge);
    while (access_buffer.size() > 0) begin
      int best = -1;
      foreach (access_buffer[i]) begin
        if (access_buffer[i].edge_number > up_to_edge) continue;
        if (best < 0 || access_buffer[i].edge_number < access_buffer[best].edge_number ||
            (access_buffer[i].edge_number == access_buffer[best].edge_number &&
             access_buffer[i].access.rank > access_buffer[best].access.rank))
          best = i;
      end
      if (best < 0) break;
      errors.record(access_buffer[best].access);
      access_buffer.delete(best);
    end
  endfunction

  function automatic void commit_front(int key_idle);
    pending_t done = pending.pop_front();
    states.pop_front();
    commits_total++;
    if (done.is_clear) return;
    if (key_idle - 1 == done.exclusion_idle) begin
      int wait_slots = done.exclusion_idle - done.accept_idle;
      commits_exact++;
      commit_wait_histogram[wait_slots > 3 ? 3 : wait_slots]++;
      if (done.exclusion_idle == last_commit_idle + 1) consecutive_commits++;
      last_commit_idle = done.exclusion_idle;
      if (done.is_node) begin
        node_commits_exact++;
        if (done.captured && done.exclusion_idle < idle_times.size() &&
            idle_times[done.exclusion_idle] <= done.captured_time + 3.0 * period_ns + period_ns * 10.0)
          node_commits_first++;
      end
    end
  endfunction

  // Check one result against the tables before and after the pending commands
  function automatic void sb_check(key_record_t record, bit miss, bit [63:0] bitmap);
    access_t accesses[$];
    access_t other[$];
    result_t expected;
    result_t first_expected;
    int chosen = -1;
    checks++;
    for (int j = 0; j <= pending.size(); j++) begin
      bit ok;
      bit forced;
      if (j > 0 && record.idle_before <= pending[j - 1].accept_idle) break;
      expected = states[j].lookup(record.key, accesses);
      if (j == 0) first_expected = expected;
      ok = results_equal(expected, miss, bitmap);
      if (!ok && j < pending.size() && pending[j].is_clear && record.idle_before > pending[j].accept_idle)
        ok = miss && bitmap == 0;
      forced = j < pending.size() && pending[j].has_deadline && record.time_taken > pending[j].deadline;
      if (ok && !forced) begin
        chosen = j;
        break;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("tag %h key %h taken at edge %0d: result miss=%b bitmap=%h, expected miss=%b bitmap=%h (%0d commands pending)",
                     record.tag, record.key, record.edge_number, miss, bitmap, first_expected.miss,
                     first_expected.bitmap, pending.size()));
      return;
    end

    for (int j = 0; j < chosen; j++) commit_front(record.idle_before);

    // Track which keys prove the next commands still pending
    for (int c = 0; c < 2 && c < pending.size(); c++) begin
      expected = states[c + 1].lookup(record.key, other);
      if (!results_equal(expected, miss, bitmap)) pending[c].exclusion_idle = record.idle_before;
    end

    expected = states[0].lookup(record.key, accesses);
    if (pending.size() > 0 && record.idle_before > pending[0].accept_idle) begin
      expected = states[1].lookup(record.key, other);
      if (other.size() != accesses.size() || pending[0].is_clear) errors_uncertain |= (accesses.size() > 0 || other.size() > 0);
      else foreach (other[i]) if (other[i] != accesses[i]) errors_uncertain = 1'b1;
    end
    foreach (accesses[i]) begin
      timed_access_t timed;
      timed.edge_number = record.edge_number + accesses[i].rank;
      timed.access = accesses[i];
      access_buffer.push_back(timed);
    end
    flush_accesses(record.edge_number + 2);
  endfunction

  function automatic bit changes_tables(command_t command);
    int operation = int'(command.word[2:0]);
    int target = int'(command.word[6:4]);
    int slot = int'(command.word[26:24]);
    if (operation == OP_CLEAR) return 1'b1;
    if (operation != OP_WRITE && operation != OP_RAW) return 1'b0;
    if (target > T_RULE) return 1'b0;
    if (target == T_RULE && slot >= rule_slots) return 1'b0;
    return 1'b1;
  endfunction

  // A command accepted by the fabric
  function automatic void sb_accept(command_t command);
    int operation = int'(command.word[2:0]);
    last_accepted_read = (operation == OP_READ);
    if (operation == OP_READ) begin
      read_expect_t entry;
      cls_errors scratch = new();
      cls_tables last = states[states.size() - 1];
      entry.counters = (command.word[6:4] == T_COUNTERS);
      entry.readback = execute(last, scratch, command);
      read_expect.push_back(entry);
    end else if (operation == OP_CLEAR_ERROR) begin
      flush_accesses(64'h7FFF_FFFF_FFFF_FFFF);
      errors.clear();
      errors_uncertain = 1'b0;
    end else if (changes_tables(command)) begin
      pending_t entry;
      cls_errors scratch = new();
      cls_tables next = states[states.size() - 1].copy();
      readback_t unused = execute(next, scratch, command);
      entry.command = command;
      entry.seq = table_seq++;
      entry.accept_time = $realtime;
      entry.accept_idle = idle_count;
      entry.exclusion_idle = idle_count;
      entry.is_clear = (operation == OP_CLEAR);
      entry.is_node = (command.word[6:4] == T_FIRST || command.word[6:4] == T_SECOND);
      entry.captured = 1'b0;
      entry.has_deadline = 1'b0;
      entry.has_probe = 1'b0;
      entry.probe = '0;
      pending.push_back(entry);
      states.push_back(next);
    end
  endfunction

  // BUSY seen low by a STATUS read
  function automatic void sb_not_busy();
    foreach (pending[i]) begin
      if (!pending[i].captured) begin
        pending[i].captured = 1'b1;
        pending[i].captured_time = $realtime;
      end
      if (last_accepted_read && !pending[i].has_deadline) begin
        pending[i].has_deadline = 1'b1;
        pending[i].deadline = $realtime;
      end
    end
  endfunction

  // Deadline of the oldest captured command at an idle edge
  function automatic void sb_idle_edge(realtime edge_time);
    foreach (pending[i]) begin
      if (pending[i].has_deadline) continue;
      if (!pending[i].is_clear && pending[i].captured && edge_time >= pending[i].captured_time + 3.0 * period_ns) begin
        pending[i].has_deadline = 1'b1;
        pending[i].deadline = edge_time;
      end
      break;
    end
  endfunction

  // Commit commands whose slot has certainly passed
  function automatic void sb_commit_due(realtime now);
    while (pending.size() > 0 && pending[0].has_deadline && pending[0].deadline < now) commit_front(-1);
  endfunction

  function automatic void sb_core_reset();
    sb_commit_due($realtime);
    flush_accesses(64'h7FFF_FFFF_FFFF_FFFF);
    foreach (pending[i]) if (pending[i].command.word[6:4] != T_ROOT) uncertain.push_back(pending[i]);
    pending.delete();
    rebuild_states();
    states[0].root = 0;
    errors.clear();
    errors_uncertain = 1'b0;
    read_expect.delete();
  endfunction

  function automatic void sb_fabric_reset();
    pending_t kept[$];
    sb_commit_due($realtime);
    foreach (pending[i]) begin
      if (pending[i].captured) kept.push_back(pending[i]);
      else uncertain.push_back(pending[i]);
    end
    pending = kept;
    rebuild_states();
    read_expect.delete();
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Key driver and result checker
  // ---------------------------------------------------------------------------------------------

  typedef struct {
    bit         valid;
    bit [127:0] key;
  } key_entry_t;

  key_entry_t key_script[$];
  int         core_reset_request = 0;
  int         fabric_reset_request = 0;
  bit         root_outliers = 1'b1;
  bit         probes_enabled = 1'b1;
  int         key_mode = 0;
  int         key_density = 90;
  int         workload_position = 0;
  int         root_span = 32;
  bit         core_check_enable = 1'b0;
  int         core_low_edges = 0;
  bit [15:0]  next_tag = 16'h0001;
  longint     first_result_edge = -1;
  longint     last_result_edge = -1;
  longint     results_seen = 0;
  longint     keys_taken = 0;
  int         max_latency = 0;
  int         generator_next_seq = 0;
  int         probe_target = -1;
  bit         probe_assigned = 1'b0;

  function automatic bit [127:0] random_key();
    bit [127:0] key;
    for (int i = 0; i < 4; i++) key[32 * i +: 32] = $urandom;
    if (!root_outliers || $urandom_range(9) != 0) key[127:120] = 8'($urandom_range(root_span - 1));
    return key;
  endfunction

  function automatic bit [127:0] probe_for(int seq);
    foreach (pending[i])
      if (pending[i].seq == seq && pending[i].has_probe) return pending[i].probe;
    return random_key();
  endfunction

  function automatic bit command_expected_ready(int seq, realtime edge_time);
    foreach (pending[i])
      if (pending[i].seq == seq) return pending[i].accept_time + 6.0 * period_ns <= edge_time;
    return 1'b0;
  endfunction

  // Key for the next edge
  function automatic key_entry_t next_key();
    key_entry_t entry;
    entry.valid = 1'b0;
    entry.key = '0;
    if (key_script.size() > 0) return key_script.pop_front();
    if (key_mode == 2) begin
      entry.valid = ($urandom_range(99) < key_density);
      entry.key = random_key();
    end else if (key_mode == 1) begin
      realtime idle_edge_time = $realtime + (8 - workload_position) * period_ns + period_ns / 2.0;
      if (pending.size() > 0 && pending[0].seq > generator_next_seq) generator_next_seq = pending[0].seq;
      if (pending.size() == 0) generator_next_seq = table_seq;
      entry.valid = (workload_position != 8);
      case (workload_position)
        6: begin
          probe_target = generator_next_seq;
          probe_assigned = command_expected_ready(probe_target, idle_edge_time);
          entry.key = probe_for(probe_target + 1);
        end
        7: entry.key = probe_for(probe_target);
        8: if (probe_assigned) generator_next_seq = probe_target + 1;
        9: entry.key = probe_for(probe_target);
        0: entry.key = probe_for(probe_target + 1);
        default: entry.key = random_key();
      endcase
      workload_position = (workload_position + 1) % 10;
    end
    return entry;
  endfunction

  always @(negedge core_clk) begin
    key_entry_t entry;

    // Results after the last edge
    if (core_check_enable) begin
      if (res_valid === 1'b1) begin
        int index;
        index = -1;
        for (int i = 0; i < inflight.size() && i < 16; i++)
          if (inflight[i].tag == res_tag) begin
            index = i;
            break;
          end
        if (index < 0) begin
          fail($sformatf("result with tag %h and no key in flight", res_tag));
        end else begin
          key_record_t record;
          int latency;
          record = inflight[index];
          // Count to the edge at which the receiver samples the result
          latency = int'(core_edge + 1 - record.edge_number);
          if (index > 0) fail($sformatf("%0d keys lost before tag %h", index, res_tag));
          if (latency != 11) fail($sformatf("tag %h latency %0d cycles", res_tag, latency));
          if (latency > max_latency) max_latency = latency;
          if (res_miss && res_bitmap != 0) fail($sformatf("tag %h miss with bitmap %h", res_tag, res_bitmap));
          sb_check(record, res_miss, res_bitmap);
          for (int i = 0; i <= index; i++) void'(inflight.pop_front());
          results_seen++;
          if (first_result_edge < 0) first_result_edge = core_edge;
          last_result_edge = core_edge;
        end
      end else begin
        if (res_valid !== 1'b0 || res_tag !== 16'd0 || res_bitmap !== 64'd0 || res_miss !== 1'b0)
          fail($sformatf("outputs %b %h %h %b while no result is due", res_valid, res_tag, res_bitmap, res_miss));
      end
      while (inflight.size() > 0 && inflight[0].edge_number + 10 < core_edge) begin
        fail($sformatf("no result for tag %h", inflight[0].tag));
        void'(inflight.pop_front());
      end
    end

    // Inputs sampled at the last edge
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      if (core_low_edges == 1)
        while (inflight.size() > 0 && inflight[inflight.size() - 1].edge_number + 10 > core_edge + 1)
          void'(inflight.pop_back());
      if (core_low_edges == 3) begin
        if (core_check_enable) sb_core_reset();
        core_check_enable = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      if (key_valid) begin
        key_record_t record;
        record.key = key_data;
        record.tag = key_tag;
        record.edge_number = core_edge;
        record.time_taken = $realtime - period_ns / 2.0;
        record.idle_before = idle_count;
        if (core_check_enable) begin
          inflight.push_back(record);
          keys_taken++;
        end
      end else begin
        idle_times.push_back($realtime - period_ns / 2.0);
        idle_count++;
        sb_idle_edge($realtime - period_ns / 2.0);
      end
    end

    // Inputs for the next edge
    if (core_reset_request > 0) begin
      core_rst_n <= 1'b0;
      core_reset_request--;
    end else begin
      core_rst_n <= 1'b1;
    end
    entry = next_key();
    key_valid <= entry.valid;
    key_data <= entry.valid ? entry.key : $urandom;
    key_tag <= entry.valid ? next_tag : 16'd0;
    // Step by an odd stride, so that every tag bit toggles early in a run
    if (entry.valid) next_tag += 16'h9E37;
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  // Wait until every key in flight has its result
  task automatic drain_keys();
    while (key_script.size() > 0) @(negedge core_clk);
    core_cycles(14);
    flush_accesses(64'h7FFF_FFFF_FFFF_FFFF);
  endtask

  task automatic send_key(bit [127:0] key);
    key_entry_t entry;
    entry.valid = 1'b1;
    entry.key = key;
    key_script.push_back(entry);
  endtask

  task automatic send_idle(int count);
    key_entry_t entry;
    entry.valid = 1'b0;
    entry.key = '0;
    repeat (count) key_script.push_back(entry);
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------------------------

  typedef struct {
    bit         idle;
    bit         write;
    bit [11:0]  address;
    bit [2:0]   size;
    bit [31:0]  data;
    int         expect_error;
    bit         check;
    bit [31:0]  mask;
    bit [31:0]  expected;
    bit         cancel_next;
    bit         manual;
    bit         error;
    bit [31:0]  read_data;
    bit         cancelled;
  } transfer_t;

  // Fabric register state as software sees it
  bit [31:0] stage_model[8];
  bit [31:0] held_command = '0;
  bit        held_command_known = 1'b0;
  bit [31:0] ctrl_model = '0;
  bit [31:0] readback_model[8];
  bit [31:0] rbstat_model = '0;
  bit [31:0] status_mask = 32'h0000_0006;
  bit [31:0] status_value = 32'h0;
  bit        busy_seen = 1'b0;
  int        fabric_low_edges = 0;
  bit        fabric_check_enable = 1'b0;
  bit        error_cycle = 1'b0;

  function automatic transfer_t write_transfer(bit [11:0] address, bit [31:0] data);
    transfer_t t = '{default: '0};
    t.write = 1'b1;
    t.address = address;
    t.size = 3'd2;
    t.data = data;
    return t;
  endfunction

  function automatic transfer_t read_transfer(bit [11:0] address);
    transfer_t t = '{default: '0};
    t.address = address;
    t.size = 3'd2;
    t.check = 1'b1;
    t.mask = '1;
    return t;
  endfunction

  function automatic transfer_t idle_transfer();
    transfer_t t = '{default: '0};
    t.idle = 1'b1;
    return t;
  endfunction

  // Expected read value from the register state
  function automatic void auto_expect(ref transfer_t t);
    int index = int'(t.address[4:2]);
    if (t.address < 12'h020) t.expected = stage_model[index];
    else if (t.address == CMD) begin
      t.expected = held_command & CMD_MASK;
      if (!held_command_known) t.mask = 0;
    end else if (t.address == STATUS) begin
      t.mask &= status_mask;
      t.expected = status_value;
    end else if (t.address == CTRL) t.expected = ctrl_model;
    else if (t.address >= READBACK0 && t.address < RBSTAT) t.expected = readback_model[int'((t.address - READBACK0) >> 2)];
    else if (t.address == RBSTAT) t.expected = rbstat_model;
    else if (t.address == ID) t.expected = rule_slots;
    else t.expected = 0;
  endfunction

  function automatic void apply_write(transfer_t t);
    if (t.address < 12'h020) stage_model[int'(t.address[4:2])] = t.data;
    else if (t.address == CMD) begin
      command_t command;
      command.word = t.data;
      command.stage = stage_model;
      held_command = t.data;
      held_command_known = 1'b1;
      sb_accept(command);
      if (key_mode == 1 && probes_enabled) make_probe();
      busy_seen = 1'b1;
    end else if (t.address == CTRL) ctrl_model = t.data & 32'h1;
    else if (t.address == STATUS && t.data[2]) status_value[2] = 1'b0;
  endfunction

  // One bus process runs every sequence, to keep a single copy of the engine
  transfer_t bus_queue[$];
  bit        bus_request = 1'b0;
  bit        bus_done = 1'b0;

  task automatic ahb_run(ref transfer_t q[$]);
    bus_queue = q;
    bus_done = 1'b0;
    bus_request = 1'b1;
    wait (bus_done);
    q = bus_queue;
  endtask

  initial begin
    forever begin
      wait (bus_request);
      bus_request = 1'b0;
      ahb_engine(bus_queue);
      bus_done = 1'b1;
    end
  end

  task automatic ahb_engine(ref transfer_t q[$]);
    int next = 0;
    int data_index = -1;
    int presented = -1;
    bit first_error = 1'b0;
    foreach (q[i]) if (!q[i].idle && q[i].size != 3'd2) q[i].expect_error = 1;
    while (next < q.size() || data_index >= 0) begin
      bit ready;
      bit response;
      bit [31:0] read_data;
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      if (data_index >= 0) begin
        if (!q[data_index].idle && q[data_index].write) hwdata <= q[data_index].data;
        if (ready) begin
          transfer_t t = q[data_index];
          t.error = response;
          t.read_data = read_data;
          if (response && !first_error) fail($sformatf("one-cycle ERROR at %h", t.address));
          if (t.idle) begin
            if (response) fail("ERROR for an IDLE transfer");
          end else begin
            if (t.expect_error == 1 && !response) fail($sformatf("OKAY where ERROR is due: %s %h size %0d", t.write ? "write" : "read", t.address, t.size));
            if (t.expect_error == 0 && response) fail($sformatf("ERROR where OKAY is due: %s %h data %h", t.write ? "write" : "read", t.address, t.data));
            if (!response) begin
              if (t.write) apply_write(t);
              else begin
                if (t.check) begin
                  if (!t.manual) auto_expect(t);
                  checks++;
                  if ((read_data & t.mask) != (t.expected & t.mask))
                    fail($sformatf("read %h gave %h, expected %h under mask %h", t.address, read_data, t.expected, t.mask));
                end
                if (t.address == STATUS) begin
                  busy_seen = read_data[0];
                  if (!read_data[0]) sb_not_busy();
                end
              end
            end
          end
          q[data_index] = t;
          if (first_error && q[data_index].cancel_next && presented >= 0) begin
            q[presented].cancelled = 1'b1;
            next = presented + 1;
          end
          first_error = 1'b0;
          presented = -1;
          data_index = -1;
        end else begin
          if (!response) fail("wait state with OKAY");
          first_error = 1'b1;
        end
      end

      // Address phase for the coming edge
      if (ready) begin
        if (next < q.size()) begin
          hsel <= 1'b1;
          htrans <= q[next].idle ? 2'b00 : 2'b10;
          haddr <= q[next].address;
          hwrite <= q[next].write;
          hsize <= q[next].idle ? 3'd2 : q[next].size;
          data_index = next;
          next++;
        end else begin
          hsel <= 1'b0;
          htrans <= 2'b00;
        end
      end else if (next < q.size()) begin
        hsel <= 1'b1;
        htrans <= q[next].idle ? 2'b00 : 2'b10;
        haddr <= q[next].address;
        hwrite <= q[next].write;
        hsize <= q[next].size;
        presented = next;
      end
    end
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, int expect_error = 0);
    transfer_t q[$];
    q.push_back(write_transfer(address, data));
    q[0].expect_error = expect_error;
    ahb_run(q);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data, input bit check = 1'b1);
    transfer_t q[$];
    q.push_back(read_transfer(address));
    q[0].check = check;
    ahb_run(q);
    data = q[0].read_data;
  endtask

  // Protocol checker
  always @(negedge hclk) begin
    if (hresetn === 1'b0) fabric_low_edges++;
    else fabric_low_edges = 0;
    if (fabric_reset_request > 0) begin
      hresetn <= 1'b0;
      fabric_reset_request--;
    end else begin
      hresetn <= 1'b1;
    end
    if (fabric_low_edges == 3) begin
      if (fabric_check_enable) begin
        foreach (stage_model[i]) stage_model[i] = 0;
        foreach (readback_model[i]) readback_model[i] = 0;
        ctrl_model = 0;
        rbstat_model = 0;
        status_value[2] = 1'b0;
        sb_fabric_reset();
      end
      fabric_check_enable = 1'b1;
    end
    if (fabric_check_enable) begin
      if (fabric_low_edges >= 3) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout low or hresp high in fabric reset");
        if (irq !== 1'b0) fail("irq high in fabric reset");
      end
      if (hreadyout === 1'b0 && hresp !== 1'b1) fail("hreadyout low without ERROR");
      if (error_cycle && !(hreadyout === 1'b1 && hresp === 1'b1)) fail("ERROR not in the two-cycle form");
      if (!error_cycle && hreadyout === 1'b1 && hresp === 1'b1) fail("second ERROR cycle without the first");
      if ($isunknown({hreadyout, hresp, irq})) fail("unknown AHB output");
      error_cycle = (hreadyout === 1'b0);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------------------------

  task automatic wait_not_busy(output realtime seen);
    bit [31:0] status;
    int polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
      if (polls > 3000) begin
        fail("BUSY stuck at 1");
        break;
      end
    end while (status[0]);
    seen = $realtime;
  endtask

  task automatic stage_words(bit [31:0] words[8], int count);
    transfer_t q[$];
    for (int i = 0; i < count; i++) q.push_back(write_transfer(STAGE0 + 12'(4 * i), words[i]));
    ahb_run(q);
  endtask

  // Stage, wait for the previous command, then issue
  task automatic issue(int operation, int target, int address, int slot, bit [31:0] words[8], int count);
    realtime seen;
    stage_words(words, count);
    wait_not_busy(seen);
    ahb_write(CMD, command_word(operation, target, address, slot));
  endtask

  task automatic fetch_readback(bit check_expected, output readback_t readback);
    transfer_t q[$];
    realtime seen;
    read_expect_t entry;
    wait_not_busy(seen);
    flush_accesses(64'h7FFF_FFFF_FFFF_FFFF);
    if (read_expect.size() == 0) begin
      fail("readback fetched with no read command accepted");
      return;
    end
    entry = read_expect.pop_front();
    if (entry.counters) begin
      entry.readback.word[0] = {16'd0, errors.corrected};
      entry.readback.word[1] = {16'd0, errors.uncorrectable};
      entry.readback.word[2] = errors.log_word;
      if (errors_uncertain) check_expected = 1'b0;
    end
    foreach (readback_model[i]) readback_model[i] = entry.readback.word[i];
    rbstat_model = entry.readback.rbstat;
    for (int i = 0; i < 8; i++) begin
      q.push_back(read_transfer(READBACK0 + 12'(4 * i)));
      q[i].check = check_expected;
    end
    q.push_back(read_transfer(RBSTAT));
    q[8].check = check_expected;
    ahb_run(q);
    readback.valid = 1'b1;
    for (int i = 0; i < 8; i++) readback.word[i] = q[i].read_data;
    readback.rbstat = q[8].read_data;
    if (!check_expected) begin
      foreach (readback_model[i]) readback_model[i] = readback.word[i];
      rbstat_model = readback.rbstat;
    end
  endtask

  task automatic read_word(int target, int address, int slot, output readback_t readback, input bit check = 1'b1);
    bit [31:0] words[8];
    issue(OP_READ, target, address, slot, words, 0);
    fetch_readback(check, readback);
  endtask

  task automatic write_node(int target, int address, bit [31:0] data);
    bit [31:0] words[8];
    words[0] = data;
    issue(OP_WRITE, target, address, 0, words, 1);
  endtask

  task automatic write_root(int offset, int width, bit enable);
    bit [31:0] words[8];
    words[0] = {15'd0, enable, 4'd0, 4'(width), 1'b0, 7'(offset)};
    issue(OP_WRITE, T_ROOT, 0, 0, words, 1);
  endtask

  task automatic write_rule(int leaf, int slot, bit [119:0] half0, bit [119:0] half1);
    bit [31:0] words[8];
    for (int i = 0; i < 4; i++) begin
      words[i] = half0[32 * i +: 32];
      words[4 + i] = half1[32 * i +: 32];
    end
    words[3][31:24] = 8'($urandom);
    words[7][31:24] = 8'($urandom);
    issue(OP_WRITE, T_RULE, leaf, slot, words, 8);
  endtask

  task automatic write_raw_node(int target, int address, bit [38:0] stored);
    bit [31:0] words[8];
    words[0] = stored[31:0];
    words[1] = {25'd0, stored[38:32]};
    issue(OP_RAW, target, address, 0, words, 2);
  endtask

  task automatic write_raw_rule(int leaf, int slot, bit [127:0] stored0, bit [127:0] stored1);
    bit [31:0] words[8];
    for (int i = 0; i < 4; i++) begin
      words[i] = stored0[32 * i +: 32];
      words[4 + i] = stored1[32 * i +: 32];
    end
    issue(OP_RAW, T_RULE, leaf, slot, words, 8);
  endtask

  task automatic simple_command(int operation, int target);
    bit [31:0] words[8];
    issue(operation, target, 0, 0, words, 0);
  endtask

  // Wait until every accepted command has passed its slot
  task automatic settle();
    readback_t readback;
    read_word(T_ROOT, 0, 0, readback);
    core_cycles(4);
    sb_commit_due($realtime);
  endtask

  task automatic clear_tables();
    simple_command(OP_CLEAR, 0);
    settle();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------------------------

  // Low for exactly length edges; keys offered meanwhile are dropped, and a key follows at the first high edge
  task automatic core_reset(int length, bit key_after = 1'b1);
    key_script.delete();
    for (int i = 0; i < length; i++) begin
      key_entry_t entry;
      entry.valid = $urandom_range(1);
      entry.key = random_key();
      key_script.push_back(entry);
    end
    if (key_after) send_key(random_key());
    core_reset_request = length;
    wait (core_reset_request == 0);
  endtask

  task automatic fabric_reset(int length);
    fabric_reset_request = length;
    wait (fabric_reset_request == 0);
  endtask

  // Wait for CORE_RESET to fall, then clear CMD_LOST
  task automatic recover_fabric();
    bit [31:0] status;
    int polls = 0;
    status_mask = 0;
    do begin
      ahb_read(STATUS, status, 1'b0);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1]) fail("CORE_RESET stuck at 1");
    if (status[2]) ahb_write(STATUS, 32'h4);
    ahb_read(STATUS, status, 1'b0);
    if (status[2:0] != 0) fail($sformatf("STATUS %h after recovery", status));
    status_value = 0;
    status_mask = 32'h6;
    busy_seen = 1'b0;
  endtask

  task automatic power_up(int core_length, int fabric_length);
    fork
      core_reset(core_length, 1'b0);
      fabric_reset(fabric_length);
    join
  endtask

  task automatic learn_slots();
    bit [31:0] id;
    ahb_read(ID, id, 1'b0);
    if (id[7:0] < 1 || id[7:0] > 8) begin
      fail($sformatf("ID register %h", id));
      id = 4;
    end
    sb_init(int'(id[7:0]));
    $display("RULE_SLOTS %0d", rule_slots);
  endtask

  // Resolve commands that a reset may have dropped
  task automatic resolve_uncertain();
    while (uncertain.size() > 0) begin
      pending_t entry = uncertain.pop_front();
      readback_t observed;
      readback_t old_word;
      readback_t new_word;
      cls_errors scratch = new();
      cls_tables new_tables;
      int target = int'(entry.command.word[6:4]);
      int address = int'(entry.command.word[18:8]);
      int slot = int'(entry.command.word[26:24]);
      bit [31:0] words[8];
      if (entry.is_clear) begin
        fail("clear pending at a reset");
        continue;
      end
      issue(OP_READ, target, address, slot, words, 0);
      fetch_readback(1'b0, observed);
      new_tables = states[states.size() - 1].copy();
      old_word = execute(new_tables, scratch, '{word: command_word(OP_READ, target, address, slot), stage: words});
      void'(execute(new_tables, scratch, entry.command));
      new_word = execute(new_tables, scratch, '{word: command_word(OP_READ, target, address, slot), stage: words});
      checks++;
      if (observed.word == new_word.word) begin
        $display("  command %h before the reset was executed", entry.command.word);
        settle();
        void'(execute(states[0], scratch, entry.command));
        rebuild_states();
      end else if (observed.word == old_word.word) begin
        $display("  command %h before the reset was dropped", entry.command.word);
      end else begin
        fail($sformatf("word after a reset is neither old nor new: %h", observed.word[0]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Table contents
  // ---------------------------------------------------------------------------------------------

  function automatic bit [119:0] catch_all_half0();
    return rule_half0(1'b1, $urandom, 6'd0, $urandom, 6'd0, 16'h0000, 16'hFFFF, 8'($urandom), 1'b1, 2'($urandom));
  endfunction

  function automatic bit [119:0] random_half0();
    bit [15:0] low = 16'($urandom);
    bit [15:0] high = 16'($urandom);
    if ($urandom_range(2) == 0) begin
      low = 0;
      high = 16'hFFFF;
    end else if (low > high) begin
      bit [15:0] swap = low;
      low = high;
      high = swap;
    end
    return rule_half0(1'b1, $urandom, 6'($urandom_range(63) < 20 ? $urandom_range(63) : $urandom_range(4)),
                      $urandom, 6'($urandom_range(5) == 0 ? $urandom_range(63) : $urandom_range(3)),
                      low, high, 8'($urandom_range(3)), $urandom_range(1) == 1, 2'($urandom));
  endfunction

  function automatic bit [119:0] random_half1(bit catch_all);
    bit [15:0] low = 16'($urandom);
    bit [15:0] high = 16'($urandom);
    bit [63:0] bitmap = {$urandom, $urandom};
    if (catch_all || $urandom_range(2) == 0) begin
      low = 0;
      high = 16'hFFFF;
    end else if (low > high) begin
      bit [15:0] swap = low;
      low = high;
      high = swap;
    end
    return rule_half1(low, high, 12'($urandom_range(3)), catch_all || $urandom_range(1) == 1, bitmap, 11'($urandom));
  endfunction

  // Bend a key so that it satisfies a rule
  function automatic bit [127:0] key_for_rule(bit [127:0] key, bit [127:0] stored0, bit [127:0] stored1);
    int length;
    length = (stored0[38:33] > 32) ? 32 : int'(stored0[38:33]);
    for (int b = 0; b < length; b++) key[127 - b] = stored0[32 - b];
    length = (stored0[76:71] > 32) ? 32 : int'(stored0[76:71]);
    for (int b = 0; b < length; b++) key[95 - b] = stored0[70 - b];
    if (stored0[92:77] <= stored0[108:93])
      key[63:48] = (stored0[108:93] == stored0[92:77]) ? stored0[92:77] : 16'($urandom_range(int'(stored0[108:93]), int'(stored0[92:77])));
    if (!stored0[117]) key[31:24] = stored0[116:109];
    if (stored1[15:0] <= stored1[31:16])
      key[47:32] = (stored1[31:16] == stored1[15:0]) ? stored1[15:0] : 16'($urandom_range(int'(stored1[31:16]), int'(stored1[15:0])));
    if (!stored1[44]) key[23:12] = stored1[43:32];
    return key;
  endfunction

  // Key that reaches a given second-level address through the first level
  function automatic bit route_second(cls_tables tables, int address, inout bit [127:0] key);
    int width = (tables.root[11:8] > 8) ? 8 : int'(tables.root[11:8]);
    int offset = int'(tables.root[6:0]);
    int start = $urandom_range(255);
    if (!tables.root[16]) return 1'b0;
    for (int n = 0; n < 256; n++) begin
      int index = (start + n) % 256;
      bit [119:0] data;
      bit [127:0] candidate = random_key();
      int node_width;
      int node_offset;
      int distance;
      if (index >= (1 << width)) continue;
      if (secded_decode({89'd0, tables.first[index]}, 32, data) == UNCORRECTABLE || !data[0]) continue;
      node_width = (data[11:8] > 11) ? 11 : int'(data[11:8]);
      node_offset = int'(data[7:1]);
      distance = (address - int'(data[22:12]) + 2048) % 2048;
      if (distance >= (1 << node_width)) continue;
      for (int b = 0; b < width; b++) if (offset + b < 128) candidate[offset + b] = index[b];
      for (int b = 0; b < node_width; b++) if (node_offset + b < 128) candidate[node_offset + b] = distance[b];
      if (cut_index(candidate, offset, width) != index) continue;
      if ((int'(data[22:12]) + cut_index(candidate, node_offset, node_width)) % 2048 != address) continue;
      key = candidate;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit route_leaf(cls_tables tables, int leaf, inout bit [127:0] key);
    int start = $urandom_range(2047);
    for (int n = 0; n < 2048; n += 7) begin
      int address = (start + n) % 2048;
      bit [119:0] data;
      if (secded_decode({89'd0, tables.second[address]}, 32, data) == UNCORRECTABLE || !data[0]) continue;
      if (int'(data[8:1]) != leaf) continue;
      if (route_second(tables, address, key)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Key whose result differs before and after the newest pending command
  function automatic void make_probe();
    int last = pending.size() - 1;
    cls_tables old_tables;
    cls_tables new_tables;
    access_t unused[$];
    int target;
    int address;
    if (last < 0) return;
    old_tables = states[last];
    new_tables = states[last + 1];
    target = int'(pending[last].command.word[6:4]);
    address = int'(pending[last].command.word[18:8]);
    for (int attempt = 0; attempt < 12; attempt++) begin
      bit [127:0] key = random_key();
      bit routed = 1'b1;
      case (target)
        T_ROOT: ;
        T_FIRST: begin
          int width = (new_tables.root[11:8] > 8) ? 8 : int'(new_tables.root[11:8]);
          for (int b = 0; b < width; b++) if (int'(new_tables.root[6:0]) + b < 128) key[int'(new_tables.root[6:0]) + b] = address[b];
        end
        T_SECOND: routed = route_second(new_tables, address, key);
        T_RULE: begin
          int slot = int'(pending[last].command.word[26:24]);
          routed = route_leaf(new_tables, address % 256, key);
          if (routed && attempt % 2 == 0) key = key_for_rule(key, new_tables.half0[slot * 256 + address % 256], new_tables.half1[slot * 256 + address % 256]);
          else if (routed) key = key_for_rule(key, old_tables.half0[slot * 256 + address % 256], old_tables.half1[slot * 256 + address % 256]);
        end
        default: ;
      endcase
      if (!routed) break;
      if (old_tables.lookup(key, unused) != new_tables.lookup(key, unused)) begin
        pending[last].probe = key;
        pending[last].has_probe = 1'b1;
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Common setup
  // ---------------------------------------------------------------------------------------------

  task automatic bring_up();
    power_up(20, 10);
    core_cycles(4);
    recover_fabric();
    learn_slots();
    foreach (stage_model[i]) stage_model[i] = 0;
    clear_tables();
  endtask

  // A small tree under root index range 0 to span-1
  task automatic load_tree(int span, int leaves, int second_words);
    bit [31:0] words[8];
    write_root(120, 8, 1'b1);
    for (int leaf = 0; leaf < leaves; leaf++)
      for (int slot = 0; slot < rule_slots; slot++)
        write_rule(leaf, slot, slot == 0 && $urandom_range(3) != 0 ? catch_all_half0() : random_half0(),
                   random_half1(slot == 0));
    for (int address = 0; address < second_words; address++)
      write_node(T_SECOND, address, second_node($urandom_range(9) != 0, $urandom_range(leaves - 1), 23'($urandom)));
    for (int index = 0; index < span; index++) begin
      int width = $urandom_range(4);
      write_node(T_FIRST, index, first_node($urandom_range(15) != 0, $urandom_range(100), width,
                                            $urandom_range(second_words - (1 << width)), 9'($urandom)));
    end
  endtask

  task automatic finish_test();
    key_mode = 0;
    drain_keys();
    $display("%0d checks, %0d mismatches, %0d results", checks, failures, results_seen);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------------------------

  // Sustained workload: keys in nine of ten cycles, table writes in the idle tenth
  task automatic test_workload();
    int start_idle;
    int start_commits;
    longint end_edge;
    longint start_keys;
    longint start_edge;
    int updates = 0;
    real mpps;
    bring_up();
    root_span = 32;
    key_mode = 1;
    start_idle = idle_count;
    start_commits = commits_total;
    start_keys = keys_taken;
    start_edge = core_edge;
    $display("loading tables under traffic");
    load_tree(32, 32, 128);
    $display("streaming updates");
    end_edge = core_edge + 6000;
    while (core_edge < end_edge) begin
      int choice = $urandom_range(9);
      if (choice < 4) begin
        int width = $urandom_range(4);
        write_node(T_FIRST, $urandom_range(31), first_node(1'b1, $urandom_range(100), width,
                                                            $urandom_range(128 - (1 << width)), 9'($urandom)));
      end else if (choice < 7) begin
        write_node(T_SECOND, $urandom_range(127), second_node($urandom_range(15) != 0, $urandom_range(31), 23'($urandom)));
      end else begin
        int slot = $urandom_range(rule_slots - 1);
        write_rule($urandom_range(31), slot, slot == 0 ? catch_all_half0() : random_half0(), random_half1(slot == 0));
      end
      updates++;
      if (updates % 200 == 0) $display("  %0d updates, %0d results checked", updates, results_seen);
    end
    key_mode = 0;
    drain_keys();
    mpps = (results_seen - 1) / ((last_result_edge - first_result_edge) * period_ns / 1000.0);
    $display("FIGURE lookup_mpps %0.1f", mpps);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("keys offered %0d in %0d core cycles from edge %0d, results %0d",
             keys_taken - start_keys, core_edge - start_edge, start_edge, results_seen);
    $display("idle slots %0d, carrying a command %0d", idle_count - start_idle, commits_total - start_commits);
    $display("commit slot known exactly for %0d commands, %0d of them in consecutive idle slots", commits_exact, consecutive_commits);
    $display("idle slots from acceptance to commit: first %0d, second %0d, third %0d, later %0d",
             commit_wait_histogram[0], commit_wait_histogram[1], commit_wait_histogram[2], commit_wait_histogram[3]);
    $display("node writes committed in the first idle slot after capture: %0d of %0d exactly placed",
             node_commits_first, node_commits_exact);
    if (mpps < 0.89 * 1000.0 / period_ns) fail($sformatf("throughput %0.1f Mpps", mpps));
    if (commits_total - start_commits < 300) fail("too few commands committed");
  endtask

  // Planted errors in every kind of word
  task automatic test_ecc();
    int path = 0;
    readback_t readback;
    bit [31:0] status;
    int hamming_flip[$];
    bring_up();
    write_root(120, 8, 1'b1);
    for (int p = 0; p < 48; p++) begin
      for (int slot = 0; slot < rule_slots; slot++)
        write_rule(p, slot, slot == 0 ? catch_all_half0() : random_half0(), random_half1(slot == 0));
      write_node(T_SECOND, 40 * p, second_node(1'b1, p, 23'($urandom)));
      write_node(T_FIRST, p, first_node(1'b1, 0, 0, 40 * p, 9'($urandom)));
    end
    settle();

    // Error patterns: data bit, check bit, parity bit, two data bits, data and check bit, three bits naming no position
    for (int kind = 0; kind < 4; kind++) begin
      for (int pattern = 0; pattern < 6; pattern++) begin
        bit [127:0] flip = '0;
        int width = (kind < 2) ? 32 : 120;
        int hamming = (kind < 2) ? 6 : 7;
        int slot = path % rule_slots;
        case (pattern)
          0: flip[$urandom_range(width - 1)] = 1'b1;
          1: flip[width + $urandom_range(hamming - 1)] = 1'b1;
          2: flip[width + hamming] = 1'b1;
          3: begin
            int a = $urandom_range(width - 1);
            flip[a] = 1'b1;
            flip[(a + 1 + $urandom_range(width - 2)) % width] = 1'b1;
          end
          4: begin
            flip[$urandom_range(width - 1)] = 1'b1;
            flip[width + $urandom_range(hamming)] = 1'b1;
          end
          5: begin
            if (kind < 2) flip[31:29] = 3'b111;
            else begin
              flip[0] = 1'b1;
              flip[1] = 1'b1;
              flip[width + hamming] = 1'b1;
            end
          end
        endcase
        $display("  %s word of path %0d, pattern %0d", kind == 0 ? "first-level" : kind == 1 ? "second-level" :
                 kind == 2 ? "rule half 0" : "rule half 1", path, pattern);
        case (kind)
          0: write_raw_node(T_FIRST, path, encode_node(states[states.size() - 1].first[path][31:0]) ^ flip[38:0]);
          1: write_raw_node(T_SECOND, 40 * path, encode_node(states[states.size() - 1].second[40 * path][31:0]) ^ flip[38:0]);
          default: begin
            bit [127:0] stored0 = states[states.size() - 1].half0[slot * 256 + path];
            bit [127:0] stored1 = states[states.size() - 1].half1[slot * 256 + path];
            if (kind == 2) stored0 ^= flip;
            else stored1 ^= flip;
            write_raw_rule(path, slot, stored0, stored1);
          end
        endcase
        settle();
        read_word(kind == 0 ? T_FIRST : kind == 1 ? T_SECOND : T_RULE, kind == 0 ? path : kind == 1 ? 40 * path : path,
                  slot, readback);
        simple_command(OP_CLEAR_ERROR, T_COUNTERS);
        settle();
        for (int k = 0; k < 3; k++) begin
          bit [127:0] key = random_key();
          key[127:120] = 8'(path);
          send_key(key);
          send_idle($urandom_range(3));
        end
        drain_keys();
        read_word(T_COUNTERS, 0, 0, readback);
        path++;
      end
    end

    // Interrupt and sticky flag
    $display("  interrupt");
    ahb_write(CTRL, 32'h1);
    hclk_cycles(3);
    status_mask = 32'h0000_000E;
    status_value = {28'd0, errors.sticky, 3'd0};
    ahb_read(STATUS, status);
    hclk_cycles(2);
    checks++;
    if (irq !== errors.sticky) fail($sformatf("irq %b with IRQ_EN 1 and ERROR %b", irq, errors.sticky));
    ahb_write(CTRL, 32'h0);
    hclk_cycles(3);
    if (irq !== 1'b0) fail("irq high with IRQ_EN 0");
    ahb_write(CTRL, 32'h1);
    status_mask = 32'h6;
    simple_command(OP_CLEAR_ERROR, T_COUNTERS);
    settle();
    hclk_cycles(8);
    status_mask = 32'hE;
    status_value = 0;
    ahb_read(STATUS, status);
    status_mask = 32'h6;
    if (irq !== 1'b0) fail("irq high after clear-error");

    // Uncorrectable accesses of three keys in one cycle: leaf, then second level, then first level
    $display("  accesses in the same cycle");
    for (int order = 0; order < 4; order++) begin
      int leaf_path = 2;
      int second_path = 7;
      int first_path = 13;
      bit [127:0] key;
      simple_command(OP_CLEAR_ERROR, T_COUNTERS);
      settle();
      case (order)
        0: begin
          key = random_key(); key[127:120] = 8'(leaf_path); send_key(key);
          send_idle(1);
          key = random_key(); key[127:120] = 8'(second_path); send_key(key);
          send_idle(2);
          key = random_key(); key[127:120] = 8'(first_path); send_key(key);
        end
        1: begin
          key = random_key(); key[127:120] = 8'(first_path); send_key(key);
          key = random_key(); key[127:120] = 8'(leaf_path); send_key(key);
        end
        2: begin
          key = random_key(); key[127:120] = 8'(second_path); send_key(key);
          send_idle(2);
          key = random_key(); key[127:120] = 8'(first_path); send_key(key);
        end
        3: begin
          key = random_key(); key[127:120] = 8'(leaf_path + 24); send_key(key);
          key = random_key(); key[127:120] = 8'(first_path); send_key(key);
          key = random_key(); key[127:120] = 8'(leaf_path); send_key(key);
        end
      endcase
      drain_keys();
      read_word(T_COUNTERS, 0, 0, readback);
      $display("    order %0d logged %h", order, readback.word[2]);
    end

    // Counters under dense errors
    simple_command(OP_CLEAR_ERROR, T_COUNTERS);
    settle();
    for (int k = 0; k < 200; k++) begin
      bit [127:0] key = random_key();
      key[127:120] = 8'($urandom_range(path - 1));
      send_key(key);
    end
    drain_keys();
    read_word(T_COUNTERS, 0, 0, readback);
    $display("  counts %0d corrected, %0d uncorrectable", readback.word[0], readback.word[1]);
    status_mask = 32'h6;

    $display("  single errors at every data position of every decoder");
    correct_every_position(41);

    $display("  single errors in each lane alone, with keys that read the bit");
    correct_each_lane(48);

    // Fabric reset alone must not replay clear-error
    $display("  fabric reset after a logged error");
    for (int parity = 0; parity < 2; parity++) fabric_reset_after_error(parity);
  endtask

  // Readback under traffic, then a clear against lookups
  task automatic test_readback();
    readback_t readback;
    bring_up();
    root_span = 32;
    key_mode = 1;
    load_tree(32, 24, 96);
    $display("reads under traffic");
    for (int n = 0; n < 80; n++) begin
      int target = $urandom_range(T_ROOT, T_RULE);
      int address = target == T_SECOND ? (n % 2 ? $urandom_range(95) : $urandom_range(2047)) : $urandom_range(255);
      if (n % 4 == 0) address = target == T_SECOND ? $urandom_range(95) : $urandom_range(31);
      read_word(target, address, $urandom_range(rule_slots - 1), readback);
      if (n % 10 == 9) begin
        write_node(T_FIRST, 3, first_node(1'b1, $urandom_range(100), 2, $urandom_range(90), 9'($urandom)));
        read_word(T_FIRST, 3, 0, readback);
      end
    end
    read_word(T_COUNTERS, 0, 0, readback, 1'b0);
    $display("clear under traffic");
    simple_command(OP_CLEAR, 0);
    write_root(120, 7, 1'b1);
    core_cycles(3000);
    settle();
    for (int n = 0; n < 12; n++) read_word($urandom_range(T_FIRST, T_RULE), $urandom_range(255), $urandom_range(rule_slots - 1), readback);
    core_cycles(200);
    $display("reload after the clear");
    load_tree(16, 8, 32);
    core_cycles(200);
  endtask

  // Root cut and node cuts at their limits, with keys in flight
  // Prefix lengths 0 to 33 and range bounds, each with keys just inside and just outside
  task automatic match_edges(int path, int leaf);
    bit [127:0] base_key = random_key();
    base_key[127:120] = 8'(path);
    for (int length = 0; length < 34; length++) begin
      bit [119:0] half0;
      bit [119:0] half1;
      bit [15:0] low = 16'($urandom_range(1, 60000));
      bit [15:0] high = low + 16'($urandom_range(0, 4000));
      half0 = rule_half0(1'b1, base_key[127:96], 6'(length), base_key[95:64], 6'(length), low, high, 8'd0, 1'b1, 2'd0);
      half1 = rule_half1(low, high, 12'd0, 1'b1, {$urandom, $urandom}, 11'd0);
      for (int slot = 0; slot < rule_slots; slot++) begin
        half1[108:45] = {$urandom, $urandom};
        write_rule(leaf, slot, half0, half1);
      end
      settle();
      for (int side = 0; side < 2; side++) begin
        int outside = 31 - length;
        for (int shift = -1; shift <= 1; shift++) begin
          bit [127:0] key = base_key;
          int bit_index = outside + shift;
          key[63:48] = side ? high : low;
          key[47:32] = side ? high : low;
          if (bit_index >= 0 && bit_index < 24) key[96 + bit_index] ^= 1'b1;
          if (bit_index >= 0 && bit_index < 32) key[64 + bit_index] ^= 1'b1;
          send_key(key);
        end
        begin
          bit [127:0] key = base_key;
          key[63:48] = side ? high + 16'd1 : low - 16'd1;
          key[47:32] = side ? high : low;
          send_key(key);
          key[63:48] = side ? high : low;
          key[47:32] = side ? high + 16'd1 : low - 16'd1;
          send_key(key);
        end
      end
      drain_keys();
    end
  endtask

  task automatic test_cuts();
    int offsets[$] = '{0, 1, 63, 64, 100, 119, 120, 121, 125, 126, 127};
    int widths[$] = '{0, 1, 4, 7, 8, 9, 12, 15};
    bring_up();
    root_span = 256;
    key_mode = 1;
    load_tree(16, 8, 64);
    for (int address = 2040; address < 2048; address++)
      write_node(T_SECOND, address, second_node(1'b1, address % 8, 23'($urandom)));
    $display("first-level cuts near bit 127 and across address 2047");
    for (int index = 16; index < 48; index++) begin
      int width = widths[$urandom_range(widths.size() - 1)] + (index % 3 == 0 ? 3 : 0);
      int offset = index % 2 ? 127 - $urandom_range(3) : offsets[$urandom_range(offsets.size() - 1)];
      int base = index % 4 == 0 ? 2047 - $urandom_range(7) : $urandom_range(2047);
      write_node(T_FIRST, index, first_node(1'b1, offset, width > 15 ? 15 : width, base, 9'($urandom)));
    end
    write_node(T_FIRST, 255, first_node(1'b1, 120, 11, 2046, 9'd0));
    $display("prefix lengths and range bounds");
    write_root(120, 8, 1'b1);
    write_node(T_FIRST, 50, first_node(1'b1, 0, 0, 1000, 9'd0));
    write_node(T_SECOND, 1000, second_node(1'b1, 77, 23'd0));
    match_edges(50, 77);

    $display("root cut changes with keys in flight");
    for (int n = 0; n < 60; n++) begin
      int offset = offsets[$urandom_range(offsets.size() - 1)];
      int width = widths[$urandom_range(widths.size() - 1)];
      write_root(offset, width, $urandom_range(4) != 0);
      core_cycles($urandom_range(40));
      if (n % 6 == 5) write_root(120, 8, 1'b1);
    end
    write_root(120, 8, 1'b1);
    core_cycles(100);
    write_root(120, 8, 1'b0);
    core_cycles(50);
    write_root(120, 8, 1'b1);
    core_cycles(100);
  endtask

  // Random tables, keys aimed at rules and their edges
  task automatic test_random();
    bit [127:0] leaf_keys[64];
    bit found[64];
    int rounds = 6;
    bring_up();
    write_root(0, 6, 1'b1);
    for (int leaf = 0; leaf < 64; leaf++)
      for (int slot = 0; slot < rule_slots; slot++)
        write_rule(leaf, slot, $urandom_range(3) == 0 ? catch_all_half0() : random_half0(), random_half1($urandom_range(4) == 0));
    for (int address = 0; address < 256; address++)
      write_node(T_SECOND, address, second_node($urandom_range(15) != 0, $urandom_range(63), 23'($urandom)));
    for (int index = 0; index < 64; index++) begin
      int width = $urandom_range(3);
      write_node(T_FIRST, index, first_node($urandom_range(15) != 0, 6 + $urandom_range(6 - width), width,
                                            $urandom_range(256 - (1 << width)), 9'($urandom)));
    end
    settle();
    for (int leaf = 0; leaf < 64; leaf++) found[leaf] = route_leaf(states[0], leaf, leaf_keys[leaf]);
    for (int round = 0; round < rounds; round++) begin
      int density = (round % 3 == 0) ? 100 : (round % 3 == 1) ? 90 : 60;
      $display("round %0d, keys in %0d%% of cycles", round, density);
      for (int n = 0; n < 1500; n++) begin
        int leaf = $urandom_range(63);
        int slot = $urandom_range(rule_slots - 1);
        bit [127:0] key = random_key();
        if (found[leaf] && $urandom_range(3) != 0) begin
          bit [127:0] stored0 = states[states.size() - 1].half0[slot * 256 + leaf];
          bit [127:0] stored1 = states[states.size() - 1].half1[slot * 256 + leaf];
          key = key_for_rule(leaf_keys[leaf], stored0, stored1);
          key[11:0] = leaf_keys[leaf][11:0];
          case ($urandom_range(7))
            0: key[63:48] = stored0[92:77];
            1: key[63:48] = stored0[108:93];
            2: key[63:48] = stored0[92:77] - 1;
            3: key[63:48] = stored0[108:93] + 1;
            4: key[47:32] = stored1[15:0];
            5: key[47:32] = stored1[31:16] + 1;
            6: key[127:96] ^= 32'h1 << $urandom_range(31);
            default: key[95:64] ^= 32'h1 << $urandom_range(31);
          endcase
        end
        if ($urandom_range(99) < density) send_key(key);
        else send_idle(1);
      end
      while (key_script.size() > 100) @(negedge core_clk);
      for (int c = 0; c < 6; c++) begin
        int leaf = $urandom_range(63);
        case ($urandom_range(3))
          0: write_rule(leaf, $urandom_range(rule_slots - 1), random_half0(), random_half1(1'b0));
          1: write_node(T_SECOND, $urandom_range(255), second_node(1'b1, $urandom_range(63), 23'($urandom)));
          2: begin
            readback_t readback;
            read_word($urandom_range(T_ROOT, T_RULE), $urandom_range(255), $urandom_range(rule_slots - 1), readback);
          end
          default: write_node(T_FIRST, $urandom_range(63), first_node(1'b1, 6, 2, $urandom_range(250), 9'($urandom)));
        endcase
      end
      drain_keys();
      settle();
      for (int l = 0; l < 64; l++) found[l] = route_leaf(states[0], l, leaf_keys[l]);
    end
  endtask

  // Bus protocol, error causes and register access
  task automatic test_ahb();
    transfer_t q[$];
    transfer_t t;
    readback_t readback;
    bit [31:0] words[8];
    bit [31:0] status;
    realtime seen;
    bring_up();

    $display("every register written and read back at once");
    for (int i = 0; i < 8; i++) begin
      q.push_back(write_transfer(STAGE0 + 12'(4 * i), $urandom));
      q.push_back(read_transfer(STAGE0 + 12'(4 * i)));
    end
    foreach (words[i]) words[i] = $urandom;
    q.push_back(write_transfer(CTRL, 32'hFFFF_FFFF));
    q.push_back(read_transfer(CTRL));
    q.push_back(write_transfer(CTRL, 32'hFFFF_FFFE));
    q.push_back(read_transfer(CTRL));
    for (int i = 0; i < 8; i++) begin
      q.push_back(write_transfer(READBACK0 + 12'(4 * i), $urandom));
      q.push_back(read_transfer(READBACK0 + 12'(4 * i)));
    end
    q.push_back(write_transfer(RBSTAT, $urandom));
    q.push_back(read_transfer(RBSTAT));
    q.push_back(write_transfer(ID, $urandom));
    q.push_back(read_transfer(ID));
    q.push_back(write_transfer(STATUS, 32'hFFFF_FFFF));
    q.push_back(read_transfer(STATUS));
    foreach (words[i]) begin
      bit [11:0] address = (i < 4) ? 12'h02C + 12'(4 * i) : 12'h064 + 12'(4 * (i - 4));
      if (i == 7) address = 12'hFFC;
      q.push_back(write_transfer(address, $urandom));
      q.push_back(read_transfer(address));
    end
    ahb_run(q);

    $display("command write, then STATUS, staging and a second command at once");
    ahb_write(STAGE0, first_node(1'b1, 3, 2, 100, 9'h1A5));
    q.delete();
    q.push_back(write_transfer(CMD, command_word(OP_WRITE, T_FIRST, 5, 0)));
    q.push_back(read_transfer(CMD));
    t = read_transfer(STATUS);
    t.manual = 1'b1;
    t.mask = 32'h1;
    t.expected = 32'h1;
    q.push_back(t);
    q.push_back(write_transfer(STAGE0, 32'hDEAD_0001));
    t = write_transfer(CMD, command_word(OP_WRITE, T_FIRST, 6, 0));
    t.expect_error = 1;
    q.push_back(t);
    q.push_back(read_transfer(CMD));
    q.push_back(read_transfer(STAGE0));
    ahb_run(q);
    settle();
    read_word(T_FIRST, 5, 0, readback);
    read_word(T_FIRST, 6, 0, readback);

    $display("read command right after a write of the same word");
    ahb_write(STAGE0, 32'h1234_5679);
    q.delete();
    q.push_back(write_transfer(CMD, command_word(OP_WRITE, T_SECOND, 77, 0)));
    ahb_run(q);
    read_word(T_SECOND, 77, 0, readback);

    $display("wrong sizes, with the next transfer cancelled or retried");
    for (int size = 0; size < 8; size++) begin
      bit [11:0] addresses[6] = '{STAGE0, 12'h00C, CMD, STATUS, CTRL, ID};
      if (size == 2) continue;
      foreach (addresses[a]) begin
        q.delete();
        t = write_transfer(addresses[a], $urandom);
        t.size = 3'(size);
        t.cancel_next = (a % 2 == 0);
        q.push_back(t);
        q.push_back(write_transfer(STAGE0 + 12'(4 * $urandom_range(7)), $urandom));
        t = read_transfer(addresses[a]);
        t.size = 3'(size);
        t.cancel_next = (a % 2 == 1);
        q.push_back(t);
        q.push_back(read_transfer(STAGE0 + 12'(4 * $urandom_range(7))));
        q.push_back(read_transfer(addresses[a]));
        ahb_run(q);
      end
    end

    $display("halfword write to STAGE3 followed by a command");
    for (int i = 0; i < 8; i++) words[i] = $urandom;
    words[0][0] = 1'b1;
    stage_words(words, 8);
    wait_not_busy(seen);
    q.delete();
    t = write_transfer(12'h00C, 32'h5555_AAAA);
    t.size = 3'd1;
    q.push_back(t);
    q.push_back(write_transfer(CMD, command_word(OP_WRITE, T_RULE, 9, 0)));
    q.push_back(read_transfer(12'h00C));
    ahb_run(q);
    settle();
    read_word(T_RULE, 9, 0, readback);
    q.delete();
    t = write_transfer(12'h00C, 32'h5555_AAAA);
    t.size = 3'd0;
    t.cancel_next = 1'b1;
    q.push_back(t);
    q.push_back(write_transfer(CMD, command_word(OP_WRITE, T_RULE, 10, 0)));
    q.push_back(read_transfer(CMD));
    ahb_run(q);
    settle();
    read_word(T_RULE, 10, 0, readback);

    $display("transfer offered while another slave holds hready low");
    @(negedge hclk);
    other_ready <= 1'b0;
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    haddr <= STAGE0;
    @(negedge hclk);
    hwdata <= 32'hBAD0_BAD0;
    other_ready <= 1'b1;
    hsel <= 1'b0;
    htrans <= 2'b00;
    @(negedge hclk);
    ahb_read(STAGE0, status);

    $display("IDLE transfers");
    q.delete();
    q.push_back(write_transfer(12'h008, 32'hC0DE_0008));
    q.push_back(idle_transfer());
    q.push_back(read_transfer(12'h008));
    q.push_back(idle_transfer());
    q.push_back(idle_transfer());
    q.push_back(read_transfer(CMD));
    ahb_run(q);

    $display("commands that do nothing");
    for (int operation = 5; operation < 8; operation++) begin
      stage_words(words, 8);
      ahb_write(CMD, command_word(operation, T_FIRST, 5, 0));
      settle();
    end
    for (int target = 5; target < 8; target++) begin
      ahb_write(CMD, command_word(OP_WRITE, target, 5, 0));
      settle();
    end
    if (rule_slots < 8) begin
      ahb_write(CMD, command_word(OP_WRITE, T_RULE, 9, rule_slots));
      settle();
    end
    ahb_write(CMD, command_word(OP_WRITE, T_COUNTERS, 0, 0));
    settle();
    read_word(T_FIRST, 5, 0, readback);
    read_word(T_RULE, 9, 0, readback);

    $display("command writes during and after a core reset");
    status_mask = 0;
    fork
      core_reset(16, 1'b0);
      begin
        do ahb_read(STATUS, status, 1'b0); while (!status[1]);
        ahb_write(CMD, command_word(OP_READ, T_ROOT, 0, 0), 1);
      end
    join
    do ahb_read(STATUS, status, 1'b0); while (status[1]);
    checks++;
    if (!status[2]) fail("CMD_LOST not set after a core reset");
    ahb_write(CMD, command_word(OP_READ, T_ROOT, 0, 0), 1);
    recover_fabric();
    read_word(T_ROOT, 0, 0, readback);
    read_word(T_FIRST, 5, 0, readback);

    // The slave runs normally for two edges after hresetn falls
    $display("reads in the first cycles of a fabric reset");
    q.delete();
    q.push_back(read_transfer(STAGE0));
    q.push_back(read_transfer(STAGE0 + 12'h4));
    q[1].check = 1'b0;
    ahb_write(STAGE0, 32'h5A5A_0001);
    ahb_write(STAGE0 + 12'h4, 32'h5A5A_0002);
    fork
      fabric_reset(8);
      ahb_run(q);
    join
    status_mask = 32'h6;
    hclk_cycles(8);

    // Check that the reset cleared the staging words
    q.delete();
    q.push_back(read_transfer(STAGE0));
    q.push_back(read_transfer(STAGE0 + 12'h4));
    ahb_run(q);
  endtask

  // Command accepted just before a reset of the given kind, d hclk cycles earlier
  task automatic reset_during_command(int kind, int delay, bit read_command);
    bit [31:0] words[8];
    readback_t readback;
    int index = 40 + (delay % 16);
    settle();
    words[0] = first_node(1'b1, $urandom_range(100), 2, $urandom_range(120), 9'($urandom));
    stage_words(words, 1);
    if (read_command) ahb_write(CMD, command_word(OP_READ, T_FIRST, index, 0));
    else ahb_write(CMD, command_word(OP_WRITE, T_FIRST, index, 0));
    hclk_cycles(delay);
    status_mask = 0;
    case (kind)
      0: core_reset(16);
      1: fabric_reset(8);
      default: fork
        core_reset(16);
        begin
          hclk_cycles($urandom_range(4));
          fabric_reset(8);
        end
      join
    endcase
    if (read_command) read_expect.delete();
    if (kind != 1) begin
      recover_fabric();
      write_root(120, 8, 1'b1);
    end else begin
      status_mask = 32'h6;
    end
    resolve_uncertain();
    read_word(T_FIRST, index, 0, readback);
  endtask

  // Rule write with a core reset d hclk cycles later; the two halves must stay one rule
  task automatic reset_during_rule(int delay);
    readback_t readback;
    settle();
    write_rule(100 + delay, delay % rule_slots, random_half0(), random_half1(1'b0));
    hclk_cycles(delay);
    status_mask = 0;
    core_reset(16);
    recover_fabric();
    write_root(120, 8, 1'b1);
    resolve_uncertain();
    read_word(T_RULE, 100 + delay, delay % rule_slots, readback);
  endtask

  // Rule write waiting for a slot, node write pointing at it waiting in the payload, then a core reset
  task automatic reset_with_two_commands(int delay);
    bit [31:0] words[8];
    bit [119:0] half0 = random_half0();
    bit [119:0] half1 = random_half1(1'b0);
    bit [31:0] node = second_node(1'b1, 250, 23'($urandom));
    readback_t rule_seen;
    readback_t node_seen;
    realtime seen;
    bit rule_new;
    bit node_new;
    settle();
    key_density = 100;
    key_mode = 2;
    write_rule(250, 0, half0, half1);
    wait_not_busy(seen);
    write_node(T_SECOND, 2000, node);
    hclk_cycles(delay);
    status_mask = 0;
    core_reset(16);
    key_mode = 1;
    key_density = 90;
    recover_fabric();
    write_root(120, 8, 1'b1);
    read_word(T_RULE, 250, 0, rule_seen, 1'b0);
    read_word(T_SECOND, 2000, 0, node_seen, 1'b0);
    rule_new = (rule_seen.word[0] == half0[31:0]) && (rule_seen.word[1] == half0[63:32]);
    node_new = (node_seen.word[0] == node);
    $display("  two commands at a core reset after %0d hclk cycles: rule %s, node %s", delay,
             rule_new ? "written" : "dropped", node_new ? "written" : "dropped");
    checks++;
    if (node_new && !rule_new) fail("node written while the rule that it points at was dropped");
    resolve_uncertain();
  endtask

  // Rule that only the given key matches, so that nearly every data bit decides the match or the bitmap
  task automatic exact_rule(bit [127:0] key, int slot, output bit [119:0] half0, output bit [119:0] half1);
    half0 = rule_half0(1'b1, key[127:96], 6'd32, key[95:64], 6'd32, key[63:48], key[63:48], key[31:24], 1'b0, 2'd0);
    half1 = rule_half1(key[47:32], key[47:32], key[23:12], 1'b0, {$urandom, $urandom} | (64'd1 << slot), 11'd0);
  endtask

  // Single data-bit errors at every position of every rule half and node decoder, seen through lookups
  task automatic correct_every_position(int path);
    bit [127:0] key = random_key();
    bit [119:0] half0[8];
    bit [119:0] half1[8];
    key[127:120] = 8'(path);
    for (int slot = 0; slot < rule_slots; slot++) begin
      exact_rule(key, slot, half0[slot], half1[slot]);
      write_rule(path, slot, half0[slot], half1[slot]);
    end
    settle();
    for (int position = 0; position < 120; position++) begin
      for (int slot = 0; slot < rule_slots; slot++) begin
        bit [127:0] stored0 = encode_half(half0[slot]);
        bit [127:0] stored1 = encode_half(half1[slot]);
        stored0[(position + 20 * slot) % 120] ^= 1'b1;
        stored1[(position + 20 * slot + 7) % 120] ^= 1'b1;
        write_raw_rule(path, slot, stored0, stored1);
      end
      if (position < 32) begin
        write_raw_node(T_FIRST, path, encode_node(states[states.size() - 1].first[path][31:0]) ^ (39'd1 << position));
        write_raw_node(T_SECOND, 40 * path, encode_node(states[states.size() - 1].second[40 * path][31:0]) ^ (39'd1 << position));
      end
      settle();
      send_key(key);
      send_key(key ^ (128'd1 << (position + 8)));
      drain_keys();
      if (position % 40 == 39) $display("    positions up to %0d", position);
    end
    for (int slot = 0; slot < rule_slots; slot++) write_rule(path, slot, half0[slot], half1[slot]);
    write_node(T_FIRST, path, states[states.size() - 1].first[path][31:0]);
    write_node(T_SECOND, 40 * path, states[states.size() - 1].second[40 * path][31:0]);
    settle();
  endtask

  // Result of one rule slot on its own
  function automatic result_t slot_result(bit [127:0] key, bit [119:0] half0, bit [119:0] half1);
    result_t result;
    result.miss = !rule_match(key, half0, half1);
    result.bitmap = result.miss ? 64'd0 : half1[108:45];
    return result;
  endfunction

  // Find a key whose result changes when one data bit of the rule is inverted; the candidates are the rule's
  // own key, that key at each inverted port bound, and that key with one bit inverted below the routing byte
  function automatic bit reading_key(bit [127:0] key, bit [119:0] half0, bit [119:0] half1, int half, int data_bit,
                                     output bit [127:0] found);
    bit [119:0] bent0 = half0;
    bit [119:0] bent1 = half1;
    bit [127:0] candidates[$];
    bit [127:0] candidate;
    if (half == 0) bent0[data_bit] ^= 1'b1;
    else bent1[data_bit] ^= 1'b1;
    candidates.push_back(key);
    candidate = key; candidate[63:48] = bent0[92:77]; candidates.push_back(candidate);
    candidate = key; candidate[63:48] = bent0[108:93]; candidates.push_back(candidate);
    candidate = key; candidate[47:32] = bent1[15:0]; candidates.push_back(candidate);
    candidate = key; candidate[47:32] = bent1[31:16]; candidates.push_back(candidate);
    for (int b = 0; b < 120; b++) candidates.push_back(key ^ (128'd1 << b));
    foreach (candidates[i]) begin
      result_t clean = slot_result(candidates[i], half0, half1);
      result_t bent = slot_result(candidates[i], bent0, bent1);
      if (!results_equal(clean, bent.miss, bent.bitmap)) begin
        found = candidates[i];
        return 1'b1;
      end
    end
    found = key;
    return 1'b0;
  endfunction

  // Each slot alone in a leaf of its own, so that no other slot's bitmap or match can hide a wrong correction.
  // Every stored bit of both halves is inverted in turn, and each lane gets its rule's key and, for a data bit
  // that a field reads, a key whose result depends on that bit. Inverting one of the low five bits of a prefix
  // length of 32 gives 33 to 48, which act as 32, so a length is set to 31 while its own bits carry the error.
  task automatic correct_each_lane(int first_path);
    bit [127:0] key[8];

    // Route path p through its own first- and second-level node to leaf p
    for (int slot = 0; slot < rule_slots; slot++) begin
      int path = first_path + slot;
      key[slot] = random_key();
      key[slot][127:120] = 8'(path);
      write_node(T_SECOND, 1900 + slot, second_node(1'b1, path, 23'($urandom)));
      write_node(T_FIRST, path, first_node(1'b1, 0, 0, 1900 + slot, 9'($urandom)));
    end
    settle();

    for (int position = 0; position < 128; position++) begin
      bit [119:0] half0[8];
      bit [119:0] half1[8];

      // Plant the error in every lane at once
      for (int slot = 0; slot < rule_slots; slot++) begin
        bit [127:0] stored0;
        bit [127:0] stored1;
        int source_length = (position >= 33 && position <= 38) ? 31 : 32;
        int destination_length = (position >= 71 && position <= 76) ? 31 : 32;
        bit [127:0] k = key[slot];
        half0[slot] = rule_half0(1'b1, k[127:96], 6'(source_length), k[95:64], 6'(destination_length),
                                 k[63:48], k[63:48], k[31:24], 1'b0, 2'($urandom));
        half1[slot] = rule_half1(k[47:32], k[47:32], k[23:12], 1'b0, {$urandom, $urandom}, 11'($urandom));
        stored0 = encode_half(half0[slot]) ^ (128'd1 << position);
        stored1 = encode_half(half1[slot]) ^ (128'd1 << position);
        write_raw_rule(first_path + slot, slot, stored0, stored1);
      end
      settle();

      // Send each lane's key and the keys that read the inverted bit
      for (int slot = 0; slot < rule_slots; slot++) begin
        send_key(key[slot]);
        if (position < 120) begin
          for (int half = 0; half < 2; half++) begin
            bit [127:0] reader;
            bit spare = (half == 0) ? position >= 118 : position >= 109;
            bit found = reading_key(key[slot], half0[slot], half1[slot], half, position, reader);
            if (found) send_key(reader);
            checks++;
            if (found == spare)
              fail($sformatf("data bit %0d of half %0d is %s, yet %s key reads it", position, half,
                             spare ? "spare" : "a field bit", found ? "a" : "no"));
          end
        end
      end
      drain_keys();
      if (position % 32 == 31) $display("    lanes alone, positions up to %0d", position);
    end
  endtask

  // Clear-error as the last command, an error logged after it, then a fabric reset alone; the log must survive
  task automatic fabric_reset_after_error(int parity);
    readback_t readback;
    bit [127:0] key;
    write_raw_node(T_FIRST, 30, encode_node(states[states.size() - 1].first[30][31:0]) ^ 39'h3);
    settle();
    if (parity != 0) read_word(T_ROOT, 0, 0, readback);
    simple_command(OP_CLEAR_ERROR, T_COUNTERS);
    core_cycles(40);
    key = random_key();
    key[127:120] = 8'd30;
    send_key(key);
    drain_keys();
    core_cycles(8);
    fabric_reset(8);
    status_mask = 32'h6;
    hclk_cycles(4);
    $display("  fabric reset after a logged error, parity %0d", parity);
    read_word(T_COUNTERS, 0, 0, readback);
    checks++;
    if (!readback.word[2][0]) fail("error log lost after a fabric reset alone");
    write_node(T_FIRST, 30, states[states.size() - 1].first[30][31:0]);
    settle();
  endtask

  // Each reset alone and together, at minimum length, in traffic and around commands
  task automatic test_resets();
    bit [31:0] status;
    readback_t readback;
    transfer_t q[$];
    $display("both resets at minimum length from power-up");
    fork
      core_reset(16, 1'b1);
      fabric_reset(8);
    join
    ahb_read(STATUS, status, 1'b0);
    core_cycles(4);
    recover_fabric();
    learn_slots();
    foreach (stage_model[i]) stage_model[i] = 0;
    clear_tables();
    root_span = 32;
    root_outliers = 1'b0;
    key_mode = 1;
    load_tree(32, 16, 64);
    settle();

    $display("core reset alone in traffic");
    for (int n = 0; n < 3; n++) begin
      core_cycles($urandom_range(30));
      status_mask = 0;
      core_reset(16);
      recover_fabric();
      write_root(120, 8, 1'b1);
      core_cycles(60);
    end

    $display("fabric reset alone in traffic, with a command in its first cycle");
    for (int n = 0; n < 3; n++) begin
      settle();
      fabric_reset(8);
      q.delete();
      q.push_back(write_transfer(CMD, command_word(OP_READ, T_FIRST, n + 2, 0)));
      ahb_run(q);
      fetch_readback(1'b1, readback);
      core_cycles(40);
    end

    $display("both resets together in traffic");
    for (int n = 0; n < 3; n++) begin
      settle();
      status_mask = 0;
      fork
        core_reset(16);
        begin
          hclk_cycles(n * 3);
          fabric_reset(8);
        end
      join
      recover_fabric();
      write_root(120, 8, 1'b1);
      core_cycles(40);
    end

    // Keys stay away from the words whose commands a reset may drop
    $display("resets in each cycle of a command handshake");
    probes_enabled = 1'b0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 14; delay++) reset_during_command(kind, delay, 1'b0);
      for (int delay = 0; delay < 14; delay += 3) reset_during_command(kind, delay, 1'b1);
      $display("  kind %0d done, %0d checks", kind, checks);
    end

    $display("rule writes with a core reset in each cycle of the handshake");
    for (int delay = 0; delay < 14; delay++) reset_during_rule(delay);

    $display("two commands held at a core reset");
    for (int delay = 0; delay < 6; delay++) reset_with_two_commands(delay);

    $display("tables against the model");
    settle();
    for (int index = 0; index < 64; index++) read_word(T_FIRST, index, 0, readback);
    for (int n = 0; n < 16; n++) read_word(T_SECOND, $urandom_range(63), 0, readback);
    for (int n = 0; n < 8; n++) read_word(T_RULE, $urandom_range(15), $urandom_range(rule_slots - 1), readback);
    core_cycles(100);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    init_positions();
    sb_init(4);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "ecc": test_ecc();
      "readback": test_readback();
      "ahb": test_ahb();
      "cuts": test_cuts();
      "random": test_random();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
