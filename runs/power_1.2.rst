Power and area recovery of release 1.2
======================================

Release 1.2 lays out release 1.1's RTL again, from synthesis of the patched RTL to the routed GDS, to give back the
cells and power that 1.1's layout spends beyond its function. Pins, pin order, outline and macro places stay those
of release 1.0, and the function, bench and sign-off constraints those of 1.1. ``make layout-1.2`` runs the stage
scripts of release 1.0 with the settings of ``flow/hazel_cls/settings_1.2.tcl`` on top, into ``build/r12``, at four
threads. Release 1.0's layout and 1.1's ECO still build from the same scripts byte for byte, because every new
setting defaults to 1.0's behaviour.

The final figures below are from run rec-1.2, a whole sign-off with ``--record`` of the layout that ``make
layout-1.2`` builds from commit ``6f1c6a4``, and from the project's own reports on the same layout. Run rec-1.2
ended::

    PASS  structure    7 of 7 items passed, 45 s
    PASS  electrical   13 of 13 items passed, 150 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  power        4 of 4 items passed, 635 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hazel_cls_1.2: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.1 figures are from run main-7 (commit ``dfbe916``). Every timing and power figure rests on the macros'
typical-only Liberty with a 10% derate, so it is an estimate.

Attribution on the 1.1 layout
-----------------------------

Before any lever was pulled, the cells and the standard-cell power of the 1.1 layout were sorted by what made them
(run attr-1.1: ``make attribution-1.1`` on the layout of commit ``dfbe916`` as make rebuilds it, with the
per-instance power and endpoint slacks of sign-off run main-7). ``scripts/attribute_cells.py`` follows each hold
buffer forward through other buffers to the pins that it pads and back to its driver, and dates each repair buffer
by the first stage from which its name stays. ``scripts/attribute_power.py`` sums sign-off's per-instance power by
class and threshold, and fails unless the sum equals ``power_mw`` less ``macro_power_mw``.
``scripts/timer_gap.tcl`` times the same layout in the layout tool, one corner a session, and
``scripts/timer_gap.py`` matches its endpoint slacks with sign-off's. ``make attribution-bad`` shows the cell
attribution stopping on a cell of no class.

=========================== ========= ======
Hold buffers of 1.1         Buffers   Share
=========================== ========= ======
Scan QN to SI               2,967     50.9%
Register to register        1,297     22.2%
Macro inputs                1,021     17.5%
Key ports                   302       5.2%
AHB ports                   143       2.5%
Mixed and other             101       1.7%
=========================== ========= ======

The scan class holds 2,560 buffers on ``core_clk`` chains and 407 on ``hclk`` chains. Write data takes 921 of the
macro-input buffers. Of the 6,572 timing-repair buffers, 5,619 date from placement, where timing-driven placement
keeps the buffers of its own repair passes under the same ``rebuffer`` name as setup repair. By what they drive,
2,996 feed logic inputs, 1,550 a flop output that goes to logic and to the next scan input, 780 macro inputs, 494
high-fanout nets and 414 the ``scan_en`` tree.

=========================== ======= ========= ========
Standard-cell power of 1.1  Cells   mW        Share
=========================== ======= ========= ========
Sequential                  6,920   5.929     43.1%
Clock network               559     2.820     20.5%
Timing-repair buffers       6,572   2.639     19.2%
Combinational logic         14,810  1.800     13.1%
Hold buffers                5,831   0.392     2.9%
Port buffers                346     0.177     1.3%
All standard cells                  13.757
=========================== ======= ========= ========

SLVT cells take 2.697 mW, LVT 7.291 mW and RVT 3.769 mW. Standard-cell leakage is 0.092 mW at the typical corner.
The table has one internal power for each instance, so the flops' clock-pin power stays in the sequential group.

The layout timer read 1.1's worst setup at SS at +82.8 ps against sign-off's +76.9 ps, with a median gap of -2.5 ps
per endpoint (5th and 95th percentiles -13.7 and +6.2 ps), and hold at FF at +12.5 ps against +12.1 ps. At the
498 endpoints within 150 ps of the worst, the layout timer read at most 9.7 ps better than sign-off. The largest
gaps, about -41 ps, are at output ports, where the layout timer is the more pessimistic.

Each hypothesis of the plan was held against these figures before its lever was pulled.

============================================= ============ ====================================================
Hypothesis                                    Verdict      Figure
============================================= ============ ====================================================
Scan QN to SI is the largest hold class       confirmed    2,967 of 5,831 hold buffers
About 1,001 hold buffers feed macro pins      confirmed    1,021. The 55 ps requirement is the larger term, and
                                                           the macro clock arrives 7 to 35 ps after its drivers
                                                           at FF
