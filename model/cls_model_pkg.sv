// Hazel-CLS reference model

package cls_model_pkg;

  typedef struct {
    bit        miss;
    bit [63:0] bitmap;
  } result_t;

  typedef struct {
    int        rank;
    bit [1:0]  verdict;
    bit [31:0] log_word;
  } access_t;

  typedef struct {
    bit [31:0] word;
    bit [31:0] stage[8];
  } command_t;

  typedef struct {
    bit        valid;
    bit [31:0] word[8];
    bit [31:0] rbstat;
  } readback_t;

  localparam bit [1:0] CLEAN = 2'd0;
  localparam bit [1:0] CORRECTED = 2'd1;
  localparam bit [1:0] UNCORRECTABLE = 2'd2;

  localparam bit [31:0] ROOT_MASK = 32'h0001_0F7F;
  localparam bit [31:0] CMD_MASK = 32'h070F_FF77;

  // Hamming positions of the data bits
  int position[120];

  function automatic void init_positions();
    int p = 2;
    for (int j = 0; j < 120; j++) begin
      p++;
      while ((p & (p - 1)) == 0) p++;
      position[j] = p;
    end
  endfunction

  function automatic bit is_power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  // Check bits for 32 (7 check bits) or 120 (8 check bits) data bits
  function automatic bit [7:0] secded_check(bit [119:0] data, int width);
    int hamming = (width == 32) ? 6 : 7;
    bit [7:0] check = '0;
    bit parity = 1'b0;
    if (position[0] != 3) init_positions();
    for (int j = 0; j < width; j++) begin
      if (data[j]) begin
        parity ^= 1'b1;
        for (int i = 0; i < hamming; i++)
          if (position[j][i]) check[i] ^= 1'b1;
      end
    end
    for (int i = 0; i < hamming; i++) parity ^= check[i];
    check[hamming] = parity;
    return check;
  endfunction

  function automatic bit [38:0] encode_node(bit [31:0] data);
    bit [7:0] check = secded_check({88'd0, data}, 32);
    return {check[6:0], data};
  endfunction

  function automatic bit [127:0] encode_half(bit [119:0] data);
    return {secded_check(data, 120), data};
  endfunction

  // Decode a stored word, giving corrected data and verdict
  function automatic bit [1:0] secded_decode(bit [127:0] stored, int width, output bit [119:0] data);
    int hamming = (width == 32) ? 6 : 7;
    bit [7:0] recomputed;
    bit [7:0] stored_check;
    int syndrome = 0;
    bit parity;
    data = '0;
    for (int j = 0; j < width; j++) data[j] = stored[j];
    recomputed = secded_check(data, width);
    stored_check = stored[width +: 8];
    for (int i = 0; i < hamming; i++)
      if (stored_check[i] != recomputed[i]) syndrome |= (1 << i);
    parity = 1'b0;
    for (int j = 0; j <= width + hamming; j++) parity ^= stored[j];

    if (syndrome == 0 && !parity) return CLEAN;
    if (!parity) return UNCORRECTABLE;
    if (syndrome == 0 || is_power_of_two(syndrome)) return CORRECTED;
    for (int j = 0; j < width; j++) begin
      if (position[j] == syndrome) begin
        data[j] = ~data[j];
        return CORRECTED;
      end
    end
    return UNCORRECTABLE;
  endfunction

  function automatic int cut_index(bit [127:0] key, int offset, int width);
    bit [127:0] shifted = key >> offset;
    return int'(shifted & ((128'd1 << width) - 1));
  endfunction

  function automatic bit prefix_match(bit [31:0] address, bit [31:0] rule, bit [5:0] length);
    int bits = (length > 32) ? 32 : int'(length);
    if (bits == 0) return 1'b1;
    return (address >> (32 - bits)) == (rule >> (32 - bits));
  endfunction

  // Rule fields against the key
  function automatic bit rule_match(bit [127:0] key, bit [119:0] half0, bit [119:0] half1);
    bit [15:0] src_port = key[63:48];
    bit [15:0] dst_port = key[47:32];
    if (!half0[0]) return 1'b0;
    if (!prefix_match(key[127:96], half0[32:1], half0[38:33])) return 1'b0;
    if (!prefix_match(key[95:64], half0[70:39], half0[76:71])) return 1'b0;
    if (src_port < half0[92:77] || src_port > half0[108:93]) return 1'b0;
    if (!half0[117] && half0[116:109] != key[31:24]) return 1'b0;
    if (dst_port < half1[15:0] || dst_port > half1[31:16]) return 1'b0;
    if (!half1[44] && half1[43:32] != key[23:12]) return 1'b0;
    return 1'b1;
  endfunction

  // Counts, error log and sticky flag
  class cls_errors;
    bit [15:0] corrected;
    bit [15:0] uncorrectable;
    bit [31:0] log_word;
    bit        sticky;

    function void clear();
      corrected = 0;
      uncorrectable = 0;
      log_word = 0;
      sticky = 0;
    endfunction

    function void record(access_t access);
      if (access.verdict == UNCORRECTABLE) begin
        if (uncorrectable != 16'hFFFF) uncorrectable++;
        if (!log_word[0]) begin
          log_word = access.log_word;
          sticky = 1'b1;
        end
      end else if (access.verdict == CORRECTED) begin
        if (corrected != 16'hFFFF) corrected++;
      end
    endfunction
  endclass

  // Root cut and table contents
  class cls_tables;
    int         rule_slots;
    bit [31:0]  root;
    bit [38:0]  first[256];
    bit [38:0]  second[2048];
    bit [127:0] half0[2048];
    bit [127:0] half1[2048];

    function new(int slots);
      rule_slots = slots;
      root = 0;
      clear_macros();
    endfunction

    function void clear_macros();
      foreach (first[i]) first[i] = '0;
      foreach (second[i]) second[i] = '0;
      foreach (half0[i]) half0[i] = '0;
      foreach (half1[i]) half1[i] = '0;
    endfunction

    function cls_tables copy();
      cls_tables other = new(rule_slots);
      other.root = root;
      other.first = first;
      other.second = second;
      other.half0 = half0;
      other.half1 = half1;
      return other;
    endfunction

    // Look up one key, listing the table accesses that carry an error
    function result_t lookup(bit [127:0] key, ref access_t accesses[$]);
      result_t result;
      bit [119:0] data;
      bit [119:0] rule0;
      bit [119:0] rule1;
      bit [1:0] verdict;
      bit [1:0] verdict1;
      bit [1:0] leaf_verdict;
      int leaf_slot;
      int index;
      int address;
      int leaf;
      int width;
      access_t access;

      result.miss = 1'b1;
      result.bitmap = '0;
      accesses.delete();
      if (!root[16]) return result;

      width = (root[11:8] > 8) ? 8 : int'(root[11:8]);
      index = cut_index(key, int'(root[6:0]), width);
      verdict = secded_decode({89'd0, first[index]}, 32, data);
      if (verdict != CLEAN) begin
        access.rank = 2;
        access.verdict = verdict;
        access.log_word = {13'd0, 11'(index), 5'd0, 2'd1, 1'b1};
        accesses.push_back(access);
      end
      if (verdict == UNCORRECTABLE || !data[0]) return result;

      width = (data[11:8] > 11) ? 11 : int'(data[11:8]);
      address = (int'(data[22:12]) + cut_index(key, int'(data[7:1]), width)) % 2048;
      verdict = secded_decode({89'd0, second[address]}, 32, data);
      if (verdict != CLEAN) begin
        access.rank = 5;
        access.verdict = verdict;
        access.log_word = {13'd0, 11'(address), 5'd0, 2'd2, 1'b1};
        accesses.push_back(access);
      end
      if (verdict == UNCORRECTABLE || !data[0]) return result;

      leaf = int'(data[8:1]);
      leaf_verdict = CLEAN;
      leaf_slot = -1;
      for (int slot = 0; slot < rule_slots; slot++) begin
        verdict = secded_decode(half0[slot * 256 + leaf], 120, rule0);
        verdict1 = secded_decode(half1[slot * 256 + leaf], 120, rule1);
        if (verdict == UNCORRECTABLE || verdict1 == UNCORRECTABLE) begin
          leaf_verdict = UNCORRECTABLE;
          if (leaf_slot < 0) leaf_slot = slot;
          continue;
        end
        if ((verdict == CORRECTED || verdict1 == CORRECTED) && leaf_verdict == CLEAN)
          leaf_verdict = CORRECTED;
        if (rule_match(key, rule0, rule1)) begin
          result.miss = 1'b0;
          result.bitmap |= rule1[108:45];
        end
      end
      if (leaf_verdict != CLEAN) begin
        access.rank = 7;
        access.verdict = leaf_verdict;
        access.log_word = {13'd0, 11'(leaf), 2'd0, 3'(leaf_slot < 0 ? 0 : leaf_slot), 2'd3, 1'b1};
        accesses.push_back(access);
      end
      return result;
    endfunction

    // Stored word and verdict of a node or rule half
    function void read_word(int target, int address, int slot, ref readback_t readback);
      bit [119:0] data;
      case (target)
        0: readback.word[0] = root;
        1, 2: begin
          bit [38:0] stored = (target == 1) ? first[address % 256] : second[address];
          readback.word[0] = stored[31:0];
          readback.word[1] = {25'd0, stored[38:32]};
          readback.rbstat[1:0] = secded_decode({89'd0, stored}, 32, data);
        end
        3: begin
          bit [127:0] stored0 = half0[slot * 256 + address % 256];
          bit [127:0] stored1 = half1[slot * 256 + address % 256];
          for (int i = 0; i < 4; i++) begin
            readback.word[i] = stored0[32 * i +: 32];
            readback.word[4 + i] = stored1[32 * i +: 32];
          end
          readback.rbstat[1:0] = secded_decode(stored0, 120, data);
          readback.rbstat[3:2] = secded_decode(stored1, 120, data);
        end
        default: ;
      endcase
    endfunction
  endclass

  // Command semantics, applied at the command slot
  function automatic readback_t execute(cls_tables tables, cls_errors errors, command_t command);
    readback_t readback;
    int operation = int'(command.word[2:0]);
    int target = int'(command.word[6:4]);
    int address = int'(command.word[18:8]);
    int slot = int'(command.word[26:24]);
    bit raw = (operation == 4);
    bit [119:0] data0 = {command.stage[3][23:0], command.stage[2], command.stage[1], command.stage[0]};
    bit [119:0] data1 = {command.stage[7][23:0], command.stage[6], command.stage[5], command.stage[4]};
    bit [127:0] raw0 = {command.stage[3], command.stage[2], command.stage[1], command.stage[0]};
    bit [127:0] raw1 = {command.stage[7], command.stage[6], command.stage[5], command.stage[4]};
    bit [38:0] node = raw ? {command.stage[1][6:0], command.stage[0]} : encode_node(command.stage[0]);

    readback.valid = 1'b0;
    readback.rbstat = '0;
    foreach (readback.word[i]) readback.word[i] = '0;

    case (operation)
      0, 4: begin
        case (target)
          0: tables.root = command.stage[0] & ROOT_MASK;
          1: tables.first[address % 256] = node;
          2: tables.second[address] = node;
          3: if (slot < tables.rule_slots) begin
            tables.half0[slot * 256 + address % 256] = raw ? raw0 : encode_half(data0);
            tables.half1[slot * 256 + address % 256] = raw ? raw1 : encode_half(data1);
          end
          default: ;
        endcase
      end
      1: begin
        if (target <= 4 && !(target == 3 && slot >= tables.rule_slots)) begin
          readback.valid = 1'b1;
          if (target == 4) begin
            readback.word[0] = {16'd0, errors.corrected};
            readback.word[1] = {16'd0, errors.uncorrectable};
            readback.word[2] = errors.log_word;
          end else begin
            tables.read_word(target, address, slot, readback);
          end
        end
      end
      2: tables.clear_macros();
      3: errors.clear();
      default: ;
    endcase
    return readback;
  endfunction

  // Command word from its fields
  function automatic bit [31:0] command_word(int operation, int target, int address, int slot);
    return {5'd0, 3'(slot), 5'd0, 11'(address), 1'b0, 3'(target), 1'b0, 3'(operation)};
  endfunction

  // Rule halves from fields
  function automatic bit [119:0] rule_half0(bit valid, bit [31:0] source, bit [5:0] source_length,
                                            bit [31:0] destination, bit [5:0] destination_length,
                                            bit [15:0] source_low, bit [15:0] source_high,
                                            bit [7:0] protocol, bit protocol_any, bit [1:0] spare);
    return {spare, protocol_any, protocol, source_high, source_low, destination_length, destination,
            source_length, source, valid};
  endfunction

  function automatic bit [119:0] rule_half1(bit [15:0] destination_low, bit [15:0] destination_high,
                                            bit [11:0] vlan, bit vlan_any, bit [63:0] bitmap,
                                            bit [10:0] spare);
    return {spare, bitmap, vlan_any, vlan, destination_high, destination_low};
  endfunction

  function automatic bit [31:0] first_node(bit cut, int offset, int width, int base, bit [8:0] spare);
    return {spare, 11'(base), 4'(width), 7'(offset), cut};
  endfunction

  function automatic bit [31:0] second_node(bit leaf_valid, int leaf, bit [22:0] spare);
    return {spare, 8'(leaf), leaf_valid};
  endfunction

endpackage
