Sign-off of release 1.5 from a clean checkout
=============================================

Runs main-39 to main-46 were made on one clean clone of commit ``5223ae6`` with an empty build folder. One make call
built every layout, bench and fault patch first, and two make calls then ran the sign-offs side by side, each release
after the other within its call::

    make -k -j3 THREADS=8 layout eco-layout layout-1.2 layout-s4 layout-1.3 layout-1.4 layout-s4-1.1 layout-1.5 \
        eco-tb r13-tb s4-tb s4-fault-patches r13-fault-patches r14-synth s41-synth s41-fault-patches \
        s41-e6-fault-patches release build/sim/icg_lvt.v build/scan/cells/done
    make -k THREADS=8 signoff-1.5 signoff signoff-s4 signoff-1.4
    make -k THREADS=8 signoff-1.1 signoff-1.2 signoff-1.3 signoff-s4-1.1

Every layout target pins its own thread count, so the first call's three parallel jobs build each layout as one job
alone would. Run rel-1.5 (``signoff run signoff/hazel_cls_1.5.toml --release``), the views and the spare-flop trial of
1.5 were run on the same build. The commits after ``5223ae6`` change documents, run records, four report scripts
that no sign-off target runs and the make target of the layout picture.

==================== ==================================== ============================================
Layout               MD5 of ``final.def``                 Same as
==================== ==================================== ============================================
Release 1.0          ``30c5dabe6cb67af4fc8578270077ce33`` main-6, main-10, main-13, main-17, main-22, main-28,
                                                          main-33
Release 1.1 (ECO)    ``056079578c8cd3b566c869932262d4fe`` main-7, main-11, main-14, main-18, main-23, main-29,
                                                          main-36
Release 1.2          ``617b70a50f6e5c7f63da1b448dde2b2e`` main-9, main-15, main-19, main-24, main-30, main-37
S4 1.0               ``cf0a7ecb3c1e0ecfbcb731a4edca6eb2`` rec-s4, main-12, main-20, main-25, main-31, main-34
Release 1.3          ``9f8ba6886f952a318bfe74f979e25ea8`` r13-t11, rec-1.3b, main-21, main-27, main-38
Release 1.4 (ECO)    ``dff2eb3be353b8eec3ac54b25ac34cf1`` rec-1.4, main-26, main-35
S4 1.1 (ECO)         ``356ab09a600d98d52d39524d9b233b4d`` s41-1, rec-s4-1.1, main-32
Release 1.5          ``94c6f65e920d013da631df4553b7c55c`` r15-t9, rec-1.5
==================== ==================================== ============================================

main-39: make signoff-1.5
-------------------------

The sign-off command on ``signoff/hazel_cls_1.5.toml`` passed::

    PASS  frozen       4 of 4 items passed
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
    figures: bench_lookup_mpps=990.1 bench_latency_cycles=11 synth_cells=22026 die_area_um2=55566 core_area_um2=52303 cell_area_um2=4907.5 wire_length_um=7.2308e+05 power_mw=80.187 period_ns=0.909 setup_slack_ns=0.021424 hold_slack_ns=0.008787 timed_endpoints=32278 exceptions=10 excepted_endpoints=2176 max_delays_ns=0.9 cell_power_mw=14.691 leakage_mw=2.7416 clock_network_mw=3.2275
    SIGNOFF PASS hazel_cls_1.5: 31 passed; not applicable: antenna, rebuilt, levels

- **Frozen:** no change to ports, pins, pin order or outline against release 1.0's routed DEF.
- **Clocks:** port-register skew 29.1 ps at SS against 45.45 ps, and the worst clock-pin slew at TT 34.0 ps against
  60 ps.
- **Faults:** all eight faults of 1.3 were caught, ``e6_fix_removed`` by the ``ecc`` run with "read 048 gave
  00000303, expected 00019005" and ``command_ready_late`` by the poll-gap-2 workload run (31 of 330 node writes).
- **Coverage and mutants:** line coverage 100% (516 of 516) and branch coverage 98.9% (176 of 178). The mutants check
  caught 30 of 30 mutants over all modules and 20 of 20 in control logic.