Key-port hold buffers follow from the input   confirmed    302 buffers on 145 key ports
window
The setup margin makes buffers that sign-off  not decided  no endpoint lies under 30 ps at sign-off, but names
does not need                                              cannot split setup repair from placement's own
Placement bars the smallest masters           confirmed,   0 xp and x1p cells after placement, 7,340 after the
                                              in part      clock tree and 11,405 in 1.1
Clock network is the largest power share      refuted      20.5% against 43.1% for sequential
============================================= ============ ====================================================

The clock trees were therefore left as 1.0 builds them.

Levers
------

Each lever was judged on trial layouts of the 1.1 RTL at four threads (runs r12-t0 to r12-t19), by the attribution's
classes and by sign-off's power check alone. Run r12-t0 is the 1.1 RTL with 1.0's settings.

========= ============================================================= ======== ======= ======= ====== ===========
Run       Settings                                                      Placed   Hold    Repair  SLVT   Power (mW)
========= ============================================================= ======== ======= ======= ====== ===========
r12-t0    1.0's settings                                                34,273   6,071   5,918   16.1%  13.807
r12-t1    chains stitched again along the trees, by arrival             30,051   1,853   5,938   17.4%  13.567
r12-t2    t1, placement keeps no buffers of its own, small masters      29,157   2,408   4,057   20.3%  13.825
r12-t4    t2, macro clocks set from both sides                          28,140   1,416   4,048   19.8%  workload fails
r12-t9    t4, threshold recovery, chains in 5 ps arrival bins           29,694   2,959   4,072   5.2%   13.279
r12-t10   t9, placement keeps its buffers                               31,884   3,437   6,329   5.5%   13.186
r12-t13   t9, each leaf stitched whole within its bin                   28,622   1,623   4,324   8.1%   13.254
r12-t14   t13, flops held at synthesis drive in every stage             28,967   2,054   4,315   10.4%  13.145
r12-t16   t14, recovery flops first on every cell over the reserve      28,801   1,882   4,321   13.9%  13.047
r12-t19   t16, each chain ends on its old last flop (the release)       28,703   1,568   4,567   13.1%  13.065
========= ============================================================= ======== ======= ======= ====== ===========

Scan chains along the trees
    Chains were stitched by location after the first global placement, before the trees existed, so neighbouring
    flops on different leaves needed hold padding. ``flow/hazel_cls/restitch.tcl`` stitches them again once the
    trees are built, before repair. Each chain takes a run of leaves in strip order, as many flops as before, and
    keeps its scan pins and clock. Its leaves fall into 5 ps bins of clock arrival at FF, latest first, and each bin
    is stitched in one pass along the strip with every leaf's flops in a row, so that a shift path stays on its
    leaf, steps to an earlier clock or steps at most 5 ps later. Each chain ends on its old last flop, so the wires
    and buffers to its scan output stay. Expected gain: most of the 2,967 scan buffers. Measured: scan hold buffers
    fell to 151 with a strict arrival order (r12-t1), and to 204 in the release. The strict order laid long shift
    wires on flop outputs that switch in function mode (sequential switching power 1.043 mW in r12-t1 against
    0.813 mW in 1.1), which the bins take back.

Macro clocks from both sides
    Each macro's clock buffer hung on a leaf buffer's input net beside the macro, so macro clock pins arrived 20 to
    35 ps after the registers that drive them at FF. ``flow/hazel_cls/macro_clock.tcl`` moves each macro's buffer
    up the tree, one level at a time, while the macro's clock arrives after its drivers' mean, and stops where the
    next level would take the least setup slack at the macro's inputs under 30 ps, the recovery reserve below.
    Expected gain: a few hundred buffers. Measured: 992 fewer hold buffers in r12-t4 than in r12-t2, and 45 macro
    input buffers in the release against 1,021 in 1.1. The level-1 memory stayed where it was, because its inputs
    were 34.1 ps short of setup at the clock tree, before repair.

Setup repair margin
    The layout timer read 1.1 at most 9.7 ps better than sign-off near the worst endpoints. The margin is the 20 ps
    reserve that sign-off must keep plus that gap, 30 ps, which is the margin that 1.0 already used. The lever
    changes nothing and the margin stays. The same 30 ps is the floor of threshold recovery. The hold repair margin
    stays at 10 ps (P1).

