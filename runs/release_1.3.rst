Sign-off of release 1.3 from a clean checkout
=============================================

Release 1.3 was signed off from a clean checkout twice. The first time (main-16 to main-20, below) its sign-off ended
OPEN on the workload's write check and erratum E6. Once both were decided and the RTL, bench, layout and records
changed (``speed_1.3.rst``, section After the first sign-off), runs main-21 to main-25 were made on one clean clone
of commit ``03b005c`` with an empty build folder, in one make call::

    make -k signoff-1.3 signoff signoff-1.1 signoff-1.2 signoff-s4 THREADS=10

and rel-1.3b and the views on the same build. The commit that adds this record changes only documents, run records,
the single-entry fault targets with their CI step and the tools README against ``03b005c``.

==================== ==================================== ==================================
Layout               MD5 of ``final.def``                 Same as
==================== ==================================== ==================================
Release 1.0          ``30c5dabe6cb67af4fc8578270077ce33`` main-6, main-10, main-13 and main-17
Release 1.1 (ECO)    ``056079578c8cd3b566c869932262d4fe`` main-7, main-11, main-14 and main-18
Release 1.2          ``617b70a50f6e5c7f63da1b448dde2b2e`` main-9, main-15 and main-19
S4                   ``cf0a7ecb3c1e0ecfbcb731a4edca6eb2`` rec-s4, main-12 and main-20
Release 1.3          ``9f8ba6886f952a318bfe74f979e25ea8`` r13-t11 and rec-1.3b
==================== ==================================== ==================================

main-21: make signoff-1.3
-------------------------

The sign-off command on ``signoff/hazel_cls_1.3.toml`` passed with nothing pending (``tb/pending`` has no rows)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       20 of 20 items passed
    figures: bench_lookup_mpps=990.1 bench_latency_cycles=11 synth_cells=22026 die_area_um2=55566 core_area_um2=52303 cell_area_um2=4852.5 wire_length_um=7.1588e+05 power_mw=80.27 period_ns=0.909 setup_slack_ns=0.003855 hold_slack_ns=0.011828 timed_endpoints=32278 exceptions=10 excepted_endpoints=2176 max_delays_ns=0.9 cell_power_mw=14.778 leakage_mw=2.7888 clock_network_mw=3.2418
    SIGNOFF PASS hazel_cls_1.3: 31 passed; not applicable: antenna, rebuilt, levels

Both workload runs passed in sign-off's simulator: at poll gap 2, 320 of 320 node and 130 of 130 root-cut writes in
the later of the two slots (283 of 317 and 119 of 130 in the next idle slot, which this run is not judged by), and
at poll gap 1, 307 of 307 and 140 of 140 in the next idle slot. The twelve runs took 13.0 s together
(``rtl_simulation_s``) against the bench's 40 s. The faults check caught all eight faults, among them
``command_ready_late`` by the poll-gap-2 workload run and ``e6_fix_removed`` by the ``ecc`` run::

    command_ready_late caught by bench:run/test=workload: BENCH FAIL, after: MISMATCH at 17690.400 ns: node writes that missed the later of the ready and next idle slots: 31 of 330
    e6_fix_removed caught by bench:run/test=ecc: BENCH FAIL, after: MISMATCH at 18550.370 ns: read 048 gave 00000303, expected 00019005 under mask ffffffff

Every own check of 1.3 passed::

    withdrawn: PASS, no reference to the 2048x39 shape
    compare_bench: PASS: the benches differ only in the reset lengths and the stream blocks
    check-bench-1.3-bad: PASS: the changed workload line fails as it must
    check-sdc-1.3-bad: PASS: the changed key budget fails as it must
    check-floorplan-1.3-bad: PASS: a missing macro fails as it must
    scan-sim: PASS: build/r13/pnr/final.v
    xprop-sim: PASS: build/r13/synth/hazel_cls.v build/r13/pnr/final.v
    report-targets: PASS: final
    report-clocks: PASS: final
    compare_chains: PASS: 16 chains on the reference clocks, lengths within 4 flops
    report-clocks-slew-bad: PASS: S4's layout fails the slew bound as it must
    report-targets-distance-bad: PASS: a moved port register fails as it must

main-22 to main-25: releases 1.0, 1.1, 1.2 and S4
-------------------------------------------------

In the same make call, the four earlier releases signed off again with every own check passing and the routed DEFs
above::

    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_s4: 31 passed; not applicable: antenna, rebuilt, levels

They keep erratum E6, which their release notes list.

Release bars and views
----------------------

