# Core reset paths in the layout timer

source flow/hazel_cls/setup.tcl

set database [setting RESET_DB $pnr_dir/final.odb]
set spef [setting RESET_SPEF $pnr_dir/final.spef]
set signoff_sdc [setting RESET_SDC ""]
set out [setting RESET_OUT ""]

proc say {text} {
    puts "reset_paths: $text"
}

proc fail {text} {
    say "FAIL: $text"
    exit 1
}

if {$out eq ""} {
    fail "RESET_OUT is not set (usage: RESET_OUT=file \[RESET_SPEF=spef\] \[RESET_SDC=sign-off effective.sdc\] PNR_DIR=dir SCRIPT)"
}
foreach file [list $database $spef] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
if {$signoff_sdc ne "" && ![file exists $signoff_sdc]} {
    fail "no $signoff_sdc"
}

# Read the kit at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [glob $release/lef/*.lef] {
    read_lef $macro
}
define_corners slow
foreach vt $vt_list {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty -corner slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
    }
}
foreach lib [glob $release/lib/*.lib] {
    read_liberty -corner slow $lib
}

# Open the layout and its constraints
# Sign-off writes its effective constraints in ns without set_units.
set ::clock_tree_built 1
read_db $database
if {$signoff_sdc eq ""} {
    source flow/lib.tcl
    read_constraints
    set constraints $flow_sdc
} else {
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $signoff_sdc
    set_cmd_units -time ps -capacitance fF -resistance kohm
    set constraints $signoff_sdc
}
read_spef -corner slow $spef
say "loaded $database with $spef, constraints $constraints"

# Group the registers that core_rst_n reaches by rank
set port [get_ports core_rst_n]
set reached [get_fanout -from $port -endpoints_only -flat]
say "[llength $reached] endpoints behind core_rst_n"
set handle [open $out w]
puts $handle "database $database spef $spef constraints $constraints"
close $handle
foreach {rank pattern} {3 *_rank3* 6 *_rank6* 8 *_rank8* 10 *_rank10* 11 u_result.*} {
    set ends {}
    foreach pin $reached {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend ends $pin
        }
    }
    if {[llength $ends] == 0} {
        fail "no endpoint of rank $rank behind core_rst_n"
    }

    # Report the worst path into the rank
    set handle [open $out a]
    puts $handle "\nrank $rank: [llength $ends] endpoints"
    close $handle
    report_checks -from $port -to $ends -path_delay max -format full_clock_expanded \
        -fields {input_pins slew cap fanout} -digits 2 >> $out
    say "rank $rank: [llength $ends] endpoints reported"
}
say "wrote $out"
say PASS