Placement's own buffers and the cell list
    Timing-driven placement kept the buffers and sizes of its own repair passes, 10% of the cell area before any
    setup repair. Placement now only weights nets, and repair adds what the placed design needs: 1,881 fewer repair
    buffers (r12-t2 against r12-t1). Placement also frees the 20 small masters that 1.1's routed layout already
    holds, clean in main-7's DRC (``HB1xp67`` to ``HB4xp67``, ``INVxp33``, ``INVxp67``, ``XOR2xp5``, ``XNOR2xp5``
    and the small NAND, NOR, AOI and OAI drives in the settings file). The other xp and x1p masters stay barred,
    because no routed layout of this block has shown them.

Flop drives
    Without placement's buffers, repair drove heavy flop outputs by sizing the flops up (1,012 at ``SDFHx2`` after
    placement against 449), which raised sequential power by 0.35 mW and clock power by 0.12 mW in r12-t2, more
    than the buffers saved. The larger flop drives are barred in every stage, so repair buffers those outputs
    instead: 13.145 mW in r12-t14 against 13.254 mW in r12-t13.

Threshold recovery
    The layout tool's own power recovery, run on the routed design with a 30 ps margin, resized 6,461 cells and then
    took every change back when 20 endpoints fell under the margin. Run again at half the share after a threshold
    raise, it resized 3,261 cells and took them back over two endpoints. Recovery
    is therefore a scripted stage (``flow/hazel_cls/recover.tcl``) between routing and the ECO stage. It raises the
    threshold of every cell with setup slack over the 30 ps reserve, flops first because each one saves the most on
    every clock edge, then reads the constraints again and lowers cells where a path fell under the reserve, until
    none does. Cells of one footprint swap in place, so no wire moves, and hold is then checked and repaired at FF.
    In the release it raised 1,148 flops from SLVT to LVT and 4,932 from LVT to RVT, and 2,039 and 2,296 other cells.
    Measured: 13.047 mW in r12-t16 against 13.145 mW in r12-t14. No cell was downsized: the tool's recovery took
    its sizes back, and the stage has no sizing of its own.

Key ports
    Their hold buffers follow from the specification's input window of 0 to 650 ps and stay (258 in the release).

Timing views
    The views of two layouts missed the open timer on the same arcs, so the cause lay in the writer. The model is
    now written with each gate input timed on its own, and the late arc of ``res_tag[10]``, whose load the writer
    shields where the open timer does not, is scaled to the safe side (Hazel-CLS integration guide, section Timing
    views).

Macro clocks
------------

Each macro's clock arrival in the release against the mean arrival of the registers that drive its inputs, from the
layout timer, and the least setup and hold slack at its inputs from sign-off (run attr-1.2, which reads rec-1.2):

===================== ========= ========= ========= ========= =========== ===========
Macros                Clock SS  Mean SS   Clock FF  Mean FF   Setup SS    Hold FF
===================== ========= ========= ========= ========= =========== ===========
Lanes 0 to 2          273-278   300       139-145   152-153   59.2-89.3   42.0-50.0
Lane 3                299       300       148       152-153   81.1-82.0   40.9-41.5
Lanes 4 and 5         313-314   300       152-157   152-153   68.6-79.6   32.1-43.4
Level 1               300       294       152       149       66.2        26.7
Level 2, banks 0-7    266-300   308       135-150   155       120.0-179.3 29.9-44.5
===================== ========= ========= ========= ========= =========== ===========

All times are in ps. At the clock tree every macro that moved came to or before its drivers' mean. In the routed
layout the macros of lanes 4 and 5 read 13 to 14 ps after the mean at SS (up to 4.3 ps at FF), and the level-1 memory
6 ps, because the drivers' clocks moved with routing and with the flops' new thresholds. Their input slack stays
above the reserve.

Final figures
-------------

=============================== ===================== =====================
Figure                          1.1 (main-7)          1.2 (rec-1.2)
=============================== ===================== =====================
Placed cells                    35,038                28,703
Cell area                       5,083.0 um2           4,732.3 um2
Logic, flops, clock gates       14,810, 6,920, 49     14,733, 6,920, 49
Clock buffers                   510                   513
Hold buffers                    5,831                 1,568
Timing-repair buffers           6,572                 4,567
Port and chain-end buffers      346                   353
Utilization                     54.46%                53.79%
SLVT share                      17.20%                13.06%
Wire length                     742,435 um            702,646 um
Standard-cell power             13.757 mW             13.065 mW
Clock network power             2.820 mW              2.852 mW
Leakage, macros included        2.799 mW              2.753 mW
=============================== ===================== =====================

