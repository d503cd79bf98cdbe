Sign-off of derivative S4 1.1 from a clean checkout
===================================================

Runs main-32 to main-38 were made on one clean clone of commit ``9c3878c`` with an empty build folder, in one make
call::

    make -k THREADS=8 signoff-s4-1.1 signoff signoff-s4 signoff-1.4 signoff-1.1 signoff-1.2 signoff-1.3

Run rel-s4-1.1 (``signoff run signoff/hazel_cls_s4_1.1.toml --release``), the trials of S4 1.1 and its views were run
on the same build. The commits after ``9c3878c`` change only documents and run records.

A first clean clone, of commit ``b26e0cc``, built S4 1.0 and S4 1.1 with the same DEFs as below, but its sign-off of
S4 1.1 failed the faults check at 7 of 8 items. The error-order fault's command had failed without the fault, with
"e6-test-s4-1.1-rtl: FAIL: missing build/sim/icg_lvt.v": the target has no build step, so that the fault's patched
copy is what runs, and on an empty build nothing had yet made the clock-gate model. Commit ``9c3878c`` makes
``signoff-s4-1.1`` build the memory and clock-gate models first, and that clone was dropped.

==================== ==================================== ============================================
Layout               MD5 of ``final.def``                 Same as
==================== ==================================== ============================================
Release 1.0          ``30c5dabe6cb67af4fc8578270077ce33`` main-6, main-10, main-13, main-17, main-22, main-28
Release 1.1 (ECO)    ``056079578c8cd3b566c869932262d4fe`` main-7, main-11, main-14, main-18, main-23, main-29
Release 1.2          ``617b70a50f6e5c7f63da1b448dde2b2e`` main-9, main-15, main-19, main-24, main-30
S4 1.0               ``cf0a7ecb3c1e0ecfbcb731a4edca6eb2`` rec-s4, main-12, main-20, main-25, main-31
Release 1.3          ``9f8ba6886f952a318bfe74f979e25ea8`` r13-t11, rec-1.3b, main-21, main-27
Release 1.4 (ECO)    ``dff2eb3be353b8eec3ac54b25ac34cf1`` rec-1.4, main-26
S4 1.1 (ECO)         ``356ab09a600d98d52d39524d9b233b4d`` s41-1, rec-s4-1.1
==================== ==================================== ============================================

main-32: make signoff-s4-1.1
----------------------------

The sign-off command on ``signoff/hazel_cls_s4_1.1.toml`` passed::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       20 of 20 items passed
    figures: bench_lookup_mpps=900 bench_latency_cycles=11 synth_cells=17858 die_area_um2=43155 core_area_um2=40285 cell_area_um2=3779.1 wire_length_um=4.4012e+05 power_mw=58.523 period_ns=1 setup_slack_ns=0.048336 hold_slack_ns=0.013883 timed_endpoints=26760 exceptions=10 excepted_endpoints=2176 max_delays_ns=1 cell_power_mw=10 leakage_mw=2.2049 clock_network_mw=2.3439
    SIGNOFF PASS hazel_cls_s4_1.1: 31 passed; not applicable: antenna, rebuilt, levels

- **Frozen:** 315 cells added, none removed, resized or moved, and 148 nets rerouted, against S4 1.0's routed DEF.
- **Bench:** the twelve runs took 11.1 s together against the bench's 40 s.
- **Faults:** all eight faults were caught, the two E6 faults among them::

    e6_fix_removed caught by bench:run/test=ecc,seed=12: BENCH FAIL, after: MISMATCH at 15668.370 ns: read 048 gave 00000403, expected 00016805 under mask ffffffff
    e6_fix_removed_order the command exited with 2 and printed 'error order test failed: 5 cases'

- **Coverage and mutants:** line coverage 100% (516 of 516) and branch coverage 98.9% (176 of 178). The mutants check
  caught 30 of 30 mutants over all modules and 20 of 20 in control logic.

Every own check of S4 1.1 passed::

    withdrawn: PASS, no reference to the 2048x39 shape
    scan-sim: PASS: build/s41/pnr/final.v
    xprop-sim: PASS: build/s41/synth/hazel_cls.v build/s41/pnr/final.v
    report-targets: PASS: final
    report-clocks: PASS: final
    check_chain_balance: PASS: longest chain within 5% of the mean in build/s41/scan/chains.txt
    compare_chains: PASS: 16 chains on the reference clocks, lengths within 4 flops
    e6-test-s4-1.1-rtl: PASS: 28 cases at 1.0 ns
    e6-test-s4-1.1-netlist: PASS: 28 cases on build/s41/pnr/final.v at 1.0 ns

