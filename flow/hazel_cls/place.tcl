# Hazel-CLS placement

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
source flow/hazel_cls/scan.tcl
load_stage 2_pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once for wire length, then stitch the chains by location
global_placement -density $place_density -skip_io
scan_stitch_chains

# Put a buffer at every data port
buffer_ports -inputs -outputs
global_connect

# Keep the port buffers
# Timing repair can remove a port's buffer and drive logic straight from the pin. Fixing the
# signal port nets keeps every buffer in place, and repair can still size it. The supply nets stay
# free, because the fill cells are connected to them after routing.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk hclk}} {
        [$bterm getNet] setDoNotTouch 1
    }
}

# Put the key and result port registers beside their pins
# Wire-length placement pulls the result registers towards the lanes that feed them and the key
# registers towards the root cut, up to 100 um from their pins. Each register is set in the bottom rows
# under its own pin and held there while placement runs again, so that the logic is placed around it.
set port_registers {}
if {$port_register_rows > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_step [expr {round($row_height * $dbu)}]
    set site_step [expr {round($site_width * $dbu)}]
    set places {}
    foreach port [get_ports {key_* res_*}] {
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach pin $ends {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && $inst ni $port_registers} {
                lappend port_registers $inst
                lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
            }
        }
    }
    set row_ends [lrepeat $port_register_rows [$core xMin]]
    foreach entry [lsort -integer -index 0 $places] {
        lassign $entry pin_x inst
        set width [[$inst getMaster] getWidth]
        set x [expr {max([$core xMin], $pin_x - $width / 2)}]
        set row 0
        for {set index 0} {$index < $port_register_rows} {incr index} {
            if {[lindex $row_ends $index] <= $x} {
                set row $index
                break
            }
            if {[lindex $row_ends $index] < [lindex $row_ends $row]} {
                set row $index
            }
        }
        set x [expr {max($x, [lindex $row_ends $row])}]
        set x [expr {[$core xMin] + ($x - [$core xMin] + $site_step - 1) / $site_step * $site_step}]
        lset row_ends $row [expr {$x + $width}]
        $inst setLocation $x [expr {[$core yMin] + $row * $row_step}]
        $inst setPlacementStatus FIRM
    }
    puts "place: [llength $port_registers] key and result port registers set under their pins in $port_register_rows rows"
}

# Place again for timing with the chains in
global_placement -timing_driven -density $place_density -skip_initial_place {*}$place_timing_options
foreach inst $port_registers {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Bar the named thresholds from the repairs of this stage
if {[llength $place_barred_thresholds] > 0} {
    set barred {}
    foreach vt $place_barred_thresholds {
        lappend barred *_ASAP7_75t_$vt
    }
    set_dont_use $barred
}

# Buffer long and heavy nets, scan_en included
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

set scan_enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "place: scan_en drives $scan_enable_loads pins"

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