=============================== ===================== =====================
Hold buffers by path            1.1 (attr-1.1)        1.2 (attr-1.2)
=============================== ===================== =====================
Register to register            1,297                 1,051
Key ports                       302                   258
Scan QN to SI                   2,967                 204
Macro inputs                    1,021                 45
AHB ports                       143                   2
Mixed and other                 101                   8
=============================== ===================== =====================

=============================== ===================== =====================
Standard-cell power (mW)        1.1 (attr-1.1)        1.2 (attr-1.2)
=============================== ===================== =====================
Sequential                      5.929                 5.781
Clock network                   2.820                 2.852
Timing-repair buffers           2.639                 2.112
Combinational logic             1.800                 2.039
Hold buffers                    0.392                 0.121
Port buffers                    0.177                 0.160
SLVT, LVT, RVT                  2.697, 7.291, 3.769   1.344, 3.253, 8.469
=============================== ===================== =====================

=============================== ===================== =====================
Slack (ns)                      1.1 (main-7)          1.2 (rec-1.2)
=============================== ===================== =====================
Setup at SS, TT, FF             +0.077, +0.158,       +0.038, +0.157,
                                +0.197                +0.195
Hold at FF, TT, SS              +0.012, +0.019,       +0.018, +0.033,
                                +0.031                +0.054
Shift setup at SS               +0.579                +0.552
=============================== ===================== =====================

Worst setup slack at SS into each rank, from sign-off's timing (``scripts/rank_slack.py``):

====== ============ ============
Rank   1.1 (ps)     1.2 (ps)
====== ============ ============
1      76.9         69.2
2      117.8        66.2
3      166.8        136.2
4      179.9        111.2
5      109.1        120.0
6      125.8        114.0
7      93.0         59.2
8      149.8        143.7
9      93.9         38.0
10     97.2         48.7
11     149.1        93.1
====== ============ ============

Recovery spent the internal ranks down toward the 30 ps floor of the layout timer. Rank 9, the first-level rule
match, is now the worst path of the block, at +38.0 ps. Hold at FF is +18.1 ps at worst, in the scan shift paths of
rank 8. The clock report measures the clock-pin slew at 75.8 ps at SS on ``core_clk`` (a lane clock gate) and
36.8 ps on ``hclk``, and the port-register skew at 29.3 ps on ``core_clk`` and 14.5 ps on ``hclk`` at SS, against
1.1's 33.5 and 19.0 ps. All 16 chains shift on the final netlist, within one flop of 1.1's lengths.

.. image:: layout_1.2.png

What failed on the way
----------------------

- The first restitch found a chain's end by walking back from its scan output through buffers, and moved the first
  buffer it reached onto the new last flop. In r12-t3 to r12-t6 such a buffer also drove function logic, the AHB
  slave's error register in one chain, which then followed another flop, and the workload run on the final netlist
  failed from the first write ("second ERROR cycle without the first"). The walk then stopped at any buffer with
  other loads.
- Moving chain-end buffers to the new last flops (r12-t16) left one scan output's port buffer about 210 um from its
  pin, on a port net that repair must not touch (0.35 ns slew at sign-off), and a new buffer there instead drew a 335 ps
  setup miss at the clock tree, upon which repair sized 21,054 cells. Keeping each chain's old last flop removed
  both.
- Placement without its own buffers also left the buffers between a tie cell and each scan output that synthesis
  writes, which the netlist check read as drivers fighting the ports. The restitch takes them out.
- A first bin order interleaved the flops of different leaves along the strip (r12-t9: 1,607 scan hold buffers),
  until each leaf was stitched whole.
- The recovery's first pass read the constraints once, so the port budgets, which count from the registers' mean
  clock arrival, stayed where the flops' old thresholds had put them. A new session then read the ``core_rst_n``
  paths 16 ps worse (+14 against +30 ps).

Not checked
-----------

- Standard-cell power is 13.065 mW against the goal of 13.1 mW, 0.27% under it. It moved by up to 0.1 mW between
  trials that changed only the chain order, so a later change to the flow can cross the goal.
- The macro clocks of lanes 4 and 5 and of the level-1 memory are later than their drivers' mean in the routed
  layout (table above). The bound is applied at the clock tree only.
- The timer gap was measured on the 1.1 layout and again on 1.2 (run attr-1.2: worst setup +31.9 ps in the layout
  timer against +38.0 ps at sign-off). The recovery floor assumes the 1.1 figure.
- DRC ran on 116 of the die's 580 windows, the macros have no layout, and the kit has no antenna rules, as for 1.0
  and 1.1.
