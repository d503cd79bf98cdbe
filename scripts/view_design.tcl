# Kit, memory release, netlist and parasitics of a view session

# Read the kit at one corner, the memory release, the view netlist and its parasitics
# The caller defines fail. The kit's Liberty notes and the black boxes of fill and tap cells, which have no timing,
# are silenced.
proc read_view_design {name corner lib_dir release design netlist parasitics} {
    suppress_msg 1212 198
    foreach vt {L R SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set pattern $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*
            set found [glob -nocomplain $pattern]
            if {[llength $found] != 1} {
                fail "expected one Liberty file for $pattern, found [llength $found]"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach lib [lsort [glob -nocomplain $release/lib/*.lib]] {
        read_liberty $lib
    }

    # Read the netlist and its parasitics
    read_verilog $netlist
    link_design $design
    sta::redirect_string_begin
    set read_failed [catch {read_spef $parasitics} message]
    set read_text [sta::redirect_string_end]
    if {$read_failed} {
        fail "$parasitics reads with an error: $message"
    }
    set complaints [lsearch -all -inline -regexp [split $read_text \n] {(?i)warning|error}]
    if {[llength $complaints] > 0} {
        fail "$parasitics reads with [llength $complaints] warning(s), first: [lindex $complaints 0]"
    }
    puts "$name: read $netlist and $parasitics"
}
