# Hazel-CLS release 1.2 settings

# Scan
set scan_restitch 1

# Clock tree
# Each macro's clock may arrive as early as its drivers' mean clock, while the setup slack at its inputs
# stays above the same 30 ps reserve as the recovery below.
set macro_clock_balance 1
set macro_clock_reserve 30

# Placement
# Timing-driven placement keeps the buffers and sizes of its own repair passes, which took about 10% of the
# cell area in release 1.1 ahead of any setup repair. Placement now only weights nets, and repair_design and
# repair_timing add what the placed design needs.
set place_timing_options {-keep_resize_below_overflow 0}

# Free at placement the small masters that release 1.1's routed layout already holds, placed there by the
# clock-tree and routing repairs and clean in its sign-off DRC. The other xp and x1p masters stay barred,
# because no routed layout of this block has shown them.
set freed_masters {HB1xp67 HB2xp67 HB3xp67 HB4xp67 INVxp33 INVxp67 XNOR2xp5 XOR2xp5 NOR2xp33 NOR2xp67
    NAND2xp5 NAND2xp33 NAND2x1p5 NOR2x1p5 OAI22xp33 OAI22xp5 AOI21xp33 AOI21xp5 OAI21xp5 OAI21xp33}
set dont_use_cells {DFFHQx4* DFFLQx4*}
foreach vt $vt_list {
    set handle [open $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    foreach line [split [read $handle] \n] {
        if {[regexp {^MACRO\s+((\S+)_ASAP7_75t_\S+)} $line -> master base]
                && [regexp {x1p|xp} $base] && $base ni $freed_masters} {
            lappend dont_use_cells $master
        }
    }
    close $handle
}

# Keep each flop at the drive that synthesis gave it, in every stage
# Without the kept timing-driven buffers, repair drove heavy flop outputs by sizing the flops up (1,012 at
# SDFHx2 after placement, against 449 with them). A larger flop takes more clock and internal power on
# every edge, where a buffer behind it switches only with its data.
lappend dont_use_cells SDFHx2_* SDFHx3_* SDFHx4_*
set repair_dont_use $dont_use_cells

# Routing and repair of the routed design
# Recovery raises thresholds (SLVT to LVT, then LVT to RVT), flops first, on every cell with setup slack over
# the reserve, and lowers them again where a path falls under it. It leaves 30 ps of setup slack in this timer:
# the 20 ps reserve at sign-off, and 10 ps for the largest amount by which this timer read release 1.1 better
# than sign-off at endpoints within 150 ps of the worst.
set eco_start 5_recover
set power_recovery 1
set recovery_setup_reserve 30
set recovery_headroom 0
