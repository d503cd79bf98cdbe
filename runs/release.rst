Release 1.0, main-6 and rel-1.0
===============================

Release 1.0 is commit ``26d4711``. It was cloned afresh into an empty build folder, and three runs were made on that
one build at 8 threads.

main-6: make signoff
--------------------

``make signoff`` rebuilt the memory release, synthesis and the whole layout to GDS, ran the sign-off command and then
the own checks, in 15 minutes. The routed DEF is byte for byte the one of run main-5. The command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 165 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  drc          3 of 3 items passed, 724 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 78 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the own checks printed::

    withdrawn: PASS, no reference to the 2048x39 shape
    scan_shift: scan_en changed 108 times, 0 outside its window
    scan_shift: PASS: 16 chains shift their patterns
    xprop: PASS: control outputs known in 135 core and 67 fabric cycles
    report_targets: PASS: 1_floorplan
    report_targets: PASS: final
    report-clocks: PASS: 1_floorplan final

rel-1.0: the release bars
-------------------------

``signoff run signoff/hazel_cls.toml --release --out build/signoff/release -j 8`` on the same build ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 107 s
    PASS  drc          3 of 3 items passed, 681 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 62 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookup_mpps=900 bench_latency_cycles=11 synth_cells=21219 die_area_um2=55566 core_area_um2=52303 cell_area_um2=4897.9 wire_length_um=7.3138e+05 power_mw=72.357 period_ns=1 setup_slack_ns=0.075566 hold_slack_ns=0.012067 timed_endpoints=31040 exceptions=10 excepted_endpoints=2168 max_delays_ns=1
    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ``report.json`` reads verdict ``PASS`` with ``release`` true, and nothing was left unrun. No pending list exists.

Views
-----

``make views VIEWS_RUN=rel-1.0`` wrote and checked the hand-off views in 4 minutes::

    check_views: PASS: every file present, abstract, pin order and layout agree with the netlist
    check_view_timing: PASS: func at SS setup 0.0770 ns hold 0.0310 ns
    check_view_timing: PASS: shift at SS setup 0.5794 ns hold 0.0310 ns
    views_manifest: PASS: 25 views and 4 layout files in build/views/manifest.txt

and ``make views-slack`` held them to the release run's report::

    func   SS     setup      0.0770     0.0756     1.48
    func   FF     hold       0.0121     0.0121     0.00
    compare_view_slack: PASS: 12 slacks within 2.0 ps of sign-off

The manifest's head reads ``commit 26d47119547e7eeda829959981c602d392f50a26 clean`` and ``run rel-1.0``.

Not run or not checked
----------------------

The items that the command marks not applicable are the same in both runs: ``frozen`` (no ECO), ``antenna`` (the kit
has no antenna rules), ``rebuilt`` (no committed view is compared) and ``levels`` (the block is flat). DRC ran on 116
of the die's 580 windows, and the memories are black boxes in DRC and LVS.
