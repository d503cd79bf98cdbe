# Hazel-CLS metal-only change on spare cells

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
set start [setting METAL_TRIAL_START $pnr_dir/start.odb]

# Invert RBSTAT bit 0 as the fabric reads it, with a spare inverter between readback_status[0] and the read data select
set status_register {u_ahb_slave.readback_status[0]}
set new_net_name metal_trial_rbstat0_n

# Open the routed start
read_platform
read_db $start
read_constraints
set_wire_values
set block [ord::get_db_block]
file mkdir $pnr_dir/reports
puts "trial: start $start"

# Record every cell with its master, place and orientation, fill included
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set start_places [cell_places]
puts "trial: [dict size $start_places] cells in the start"

# Start the incremental route before any edit
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Find the status register and the select pins that its output feeds
set register ""
foreach inst [$block getInsts] {
    set name [string map {\\[ [ \\] ]} [regsub {\$.*$} [$inst getName] {}]]
    if {$name eq $status_register && [string match SDFH* [[$inst getMaster] getName]]} {
        set register $inst
    }
}
if {$register eq ""} {
    error "trial: no register $status_register"
}
set status_net [[$register findITerm QN] getNet]
set select_pins {}
foreach iterm [$status_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend select_pins $iterm
    }
}
if {[llength $select_pins] == 0} {
    error "trial: [$status_net getName] feeds no select"
}
foreach iterm $select_pins {
    puts "trial: [$status_net getName] feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take the free spare inverter nearest the register
lassign [$register getLocation] rx ry
set spare ""
foreach inst [$block getInsts] {
    if {![string match spare_*_inv* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![string match spare_*_low [$input getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$spare eq "" || $distance < [lindex $spare 0]} {
        set spare [list $distance $inst $input]
    }
}
if {$spare eq ""} {
    error "trial: no free spare inverter"
}
lassign $spare distance inverter tie_net
puts [format "trial: %s is %.1f um from %s" [$inverter getName] [expr {$distance / 1000.0}] [$register getName]]

# Reconnect the spare
# The spare and its tie net are held against repair, and the database refuses to reconnect a held cell, so
# both are released for the change and held again after it.
$inverter setDoNotTouch 0
$tie_net setDoNotTouch 0
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $status_net
set new_net [odb::dbNet_create $block $new_net_name]
$new_net setSigType SIGNAL
[$inverter findITerm Y] connect $new_net
foreach iterm $select_pins {
    $iterm disconnect
    $iterm connect $new_net
}
$inverter setDoNotTouch 1
$tie_net setDoNotTouch 1

# Take the wires off the touched nets and route them again
foreach net [list $status_net $tie_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "trial: nets [$status_net getName], [$tie_net getName] and $new_net_name routed again"
global_route -end_incremental
detailed_route -output_drc $pnr_dir/reports/metal_trial.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 0

# Stop if any cell was added, removed, moved, resized or turned
set final_places [cell_places]
set changed {}
dict for {name place} $final_places {
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
        lappend changed $name
    }
}
dict for {name place} $start_places {
    if {![dict exists $final_places $name]} {
        lappend changed $name
    }
}
if {[llength $changed] > 0} {
    error "trial: [llength $changed] cells changed, such as [lrange $changed 0 4]"
}
puts "trial: [dict size $final_places] cells, each with its start master, place and orientation"

# Save the changed layout
extract_for_timing final
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_sdc $pnr_dir/final.sdc
report_stage final
report_checks -path_delay max -through [get_pins [$inverter getName]/Y] -format full_clock_expanded \
    > $pnr_dir/reports/metal_trial.setup.rpt
report_checks -path_delay min -through [get_pins [$inverter getName]/Y] -format full_clock_expanded \
    > $pnr_dir/reports/metal_trial.hold.rpt

# Merge the GDS
set ::env(MERGE_DEF) [file normalize $pnr_dir/final.def]
set ::env(MERGE_GDS) [file normalize $pnr_dir/final.gds]
set ::env(PLATFORM) [file normalize $platform]
set ::env(RELEASE) [file normalize $release]
exec [setting PYTHON_EXE python3] flow/merge_gds.py >@ stdout 2>@ stderr
