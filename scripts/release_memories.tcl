#!/usr/bin/env tclsh
# Memory release from the installed kit

# Usage: release_memories.tcl KIT_PLATFORM_DIR OUT_DIR
lassign $argv platform out
set shapes {fakeram_256x64 fakeram_256x128}

proc slurp {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc spit {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Start from an empty release
file delete -force $out
file mkdir $out/lef $out/lib $out/verilog

foreach shape $shapes {
    puts "release: $shape"

    # Copy the abstract and the typical timing view
    set lef [slurp $platform/lef/$shape.lef]
    set lib [slurp $platform/lib/NLDM/$shape.lib]
    if {![regexp "MACRO $shape\\M" $lef] || ![regexp "library\\s*\\(\\s*$shape\\s*\\)" $lib]} {
        puts stderr "release: $shape is not defined in the kit's views"
        exit 1
    }
    spit $out/lef/$shape.lef $lef
    spit $out/lib/$shape.lib $lib

    # Read the shape from the abstract
    regexp {PIN addr_in\[(\d+)\]} [lindex [regexp -all -inline {PIN addr_in\[\d+\]} $lef] end] -> top_address
    regexp {PIN wd_in\[(\d+)\]} [lindex [regexp -all -inline {PIN wd_in\[\d+\]} $lef] end] -> top_bit
    set address_bits [expr {$top_address + 1}]
    set bits [expr {$top_bit + 1}]
    set words [expr {1 << $address_bits}]

    # Write the behavioural model
    spit $out/verilog/$shape.v [string map [list @NAME@ $shape @BITS@ $bits @WORDS@ $words @ABITS@ $address_bits] {// @NAME@ behavioural model
// A write replaces the word, and a read returns the word as it was before the edge.
module @NAME@ (
    output reg [@BITS@-1:0] rd_out,
    input [@ABITS@-1:0] addr_in,
    input we_in,
    input [@BITS@-1:0] wd_in,
    input clk,
    input ce_in
);

    reg [@BITS@-1:0] mem [0:@WORDS@-1];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
        else begin
            rd_out <= {@BITS@{1'bx}};
        end
    end

endmodule
}]
}

puts "release: written to $out"