The targets report counts 662 SLVT cells of 22,684 (2.92%, limit 17.2%), and every key and result port register
within 3.5 um of its pin. The clock report counts 1,531 hold buffers (limit 2,400), and a worst clock-pin slew of
105.2 ps at SS. The longest chain is 377 flops, 3.46% over the mean.

main-33 to main-38: releases 1.0, S4 1.0, 1.4, 1.1, 1.2 and 1.3
----------------------------------------------------------------

In the same make call, the six earlier releases signed off again with every own check passing and the routed DEFs
above::

    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_s4: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.4: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.3: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.4's DEF is still ``dff2eb3b``, so the spare script's new dense-region setting leaves 1.4's south band as
it was (K1). The make call took 150 minutes at ``THREADS=8``, with rel-s4-1.1 (34 minutes at 4 threads), the trials
and the views running beside it. Releases 1.0, 1.1, 1.2 and S4 1.0 keep erratum E6, which their release notes list.

rel-s4-1.1: release bars
------------------------

``signoff run signoff/hazel_cls_s4_1.1.toml --release --out build/signoff/release_s4_1.1`` at 4 threads on the same
build passed, with every check run and nothing pending::

    SIGNOFF PASS hazel_cls_s4_1.1: 31 passed; not applicable: antenna, rebuilt, levels

Its report gives ``"verdict": "PASS"``, ``"release": true`` and an empty list of checks not run.

Trials on the same build
------------------------

These targets ran on the same build after rel-s4-1.1. None of them is a release.

- **make s41-seed-s4:** on S4 1.0's RTL only the seed-12 ``ecc`` run failed, with "read 048 gave 00000403, expected
  00016805" (12.2 s of simulation for the twelve runs).
- **make s41-bench:** every run of ``s41/design.json`` passed on S4 1.1's RTL, in 11.8 s against 40 s.
- **make s41-seed-s4-bad:** the seed verdict failed on S4 1.1's report, and the comparison on a design file with
  another seed, as they must.
- **make s41-faults:** a trial configuration with both E6 faults caught them both.
- **make s41-fault-files:** both E6 patches edit ``build/s41/rtl/cls_commit.sv``, which ``s41/design.json`` names,
  and 1.4's patch, which edits ``build/r13/rtl/cls_commit.sv``, failed as it must.
- **make e6-test-s4-1.1-netlist-bad:** S4 1.0's routed netlist failed exactly ``same_leaf_l1``, ``same_l2_l1`` and
  ``same_triple``. **make e6-test-s4-1.1-fault:** the fault failed exactly those and ``clear_l1_k2`` and
  ``read_l1_k3``.
- **make metal-trial-s4-1.1-checks:** the trial with ``spare_01_flop1`` rebuilt its DEF byte for byte
  (``20ad3015``). Frozen with ``base_layers`` passed 5 of 5 items, slack 36 of 36 and electrical 13 of 13, the flop
  starts and ends timed paths in both modes at every corner, an unused spare times none, the chain trace finds the
  flop on chain 13, all 16 chains shift, and the chain balance passes.
- **make compare-power-s4-1.1** on main-34's and main-32's power tables: +19.753 uW, of which 15.162 in the fix's
  flops, 0.513 in its gates, 0.635 in its eight hold buffers, 0.035 in the spares, 2.917 in the start clock buffers
  and 0.491 in the other start cells, as in the ECO's record.

Views
-----

``make views-s4-1.1 VIEWS_RUN=rel-s4-1.1`` on the same build, after main-32's report, wrote 1.0's views first, for
the pin order, and then S4 1.1's into ``build/s41/views``. Every check passed:

- the file, abstract, clock-pin and layout checks, and the pin order, equal to 1.0's by name, edge, layer and order
  (0 lines differ);
- the view-slack comparison: all twelve slacks equal sign-off's to 0.00 ps, with every budget on sign-off's
  reference register;
- the Liberty comparison: 4,140 arcs within 2 ps of the timer, none outside.

The manifest names commit ``9c3878c`` (clean) and the run.

The same views, made on main's build against s41-1's report before the release commit, gave the same results.
