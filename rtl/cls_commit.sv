// Table command commit

module cls_commit #(
  parameter int RULE_SLOTS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Fabric crossing
  input  logic                      cmd_req,
  input  logic [287:0]              cmd_payload,
  input  logic                      fab_in_reset,
  output logic                      cmd_ack,
  output logic                      rd_done,
  output logic [255:0]              rd_data,
  output logic [3:0]                rd_stat,
  output logic                      core_in_reset,
  output logic                      err_flag,

  // Command slots
  input  logic                      key_idle,
  output logic                      slot_start,
  output logic [9:2]                slot_q,

  // Table writes and reads
  output logic                      root_we,
  output logic [16:0]               root_wdata,
  output logic                      l1_cmd_en,
  output logic                      l1_cmd_we,
  output logic [7:0]                l1_cmd_addr,
  output logic [38:0]               l1_cmd_wdata,
  output logic                      l2_cmd_en,
  output logic                      l2_cmd_we,
  output logic                      l2_cmd_all,
  output logic [10:0]               l2_cmd_addr,
  output logic [38:0]               l2_cmd_wdata,
  output logic                      leaf_cmd_en,
  output logic                      leaf_cmd_we,
  output logic [RULE_SLOTS-1:0]     leaf_cmd_lanes,
  output logic [7:0]                leaf_cmd_addr,
  output logic [255:0]              leaf_cmd_wdata,

  // Readback sources
  input  logic [16:0]               root_cut,
  input  logic [38:0]               l1_raw,
  input  logic [1:0]                l1_verdict,
  input  logic [38:0]               l2_raw,
  input  logic [1:0]                l2_verdict,
  input  logic [RULE_SLOTS*256-1:0] leaf_raw,
  input  logic [RULE_SLOTS*4-1:0]   leaf_verdict,

  // Lookup error events
  input  logic                      err_l1_corr,
  input  logic                      err_l1_unc,
  input  logic [7:0]                err_l1_addr,
  input  logic                      err_l2_corr,
  input  logic                      err_l2_unc,
  input  logic [10:0]               err_l2_addr,
  input  logic                      err_leaf_corr,
  input  logic                      err_leaf_unc,
  input  logic [2:0]                err_leaf_slot,
  input  logic [7:0]                err_leaf_addr
);

  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_CLEAR = 3'd2;
  localparam logic [2:0] OP_CLEAR_ERROR = 3'd3;
  localparam logic [2:0] OP_WRITE_RAW = 3'd4;

  localparam logic [2:0] TARGET_ROOT = 3'd0;
  localparam logic [2:0] TARGET_L1 = 3'd1;
  localparam logic [2:0] TARGET_L2 = 3'd2;
  localparam logic [2:0] TARGET_RULE = 3'd3;
  localparam logic [2:0] TARGET_COUNTERS = 3'd4;

  // Show the reset state to the fabric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Synchronize request and fabric reset state
  logic request_synced;
  logic fabric_reset_seen;

  cls_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(cmd_req),
    .q(request_synced)
  );

  cls_sync #(
    .WIDTH(1)
  ) u_fabric_reset_sync (
    .clk(clk),
    .d(fab_in_reset),
    .q(fabric_reset_seen)
  );

  // Decide when to capture
  // The request must differ from the acknowledge in two consecutive cycles. Entering a fabric reset moves the
  // request and the reset state at one hclk edge, and their synchronizers can resolve a cycle apart.
  logic request_differs;
  logic request_differs_q;
  logic command_valid;
  logic capture;

  assign request_differs = request_synced ^ cmd_ack;
  assign capture = request_differs & request_differs_q & ~command_valid & ~fabric_reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_differs_q <= 1'b0;
    end else begin
      request_differs_q <= request_differs;
    end
  end

  // Toggle the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
    end else if (fabric_reset_seen) begin
      cmd_ack <= 1'b0;
    end else if (capture) begin
      cmd_ack <= ~cmd_ack;
    end
  end

  // Hold the command
  logic         command_clock;
  logic [287:0] command_q;

  cls_clock_gate u_command_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_q <= cmd_payload;
  end

  // Decode the command
  logic [2:0]  command_op;
  logic [2:0]  command_target;
  logic [10:0] command_address;
  logic [2:0]  command_slot;
  logic [31:0] stage0;
  logic [31:0] stage1;
  logic        is_write;
  logic        is_raw;
  logic        is_read;
  logic        is_clear;
  logic        is_clear_error;
  logic        slot_in_range;
  logic        rule_access;

  assign command_op = command_q[258:256];
  assign command_target = command_q[262:260];
  assign command_address = command_q[274:264];
  assign command_slot = command_q[282:280];
  assign stage0 = command_q[31:0];
  assign stage1 = command_q[63:32];

  assign is_raw = command_op == OP_WRITE_RAW;
  assign is_write = (command_op == OP_WRITE) | is_raw;
  assign is_read = command_op == OP_READ;
  assign is_clear = command_op == OP_CLEAR;
  assign is_clear_error = command_op == OP_CLEAR_ERROR;
  assign slot_in_range = 32'(command_slot) < RULE_SLOTS;
  assign rule_access = (command_target == TARGET_RULE) & slot_in_range;

  // Select the rank that frees the command register
  logic finish_at_rank2;
  logic finish_at_rank4;
  logic finish_at_rank6;
  logic finish_at_rank8;
  logic finish_at_start;

  assign finish_at_rank2 = is_read & (command_target == TARGET_L1);
  assign finish_at_rank4 = is_write & (command_target == TARGET_L2);
  assign finish_at_rank6 = (is_write & rule_access) | (is_read & (command_target == TARGET_L2)) | is_clear;
  assign finish_at_rank8 = is_read & rule_access;
  assign finish_at_start = ~(finish_at_rank2 | finish_at_rank4 | finish_at_rank6 | finish_at_rank8);

  // Encode the write data
  logic [6:0]   node_check;
  logic [7:0]   half0_check;
  logic [7:0]   half1_check;
  logic [38:0]  node_code;
  logic [127:0] half0_code;
  logic [127:0] half1_code;

  cls_secded_enc #(
    .DATA_BITS(32)
  ) u_node_enc (
    .data(stage0),
    .check(node_check)
  );

  cls_secded_enc #(
    .DATA_BITS(120)
  ) u_half0_enc (
    .data(command_q[119:0]),
    .check(half0_check)
  );

  cls_secded_enc #(
    .DATA_BITS(120)
  ) u_half1_enc (
    .data(command_q[247:128]),
    .check(half1_check)
  );

  always_comb begin
    if (is_clear) begin
      node_code = '0;
      half0_code = '0;
      half1_code = '0;
    end else if (is_raw) begin
      node_code = {stage1[6:0], stage0};
      half0_code = command_q[127:0];
      half1_code = command_q[255:128];
    end else begin
      node_code = {node_check, stage0};
      half0_code = {half0_check, command_q[119:0]};
      half1_code = {half1_check, command_q[247:128]};
    end
  end

  // Track the command
  logic command_ready;
  logic slots_issued;
  logic encode;
  logic final_start;
  logic finish;
  logic clear_last;
  logic [8:2] final_q;

  assign encode = command_valid & ~command_ready;
  assign slot_start = command_ready & ~slots_issued & key_idle;
  assign final_start = slot_start & (~is_clear | clear_last);
  assign finish = (finish_at_start & final_start)
                | (slots_issued & finish_at_rank2 & final_q[2])
                | (slots_issued & finish_at_rank4 & final_q[4])
                | (slots_issued & finish_at_rank6 & final_q[6])
                | (slots_issued & finish_at_rank8 & final_q[8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (capture) begin
      command_valid <= 1'b1;
    end else if (finish) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ready <= 1'b0;
    end else if (finish) begin
      command_ready <= 1'b0;
    end else if (encode) begin
      command_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_issued <= 1'b0;
    end else if (finish) begin
      slots_issued <= 1'b0;
    end else if (final_start) begin
      slots_issued <= 1'b1;
    end
  end

  // Shift the slot markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else begin
      slot_q <= {slot_q[8:2], slot_start};
    end
  end

  // Mark the final slot of the command
  // Clear the markers when the command finishes, so that a slot of the previous command still in the pipeline
  // cannot finish the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_q <= '0;
    end else if (finish) begin
      final_q <= '0;
    end else begin
      final_q <= {final_q[7:2], final_start};
    end
  end

  // Register the encoded write data
  logic encode_clock;

  cls_clock_gate u_encode_gate (
    .clk(clk),
    .enable(encode),
    .test_enable(scan_en),
    .gated_clk(encode_clock)
  );

  always_ff @(posedge encode_clock) begin
    l1_cmd_wdata <= node_code;
    leaf_cmd_wdata <= {half1_code, half0_code};
  end

  assign l2_cmd_wdata = l1_cmd_wdata;
  assign root_wdata = command_q[16:0];

  // Register the access flags
  logic root_write_q;
  logic l1_access_q;
  logic l2_access_q;
  logic leaf_access_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_write_q <= 1'b0;
      l1_access_q <= 1'b0;
      l1_cmd_we <= 1'b0;
      l2_access_q <= 1'b0;
      l2_cmd_we <= 1'b0;
      l2_cmd_all <= 1'b0;
      leaf_access_q <= 1'b0;
      leaf_cmd_we <= 1'b0;
      leaf_cmd_lanes <= '0;
    end else if (encode) begin
      root_write_q <= is_write & (command_target == TARGET_ROOT);
      l1_access_q <= ((is_write | is_read) & (command_target == TARGET_L1)) | is_clear;
      l1_cmd_we <= (is_write & (command_target == TARGET_L1)) | is_clear;
      l2_access_q <= ((is_write | is_read) & (command_target == TARGET_L2)) | is_clear;
      l2_cmd_we <= (is_write & (command_target == TARGET_L2)) | is_clear;
      l2_cmd_all <= is_clear;
      leaf_access_q <= ((is_write | is_read) & rule_access) | is_clear;
      leaf_cmd_we <= (is_write & rule_access) | is_clear;
      for (int lane = 0; lane < RULE_SLOTS; lane++) begin
        // Read every lane, so that no lane register loads from a disabled macro
        leaf_cmd_lanes[lane] <= is_clear | (is_read & rule_access) | (is_write & rule_access & (32'(command_slot) == lane));
      end
    end
  end

  // Drive the enables with the slot
  // The second-level and leaf enables travel with the slot. A command that finishes early can leave its slot in
  // the pipeline while the next command is encoded, and that slot must not pick up the new flags.
  logic [4:2] l2_enable_pipe;
  logic [6:2] leaf_enable_pipe;

  assign root_we = slot_start & root_write_q;
  assign l1_cmd_en = slot_start & l1_access_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_enable_pipe <= '0;
      leaf_enable_pipe <= '0;
    end else begin
      l2_enable_pipe <= {l2_enable_pipe[3:2], slot_start & l2_access_q};
      leaf_enable_pipe <= {leaf_enable_pipe[5:2], slot_start & leaf_access_q};
    end
  end

  assign l2_cmd_en = l2_enable_pipe[4];
  assign leaf_cmd_en = leaf_enable_pipe[6];

  // Drive the table addresses
  // A clear advances the first-level address at every slot, and its slots can follow in consecutive cycles.
  // The address is therefore carried with the slot to ranks 4 and 6.
  logic [7:0] clear_address_rank2;
  logic [7:0] clear_address_rank3;
  logic [7:0] clear_address_rank5;

  assign clear_last = l1_cmd_addr == 8'hff;

  always_ff @(posedge clk) begin
    if (encode) begin
      l1_cmd_addr <= is_clear ? 8'h00 : command_address[7:0];
    end else if (slot_start & is_clear) begin
      l1_cmd_addr <= l1_cmd_addr + 8'h01;
    end
  end

  always_ff @(posedge clk) begin
    clear_address_rank2 <= l1_cmd_addr;
    clear_address_rank3 <= clear_address_rank2;
    clear_address_rank5 <= l2_cmd_addr[7:0];
  end

  always_ff @(posedge clk) begin
    if (encode) begin
      l2_cmd_addr <= command_address;
    end else if (command_valid & is_clear) begin
      l2_cmd_addr <= {3'b000, clear_address_rank3};
    end
  end

  always_ff @(posedge clk) begin
    if (encode) begin
      leaf_cmd_addr <= command_address[7:0];
    end else if (command_valid & is_clear) begin
      leaf_cmd_addr <= clear_address_rank5;
    end
  end

  // Register the error events
  logic        l1_corr_q;
  logic        l1_unc_q;
  logic [7:0]  l1_addr_q;
  logic        l2_corr_q;
  logic        l2_unc_q;
  logic [10:0] l2_addr_q;
  logic        leaf_corr_q;
  logic        leaf_unc_q;
  logic [2:0]  leaf_slot_q;
  logic [7:0]  leaf_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_corr_q <= 1'b0;
      l1_unc_q <= 1'b0;
      l2_corr_q <= 1'b0;
      l2_unc_q <= 1'b0;
      leaf_corr_q <= 1'b0;
      leaf_unc_q <= 1'b0;
    end else begin
      l1_corr_q <= err_l1_corr;
      l1_unc_q <= err_l1_unc;
      l2_corr_q <= err_l2_corr;
      l2_unc_q <= err_l2_unc;
      leaf_corr_q <= err_leaf_corr;
      leaf_unc_q <= err_leaf_unc;
    end
  end

  always_ff @(posedge clk) begin
    l1_addr_q <= err_l1_addr;
    l2_addr_q <= err_l2_addr;
    leaf_slot_q <= err_leaf_slot;
    leaf_addr_q <= err_leaf_addr;
  end

  // Count errors
  logic        clear_errors;
  logic [1:0]  corrected_increment;
  logic [1:0]  uncorrectable_increment;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  assign clear_errors = final_start & is_clear_error;
  assign corrected_increment = 2'(l1_corr_q) + 2'(l2_corr_q) + 2'(leaf_corr_q);
  assign uncorrectable_increment = 2'(l1_unc_q) + 2'(l2_unc_q) + 2'(leaf_unc_q);
  assign corrected_sum = {1'b0, corrected_count} + 17'(corrected_increment);
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + 17'(uncorrectable_increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else if (clear_errors) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
    end
  end

  // Log the first uncorrectable error, oldest key first
  logic        log_valid;
  logic [1:0]  log_table;
  logic [2:0]  log_slot;
  logic [10:0] log_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_table <= 2'd0;
      log_slot <= 3'd0;
      log_address <= 11'd0;
    end else if (clear_errors) begin
      log_valid <= 1'b0;
      log_table <= 2'd0;
      log_slot <= 3'd0;
      log_address <= 11'd0;
    end else if (!log_valid) begin
      if (leaf_unc_q) begin
        log_valid <= 1'b1;
        log_table <= 2'd3;
        log_slot <= leaf_slot_q;
        log_address <= {3'b000, leaf_addr_q};
      end else if (l2_unc_q) begin
        log_valid <= 1'b1;
        log_table <= 2'd2;
        log_slot <= 3'd0;
        log_address <= l2_addr_q;
      end else if (l1_unc_q) begin
        log_valid <= 1'b1;
        log_table <= 2'd1;
        log_slot <= 3'd0;
        log_address <= {3'b000, l1_addr_q};
      end
    end
  end

  assign err_flag = log_valid;

  // Select the readback
  logic         readback_load;
  logic [255:0] lane_raw;
  logic [3:0]   lane_verdict;
  logic [255:0] readback_data;
  logic [3:0]   readback_status;

  assign readback_load = finish & is_read;

  always_comb begin
    lane_raw = '0;
    lane_verdict = '0;
    for (int lane = 0; lane < RULE_SLOTS; lane++) begin
      if (32'(command_slot) == lane) begin
        lane_raw = leaf_raw[lane*256 +: 256];
        lane_verdict = leaf_verdict[lane*4 +: 4];
      end
    end
  end

  always_comb begin
    readback_data = '0;
    readback_status = '0;
    case (command_target)
      TARGET_ROOT: begin
        readback_data[6:0] = root_cut[6:0];
        readback_data[11:8] = root_cut[11:8];
        readback_data[16] = root_cut[16];
      end
      TARGET_L1: begin
        readback_data[38:0] = l1_raw;
        readback_status[1:0] = l1_verdict;
      end
      TARGET_L2: begin
        readback_data[38:0] = l2_raw;
        readback_status[1:0] = l2_verdict;
      end
      TARGET_RULE: begin
        if (slot_in_range) begin
          readback_data = lane_raw;
          readback_status = lane_verdict;
        end
      end
      TARGET_COUNTERS: begin
        readback_data[15:0] = corrected_count;
        readback_data[47:32] = uncorrectable_count;
        readback_data[64] = log_valid;
        readback_data[66:65] = log_table;
        readback_data[69:67] = log_slot;
        readback_data[82:72] = log_address;
      end
      default: begin
        readback_data = '0;
      end
    endcase
  end

  // Hold the readback
  logic readback_clock;

  cls_clock_gate u_readback_gate (
    .clk(clk),
    .enable(readback_load),
    .test_enable(scan_en),
    .gated_clk(readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    rd_data <= readback_data;
    rd_stat <= readback_status;
  end

  // Toggle read-done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_done <= 1'b0;
    end else if (fabric_reset_seen) begin
      rd_done <= 1'b0;
    end else if (readback_load) begin
      rd_done <= ~rd_done;
    end
  end

endmodule
