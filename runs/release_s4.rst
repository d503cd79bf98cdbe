Sign-off of derivative S4 from a clean checkout, main-12 to main-15 and rel-s4
============================================================================

The sign-off runs of S4 release 1.0 were made on one clean clone of commit ``e033b18`` with an empty build folder.
The layouts were built first in one make call (``make layout eco-layout layout-1.2 layout-s4 eco-tb s4-tb
s4-fault-patches``: 1.0's layout and the 1.1 ECO at 8 threads, the 1.2 and S4 layouts at 4), and each sign-off then
ran at 7 threads, two at a time: main-12 beside rel-s4, the S4 views beside main-13, and main-14 beside main-15.
The release commit changes only documents and run records against ``e033b18``.

The four routed DEFs of the clean build are byte for byte those of the earlier runs, before and after the sign-off
runs:

==================== ================================== ============================
Layout               MD5 of ``final.def``               Same as
==================== ================================== ============================
Release 1.0          ``30c5dabe6cb67af4fc8578270077ce33``  main-6 and main-10
Release 1.1 (ECO)    ``056079578c8cd3b566c869932262d4fe``  main-7 and main-11
Release 1.2          ``617b70a50f6e5c7f63da1b448dde2b2e``  rec-1.2 and main-9
S4                   ``cf0a7ecb3c1e0ecfbcb731a4edca6eb2``  s4-t3 and rec-s4
==================== ================================== ============================

main-12: make signoff-s4
------------------------

``make signoff-s4 THREADS=7`` ran the sign-off command on ``signoff/hazel_cls_s4.toml`` and then S4's own checks, in
18 minutes. The command ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  frozen       2 of 2 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  sdc          23 of 23 items passed, 281 s
    PASS  bench        15 of 15 items passed, 493 s
    PASS  power        4 of 4 items passed, 633 s
    PASS  gatesim      22 of 22 items passed, 638 s
    PASS  mutants      2 of 2 items passed, 794 s
    PASS  drc          3 of 3 items passed, 817 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 253 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hazel_cls_s4: 31 passed; not applicable: antenna, rebuilt, levels

The lock item reads ``0 of 33 locked files are missing or changed``, and the frozen check found 0 changes of ports
and pin order against release 1.0's routed DEF. Every bench run printed ``RULE_SLOTS 4``, and the workload run
printed ``node writes in the next idle slot: 307 of 307`` and ``root-cut writes in the next idle slot: 140 of 140``.
Each of the five command-path faults of 1.1, planted in S4's RTL, failed the bench with its own message (``BUSY low
while a read is pending`` in five runs, for example), and the withdrawn shape planted in the release was caught. The
goals read::

    bench_lookup_mpps  900 (at least 892.9)
    latency            11 (at most 11)
    die_area_um2       43155 (at most 43155)
    setup_slack_ns     0.048377 (at least 0.02)
    hold_slack_ns      0.013883 (at least 0.006)
    placed_cells       22347 (at most 26100)
    cell_area_um2      3732.1 (at most 4050)
    cell_power_mw      9.9804 (at most 11.2)

The own checks printed::

    withdrawn: PASS, no reference to the 2048x39 shape
    compare_sdc: PASS: constraints/s4/func.sdc differs from constraints/func.sdc only in the scan port groups of 13 core_clk and 3 hclk chains
    check-sdc-s4-bad: PASS: the changed budget fails as it must
    check_floorplan: every check passed
    check-floorplan-s4-bad: PASS: a missing macro fails as it must
    scan_shift: PASS: 16 chains shift their patterns
    xprop-sim: PASS: build/s4/synth/hazel_cls.v build/s4/pnr/final.v
    report_targets: SLVT cells 662 of 22347, 2.96% (limit 17.2%)
    report_clocks: hold buffers 1523 of at most 2400
    check_chain_balance: longest chain 15 at 377 flops, 3.64% over the mean
    chain-balance-s4-bad: PASS: the check fails as it must

The shift and function constraint comparisons passed in the same way. The withdrawn-shape search covered the
release, S4's RTL and synthesized netlist, and every netlist, DEF and the GDS of the S4 layout.

rel-s4: the release bars
------------------------

