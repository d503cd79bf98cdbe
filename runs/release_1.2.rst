Release 1.2, main-9, rel-1.2, main-10 and main-11
=================================================

The sign-off runs of release 1.2 were made on one clean clone of commit ``f9d994a`` with an empty build folder. The
layouts were built first in one make call (``make layout eco-layout layout-1.2 eco-tb``: 1.0's layout and the 1.1 ECO
at 8 threads, the 1.2 layout at 4), and each sign-off then ran at 7 threads, two at a time. Commit ``2ec30d4``
changes only the comparison of the timing views and the list of scaled view arcs, so its layouts, sign-off
configurations and checks are those of ``f9d994a``. The views were written from a second clean clone, of
``2ec30d4``.

The three routed DEFs of the clean build are byte for byte those of the earlier runs:

==================== ================================== =======================
Layout               MD5 of ``final.def``               Same as
==================== ================================== =======================
Release 1.0          ``30c5dabe6cb67af4fc8578270077ce33``  main-6
Release 1.1 (ECO)    ``056079578c8cd3b566c869932262d4fe``  main-7 and eco-rec
Release 1.2          ``617b70a50f6e5c7f63da1b448dde2b2e``  rec-1.2
==================== ================================== =======================

main-9: make signoff-1.2
------------------------

``make signoff-1.2`` ran the sign-off command on ``signoff/hazel_cls_1.2.toml`` and then the own checks with the
targets of 1.2, in 27 minutes. The command ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  frozen       4 of 4 items passed, 134 s
    PASS  electrical   13 of 13 items passed, 156 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  power        4 of 4 items passed, 888 s
    PASS  gatesim      22 of 22 items passed, 973 s
    PASS  mutants      2 of 2 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1239 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 375 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hazel_cls_1.2: 31 passed; not applicable: antenna, rebuilt, levels

The lock item reads ``0 of 32 locked files are missing or changed``, and the frozen check found 0 changes of ports,
pins, pin order and outline against release 1.0's routed DEF. The goals read::

    placed_cells       28703 (at most 31500)
    cell_area_um2      4732.3 (at most 4830)
    cell_power_mw      13.065 (at most 13.1)
    setup_slack_ns     0.038019 (at least 0.02)
    hold_slack_ns      0.018081 (at least 0.006)

The own checks printed::

    withdrawn: PASS, no reference to the 2048x39 shape
    scan_shift: scan_en changed 144 times, 0 outside its window
    scan_shift: PASS: 16 chains shift their patterns
    xprop: PASS: control outputs known in 135 core and 67 fabric cycles
    report_targets: SLVT cells 3748 of 28703, 13.06% (limit 17.2%)
    report_clocks: hold buffers 1568 of at most 2900
    compare_chains: PASS: 16 chains on the reference clocks, lengths within 4 flops
    chain-lengths-bad: PASS: the check fails as it must
    report-clocks-hold-bad: PASS: the 1.1 layout fails the bound as it must

The withdrawn-shape search covered the release, the patched RTL, its synthesized netlist and the 1.2 layout's
netlists, DEF files and GDS.

main-10: make signoff
---------------------

``make signoff`` on the same build signed off release 1.0 in 21 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 274 s
    PASS  drc          3 of 3 items passed, 976 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its own checks passed as in main-8.

rel-1.2: the release bars
-------------------------

``signoff run signoff/hazel_cls_1.2.toml --release -j 7 --out build/signoff/release_1.2`` on the same build ran beside
main-11 and ended after 27 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 124 s
    PASS  slack        36 of 36 items passed, 181 s
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  faults       6 of 6 items passed, 319 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=4732.3 wire_length_um=7.0265e+05 power_mw=73.043 period_ns=1 setup_slack_ns=0.038019 hold_slack_ns=0.018081 ...
    SIGNOFF PASS hazel_cls_1.2: 31 passed; not applicable: antenna, rebuilt, levels

Its ``report.json`` reads verdict ``PASS`` with ``release`` true, and nothing was left unrun. No pending row exists.

main-11: make signoff-1.1
-------------------------

``make signoff-1.1`` on the same build signed off release 1.1 in 27 minutes, with the ECO layout of main-7 byte for
byte::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 144 s
    PASS  slack        36 of 36 items passed, 193 s
    PASS  faults       6 of 6 items passed, 316 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hazel_cls_1.1: 31 passed; not applicable: antenna, rebuilt, levels

Its own checks passed as in main-7. Every configuration read ``0 of 32 locked files are missing or changed``.

Views
-----

From a clean checkout of ``2ec30d4``, ``make views-1.2 VIEWS_RUN=rel-1.2`` wrote 1.0's views first and then the 1.2
views in ``build/r12/views``. Its slack comparison read main-9's ``report.json``, whose layout is byte for byte the
one of this checkout::

    check_views: pass: pin_order.txt equals build/views/pin_order.txt (0 lines differ)
    check_views: PASS: every file present, abstract, clock pins, pin order and layout agree with the netlist
    views_manifest: PASS: 31 views and 4 layout files in build/r12/views/manifest.txt
    compare_view_slack: PASS: 12 slacks within 2.0 ps of sign-off
    compare_view_liberty: PASS: 4130 arcs within 2.0 ps of the timer and 10 on the safe side within their allowance

The largest differences of the Liberty comparison, as the view's value less the fresh timer's:

====== ==================================== ====================================
Corner Largest, safe side                   Largest, unsafe side
====== ==================================== ====================================
SS     +6.3 ps (``res_bitmap[34]`` maximum) +0.7 ps (``res_bitmap[51]`` minimum)
TT     +3.1 ps (``res_bitmap[34]`` maximum) +0.5 ps (``res_bitmap[3]`` minimum)
FF     -2.4 ps (``res_bitmap[34]`` minimum) +0.4 ps (``res_bitmap[60]`` minimum)
====== ==================================== ====================================

Positive setup, hold and maximum figures and negative minimum figures lie on the safe side. The ten arcs past 2 ps
are those of ``res_bitmap[34]``, each within its allowance. The 1.0 and 1.2 layouts of this checkout were again byte
for byte those above.
