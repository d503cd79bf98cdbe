Sign-off of release 1.4 from a clean checkout
=============================================

Runs main-26 to main-31 were made on one clean clone of commit ``2dbb82c`` with an empty build folder, in one make
call::

    make THREADS=8 signoff-1.4 signoff-1.3 signoff signoff-1.1 signoff-1.2 signoff-s4

Run rel-1.4 (``signoff run signoff/hazel_cls_1.4.toml --release``), the trials of 1.4 and the views were run on the
same build. The commits after ``2dbb82c`` change documents, run records, the tools README and the view writer, whose
views were made from a later commit (section Views).

==================== ==================================== ==================================
Layout               MD5 of ``final.def``                 Same as
==================== ==================================== ==================================
Release 1.0          ``30c5dabe6cb67af4fc8578270077ce33`` main-6, main-10, main-13, main-17 and main-22
Release 1.1 (ECO)    ``056079578c8cd3b566c869932262d4fe`` main-7, main-11, main-14, main-18 and main-23
Release 1.2          ``617b70a50f6e5c7f63da1b448dde2b2e`` main-9, main-15, main-19 and main-24
S4                   ``cf0a7ecb3c1e0ecfbcb731a4edca6eb2`` rec-s4, main-12, main-20 and main-25
Release 1.3          ``9f8ba6886f952a318bfe74f979e25ea8`` r13-t11, rec-1.3b and main-21
Release 1.4 (ECO)    ``dff2eb3be353b8eec3ac54b25ac34cf1`` rec-1.4
==================== ==================================== ==================================

main-26: make signoff-1.4
-------------------------

The sign-off command on ``signoff/hazel_cls_1.4.toml`` passed::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       20 of 20 items passed
    figures: bench_lookup_mpps=900 bench_latency_cycles=11 synth_cells=21704 die_area_um2=55566 core_area_um2=52303 cell_area_um2=4786.9 wire_length_um=7.0297e+05 power_mw=73.063 period_ns=1 setup_slack_ns=0.038019 hold_slack_ns=0.015193 timed_endpoints=32278 exceptions=10 excepted_endpoints=2176 max_delays_ns=1 cell_power_mw=13.086 leakage_mw=2.7533 clock_network_mw=2.8548
    SIGNOFF PASS hazel_cls_1.4: 31 passed; not applicable: antenna, rebuilt, levels

- **Frozen:** 365 cells added, none removed, resized or moved, and 124 nets rerouted.
- **Bench:** the twelve runs took 15.7 s together against the bench's 40 s.
- **Faults:** all eight faults were caught, the two E6 faults among them::

    e6_fix_removed caught by bench:run/test=ecc,seed=42: BENCH FAIL, after: MISMATCH at 18748.370 ns: read 048 gave 00000303, expected 00016805 under mask ffffffff
    e6_fix_removed_order: the command exited with 2 and printed 'error order test failed: 5 cases'

- **Coverage and mutants:** line coverage 100% (516 of 516) and branch coverage 98.9% (176 of 178). The mutants check
  caught 30 of 30 mutants over all modules and 20 of 20 in control logic.

Every own check of 1.4 passed::

    withdrawn: PASS, no reference to the 2048x39 shape
    scan-sim: PASS: build/r14/pnr/final.v
    xprop-sim: PASS: build/r14/synth/hazel_cls.v build/r14/pnr/final.v
    report-targets: PASS: final
    report-clocks: PASS: final
    compare_chains: PASS: 16 chains on the reference clocks, lengths within 4 flops
    scan-spares-bad: PASS: a clocked spare flop fails as it must
    e6-test-1.4-rtl: PASS: 28 cases at 1.0 ns
    e6-test-1.4-netlist: PASS: 28 cases on build/r14/pnr/final.v at 1.0 ns

The targets report counts 3,748 SLVT cells of 29,094 (12.88%, limit 17.2%), and the clock report 1,574 hold buffers
(limit 2,900).

main-27 to main-31: releases 1.3, 1.0, 1.1, 1.2 and S4
------------------------------------------------------

In the same make call, the five earlier releases signed off again with every own check passing and the routed DEFs
above::

    SIGNOFF PASS hazel_cls_1.3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_s4: 31 passed; not applicable: antenna, rebuilt, levels

The make call took 147 minutes at ``THREADS=8``, with rel-1.4 (46 minutes at 4 threads), the views and the trials
running beside it.

