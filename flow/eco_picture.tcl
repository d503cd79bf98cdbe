# Picture of the ECO region

set platform $::env(PLATFORM)
set release $::env(RELEASE)
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)
set patterns $::env(PICTURE_CELLS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [glob $release/lef/*.lef] {
    read_lef $macro
}
read_def $def_file

# Find the new cells and the box around them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            lappend cells $inst
            break
        }
    }
}
if {[llength $cells] == 0} {
    puts "picture: FAIL: no cell matches $patterns"
    exit 1
}
set xs {}
set ys {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]

# Frame the middle 96% of the new cells, so that a few far repair buffers do not zoom out the view
set low [expr {int([llength $xs] * 0.02)}]
set high [expr {[llength $xs] - 1 - $low}]
set margin [expr {5 * $dbu}]
set area [list [expr {double([lindex $xs $low] - $margin) / $dbu}] [expr {double([lindex $ys $low] - $margin) / $dbu}] \
    [expr {double([lindex $xs $high] + $margin) / $dbu}] [expr {double([lindex $ys $high] + $margin) / $dbu}]]

# Highlight the new cells over the placed and routed layout
foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
}
save_image -area $area -resolution 0.03 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $image
puts "picture: [llength $cells] new cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um -> $image"
