// Withdrawn shape in a netlist
module withdrawn_shape (input clk, input [10:0] addr, output [38:0] data);
    fakeram7_2048x39 bank (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(39'd0), .rd_out(data));
endmodule