Releases 1.0, 1.1, 1.2 and S4 keep erratum E6, which their release notes list.

rel-1.4: release bars
---------------------

``signoff run signoff/hazel_cls_1.4.toml --release --out build/signoff/release_1.4`` on the same build passed, with
every check run and nothing pending::

    SIGNOFF PASS hazel_cls_1.4: 31 passed; not applicable: antenna, rebuilt, levels

Its report gives ``"verdict": "PASS"``, ``"release": true`` and an empty list of checks not run.

Trials on the same build
------------------------

These targets ran on the same build, with the results below. None of them is a release.

- **make metal-trial metal-trial-frozen metal-trial-frozen-bad:** the trial metal-only change on 1.4's routed
  layout.

  - The frozen check keeping ``base_layers``, ports, pins, pin order and outline passed 5 of 5 items, with 0 cells
    added, removed, resized or moved and 3 nets rerouted.
  - The bad case, with one spare moved by a site, failed on ``base_layers`` as it must.

- **make r14-seed-1.1:** on 1.1's RTL only the seed-42 ``ecc`` run failed, with "read 048 gave 00000303, expected
  00016805".
- **make r14-bench:** the twelve runs of ``r14/design.json`` passed on 1.3's RTL (16 of 16 items).
- **make r14-seed-1.1-bad:** failed as it must.

Views
-----

The view writer was changed after ``2dbb82c``. Each mode's constraints are now written once a corner, with that
corner alone loaded, so that every port budget counts from the reference register that sign-off takes at that corner.
The clean clone was brought forward to commit ``54d7303``, which changes only the view writer, its checks and
documents, and the views were made on the same build, from main-26's and main-27's reports::

    make THREADS=4 views-1.4 VIEWS_RUN=rel-1.4
    make THREADS=4 views-1.3 VIEWS_RUN=rel-1.3b

Both wrote 1.0's views first, for the pin order, and then the release's. Each passed all of its checks:

- the file, abstract, clock-pin and layout checks, and the pin order, equal to 1.0's (0 lines differ);
- the view-slack comparison, with every budget on sign-off's reference register;
- the Liberty comparison.

The manifests name commit ``54d7303`` (clean) and the run.

=========== =========== =========== =========== =========== =========== =========== ===========================
Release     func SS     func TT     func FF     shift SS    shift TT    shift FF    Liberty arcs
            setup       setup       setup       setup       setup       setup
=========== =========== =========== =========== =========== =========== =========== ===========================
1.4         +38.0 ps    +155.2 ps   +194.6 ps   +552.2 ps   +705.9 ps   +794.1 ps   4,140 within 2 ps
1.3         +3.9 ps     +71.6 ps    +106.0 ps   +506.5 ps   +641.5 ps   +715.3 ps   4,139 within 2 ps, 1 safe
=========== =========== =========== =========== =========== =========== =========== ===========================

Every view slack, setup and hold in both modes at SS, TT and FF, equals sign-off's to 0.01 ps. Hold at FF is +15.2 ps
for 1.4 and +11.8 ps for 1.3. 1.3's one arc past 2 ps is the late output of ``hrdata[11]`` at SS, +2.009 ps on the
safe side, within the 3 ps that the comparison allows the ``hrdata`` outputs there. At 1.3's release the same
comparison read TT func setup 2.14 ps better than sign-off (release record of 1.3). 1.3's layout, constraints and
sign-off are unchanged.

Before the commit, the same views of releases 1.0, 1.1, 1.2 and S4 were made on main's build against sign-off timing
runs of their own (views-r10, views-r11, views-r12 and views-s4). Each passed both comparisons with every slack equal
to sign-off's:

- 1.0: 4,139 arcs within 2 ps and 1 safe (``hrdata[11]`` at SS, +2.009 ps).
- 1.1: 4,138 within 2 ps and 2 safe (``hrdata[14]`` +2.106 ps and ``hrdata[11]`` +2.039 ps at SS).
- 1.2: 4,140 within 2 ps.
- S4: 4,140 within 2 ps.

Power against release 1.2
-------------------------

``make compare-power-1.4`` on main-30's and main-26's power instance tables gives the same split as rec-1.4 against
r12-power: +20.227 uW, of which 15.322 in the fix's flops, 0.529 in its gates, 0.927 in its six hold buffers, 0.041 in
the spares, 2.813 in the start clock buffers and 0.595 in the other start cells. ``make compare-power-bad`` failed on
a cut table as it must.
