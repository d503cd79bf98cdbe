Sign-off of derivative C 1.0 from a clean checkout
==================================================

Runs main-47 to main-55 were made on one clean clone of commit ``b64ef82`` with an empty build folder. One make call
built every layout, bench and fault patch first, and two make calls then ran the sign-offs side by side, each release
after the other within its call::

    make -k -j3 THREADS=8 layout eco-layout layout-1.2 layout-s4 layout-1.3 layout-1.4 layout-s4-1.1 layout-1.5 \
        layout-c eco-tb r13-tb s4-tb s4-fault-patches r13-fault-patches r14-synth s41-synth s41-fault-patches \
        s41-e6-fault-patches release build/sim/icg_lvt.v build/scan/cells/done
    make -k THREADS=6 signoff-c signoff signoff-s4 signoff-1.4 signoff-1.5
    make -k THREADS=6 signoff-1.1 signoff-1.2 signoff-1.3 signoff-s4-1.1

Every layout target pins its own thread count, so the first call's three parallel jobs build each layout as one job
alone would. Run rel-c (``signoff run signoff/hazel_cls_c.toml --release``), the views and the spare-flop trial of C
were run on the same build. The commits after ``b64ef82`` change documents, run records and one report script that
no sign-off target runs (``scripts/attribute_cells.py``, which now classes the 1.4 fix's gates); the attribution of
1.4 for C's run record was run with it from the working checkout on this build's layouts and sign-off.

==================== ==================================== ============================================
Layout               MD5 of ``final.def``                 Same as
==================== ==================================== ============================================
Release 1.0          ``30c5dabe6cb67af4fc8578270077ce33`` main-6, main-10, main-13, main-17, main-22, main-28,
                                                          main-33, main-40
Release 1.1 (ECO)    ``056079578c8cd3b566c869932262d4fe`` main-7, main-11, main-14, main-18, main-23, main-29,
                                                          main-36, main-43
Release 1.2          ``617b70a50f6e5c7f63da1b448dde2b2e`` main-9, main-15, main-19, main-24, main-30, main-37,
                                                          main-44
S4 1.0               ``cf0a7ecb3c1e0ecfbcb731a4edca6eb2`` rec-s4, main-12, main-20, main-25, main-31, main-34,
                                                          main-41
Release 1.3          ``9f8ba6886f952a318bfe74f979e25ea8`` r13-t11, rec-1.3b, main-21, main-27, main-38, main-45
Release 1.4 (ECO)    ``dff2eb3be353b8eec3ac54b25ac34cf1`` rec-1.4, main-26, main-35, main-42
S4 1.1 (ECO)         ``356ab09a600d98d52d39524d9b233b4d`` s41-1, rec-s4-1.1, main-32, main-46
Release 1.5          ``94c6f65e920d013da631df4553b7c55c`` r15-t9, rec-1.5, main-39
C 1.0                ``45d1ca4359b332cdf06f5e89c9f0768c`` c-t5, rec-c
==================== ==================================== ============================================

main-47: make signoff-c
-----------------------

The sign-off command on ``signoff/hazel_cls_c.toml`` passed::

    PASS  frozen       2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       20 of 20 items passed
    figures: bench_lookup_mpps=900 bench_latency_cycles=11 synth_cells=21704 die_area_um2=48642 core_area_um2=45558 cell_area_um2=4773.9 wire_length_um=6.8722e+05 power_mw=73.017 period_ns=1 setup_slack_ns=0.03479 hold_slack_ns=0.016637 timed_endpoints=32278 exceptions=10 excepted_endpoints=2176 max_delays_ns=1 cell_power_mw=13.034 leakage_mw=2.7273 clock_network_mw=2.9369
    SIGNOFF PASS hazel_cls_c: 31 passed; not applicable: antenna, rebuilt, levels

- **Frozen:** no change to ports or pin order against release 1.0's routed DEF; the outline and pin places are C's.
- **Goals:** die 48,642 um2 (at most 48,800), setup +34.8 ps and hold +16.6 ps over every mode and corner, 29,867
  placed cells, 4,773.9 um2 of cells and 13.034 mW of standard-cell power (at most 13.1 mW).
- **Clocks:** the registers on port paths within 26.2 ps of the mean at SS, and the worst clock-pin slew at TT
  31.0 ps.
- **Faults:** all eight faults of 1.4 were caught, among them ``e6_fix_removed`` by the ``ecc`` run and
  ``e6_fix_removed_order`` by ``make e6-test-1.4-rtl``.
- **Coverage and mutants:** line coverage 100% and branch coverage 98.9%; every mutant drawn was caught, over all
  modules and in control logic.

Every own check of C passed::

    withdrawn: PASS, no reference to the 2048x39 shape
    compare_design: PASS: c/design.json equals r14/design.json except its layout constraints constraints/c/flow.sdc
    check-design-c-bad: PASS: a design file with a bench run removed fails as it must
    compare_sdc: PASS: constraints/c/flow.sdc differs from constraints/flow.sdc only in the accepted replacements and the scan port groups of 14 core_clk and 2 hclk chains
    check-sdc-c-bad: PASS: the changed result budget fails as it must
    check_floorplan: every check passed
    check-floorplan-c-bad: PASS: channels with 2.0 um halos fail as they must
    scan-sim: PASS: build/c/pnr/final.v
    xprop-sim: PASS: build/r14/synth/hazel_cls.v build/c/pnr/final.v
    report-targets: PASS: final
    report-clocks: PASS: final
    compare_chains: PASS: 16 chains on the reference clocks, lengths within 4 flops
    e6-test-1.4-netlist: PASS: 28 cases on build/c/pnr/final.v at 1.0 ns
    rank_slack: key inputs hold slack 16.8 ps, at most 20 ps
    key-hold-c-bad: PASS: key inputs padded past the aim fail as they must
    rank_slack: worst hold slack 16.6 ps, u_ahb_slave.g_stage[6].stage_word[26]$_SDFF_PP0_/QN -> u_ahb_slave.readback[165]$_SDFF_PP0_/SI, at least 12 ps
    hold-floor-c-bad: PASS: a hold slack of 11 ps at FF fails as it must

The floorplan check passed with 60.5% starting utilization (60 to 62), an aspect of 1.570 (1.4 to 1.6), 21 macros,
the first-level macro at R180 in column 0, every lane channel with 8.01 to 8.06 um placeable (at least 8), no cell in
a keep-out and the 16 chains stitched; its bad case, a floorplan of C with 2.0 um halos on the channel side, fails on
all six channels (6.01 to 6.06 um). The targets report counts 1,016 SLVT cells of 29,867 (3.40%, limit 10%), and all
145 key and 82 result port registers within 3.1 um of their pins (limit 15 um). The clock report counts 1,117 hold
buffers (limit 1,600) and a worst clock-pin slew of 65.5 ps at SS (limit 90 ps). The chain trace finds the 69 spare
flops off the chains with every input on a tie cell, and every chain is as long as 1.5's (414 or 415 flops on
``core_clk``, 564 and 565 on ``hclk``). Sign-off's clock check holds the port registers within 5% of the period of
the mean (26.2 ps at SS).

