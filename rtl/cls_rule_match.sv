// Rule compare

module cls_rule_match (
  input  logic [117:1] half0,
  input  logic [44:0]  half1,
  input  logic [31:0]  src_ip,
  input  logic [31:0]  dst_ip,
  input  logic [15:0]  src_port,
  input  logic [15:0]  dst_port,
  input  logic [7:0]   proto,
  input  logic [11:0]  vlan,
  output logic         match
);

  logic [31:0] src_addr;
  logic [5:0]  src_length;
  logic [31:0] dst_addr;
  logic [5:0]  dst_length;
  logic [15:0] src_port_low;
  logic [15:0] src_port_high;
  logic [7:0]  proto_value;
  logic        proto_any;
  logic [15:0] dst_port_low;
  logic [15:0] dst_port_high;
  logic [11:0] vlan_value;
  logic        vlan_any;
  logic [31:0] src_mask;
  logic [31:0] dst_mask;
  logic        src_hit;
  logic        dst_hit;
  logic        src_port_hit;
  logic        dst_port_hit;
  logic        proto_hit;
  logic        vlan_hit;

  // Unpack the rule
  assign src_addr = half0[32:1];
  assign src_length = half0[38:33];
  assign dst_addr = half0[70:39];
  assign dst_length = half0[76:71];
  assign src_port_low = half0[92:77];
  assign src_port_high = half0[108:93];
  assign proto_value = half0[116:109];
  assign proto_any = half0[117];
  assign dst_port_low = half1[15:0];
  assign dst_port_high = half1[31:16];
  assign vlan_value = half1[43:32];
  assign vlan_any = half1[44];

  // Build prefix masks from the top, so that lengths above 32 keep every bit
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_mask
    assign src_mask[bit_index] = src_length > 6'(31 - bit_index);
    assign dst_mask[bit_index] = dst_length > 6'(31 - bit_index);
  end

  // Compare every field
  assign src_hit = ((src_addr ^ src_ip) & src_mask) == '0;
  assign dst_hit = ((dst_addr ^ dst_ip) & dst_mask) == '0;
  assign src_port_hit = (src_port >= src_port_low) & (src_port <= src_port_high);
  assign dst_port_hit = (dst_port >= dst_port_low) & (dst_port <= dst_port_high);
  assign proto_hit = proto_any | (proto == proto_value);
  assign vlan_hit = vlan_any | (vlan == vlan_value);

  assign match = src_hit & dst_hit & src_port_hit & dst_port_hit & proto_hit & vlan_hit;

endmodule
