// Reset X-propagation testbench
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam int CORE_RESET_EDGES = 16;
  localparam int FABRIC_RESET_EDGES = 8;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic key_valid = 1'b0;
  logic [127:0] key_data = '0;
  logic [15:0] key_tag = '0;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic hready = 1'b1;
  logic [11:0] haddr = '0;
  logic [2:0] hsize = 3'd2;
  logic [1:0] htrans = 2'b00;
  logic [31:0] hwdata = '0;

  wire hreadyout, hresp, irq, res_miss, res_valid;
  wire [31:0] hrdata;
  wire [63:0] res_bitmap;
  wire [15:0] res_tag;
  wire [15:0] scan_out;

  hazel_cls dut (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .hclk(hclk),
      .hresetn(hresetn),
      .hready(hready),
      .hsel(hsel),
      .hwrite(hwrite),
      .haddr(haddr),
      .hsize(hsize),
      .htrans(htrans),
      .hwdata(hwdata),
      .key_valid(key_valid),
      .key_data(key_data),
      .key_tag(key_tag),
      .scan_en(1'b0),
      .scan_in(16'd0),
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

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2) hclk = ~hclk;

  bit [11:0] addresses[4] = '{12'h000, 12'h004, 12'h008, 12'h00c};
  bit checking = 1'b0;
  int core_checks, fabric_checks, core_errors, fabric_errors, results;

  // Check the core outputs just before each rising edge
  always @(negedge core_clk) begin
    if (checking) begin
      #(CORE_PERIOD_NS / 4);
      core_checks++;
      if (res_valid === 1'b1) results++;
      if ($isunknown({res_valid, res_miss})) report_core("res_valid or res_miss is unknown");
      else if (!res_valid && res_tag !== '0) report_core("res_tag is not zero while res_valid is low");
      else if (!res_valid && res_bitmap !== '0) report_core("res_bitmap is not zero while res_valid is low");
    end
  end

  // Check the fabric outputs just before each rising edge
  always @(negedge hclk) begin
    if (checking) begin
      #(FABRIC_PERIOD_NS / 4);
      fabric_checks++;
      if ($isunknown({hreadyout, hresp, irq})) begin
        fabric_errors++;
        if (fabric_errors <= 5)
          $display("xprop: %0.1f ns: hreadyout %b, hresp %b, irq %b", $realtime, hreadyout, hresp, irq);
      end
    end
  end

  function automatic void report_core(string text);
    core_errors++;
    if (core_errors <= 5)
      $display("xprop: %0.1f ns: %s (res_valid %b, res_miss %b, res_tag %h)", $realtime, text, res_valid,
               res_miss, res_tag);
  endfunction

  // Run one AHB-Lite read of a register
  task automatic fabric_read(bit [11:0] address);
    @(posedge hclk);
    #(FABRIC_PERIOD_NS / 4);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(posedge hclk);
    #(FABRIC_PERIOD_NS / 4);
    hsel = 1'b0;
    htrans = 2'b00;
    do @(posedge hclk); while (hreadyout !== 1'b1);
  endtask

  initial begin
    // Hold both resets for their minimum lengths
    $display("xprop: core reset for %0d edges, fabric reset for %0d edges", CORE_RESET_EDGES,
             FABRIC_RESET_EDGES);
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        #(CORE_PERIOD_NS / 4) core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_EDGES) @(posedge hclk);
        #(FABRIC_PERIOD_NS / 4) hresetn = 1'b1;
      end
    join

    // Let the reset synchronizers settle before judging outputs
    repeat (8) @(posedge hclk);
    checking = 1'b1;
    $display("xprop: resets released, checking outputs from %0.1f ns", $realtime);

    // Idle on both interfaces
    repeat (64) @(posedge core_clk);
    $display("xprop: idle done, %0d core and %0d fabric checks", core_checks, fabric_checks);

    // Read a few registers over AHB
    foreach (addresses[index]) fabric_read(addresses[index]);
    $display("xprop: %0d register reads done", $size(addresses));

    // Present keys to the tables, which hold unknown words
    for (int count = 0; count < 16; count++) begin
      @(posedge core_clk);
      #(CORE_PERIOD_NS / 4);
      key_valid = 1'b1;
      key_data = {4{32'h9e3779b9 * (count + 1)}};
      key_tag = 16'(count + 1);
    end
    @(posedge core_clk);
    #(CORE_PERIOD_NS / 4);
    key_valid = 1'b0;
    repeat (32) @(posedge core_clk);
    $display("xprop: 16 keys done, %0d results seen", results);

    checking = 1'b0;
    if (core_errors != 0 || fabric_errors != 0 || core_checks == 0 || fabric_checks == 0) begin
      $display("xprop: FAIL: %0d core and %0d fabric cycles with an unknown or nonzero output", core_errors,
               fabric_errors);
      $fatal(1, "unknown control output");
    end
    $display("xprop: PASS: control outputs known in %0d core and %0d fabric cycles", core_checks,
             fabric_checks);
    $finish;
  end


  // Stop a hung run
  initial begin
    #100us;
    $display("xprop: FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
