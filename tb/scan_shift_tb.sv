// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam real SCAN_EN_EARLIEST_NS = 0.5;
  localparam real SCAN_EN_LATEST_NS = 5.0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire hreadyout, hresp, irq, res_miss, res_valid;
  wire [31:0] hrdata;
  wire [63:0] res_bitmap;
  wire [15:0] res_tag;

  hazel_cls dut (
      .core_clk(core_clk),
      .core_rst_n(1'b1),
      .hclk(hclk),
      .hresetn(1'b1),
      .hready(1'b1),
      .hsel(1'b0),
      .hwrite(1'b0),
      .haddr(12'd0),
      .hsize(3'd0),
      .htrans(2'd0),
      .hwdata(32'd0),
      .key_valid(1'b0),
      .key_data(128'd0),
      .key_tag(16'd0),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .hreadyout(hreadyout),
      .hresp(hresp),
      .irq(irq),
      .res_miss(res_miss),
      .res_valid(res_valid),
      .hrdata(hrdata),
      .res_bitmap(res_bitmap),
      .res_tag(res_tag)
  );

  // Run both clocks in phase at the shift period
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  // Pulse scan_en low inside its window every 16 cycles
  // The pulse ends before the clocks fall, so no flop captures and no clock gate opens on it. With
  // +scan_en_outside_window it starts 0.2 ns after the edge, which the window check must reject.
  real pulse_start_ns;
  initial begin
    pulse_start_ns = $test$plusargs("scan_en_outside_window") ? 0.2 : 1.0;
    forever begin
      repeat (16) @(posedge core_clk);
      #(pulse_start_ns) scan_en = 1'b0;
      #(3.0) scan_en = 1'b1;
    end
  end

  // Check every scan_en change against its window
  realtime core_rise_ns;
  realtime fabric_rise_ns;
  int window_errors;
  int scan_en_changes;
  always @(posedge core_clk) core_rise_ns = $realtime;
  always @(posedge hclk) fabric_rise_ns = $realtime;
  always @(scan_en) begin
    scan_en_changes++;
    if ($realtime - core_rise_ns < SCAN_EN_EARLIEST_NS || $realtime - core_rise_ns > SCAN_EN_LATEST_NS ||
        $realtime - fabric_rise_ns < SCAN_EN_EARLIEST_NS || $realtime - fabric_rise_ns > SCAN_EN_LATEST_NS) begin
      window_errors++;
      if (window_errors <= 3)
        $display("scan_shift: scan_en changed %0.2f ns after the core_clk edge and %0.2f ns after the hclk edge, outside %0.1f to %0.1f ns",
                 $realtime - core_rise_ns, $realtime - fabric_rise_ns, SCAN_EN_EARLIEST_NS, SCAN_EN_LATEST_NS);
    end
  end

  int length[CHAINS];
  bit inverted[CHAINS];
  int longest;
  int cycles;
  bit pattern[CHAINS][$];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int errors;

  // Give each chain its own known sequence from a 16-bit LFSR
  function automatic bit [15:0] lfsr_step(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    bit [15:0] state[CHAINS];
    int value;
    bit expected;

    // Read the chain lengths and inversions
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value)) begin
        $display("scan_shift: FAIL: no +chain%0d_length or +chain%0d_inverted", chain, chain);
        $fatal(1, "missing plusarg");
      end
      if (length[chain] < 1) $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      inverted[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 16'hace1 ^ (16'h1111 * (chain + 1));
      $display("scan_shift: chain %0d is %0d flops, %s", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting");
    end

    // Shift long enough to fill each chain twice over
    cycles = 2 * longest + 32;
    $display("scan_shift: shifting %0d cycles at %0.1f ns with scan_en high", cycles, PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Check the outputs shortly before the rising edge
      @(negedge core_clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle-length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
          end
        end
      end

      // Apply the next bit of each chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
        pattern[chain].push_back(state[chain][0]);
        state[chain] = lfsr_step(state[chain]);
      end
      if (cycle % 200 == 0) $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Summarize each chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) errors++;
    end
    $display("scan_shift: scan_en changed %0d times, %0d outside its window", scan_en_changes, window_errors);
    if (errors != 0) begin
      $display("scan_shift: FAIL: %0d of %0d chains shift wrongly", errors, CHAINS);
      $fatal(1, "scan shift failed");
    end
    if (window_errors != 0 || scan_en_changes == 0) begin
      $display("scan_shift: FAIL: scan_en left its window %0d times in %0d changes", window_errors, scan_en_changes);
      $fatal(1, "scan_en window");
    end
    $display("scan_shift: PASS: %0d chains shift their patterns", CHAINS);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD_NS * 2000 * 1000);
    $display("scan_shift: FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
