// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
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
      .scan_en(1'b1),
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
    if (errors != 0) begin
      $display("scan_shift: FAIL: %0d of %0d chains shift wrongly", errors, CHAINS);
      $fatal(1, "scan shift failed");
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