main-48 to main-55: every earlier release
-----------------------------------------

In the same two make calls, the eight earlier releases signed off again with every own check passing and the routed
DEFs above (main-48 release 1.0, main-49 S4 1.0, main-50 1.4 and main-51 1.5 in the first call; main-52 1.1,
main-53 1.2, main-54 1.3 and main-55 S4 1.1 in the second)::

    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_s4: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.4: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.5: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_s4_1.1: 31 passed; not applicable: antenna, rebuilt, levels

Every new setting of the floorplan, power-grid and hold-repair scripts is off in the earlier releases' settings, and
``port_clock.tcl``'s place in the clock stage's stamp reran those stages with the same result, so every DEF is the
same as in its release runs. Releases 1.0, 1.1, 1.2 and S4 1.0 keep erratum E6, which their release notes list.

rel-c: release bars
-------------------

``signoff run signoff/hazel_cls_c.toml --release --out build/signoff/release_c`` at 3 threads on the same build
passed, with every check run and nothing pending::

    SIGNOFF PASS hazel_cls_c: 31 passed; not applicable: antenna, rebuilt, levels

Its report gives ``"verdict": "PASS"``, ``"release": true`` and an empty list of checks not run.

Views
-----

``make views-c VIEWS_RUN=rel-c`` on the same build made 1.0's views first and then C's in ``build/c/views`` (50 views
and 4 layout files in its manifest). Its checks passed:

- The view constraints of each corner count the port budgets from sign-off's reference register of that corner, and
  the view timing gives sign-off's worst setup and hold slack in both modes at SS, TT and FF (12 slacks within
  2.0 ps).
- The Liberty comparison found all 4,140 arcs within 2.0 ps of the timer.
- The pin order equals that of 1.0's views (0 lines differ, compared in order, since C's pin places are its own), and
  every file, the abstract, the clock pins and the layout agree with the netlist.

Trial on the same build
-----------------------

``make metal-trial-c-checks`` (run c-trial) ran on the same build after main-47. It is not a release. The trial with
``spare_10_flop2`` (trial DEF ``5900602b``) passed the frozen check with ``base_layers`` (5 of 5 items) and sign-off's
slack and electrical checks (36 of 36 and 13 of 13); the flop starts and ends timed paths in both modes at every
corner and an unused spare times none; the chain trace finds the flop on chain 15 with the other 68 spare flops off
the chains; the 16 chains shift; and every chain is within 4 flops of 1.5's.

Times
-----

The first make call took 10 minutes, and the two sign-off make calls 124 and 106 minutes side by side at 6 threads
each, with rel-c (46 minutes at 3 threads), the trial (5 minutes), the views (27 minutes) and the attributions of C
and 1.4 running beside them. CI (``.ci/run`` in
a fresh clone with an empty HOME) passed 50 of 50 steps in 17.5 minutes on commit ``1a01333`` (the code of
``b64ef82``); C's five steps (lock and design, design-file check, constraint checks, placement and floorplan check)
took 32 seconds of it. It passed 50 of 50 steps again on commit ``098da9e`` (documents added) in 20.0 minutes, while
the first sign-off call still ran.
