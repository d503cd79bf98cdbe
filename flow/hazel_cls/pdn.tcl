# Hazel-CLS power grid

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
load_stage 1_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core mesh with its block pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Join the layers
# The stacks from M5 to M8 and from M8 to M9 take a wider cut pitch than the default arrays, which break the
# kit's via spacing rules on V6, V7 and V8. The stack to M8 also keeps few rows of cuts, because its M6 pad
# under a full-width M8 strap would exceed the M6 width limit of 0.64 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_stack -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_top

# Reach the macros' M4 supply pins from the M5 straps that cross them
if {$macro_halo_channel eq ""} {
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid macros -layers {M4 M5}
} else {
    # The halo is narrower on the pin side, which faces east at R180 and west at MX
    define_pdn_grid -name macros_east -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
        -orient R180 -halo [list $macro_halo $macro_halo $macro_halo_channel $macro_halo]
    add_pdn_connect -grid macros_east -layers {M4 M5}
    define_pdn_grid -name macros_west -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
        -orient MX -halo [list $macro_halo_channel $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid macros_west -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
report_stage 2_pdn