Every own check of 1.5 passed::

    withdrawn: PASS, no reference to the 2048x39 shape
    compare_sdc: PASS: constraints/r15/flow.sdc differs from constraints/r13/flow.sdc only in the accepted replacements and the scan port groups of 14 core_clk and 2 hclk chains
    check-sdc-1.5-bad: PASS: the changed key budget fails as it must
    check_floorplan: every check passed
    scan-sim: PASS: build/r15/pnr/final.v
    xprop-sim: PASS: build/r13/synth/hazel_cls.v build/r15/pnr/final.v
    report-targets: PASS: final
    report-clocks: PASS: final
    compare_chains: PASS: 16 chains on the reference clocks, lengths within 4 flops
    rank_slack: key inputs hold slack 14.9 ps, at most 20 ps
    key-hold-1.5-bad: PASS: key inputs padded past the aim fail as they must

The targets report counts 1,840 SLVT cells of 30,970 (5.94%, limit 20%), and all 145 key and 82 result port registers
within 2.9 um of their pins. The clock report counts 984 hold buffers (limit 2,900) and a worst clock-pin slew of
64.8 ps at SS (limit 90 ps). The chain trace finds the 75 spare flops off the chains with every input on a tie cell,
and every chain is as long as 1.3's (414 or 415 flops on ``core_clk``, 564 and 565 on ``hclk``).

main-40 to main-46: releases 1.0, S4 1.0, 1.4, 1.1, 1.2, 1.3 and S4 1.1
-------------------------------------------------------------------------

In the same two make calls, the seven earlier releases signed off again with every own check passing and the routed
DEFs above::

    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_s4: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.4: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_s4_1.1: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.4's DEF is still ``dff2eb3b`` and S4 1.1's ``356ab09a``, so the spare script's new settings (a dense
region trimmed to the middle of its modules' cells, and pitches from the settings) leave both as they were (L4). Every
new step of the layout scripts is off in the earlier releases' settings, and release 1.3's DEF is still ``9f8ba688``.
Releases 1.0, 1.1, 1.2 and S4 1.0 keep erratum E6, which their release notes list.

rel-1.5: release bars
---------------------

``signoff run signoff/hazel_cls_1.5.toml --release --out build/signoff/release_1.5`` at 4 threads on the same build
passed, with every check run and nothing pending::

    SIGNOFF PASS hazel_cls_1.5: 31 passed; not applicable: antenna, rebuilt, levels

Its report gives ``"verdict": "PASS"``, ``"release": true`` and an empty list of checks not run. It took 36 minutes
beside the sign-off make calls.

Views
-----

``make views-1.5 VIEWS_RUN=rel-1.5`` on the same build made 1.0's views first and then 1.5's in ``build/r15/views``
(50 views and 4 layout files in its manifest). Its checks passed:

- The view constraints of each corner count the port budgets from sign-off's reference register of that corner, and
  the view timing gives sign-off's worst setup and hold slack in both modes at SS, TT and FF to 0.00 ps (12 slacks
  within 2.0 ps).
- The Liberty comparison found all 4,140 arcs within 2.0 ps of the timer.
- The pin order equals that of 1.0's views (0 lines of 352 differ), and every file, the abstract, the clock pins and
  the layout agree with the netlist.

Trial on the same build
-----------------------

``make metal-trial-1.5-checks`` ran on the same build after the sign-offs. It is not a release. The trial with
``spare_00_flop1`` rebuilt its DEF byte for byte as on the working build (``ae90b159``). The frozen check with
``base_layers`` passed 5 of 5 items and sign-off's slack and electrical checks 36 of 36 and 13 of 13, the flop starts
and ends timed paths in both modes at every corner and an unused spare times none, the chain trace finds the flop
on chain 14 with the other 74 spare flops off the chains, the 16 chains shift, and every chain is within 4 flops of
1.3's.

Times
-----

The first make call took 8 minutes, and the two sign-off make calls about 95 minutes side by side, with rel-1.5
(36 minutes at 4 threads), the views (29 minutes) and the trial running beside them. CI (``.ci/run`` in a fresh
clone with an empty HOME) passed 45 of 45 steps in 18.9 minutes on commit ``3149a47`` while these ran; 1.5's four
steps (lock, constraint checks, placement and floorplan) took 35 seconds of it.