``signoff run signoff/hazel_cls_s4.toml --release -j 7 --out build/signoff/release_s4`` on the same build ran beside
main-12 and ended after 18 minutes with the same items and figures::

    figures: ... die_area_um2=43155 core_area_um2=40285 cell_area_um2=3732.1 wire_length_um=4.3983e+05 power_mw=58.504 period_ns=1 setup_slack_ns=0.048377 hold_slack_ns=0.013883 ... cell_power_mw=9.9804 leakage_mw=2.2049 clock_network_mw=2.341
    SIGNOFF PASS hazel_cls_s4: 31 passed; not applicable: antenna, rebuilt, levels

Its ``report.json`` reads verdict ``PASS`` with ``release`` true, and nothing was left unrun. No pending row exists.

S4 views
--------

``make views-s4 VIEWS_RUN=rel-s4 THREADS=4`` on the same build wrote 1.0's views first and then S4's in
``build/s4/views``. Its slack comparison read main-12's ``report.json``::

    check_views: pin order held to build/views/pin_order.txt without the pin places
    check_views: pass: pin_order.txt equals build/views/pin_order.txt (0 lines differ)
    check_views: pass: clock pin core_clk is USE CLOCK in hazel_cls.lef
    check_views: pass: clock pin hclk is USE CLOCK in hazel_cls.lef
    check_views: PASS: every file present, abstract, clock pins, pin order and layout agree with the netlist
    views_manifest: PASS: 34 views and 4 layout files in build/s4/views/manifest.txt
    compare_view_slack: PASS: 12 slacks within 2.0 ps of sign-off
    compare_view_liberty: PASS: 4140 arcs within 2.0 ps of the timer and 0 on the safe side within their allowance

The largest differences of the Liberty comparison, as the view's value less the fresh timer's, with positive setup,
hold and maximum figures and negative minimum figures on the safe side:

====== ======================================== ========================================
Corner Largest, safe side                       Largest, unsafe side
====== ======================================== ========================================
SS     +1.8 ps (``hrdata[10]`` maximum)         +0.5 ps (``hrdata[10]`` minimum)
TT     +1.5 ps (``hrdata[16]`` maximum)         +0.6 ps (``scan_out[4]`` minimum)
FF     +1.0 ps (``hrdata[26]`` maximum)         +0.3 ps (``scan_out[5]`` minimum)
====== ======================================== ========================================

No port is listed for S4: the outputs that the open timer lumps were corrected by the rule of the view session, and
every arc lies within 2 ps. Outputs whose tables stop short of 46.08 fF, such as ``res_tag[0]`` at TT, were compared
at the largest load that all their tables hold (23.04 fF).

main-13 to main-15: releases 1.0 to 1.2 from the same checkout
--------------------------------------------------------------

On the same build, ``make signoff THREADS=7`` (main-13, 15 minutes), ``make signoff-1.1 THREADS=7`` (main-14, 20
minutes) and ``make signoff-1.2 THREADS=7`` (main-15, 20 minutes) signed off releases 1.0 to 1.2 again::

    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS hazel_cls_1.2: 31 passed; not applicable: antenna, rebuilt, levels

Each read ``0 of 33 locked files are missing or changed``, with setup slack +75.6, +76.9 and +38.0 ps and hold slack
+12.1, +12.1 and +18.1 ps, the figures of main-10, main-11 and main-9. Their own checks passed as before, the 1.2
chain lengths within 4 flops of 1.1's and both bad cases of 1.2 failing as they must::

    compare_chains: PASS: 16 chains on the reference clocks, lengths within 4 flops
    chain-lengths-bad: PASS: the check fails as it must
    report-clocks-hold-bad: PASS: the 1.1 layout fails the bound as it must

The routed DEFs after the runs were those of the table above. RULE_SLOTS stayed 6 for releases 1.0 to 1.2 throughout:
the frozen start of main-12 was release 1.0's layout of this build.

What was not run
----------------

- The views of releases 1.0 to 1.2 were not written again from this checkout, only 1.0's as the pin-order reference
  of S4's views. The view correction was run on all four layouts during its development, in build folders of their
  own (``views-liberty`` passed on each), but those runs are not part of this record.
- ``views-bad`` was not run on S4's views; it ran once on 1.0's during the view correction's development, with all 11
  faults caught.
