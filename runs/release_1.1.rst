Release 1.1, main-7, rel-1.1 and main-8
=======================================

Release 1.1 is commit ``dfbe916``. It was cloned afresh into an empty build folder, and every run below was made on
that one build at 8 threads.

main-7: make signoff-1.1
------------------------

``make signoff-1.1`` rebuilt the memory release, 1.0's synthesis and layout, the patched RTL and its synthesis, the
1.1 bench and the ECO layout, ran the sign-off command on ``signoff/hazel_cls_1.1.toml`` and then the own checks on the
ECO layout, in 22 minutes. The start layout is byte for byte 1.0's of run main-6, and the ECO's DEF is byte for byte
the one of run eco-rec. The command ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 118 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  bench        15 of 15 items passed, 617 s
    PASS  rtl          7 of 7 items passed, 695 s
    PASS  equiv        6 of 6 items passed, 776 s
    PASS  mutants      2 of 2 items passed, 919 s
    PASS  drc          3 of 3 items passed, 938 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 216 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels

The lock item reads ``0 of 19 locked files are missing or changed``: the limits and release 1.0's RTL. The own checks
printed::

    withdrawn: PASS, no reference to the 2048x39 shape
    scan_shift: scan_en changed 144 times, 0 outside its window
    scan_shift: PASS: 16 chains shift their patterns
    xprop: PASS: control outputs known in 135 core and 67 fabric cycles
    report-targets: PASS: final
    report-clocks: PASS: final

The withdrawn-shape search covered the release, the patched RTL, its synthesized netlist and the ECO's netlists, DEF
files and GDS. The X-propagation check ran on the synthesized netlist and on the ECO's final netlist.

rel-1.1: the release bars
-------------------------

``signoff run signoff/hazel_cls_1.1.toml --release -j 8 --out build/signoff/release_1.1`` on the same build ended::

    PASS  frozen       7 of 7 items passed, 133 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  faults       6 of 6 items passed, 222 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookup_mpps=900 bench_latency_cycles=11 synth_cells=21539 die_area_um2=55566 core_area_um2=52303 cell_area_um2=5083 wire_length_um=7.4244e+05 power_mw=73.578 period_ns=1 setup_slack_ns=0.076935 hold_slack_ns=0.012067 timed_endpoints=32238 exceptions=10 excepted_endpoints=2176 max_delays_ns=1
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels

Its ``report.json`` reads verdict ``PASS`` with ``release`` true, and nothing was left unrun. No pending list exists.

Views
-----

``make views VIEWS_RUN=rel-1.0`` wrote 1.0's views first (6 minutes), because the 1.1 pin order is compared with them.
``make views-1.1 VIEWS_RUN=rel-1.1`` then wrote and checked the 1.1 views in ``build/eco/views`` (14 minutes)::

    check_views: pass: pin_order.txt equals build/views/pin_order.txt (0 lines differ)
    check_views: PASS: every file present, abstract, clock pins, pin order and layout agree with the netlist
    views_manifest: PASS: 31 views and 4 layout files in build/eco/views/manifest.txt
    compare_view_slack: PASS: 12 slacks within 2.0 ps of sign-off
    compare_view_liberty: FAIL: 65 of 4140 arcs differ by more than 2.0 ps or are on one side only, 0 kinds without an arc

The largest differences of the Liberty comparison, as the view's value less the fresh timer's:

====== ============ ================ =============== ================
Corner Setup        Hold             Output maximum  Output minimum
====== ============ ================ =============== ================
SS     +8.6 ps      +6.2 ps          -2.6 ps         -15.2 ps
TT     +6.1 ps      +4.1 ps          -2.5 ps         -10.4 ps
FF     +4.8 ps      +2.9 ps          -2.5 ps         -9.0 ps
====== ============ ================ =============== ================

Positive setup, hold and maximum figures and negative minimum figures lie on the safe side. The six arcs on the unsafe
side are the maximum delay of ``res_tag[10]`` on both edges at each corner, 2.3 to 2.6 ps early, as in 1.0's views.
The hold requirements of ``hsel``, ``htrans[1]`` and ``hready`` read up to 6.2 ps high at SS in 1.1, where 1.0's agreed
within 0.5 ps. These inputs now also feed the ECO's port readers. The check stays failing, and the release notes list
it as open. The manifest's head reads ``commit dfbe9166238f53b56af974891f752034c37d2500 clean`` and ``run rel-1.1``.

main-8: release 1.0 from the same checkout
------------------------------------------

``make signoff`` on the same checkout and build signed off release 1.0 again, as the 1.1 change must leave it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 149 s
    PASS  bench        12 of 12 items passed, 434 s
    PASS  faults       4 of 4 items passed, 95 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    withdrawn: PASS, no reference to the 2048x39 shape
    scan_shift: PASS: 16 chains shift their patterns
    xprop: PASS: control outputs known in 135 core and 67 fabric cycles
    report-targets: PASS: 1_floorplan final
    report-clocks: PASS: 1_floorplan final

The run took 18 minutes, and its figures equal 1.0's record.

Not run or not checked
----------------------

``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is compared) and ``levels`` (the block is
flat) are not applicable in every run. DRC ran on 116 of the die's 580 windows, and the memories are black boxes in
DRC and LVS. The frozen check judges neither the fill that the ECO removed nor the start clock buffers that gained
sinks (run record "Functional ECO of release 1.1").