On the same build, ``signoff run signoff/hazel_cls_1.3.toml --release -j 4 --out build/signoff/release_1.3`` (run
rel-1.3b) passed the release bars with nothing pending (``"release": true`` in its report)::

    SIGNOFF PASS hazel_cls_1.3: 31 passed; not applicable: antenna, rebuilt, levels

``make views-1.3 VIEWS_RUN=rel-1.3b`` wrote 1.0's views and then 1.3's, each corner's Liberty in a session of its
own, and stopped on the project's view-slack comparison::

    check_views: PASS: every file present, abstract, clock pins, pin order and layout agree with the netlist
    views_manifest: commit 03b005ced3562eb55b97c95414f0c9d24f2414c0 (clean), run rel-1.3b
    views_manifest: PASS: 34 views and 4 layout files in build/r13/views/manifest.txt
    func   TT     setup      0.0738     0.0716     2.14  over
    compare_view_slack: FAIL: 1 of 12 slacks differ by more than 2.0 ps

The view constraints give every key input one reference pin (``g_lane[1].u_lane.half1_rank9[45]``), which the
constraint writer chose in its own session. Sign-off's SDC procedure chooses the reference per corner, and at TT it took
``u_commit.l2_addr_q[4]``, whose clock arrives 2.2 ps later relative to the capturing clock gate. The views read the
worst TT setup path (``key_valid`` to the key port's clock gate) 2.14 ps better than sign-off. SS and FF lie within
0.16 and 0.54 ps. The check stays as it is and this run is a listed miss (release notes, section Release 1.3). The
Liberty comparison, which ``make views-1.3`` runs after the slack comparison, was then run alone on the same views::

    make views-liberty VIEWS_RUN=rel-1.3b VIEWS_PNR_DIR=build/r13/pnr VIEWS_DIR=build/r13/views \
        VIEWS_SDC_DIR=constraints/r13 VIEWS_SIGNOFF_REPORT=build/signoff/hazel_cls_1.3/report.json \
        VIEWS_PIN_ORDER_REFERENCE=build/views/pin_order.txt

    compare_view_liberty: safe: SS hrdata[11] output_max fall: Liberty 1041.95 ps, timer 1039.941 ps, +2.009 ps, allowed by hrdata[*]:output_max:3
    compare_view_liberty: PASS: 4139 arcs within 2.0 ps of the timer and 1 on the safe side within their allowance

One arc, the late output of ``hrdata[11]`` at SS, lies 2.009 ps on the safe side, within the 3 ps that the
comparison allows the ``hrdata`` outputs on that side. The pin order of 1.3's LEF equals 1.0's.

After the release the view writer was changed at the cause: each corner's constraints are now written with that
corner alone, so that they name the reference register that sign-off takes there. 1.3's views were made again from
the same layout on the clean build of release 1.4, and both comparisons passed (release record of 1.4, section
Views). The miss above stays as the record of what 1.3 shipped with.

First sign-off, main-16 to main-20
----------------------------------

These runs were made on one clean clone of commit ``d2c8715`` with an empty build folder, in one make call::

    make -k signoff-1.3 signoff signoff-1.1 signoff-1.2 signoff-s4 THREADS=14

The make call built every layout at its own fixed thread count (1.0's layout and the 1.1 ECO at the default, 1.2, S4
and 1.3 at 4) and ran the five sign-offs one after the other, each followed by its own checks. The commit that
recorded these runs changed only documents, run records, the make targets that show erratum E6 on the 1.0 and 1.1
RTL, the CI steps that run them and the wording of the pending rows against ``d2c8715``.

The five routed DEFs of the clean build:

==================== ==================================== ==================================
Layout               MD5 of ``final.def``                 Same as
==================== ==================================== ==================================
Release 1.0          ``30c5dabe6cb67af4fc8578270077ce33`` main-6, main-10 and main-13
Release 1.1 (ECO)    ``056079578c8cd3b566c869932262d4fe`` main-7, main-11 and main-14
Release 1.2          ``617b70a50f6e5c7f63da1b448dde2b2e`` main-9 and main-15
S4                   ``cf0a7ecb3c1e0ecfbcb731a4edca6eb2`` rec-s4 and main-12
Release 1.3          ``5b3945393776e82e40609e4514501ebe`` r13-t10 and rec-1.3
==================== ==================================== ==================================

main-16: make signoff-1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command on ``signoff/hazel_cls_1.3.toml`` ended SIGNOFF OPEN, not PASS. Every check that the layout
decides passed, and the checks that rest on the workload run or the ``ecc`` run are open on the rows of
``tb/pending``::

    PASS  frozen       4 of 4 items passed, 130 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 214 s
    OPEN  power        0 of 1 items passed, 351 s
    OPEN  ir           0 of 1 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 404 s
    PASS  sdc          23 of 23 items passed, 404 s
    OPEN  coverage     1 of 2 items passed, 431 s
    OPEN  gatesim      18 of 22 items passed, 463 s
    OPEN  bench        13 of 15 items passed, 469 s
    OPEN  mutants      0 of 1 items passed, 491 s
    PASS  drc          3 of 3 items passed, 588 s
    OPEN  goals        4 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 306 s
    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=21874 die_area_um2=55566 core_area_um2=52303 cell_area_um2=4807.6 wire_length_um=7.0474e+05 period_ns=0.909 setup_slack_ns=0.025557 hold_slack_ns=0.013173 timed_endpoints=32238 exceptions=10 excepted_endpoints=2176 max_delays_ns=0.9
    SIGNOFF OPEN hazel_cls_1.3 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels

The goals that passed are die area, placed cells, cell area and the cell ceiling. Lookups, latency, standard-cell
power, leakage and clock-network power were not measured. The own checks of 1.3 all passed::

    withdrawn: PASS, no reference to the 2048x39 shape
    compare_bench: PASS: the benches differ only in the reset lengths
    check-bench-1.3-bad: PASS: the changed workload line fails as it must
    compare_sdc: PASS: constraints/r13/func.sdc differs from constraints/func.sdc only in the accepted replacements and the scan port groups of 14 core_clk and 2 hclk chains
    check-sdc-1.3-bad: PASS: the changed key budget fails as it must
    check_floorplan: pass: 21 macros for RULE_SLOTS = 6
    check-floorplan-1.3-bad: PASS: a missing macro fails as it must
    scan-sim: PASS: build/r13/pnr/final.v
    xprop-sim: PASS: build/r13/synth/hazel_cls.v build/r13/pnr/final.v
    report-targets: PASS: final
    report-clocks: PASS: final
    compare_chains: PASS: 16 chains on the reference clocks, lengths within 4 flops
    report-clocks-slew-bad: PASS: S4's layout fails the slew bound as it must
    report-targets-distance-bad: PASS: a moved port register fails as it must

``make signoff-1.3`` exits 0, because the command exits 0 on OPEN and every own check passed, but OPEN is not a
sign-off.

main-17 to main-20: releases 1.0, 1.1, 1.2 and S4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same make call, ``make signoff``, ``make signoff-1.1``, ``make signoff-1.2`` and ``make signoff-s4`` signed off
the four earlier releases again, with every own check passing and the routed DEFs above::

    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_s4: 31 passed; not applicable: antenna, rebuilt, levels

=========== ============ ============ =========================
Release     Setup at SS  Hold at FF   Standard-cell power
=========== ============ ============ =========================
1.0         +75.6 ps     +12.1 ps     not a goal of 1.0
1.1         +76.9 ps     +12.1 ps     not a goal of 1.1
1.2         +38.0 ps     +18.1 ps     13.065 mW
S4          +48.4 ps     +13.9 ps     9.980 mW
=========== ============ ============ =========================

These are the figures of main-6, main-7, main-9 and rec-s4. The own checks of 1.0 to S4 ran with the project's
checks as changed for 1.3 (a clock-pin slew bound and a port-register distance bound that only 1.3 sets, and a
constraint comparison that takes accepted replacements only when given them), and passed as before.

Release bars and views
~~~~~~~~~~~~~~~~~~~~~~

On the same build, ``signoff run signoff/hazel_cls_1.3.toml --release --out build/signoff/release_1.3`` (run
rel-1.3) failed, because the release bars allow no open item::

    SIGNOFF FAIL hazel_cls_1.3 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels

At ``d2c8715`` the pending rows still called the error-log erratum E3, the name that the next commit changed to E6.

``make views-1.3 VIEWS_RUN=rel-1.3`` on the same build wrote 1.3's views after 1.0's, from the clean commit::

    check_views: PASS: every file present, abstract, clock pins, pin order and layout agree with the netlist
    views_manifest: commit d2c8715d69ec4e523bb69eb7ffdf943aab8e5c44 (clean), run rel-1.3
    views_manifest: PASS: 34 views and 4 layout files in build/r13/views/manifest.txt
    compare_view_slack: PASS: 12 slacks within 2.0 ps of sign-off
    compare_view_liberty: PASS: 4140 arcs within 2.0 ps of the timer and 0 on the safe side within their allowance

Each corner's Liberty was written in a session of its own, and the comparison holds every arc at SS, TT and FF to
the open timer on the same netlist and SPEF within 2 ps, with no list of ports.
