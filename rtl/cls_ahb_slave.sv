// AHB-Lite register slave

module cls_ahb_slave #(
  parameter int RULE_SLOTS = 4
) (
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // Core crossing
  input  logic         cmd_ack,
  input  logic         rd_done,
  input  logic [255:0] rd_data,
  input  logic [3:0]   rd_stat,
  input  logic         core_in_reset,
  input  logic         err_flag,
  output logic         cmd_req,
  output logic [287:0] cmd_payload,
  output logic         fab_in_reset
);

  localparam logic [9:0] WORD_CMD = 10'h008;
  localparam logic [9:0] WORD_STATUS = 10'h009;
  localparam logic [9:0] WORD_CTRL = 10'h00a;
  localparam logic [9:0] WORD_RBSTAT = 10'h018;
  localparam logic [9:0] WORD_ID = 10'h01f;
  localparam logic [6:0] GROUP_STAGE = 7'h00;
  localparam logic [6:0] GROUP_READBACK = 7'h02;
  localparam logic [2:0] OP_READ = 3'd1;

  // Show the reset state to the core
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      fab_in_reset <= 1'b1;
    end else begin
      fab_in_reset <= 1'b0;
    end
  end

  // Synchronize the core signals
  logic ack_seen;
  logic read_done_seen;
  logic core_reset_seen;
  logic error_seen;

  cls_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(hclk),
    .d(cmd_ack),
    .q(ack_seen)
  );

  cls_sync #(
    .WIDTH(1)
  ) u_read_done_sync (
    .clk(hclk),
    .d(rd_done),
    .q(read_done_seen)
  );

  cls_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(hclk),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  cls_sync #(
    .WIDTH(1)
  ) u_error_sync (
    .clk(hclk),
    .d(err_flag),
    .q(error_seen)
  );

  // Detect the core entering reset
  // The previous value has no reset and follows the synchronizer in every cycle. A power-on with both resets then
  // finds it already high, and only a core reset alone sets CMD_LOST.
  logic core_reset_previous;
  logic core_reset_rise;

  always_ff @(posedge hclk) begin
    core_reset_previous <= core_reset_seen;
  end

  assign core_reset_rise = core_reset_seen & ~core_reset_previous;

  // Declare the data-phase state
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_word;
  logic       error_first;
  logic       error_second;
  logic       command_accept;
  logic       read_pending;
  logic       cmd_lost;
  logic       busy;

  // Check the address phase
  logic take;
  logic size_error;
  logic command_error;
  logic transfer_error;

  assign take = hsel & htrans[1] & hready;
  assign size_error = hsize != 3'd2;
  assign busy = (cmd_req ^ ack_seen) | read_pending | command_accept;
  assign command_error = hwrite & (haddr[11:2] == WORD_CMD) & (busy | core_reset_seen | cmd_lost);
  assign transfer_error = size_error | command_error;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= take & ~transfer_error;
      error_first <= take & transfer_error;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      data_write <= 1'b0;
      data_word <= '0;
    end else if (take) begin
      data_write <= hwrite;
      data_word <= haddr[11:2];
    end
  end

  // Answer ERROR in two cycles
  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // Decode the write
  logic       write_enable;
  logic [7:0] stage_write;
  logic       status_write;
  logic       ctrl_write;

  assign write_enable = data_valid & data_write;
  assign command_accept = write_enable & (data_word == WORD_CMD);
  assign status_write = write_enable & (data_word == WORD_STATUS);
  assign ctrl_write = write_enable & (data_word == WORD_CTRL);

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      stage_write[word] = write_enable & (data_word[9:3] == GROUP_STAGE) & (data_word[2:0] == 3'(word));
    end
  end

  // Write the staging words
  logic [7:0][31:0] stage;

  for (genvar word = 0; word < 8; word++) begin : g_stage
    logic stage_clock;

    cls_clock_gate u_stage_gate (
      .clk(hclk),
      .enable(stage_write[word] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clock)
    );

    logic [31:0] stage_word;

    always_ff @(posedge stage_clock) begin
      if (!rst_n) begin
        stage_word <= '0;
      end else begin
        stage_word <= hwdata;
      end
    end

    assign stage[word] = stage_word;
  end

  // Copy the payload
  // The payload has no reset, because the core can capture it at any time after the request toggles.
  logic payload_clock;

  cls_clock_gate u_payload_gate (
    .clk(hclk),
    .enable(command_accept),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    cmd_payload <= {hwdata, stage};
  end

  // Toggle the request
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      cmd_req <= 1'b0;
    end else if (core_reset_seen) begin
      cmd_req <= 1'b0;
    end else if (command_accept) begin
      cmd_req <= ~cmd_req;
    end
  end

  // Follow the read-done toggle
  logic read_done_previous;
  logic readback_copy;

  assign readback_copy = read_pending & (read_done_seen ^ read_done_previous) & ~core_reset_seen;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      read_done_previous <= 1'b0;
    end else begin
      read_done_previous <= read_done_seen;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (core_reset_seen) begin
      read_pending <= 1'b0;
    end else if (command_accept & (hwdata[2:0] == OP_READ)) begin
      read_pending <= 1'b1;
    end else if (readback_copy) begin
      read_pending <= 1'b0;
    end
  end

  // Copy the readback
  logic             readback_clock;
  logic [7:0][31:0] readback;
  logic [3:0]       readback_status;

  cls_clock_gate u_readback_gate (
    .clk(hclk),
    .enable(readback_copy | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    if (!rst_n) begin
      readback <= '0;
      readback_status <= '0;
    end else begin
      readback <= rd_data;
      readback_status <= rd_stat;
    end
  end

  // Flag a lost command
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      cmd_lost <= 1'b0;
    end else if (core_reset_rise) begin
      cmd_lost <= 1'b1;
    end else if (status_write & hwdata[2]) begin
      cmd_lost <= 1'b0;
    end
  end

  // Raise the interrupt
  logic irq_enable;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (ctrl_write) begin
      irq_enable <= hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & error_seen;
    end
  end

  // Select the read data
  always_comb begin
    hrdata = '0;
    if (data_word[9:3] == GROUP_STAGE) begin
      hrdata = stage[data_word[2:0]];
    end else if (data_word[9:3] == GROUP_READBACK) begin
      hrdata = readback[data_word[2:0]];
    end else begin
      case (data_word)
        WORD_CMD: hrdata = cmd_payload[287:256];
        WORD_STATUS: hrdata = {28'd0, error_seen, cmd_lost, core_reset_seen, busy};
        WORD_CTRL: hrdata = {31'd0, irq_enable};
        WORD_RBSTAT: hrdata = {28'd0, readback_status};
        WORD_ID: hrdata = {24'd0, 8'(RULE_SLOTS)};
        default: hrdata = '0;
      endcase
    end
  end

endmodule
