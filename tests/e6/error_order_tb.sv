// Error log order and clear-error boundary testbench

`timescale 1ns/1ps

module error_order_tb;

  // Run settings
  real   period_ns = 1.0;
  real   hclk_period_ns = 2.0;
  string release_name = "";

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic [127:0] key_data = '0;
  logic [15:0]  key_tag = '0;
  wire          res_valid;
  wire [63:0]   res_bitmap;
  wire [15:0]   res_tag;
  wire          res_miss;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire [31:0]   hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  assign hready = hreadyout;

  hazel_cls dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .key_valid (key_valid),
    .key_data  (key_data),
    .key_tag   (key_tag),
    .res_valid (res_valid),
    .res_bitmap(res_bitmap),
    .res_tag   (res_tag),
    .res_miss  (res_miss),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Registers and commands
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

  // Table words
  // Each stored word below is the all-zero code word with data bits flipped: two bits give an uncorrectable word,
  // one bit a corrected one that decodes to an empty node or an invalid rule.
  localparam bit [38:0]  NODE_UNCORRECTABLE = 39'h00_0000_0003;
  localparam bit [38:0]  NODE_CORRECTED = 39'h00_0000_0020;
  localparam bit [127:0] HALF_UNCORRECTABLE = 128'h3;
  localparam bit [127:0] HALF_CORRECTED = 128'h10;

  localparam int L1_ERROR = 'h21;
  localparam int L1_TO_L2_ERROR = 'h42;
  localparam int L2_ERROR = 'h190;
  localparam int L1_TO_LEAF_ERROR = 'h53;
  localparam int L2_TO_LEAF_ERROR = 'h2A6;
  localparam int LEAF_ERROR = 'h35;
  localparam int LEAF_ERROR_SLOT = 2;
  localparam int L1_TO_L2_CORRECTED = 'h64;
  localparam int L2_CORRECTED = 'h123;
  localparam int L1_TO_LEAF_CORRECTED = 'h75;
  localparam int L2_TO_LEAF_CORRECTED = 'h3B7;
  localparam int LEAF_CORRECTED = 'h46;
  localparam int LEAF_CORRECTED_SLOT = 1;

  // Key roles
  // A filler key reads the empty first-level node 0. Every other key carries exactly one error, at the table that
  // its role names.
  typedef enum int {FILL, L1_UNC, L2_UNC, LEAF_UNC, L2_CORR, LEAF_CORR} role_t;

  typedef struct {
    bit [15:0] corrected;
    bit [15:0] uncorrectable;
    bit [31:0] log_word;
    bit        error;
    bit        irq;
  } errors_t;

  int setup_failures = 0;
  int cases_run = 0;
  int cases_failed = 0;
  string failed_names = "";

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // End the run with its verdict as the last line
  task automatic conclude(bit passed, string reason);
    if (!passed) begin
      $error("error order test failed: %s", reason);
      $display("TEST FAIL");
    end else begin
      $display("TEST PASS");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #200000.0;
    $display("watchdog expired at %0.3f ns after %0d cases", $realtime, cases_run);
    conclude(1'b0, "watchdog");
  end

  function automatic void setup_fail(string message);
    setup_failures++;
    $display("SETUP FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Keys
  // ---------------------------------------------------------------------------------------------

  bit         stream_valid[$];
  bit [127:0] stream_key[$];
  int         stream_position = 0;

  // Drive one queued entry per core cycle, and no key once the queue is empty
  always @(negedge core_clk) begin
    if (stream_valid.size() > 0) begin
      key_valid <= stream_valid.pop_front();
      key_data <= stream_key.pop_front();
      key_tag <= key_tag + 16'd1;
      stream_position++;
    end else begin
      key_valid <= 1'b0;
      key_data <= '0;
    end
  end

  function automatic bit [127:0] key_for(role_t role);
    case (role)
      L1_UNC: return 128'(L1_ERROR);
      L2_UNC: return 128'(L1_TO_L2_ERROR);
      LEAF_UNC: return 128'(L1_TO_LEAF_ERROR);
      L2_CORR: return 128'(L1_TO_L2_CORRECTED);
      LEAF_CORR: return 128'(L1_TO_LEAF_CORRECTED);
      default: return '0;
    endcase
  endfunction

  // Queue a whole stream at once, so that it runs without a gap that it does not name
  // A role of -1 leaves the cycle without a key.
  task automatic start_stream(int roles[$]);
    stream_position = 0;
    foreach (roles[i]) begin
      stream_valid.push_back(roles[i] >= 0);
      stream_key.push_back(roles[i] >= 0 ? key_for(role_t'(roles[i])) : '0);
    end
  endtask

  // Wait until every key of the stream has left the pipeline
  task automatic drain_keys();
    while (stream_valid.size() > 0) @(negedge core_clk);
    repeat (16) @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------------------------

  // Run one word transfer with an idle cycle after it
  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
    bit error;
    @(negedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= 3'd2;

    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write ? data : 32'd0;
    error = 1'b0;
    while (hreadyout !== 1'b1) begin
      error = 1'b1;
      @(negedge hclk);
    end
    error |= (hresp !== 1'b0);
    read_data = hrdata;
    if (error) setup_fail($sformatf("ERROR for a %s of %h", write ? "write" : "read", address));
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------------------------

  function automatic bit [31:0] command_word(int operation, int target, int address, int slot);
    return {5'd0, 3'(slot), 5'd0, 11'(address), 1'b0, 3'(target), 1'b0, 3'(operation)};
  endfunction

  task automatic wait_not_busy();
    bit [31:0] status;
    int polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (status[0] && polls < 1000);
    if (status[0]) setup_fail("BUSY stuck at 1");
  endtask

  task automatic issue(int operation, int target, int address, int slot);
    wait_not_busy();
    ahb_write(CMD, command_word(operation, target, address, slot));
  endtask

  task automatic stage(bit [31:0] words[8], int count);
    for (int i = 0; i < count; i++) ahb_write(STAGE0 + 12'(4 * i), words[i]);
  endtask

  task automatic write_node(int target, int address, bit [31:0] data);
    bit [31:0] words[8];
    words[0] = data;
    stage(words, 1);
    issue(OP_WRITE, target, address, 0);
  endtask

  task automatic write_raw_node(int target, int address, bit [38:0] stored);
    bit [31:0] words[8];
    words[0] = stored[31:0];
    words[1] = {25'd0, stored[38:32]};
    stage(words, 2);
    issue(OP_RAW, target, address, 0);
  endtask

  task automatic write_raw_rule(int leaf, int slot, bit [127:0] stored0, bit [127:0] stored1);
    bit [31:0] words[8];
    for (int i = 0; i < 4; i++) begin
      words[i] = stored0[32 * i +: 32];
      words[4 + i] = stored1[32 * i +: 32];
    end
    stage(words, 8);
    issue(OP_RAW, T_RULE, leaf, slot);
  endtask

  // Fetch the counters and the log of a read that has been issued
  task automatic fetch_counters(output errors_t seen);
    bit [31:0] word;
    wait_not_busy();
    ahb_read(READBACK0, word);
    seen.corrected = word[15:0];
    ahb_read(READBACK0 + 12'h4, word);
    seen.uncorrectable = word[15:0];
    ahb_read(READBACK0 + 12'h8, seen.log_word);
  endtask

  // Read the counters, STATUS.ERROR and irq after every command and key has passed
  task automatic read_errors(output errors_t seen);
    bit [31:0] status;
    issue(OP_READ, T_COUNTERS, 0, 0);
    fetch_counters(seen);
    repeat (4) @(negedge hclk);
    ahb_read(STATUS, status);
    seen.error = status[3];
    seen.irq = irq;
  endtask

  // Read one stored node or rule half and its verdict
  task automatic check_verdict(int target, int address, int slot, bit [3:0] verdicts, string note);
    bit [31:0] rbstat;
    issue(OP_READ, target, address, slot);
    wait_not_busy();
    ahb_read(RBSTAT, rbstat);
    if (rbstat[3:0] !== verdicts) setup_fail($sformatf("%s reads back with verdicts %b, expected %b", note, rbstat[3:0], verdicts));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Expected values
  // ---------------------------------------------------------------------------------------------

  // Rank at which each table is read, as for a command slot
  function automatic int access_rank(role_t role);
    case (role)
      L1_UNC: return 2;
      L2_UNC, L2_CORR: return 5;
      default: return 7;
    endcase
  endfunction

  function automatic bit [31:0] log_for(role_t role);
    case (role)
      L1_UNC: return {13'd0, 11'(L1_ERROR), 5'd0, 2'd1, 1'b1};
      L2_UNC: return {13'd0, 11'(L2_ERROR), 5'd0, 2'd2, 1'b1};
      LEAF_UNC: return {13'd0, 11'(LEAF_ERROR), 2'd0, 3'(LEAF_ERROR_SLOT), 2'd3, 1'b1};
      default: return '0;
    endcase
  endfunction

  // Keys ahead of a clear-error's slot whose errors are still counted after it, in the release under test
  // A key this many cycles ahead or fewer is counted and logged, and one more ahead is dropped. Release 1.1 registers
  // a first-level error one edge sooner after its read than 1.3, so its first-level boundaries lie one key nearer.
  function automatic int clear_keeps(role_t role);
    case (role)
      L1_UNC: return release_name == "1.1" ? 1 : 2;
      L2_UNC: return 5;
      default: return 7;
    endcase
  endfunction

  // Keys ahead of a counter read's slot from which its readback includes their errors, in the release under test
  function automatic int read_includes(role_t role);
    case (role)
      L1_UNC: return release_name == "1.1" ? 3 : 4;
      L2_UNC: return 7;
      default: return 9;
    endcase
  endfunction

  function automatic string describe_log(bit [31:0] word);
    if (word == 0) return "none";
    case (word[2:1])
      2'd1: return $sformatf("L1 %03h", word[18:8]);
      2'd2: return $sformatf("L2 %03h", word[18:8]);
      2'd3: return $sformatf("leaf %03h slot %0d", word[18:8], word[5:3]);
      default: return $sformatf("word %08h", word);
    endcase
  endfunction

  function automatic string describe(errors_t value, bit with_flag);
    string text = $sformatf("corr %0d unc %0d log %s", value.corrected, value.uncorrectable, describe_log(value.log_word));
    if (with_flag) text = {text, $sformatf(" error %0d irq %0d", value.error, value.irq)};
    return text;
  endfunction

  function automatic bit same(errors_t a, errors_t b, bit with_flag);
    if (a.corrected !== b.corrected || a.uncorrectable !== b.uncorrectable || a.log_word !== b.log_word) return 1'b0;
    return !with_flag || (a.error === b.error && a.irq === b.irq);
  endfunction

  task automatic report_case(string name, string expected, string got, bit passed);
    string verdict = passed ? "PASS" : "FAIL";
    string padded = name;
    while (padded.len() < 14) padded = {padded, " "};
    cases_run++;
    if (!passed) begin
      cases_failed++;
      failed_names = {failed_names, " ", name};
    end
    $display("case %s expected %s | got %s | %s", padded, expected, got, verdict);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------------------------

  // Zero the counts and the log with no key in flight, and check that they read zero
  task automatic start_case(string name);
    errors_t seen;
    issue(OP_CLEAR_ERROR, T_COUNTERS, 0, 0);
    read_errors(seen);
    if (seen.corrected !== 0 || seen.uncorrectable !== 0 || seen.log_word !== 0 || seen.error !== 0 || seen.irq !== 0)
      setup_fail($sformatf("%s: counters after clear-error read %s", name, describe(seen, 1'b1)));
  endtask

  // Keys with errors at stream positions, and the specification's log: the first access, oldest key first
  task automatic order_case(string name, role_t roles[$], int positions[$]);
    int stream[$];
    int first = 0;
    errors_t expected;
    errors_t seen;
    start_case(name);

    // Build the stream with the error keys among fillers
    repeat (4) stream.push_back(FILL);
    for (int i = 0; i < 12; i++) stream.push_back(FILL);
    foreach (roles[i]) stream[4 + positions[i]] = roles[i];
    repeat (4) stream.push_back(FILL);

    // Expect the earliest access, and at one cycle the oldest key
    foreach (roles[i]) begin
      int access = positions[i] + access_rank(roles[i]);
      int best = positions[first] + access_rank(roles[first]);
      if (access < best || (access == best && positions[i] < positions[first])) first = i;
    end
    expected.corrected = 0;
    expected.uncorrectable = 16'(roles.size());
    expected.log_word = log_for(roles[first]);
    expected.error = 1'b1;
    expected.irq = 1'b1;

    start_stream(stream);
    drain_keys();
    read_errors(seen);
    report_case(name, describe(expected, 1'b1), describe(seen, 1'b1), same(expected, seen, 1'b1));
  endtask

  // Stream a long run of keys with one gap, and have the command's slot take that gap
  // The command is written while the keys run, and the stream lasts long enough for the core to capture it before
  // the gap, so the gap is the first idle cycle that the command can take.
  localparam int LEAD = 64;
  localparam int GAP = LEAD + 12;
  localparam int TAIL = 16;
  localparam int CAPTURE_MARGIN = 30;

  task automatic command_stream(int operation, int roles_ahead[int]);
    int stream[$];
    for (int i = 0; i < GAP; i++) stream.push_back(roles_ahead.exists(GAP - i) ? roles_ahead[GAP - i] : FILL);
    stream.push_back(-1);
    repeat (TAIL) stream.push_back(FILL);
    start_stream(stream);

    // Issue the command while the keys run
    wait (stream_position >= 2);
    issue(operation, T_COUNTERS, 0, 0);
    if (stream_position > GAP - CAPTURE_MARGIN)
      setup_fail($sformatf("command written at key %0d, too close to the gap at %0d", stream_position, GAP));
    drain_keys();
  endtask

  // A clear-error with an error key some cycles ahead of its slot
  // Two corrected second-level markers, 5 and 6 keys ahead, pin the slot to the gap: only the first is counted.
  // A second-level case takes leaf markers, 7 and 8 keys ahead, instead.
  task automatic clear_case(string name, role_t role, int ahead);
    int roles_ahead[int];
    bit counted;
    errors_t expected;
    errors_t seen;
    start_case(name);

    roles_ahead[ahead] = role;
    if (role == L2_UNC) begin
      roles_ahead[7] = LEAF_CORR;
      roles_ahead[8] = LEAF_CORR;
    end else begin
      roles_ahead[5] = L2_CORR;
      roles_ahead[6] = L2_CORR;
    end
    command_stream(OP_CLEAR_ERROR, roles_ahead);

    counted = ahead <= clear_keeps(role);
    expected.corrected = 1;
    expected.uncorrectable = 16'(counted);
    expected.log_word = counted ? log_for(role) : 32'd0;
    expected.error = counted;
    expected.irq = counted;
    read_errors(seen);
    report_case(name, describe(expected, 1'b1), describe(seen, 1'b1), same(expected, seen, 1'b1));
  endtask

  // A read of the counters with an error key some cycles ahead of its slot, then a read after every key has passed
  // Corrected second-level markers 6 and 7 keys ahead pin the slot: the read includes only the second. A second-level
  // case takes leaf markers, 8 and 9 keys ahead.
  task automatic read_case(string name, role_t role, int ahead);
    int roles_ahead[int];
    bit included;
    errors_t expected_read;
    errors_t expected_final;
    errors_t seen_read;
    errors_t seen_final;
    start_case(name);

    roles_ahead[ahead] = role;
    if (role == L2_UNC) begin
      roles_ahead[8] = LEAF_CORR;
      roles_ahead[9] = LEAF_CORR;
    end else begin
      roles_ahead[6] = L2_CORR;
      roles_ahead[7] = L2_CORR;
    end
    command_stream(OP_READ, roles_ahead);
    fetch_counters(seen_read);
    read_errors(seen_final);

    included = ahead >= read_includes(role);
    expected_read.corrected = 1;
    expected_read.uncorrectable = 16'(included);
    expected_read.log_word = included ? log_for(role) : 32'd0;
    expected_final.corrected = 2;
    expected_final.uncorrectable = 1;
    expected_final.log_word = log_for(role);
    expected_final.error = 1'b1;
    expected_final.irq = 1'b1;
    report_case(name,
                {"read ", describe(expected_read, 1'b0), ", after ", describe(expected_final, 1'b1)},
                {"read ", describe(seen_read, 1'b0), ", after ", describe(seen_final, 1'b1)},
                same(expected_read, seen_read, 1'b0) && same(expected_final, seen_final, 1'b1));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Bring-up and tables
  // ---------------------------------------------------------------------------------------------

  task automatic bring_up();
    bit [31:0] status;
    bit [31:0] id;
    int polls = 0;

    // Hold both resets well past their minimum lengths
    repeat (40) @(negedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge hclk);
    hresetn <= 1'b1;

    // Wait for the core, then clear CMD_LOST
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (status[1] && polls < 100);
    ahb_write(STATUS, 32'h4);
    ahb_read(STATUS, status);
    if (status[3:0] !== 4'b0000) setup_fail($sformatf("STATUS %h after reset", status));
    ahb_read(ID, id);
    if (int'(id[7:0]) <= LEAF_ERROR_SLOT) setup_fail($sformatf("%0d rule slots, too few for slot %0d", id[7:0], LEAF_ERROR_SLOT));
    ahb_write(CTRL, 32'h1);
  endtask

  task automatic load_tables();
    bit [31:0] words[8];

    // Clear every macro and write the root cut: the key's low byte is the first-level index
    issue(OP_CLEAR, 0, 0, 0);
    words[0] = {15'd0, 1'b1, 4'd0, 4'd8, 1'b0, 7'd0};
    stage(words, 1);
    issue(OP_WRITE, T_ROOT, 0, 0);

    // Point each path at its second-level word with a cut of width zero
    write_node(T_FIRST, L1_TO_L2_ERROR, {9'd0, 11'(L2_ERROR), 4'd0, 7'd0, 1'b1});
    write_node(T_FIRST, L1_TO_LEAF_ERROR, {9'd0, 11'(L2_TO_LEAF_ERROR), 4'd0, 7'd0, 1'b1});
    write_node(T_FIRST, L1_TO_L2_CORRECTED, {9'd0, 11'(L2_CORRECTED), 4'd0, 7'd0, 1'b1});
    write_node(T_FIRST, L1_TO_LEAF_CORRECTED, {9'd0, 11'(L2_TO_LEAF_CORRECTED), 4'd0, 7'd0, 1'b1});
    write_node(T_SECOND, L2_TO_LEAF_ERROR, {23'd0, 8'(LEAF_ERROR), 1'b1});
    write_node(T_SECOND, L2_TO_LEAF_CORRECTED, {23'd0, 8'(LEAF_CORRECTED), 1'b1});

    // Plant the faulty words
    write_raw_node(T_FIRST, L1_ERROR, NODE_UNCORRECTABLE);
    write_raw_node(T_SECOND, L2_ERROR, NODE_UNCORRECTABLE);
    write_raw_node(T_SECOND, L2_CORRECTED, NODE_CORRECTED);
    write_raw_rule(LEAF_ERROR, LEAF_ERROR_SLOT, '0, HALF_UNCORRECTABLE);
    write_raw_rule(LEAF_CORRECTED, LEAF_CORRECTED_SLOT, HALF_CORRECTED, '0);

    // Read the planted words back with their verdicts
    check_verdict(T_FIRST, L1_ERROR, 0, 4'b0010, "first-level word");
    check_verdict(T_SECOND, L2_ERROR, 0, 4'b0010, "second-level word");
    check_verdict(T_SECOND, L2_CORRECTED, 0, 4'b0001, "corrected second-level word");
    check_verdict(T_RULE, LEAF_ERROR, LEAF_ERROR_SLOT, 4'b1000, "rule half 1");
    check_verdict(T_RULE, LEAF_CORRECTED, LEAF_CORRECTED_SLOT, 4'b0001, "corrected rule half 0");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("release=%s", release_name)) release_name = "";
    $display("error order test, release %s, core period %0.3f ns", release_name, period_ns);
    if (release_name != "1.1" && release_name != "1.3") begin
      $display("no boundary is stated for release '%s'; give +release=1.1 or +release=1.3", release_name);
      conclude(1'b0, "unknown release");
    end

    bring_up();
    load_tables();
    if (setup_failures > 0) conclude(1'b0, "bring-up");
    $display("tables loaded at %0.1f ns", $realtime);

    // Each table alone
    order_case("alone_l1", '{L1_UNC}, '{0});
    order_case("alone_l2", '{L2_UNC}, '{0});
    order_case("alone_leaf", '{LEAF_UNC}, '{0});

    // Accesses in the same cycle
    order_case("same_leaf_l2", '{LEAF_UNC, L2_UNC}, '{0, 2});
    order_case("same_leaf_l1", '{LEAF_UNC, L1_UNC}, '{0, 5});
    order_case("same_l2_l1", '{L2_UNC, L1_UNC}, '{0, 3});
    order_case("same_triple", '{LEAF_UNC, L2_UNC, L1_UNC}, '{0, 2, 5});

    // Accesses one cycle apart, named in the order of access
    order_case("apart_leaf_l2", '{LEAF_UNC, L2_UNC}, '{0, 3});
    order_case("apart_l2_leaf", '{LEAF_UNC, L2_UNC}, '{0, 1});
    order_case("apart_leaf_l1", '{LEAF_UNC, L1_UNC}, '{0, 6});
    order_case("apart_l1_leaf", '{LEAF_UNC, L1_UNC}, '{0, 4});
    order_case("apart_l2_l1", '{L2_UNC, L1_UNC}, '{0, 4});
    order_case("apart_l1_l2", '{L2_UNC, L1_UNC}, '{0, 2});

    // Clear-error with an error key ahead of its slot
    for (int ahead = 1; ahead <= 4; ahead++) clear_case($sformatf("clear_l1_k%0d", ahead), L1_UNC, ahead);
    clear_case("clear_l2_k5", L2_UNC, 5);
    clear_case("clear_l2_k6", L2_UNC, 6);
    clear_case("clear_leaf_k7", LEAF_UNC, 7);
    clear_case("clear_leaf_k8", LEAF_UNC, 8);

    // Counter read with an error key ahead of its slot
    for (int ahead = 2; ahead <= 4; ahead++) read_case($sformatf("read_l1_k%0d", ahead), L1_UNC, ahead);
    read_case("read_l2_k6", L2_UNC, 6);
    read_case("read_l2_k7", L2_UNC, 7);
    read_case("read_leaf_k8", LEAF_UNC, 8);
    read_case("read_leaf_k9", LEAF_UNC, 9);

    if (cases_failed > 0) failed_names = {":", failed_names};
    $display("summary: %0d cases, %0d passed, %0d failed%s at %0.1f ns", cases_run, cases_run - cases_failed, cases_failed,
             failed_names, $realtime);
    if (setup_failures > 0) conclude(1'b0, $sformatf("%0d setup checks", setup_failures));
    conclude(cases_failed == 0, $sformatf("%0d cases", cases_failed));
  end

endmodule
