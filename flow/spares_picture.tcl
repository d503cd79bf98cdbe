# Picture of the spare cells

set platform $::env(PLATFORM)
set release $::env(RELEASE)
set def_file $::env(PICTURE_DEF)
set prefix $::env(PICTURE_PREFIX)
set patterns $::env(PICTURE_CELLS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [glob $release/lef/*.lef] {
    read_lef $macro
}
read_def $def_file

# Find the spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend cells $inst
            break
        }
    }
}
if {[llength $cells] == 0} {
    puts "picture: FAIL: no cell matches $patterns"
    exit 1
}

# Draw the whole core with the macros and the spares alone
foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -resolution 0.1 \
    ${prefix}_core.png

# Draw the first group close up, with its neighbours and wires
set box [[lindex $cells 0] getBBox]
set x [expr {double([$box xMin]) / $dbu}]
set y [expr {double([$box yMin]) / $dbu}]
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area [list [expr {$x - 4}] [expr {$y - 3}] [expr {$x + 6}] [expr {$y + 4}]] -resolution 0.005 ${prefix}_group.png
puts "picture: [llength $cells] spare cells -> ${prefix}_core.png ${prefix}_group.png"
