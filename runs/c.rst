Derivative C 1.0: the 1.0 GHz slice in an outline of its own
============================================================

Derivative C is release 1.4's function, RTL, bench, design file and synthesis laid out fresh with release 1.5's flow
at 1.0 ns, in an outline 12% smaller than release 1.0's at 60% starting utilization. Its ports, pin names, pin edges
and the order of pins along each edge are release 1.0's; the pin places move with the shorter edges. This record
gives the outline's derivation, the floorplans tried and why, the channels and the global route's congestion, the
trials, and the final layout's ranks, memory clocks, hold buffers, thresholds, power and timer gap beside release
1.4's, the spare cells and the spare-flop trial. Timing is sign-off's, at SS for setup and FF for hold, in ps, unless
a figure is marked as the layout timer's.

Outline
-------

The floorplan script sizes the core from C's first synthesis, ``build/r14/synth`` (21,704 cells, 6,930 flops), as it
counts it: standard cells at their scan size, 4,204 um2, without the taps, and 23,174 um2 of macros, 27,378 um2 in
all. At 60% that asks for a core of 45,630 um2. With ``outline_from_channels`` the width is that of the six lane
columns: two leaf macros of 16.72 um, a gap of 1.08 um and a channel of 10 um each, 267.12 um, rounded up to a
multiple of eight sites, 267.408 um. The height is the area over the width, rounded down to a row: 170.370 um. So the
core is 267.408 x 170.370 um (1.570:1, 45,558 um2, 60.5% starting utilization), and with release 1.0's 2.16 um
margin and 4.32 um routing strip at the north edge the die is 271.728 x 179.010 um, 48,642 um2, under the locked
48,800 um2. The outline was fixed at the first floorplan (fp-c0) and did not change after it.

The aspect ratio follows from the channels, as the plan asks: a channel narrower than 10 um makes the script stop,
and wider channels make the core wider and flatter, 1.60:1 at 10.5 um and beyond the range above that. The die
leaves no room for a centre slot or a taller routing strip.

Floorplans tried
----------------

Both floorplans have the six lane columns against the north edge with every channel at 10.01 to 10.06 um and a halo
of 1.0 um on each macro's pin side (2.0 um elsewhere), the eight banks below the leaves of the four centre columns,
and the south band with the port registers under their pins. They differ in the column whose empty bank row takes
the first-level macro (``first_level_column``). Placed timing at SS on ideal clocks in the layout timer
(``scripts/stage_timing.tcl`` on ``3_place``):

======== ============================ ======== ======== ======== ======== ======== =========
Run      First-level macro            Rank 2   Rank 3   Rank 4   Rank 5   Rank 6   Least 2-5
======== ============================ ======== ======== ======== ======== ======== =========
fp-c0    column 0, pins east (R180)   +136.1   +132.8   +189.5   +116.9   +196.0   +116.9
fp-c5    column 5, pins west (MX)     +110.2   +114.4   +193.4   +147.9   +177.9   +110.2
======== ============================ ======== ======== ======== ======== ======== =========

Rank 1 placed at +206.3 ps in fp-c0 and +219.7 ps in fp-c5. Rank 6 is the second-level read, from the bank address registers through the banks into ``l2_raw_rank6``. Column 0
keeps the first level's own address and read (ranks 2 and 3) 18 to 26 ps better, and column 5 the second level's
address from it (rank 5) 31 ps better; column 0 was kept for the better least slack over ranks 2 to 5, its better
second-level read, and because the key pins and the command logic lie west of centre. Both placed with ranks 2 to 6
over +100 ps before the tree. No third floorplan was needed, since the first met the die, the channels and the
overflow map. fp-c5 was judged at placement alone; its global route was not run.

``runs/floorplan_c.png`` is C's placed floorplan (``make runs-pictures-c``).

Channels and congestion
-----------------------

Placed density of each lane channel (``make channels-c``): cell area whose centre lies between the pin edges of the
lane's two leaf macros over their height, against the placeable part between the keep-outs. C's channels keep 8.01
to 8.06 um placeable against release 1.2's 8.12 um, and their densities stay within 1.2's range. The lane's own
share is the part of the cells under ``g_lane[N]`` (about 201 um2 per lane) that stands in its own channel.

====== ============================== ============================== ==================
Lane   C: placeable, density          1.2: placeable, density        C: own share
====== ============================== ============================== ==================
0      8.01 um, 38.8%                 8.12 um, 28.4%                 48.1%
1      8.06 um, 51.5%                 8.12 um, 55.2%                 16.5%
2      8.06 um, 54.8%                 8.12 um, 48.5%                 25.4%
3      8.01 um, 57.5%                 8.12 um, 59.8%                 33.9%
4      8.06 um, 56.5%                 8.12 um, 58.0%                 39.4%
5      8.06 um, 36.6%                 8.12 um, 35.8%                 67.5%
====== ============================== ============================== ==================

The global route overflows on no track. The router reports the gcell edges whose use exceeds its adjusted capacity
(which keeps a share of each layer free) and finds free tracks on all of them; ``scripts/congestion_map.py`` sorts
the entries of its congestion report by region. The north ends are the top quarter of each channel, where the first
six-lane layout overflowed before the routing strip went in.

=================================== ========== ========== ========== ==========
Edges over adjusted capacity        C          c-t1       1.5        1.2
=================================== ========== ========== ========== ==========
Routing strip north of the leaves   11         51         119        337
Channel north ends, all lanes       8          2          34         13
Channels below the north ends       185        75         106        50
Over the leaf macros                416        266        533        728
Bank row and south band             16         6          37         6
All (router's count)                646        412        841        1,254
=================================== ========== ========== ========== ==========

The strip and the channels' north ends carry less than in 1.5 and 1.2. The excess in the channels lies lower down,
most in lanes 1 and 3, whose channels are the densest, and the router finds free tracks there too; detailed routing
ended with no violation.

Trials
------

Each trial ran ``make layout-c`` in a folder of its own at four threads on the floorplan of fp-c0, and was judged by
sign-off's slack, electrical and clock checks (c-t4 and c-t5 by its slack and power checks) on the routed layout.
Setup is the worst function-mode slack at SS and hold the worst at FF, in ps. Hold buffers count the repair's hold
cells and the key padding cells, by ``make report-clocks`` for c-t1, c-t2 and C and by the DEF's components named
``hold`` or ``key_pad`` for the others (the two counts agree on c-t1 and c-t2). Overflow is on real tracks; every die
is 48,642 um2.

====== ============================================================ ======= ====== ===== ========= ======== ========
Run    Change                                                       Setup   Hold   SLVT  Hold bufs Overflow Cell mW
====== ============================================================ ======= ====== ===== ========= ======== ========
c-t1   1.5's flow at 1.0 ns; 15 ps hold margin for every end        +34.4   +11.6  3.50% 1,669     0
c-t2   data and memory inputs padded to 18 ps first, scan inputs    +32.9   +14.6  3.10% 1,384     0        13.152
       to 14 ps
c-t3   scan inputs to 13 ps                                         +30.3   +11.0  3.50% 1,311     0
c-t4   c-t2 with the setup repairs aiming at 25 ps                  +36.8   +13.8  3.10% 1,216     0        13.013
c-t5   c-t2 with the setup repairs aiming at 20 ps (C)              +34.8   +16.6  3.40% 1,117     0        13.034
====== ============================================================ ======= ====== ===== ========= ======== ========

- c-t1 missed C's +12 ps at FF and its 1,600 hold buffers. Its worst ends at sign-off were three lane-4 bitmap
  registers (+11.6 to +12.0 ps) and two leaf-memory write-data pins (+12.0 and +12.5 ps), all at 15.0 to 17.0 ps in
  the layout timer. Over every end, sign-off read data pins up to 3.6 ps, memory pins up to 5.0 ps and scan inputs up
  to 1.3 ps under the layout timer, and 690 of the 1,669 hold buffers fed scan inputs (1.5: 106 at a 10 ps margin).
  So the repair now pads the data and memory inputs to 18 ps with the scan inputs' hold checks disabled, and then the
  scan inputs to their own margin (``hold_margin_scan``).
- c-t2 met every check of the trial but signed off later with 13.152 mW of standard-cell power, over the 13.1 mW
  goal (run rec-c1 on its layout, every other check passing). Grouped by instance name against 1.4's sign-off power,
  the repair and port buffers took 0.358 mW more (6,402 against 4,913 cells), the clock network 0.120 mW more and the
  key padding 0.062 mW, while the flops and logic took 0.430 mW less. With SLVT barred from placement's repair,
  placement's setup repair inserted 4,399 buffers (1.2: 2,191), and the routing stage's repair on the global routes
  1,300 more.
- c-t3 shows that 13 ps for the scan inputs leaves a scan path at +11.0 ps.
- c-t4 and c-t5 lower the setup repairs' aim from 1.0's 30 ps, since the layout timer read c-t2's worst setup path
  within 1.1 ps of sign-off and the recovery keeps 40 ps. The buffer counts of the repairs changed little (placement
  4,300 and 4,348 against 4,399), and most of the gain is in the clock network (2.858 and 2.937 mW against 2.972 mW),
  whose tree follows the new placement; the lever is therefore weak, and C keeps 0.066 mW under the goal. c-t5 was
  kept for its hold (+16.6 ps, over 1.4's +15.2 ps) and its 1,117 hold buffers; c-t4 keeps 0.087 mW under the goal
  but only +13.8 ps of hold.
- A power recovery in the ECO stage (``repair_timing -recover_power 50`` against 40 ps on c-t2's routed layout, run
  c-t6 by hand) changed no cell, because ends under its margin stopped it; it is not in the flow.

C's layout is c-t5's: ``make layout-c`` rebuilds it to DEF ``45d1ca43``.

Final layout
------------

C's layout is c-t5's (DEF ``45d1ca43``), signed off in run rec-c with ``--record``: SIGNOFF PASS with 30 checks
passing, and every own check passing. In function mode, worst slack by corner:

============ ======== ======== ========
Check        SS       TT       FF
============ ======== ======== ========
Setup        +34.8    +157.3   +197.9
Hold         +39.2    +25.2    +16.6
============ ======== ======== ========

Shift mode keeps +506.2 ps of setup at SS and the same hold. The worst hold end at FF is a scan input in the AHB
slave (``u_ahb_slave.readback[165]``), and the worst setup end a rank-9 register of lane 5.

Rank by rank, worst setup at SS and worst hold at FF, beside release 1.4 (run main-50):

============ =========== =========== =========== ===========
Rank         1.4 setup   C setup     1.4 hold    C hold
============ =========== =========== =========== ===========
1            +69.1       +76.1       +18.9       +16.8
2            +59.8       +53.9       +19.1       +19.6
3            +137.0      +54.4       +19.7       +19.9
4            +111.1      +127.1      +19.5       +20.1
5            +120.0      +52.1       +19.5       +19.7
6            +114.1      +66.3       +19.4       +20.0
7            +59.2       +53.5       +19.1       +19.6
8            +143.7      +133.3      +18.1       +18.5
9            +38.0       +36.2       +19.3       +17.5
10           +48.7       +36.6       +18.5       +17.0
11           +93.0       +39.1       +20.5       +20.3
Out          +64.3       +76.8       +64.6       +53.2
============ =========== =========== =========== ===========

Ranks 2 and 3, the first level's address and read at its new place in column 0, keep +53.9 and +54.4 ps (1.4: +59.8
and +137.0 ps), and rank 5, the second level's address from it, +52.1 ps (1.4: +120.0 ps): moving the first level out
of the south band cost ranks 3 and 5 about 70 to 80 ps, and both keep over 50 ps. The lane logic (ranks 9 and 10) is
C's worst at +36.2 and +36.6 ps, and rank 11 keeps +39.1 ps on the core reset's path from its pin to the result
registers (1.4: +93.0 ps).

Memory clocks
~~~~~~~~~~~~~

``make memory-clocks-c`` on the attributions of C (main-47) and 1.4 (main-50): each memory's clock in the layout timer
against the mean clock of the registers that drive its inputs (offset, layout timer at SS), the least sign-off setup
slack at SS into and out of it, and the hold buffers at its inputs. C clocks eighteen of its 21 memories 23 to 89 ps
before their drivers and needs 3 hold buffers at memory inputs (1.4: 45, of which 44 at the first level). Lane 3's
second half arrives 5 ps after its drivers and lane 5's two memories 22 ps after: the clock step kept lane 5's on their
own leaf (level 0), since an earlier level left their inputs under 30 ps in the layout timer. The second-level read
(``out``) is not the worst path of any end, so no slack out is given for the banks.

==================== ========= ======= ======= ======== ========== ======= =========
Memory               C offset  C in    C out   C holds  1.4 offset 1.4 in  1.4 holds
==================== ========= ======= ======= ======== ========== ======= =========
lane 0 half 0        -24.3     +54.8   +693.6  0        -21.5      +69.1   0
lane 0 half 1        -23.2     +55.9   +614.8  0        -22.7      +70.4   0
lane 1 half 0        -26.7     +59.7   +698.8  0        -23.9      +59.4   0
lane 1 half 1        -26.6     +62.7   +680.7  0        -25.5      +59.2   0
lane 2 half 0        -33.4     +63.1   +685.4  0        -26.5      +89.2   0
lane 2 half 1        -31.7     +63.5   +660.1  0        -27.5      +88.3   0
lane 3 half 0        -30.8     +58.4   +678.6  0        -0.6       +82.0   0
lane 3 half 1        +5.4      +89.5   +659.3  2        -1.9       +81.1   0
lane 4 half 0        -24.6     +56.6   +681.2  0        +13.8      +69.6   0
lane 4 half 1        -23.9     +53.5   +687.7  0        +12.9      +68.6   0
lane 5 half 0        +21.7     +61.3   +490.6  0        +14.1      +79.6   0
lane 5 half 1        +22.4     +60.3   +598.3  1        +13.4      +79.6   0
first level          -34.4     +53.9   +54.4   0        +5.7       +59.8   44
bank 0               -83.9     +58.7   n/a     0        -25.7      +170.2  0
bank 1               -84.1     +71.0   n/a     0        -25.3      +179.2  0
bank 2               -87.4     +68.8   n/a     0        -30.7      +179.0  0
bank 3               -88.6     +52.1   n/a     0        -29.8      +167.6  0
bank 4               -62.5     +70.8   n/a     0        -41.8      +131.6  0
bank 5               -62.5     +67.9   n/a     0        -41.9      +121.6  0
bank 6               -58.5     +63.8   n/a     0        -8.3       +120.0  1
bank 7               -68.1     +57.8   n/a     0        -25.8      +124.6  0
==================== ========= ======= ======= ======== ========== ======= =========

Hold buffers, thresholds and power
----------------------------------

Hold buffers by the path they pad (attributions of main-47 and main-50):

====================== ============ ============
Path class             1.4          C
====================== ============ ============
Register to register   1,051        484
Key ports              258          308
Scan QN to SI          210          311
Memory inputs          45           3
AHB ports              2            9
Other and mixed        8            2
All                    1,574        1,117
====================== ============ ============

C's register-to-register padding sits mostly on ranks 10 (197), 3 (138) and 8 (56), and its key-port count is the
key padding (286 cells) and 22 cells of the hold repair.

SLVT cells are 3.40% of the placed standard cells (1,016 of 29,867; 1.4: 12.88%), and 31 of the clock network's cells are
SLVT. Standard-cell power at the workload by group:

======================== ================== ==================
Group, mW                1.4 (main-50)      C (main-47)
======================== ================== ==================
Clock network            2.855 (562 cells)  2.937 (583 cells)
Sequential               5.797              5.668
Combinational logic      2.040              1.766
Hold buffers             0.122              0.139
Timing-repair buffers    2.112 (4,567)      2.372 (5,802)
Port buffers             0.160              0.154
All standard cells       13.086             13.034
======================== ================== ==================

C's flops and logic take 0.403 mW less than 1.4's, and its timing-repair buffers and clock network 0.342 mW more.
Placement's repair, with SLVT barred, put in 3,772 of C's 5,802 timing-repair buffers, the clock step 1,114 and the
routing stage's repair on the global routes 916.

Timer gap
~~~~~~~~~

The attribution times C's routed layout in the layout timer with the layout's and the mode constraints on the
extracted wires, against sign-off. The layout timer reads the worst setup at SS 8.3 ps under sign-off (+26.5 against
+34.8 ps, median gap over the ends 3.3 ps) and the worst hold at FF 1.3 ps over it (+18.0 against +16.6 ps, median
0.9 ps). On 1.4's layout the same sessions read setup 14.5 ps under sign-off (+23.6 against +38.0 ps, median
3.0 ps) and hold 0.6 ps over it (+15.7 against +15.2 ps).

Own checks on bad inputs
------------------------

Each new own check of C fails on a bad input. Five do so in their own make targets, run in rec-c's checks and
main-47: ``check-design-c-bad`` (C's design file with one bench run removed), ``check-sdc-c-bad`` (the result budget's
maximum cut to 600 ps), ``check-floorplan-c-bad`` (a floorplan of C with 2.0 um halos on the channel side: all six
channels at 6.01 to 6.06 um placeable), ``key-hold-c-bad`` (key inputs 25 ps past the aim: 41.8 ps) and
``hold-floor-c-bad`` (the least hold slack at FF set to 11 ps). The floorplan check's utilization and aspect ranges
were seen to fail by hand, with C's settings, on two inputs that no make target builds: release 1.5's placed DEF
(``FAIL: utilization at the floorplan 52.8% (60.0 to 62.0)``, and its first-level macro at MX where C plans R180),
and a floorplan of C with every channel at 12 um and no aspect range (``FAIL: core outline 279.5 x 163.1 um, aspect
1.714 (1.4 to 1.6)``).

Spare cells
-----------

The routing stage placed 23 groups of 1.4's 14-cell mix (322 cells, 44.26 um2, 0.93% of the cell area): 16 on a
dense grid of 10.86 x 12.55 um over the middle 80% of the cells of ``u_commit`` and ``u_ahb_slave``, found by query
(73.7 to 160.6 um by 29.8 to 54.9 um), and 7 on a sparse grid of 66.85 x 85.19 um elsewhere. The nearest group,
``spare_09``, stands 1.5 um from the centre of the commit unit's ten error registers. ``runs/layout_c.png`` marks the
groups in white.

Spare-flop trial
----------------

``make metal-trial-c-checks`` (run c-trial) ran on the clean build of main-47 after its sign-off, in a folder of its
own with its own ``--out``. It is not a release. The trial reconnects ``spare_10_flop2`` (3.7 um from
``u_ahb_slave.readback_status[0]``) and ``spare_10_inv2`` of the same group in metal: the flop on the ``hclk`` leaf
net ``clknet_leaf_12_hclk``, whose buffer stands 4.2 um away, and stitched into chain 15 ahead of
``u_ahb_slave.readback_status[0]``; seven nets were routed again, and all 108,944 cells keep their start master, place
and orientation (trial DEF ``5900602b``).

- ``[frozen]`` with ``base_layers`` against the routed layout it started from: 5 of 5 items passed.
- Sign-off's slack and electrical checks on the trial: 36 of 36 and 13 of 13 passed, and the flop starts and ends
  timed paths in both modes at every corner; a spare flop left on its tie net times no path and fails that search.
- The chain trace finds the flop on chain 15 and the other 68 spare flops off the chains with every input on a tie
  cell; the 16 chains shift; every chain is within 4 flops of 1.5's (chain 15: 566 flops against 565).

Figures
-------

==================================== ================== ==================
Figure                               1.4 (rec-1.4)      C (rec-c)
==================================== ================== ==================
Die area                             55,566 um2         48,642 um2
Starting utilization, aspect         52.8%, 1.498:1     60.5%, 1.570:1
Setup at SS, worst                   +38.0 ps           +34.8 ps
Hold at FF, worst                    +15.2 ps           +16.6 ps
Placed standard cells                29,094             29,867 (322 spares)
Cell area                            4,786.9 um2        4,773.9 um2
Hold buffers                         1,574              1,117
SLVT share                           12.88%             3.40%
Port-register skew at SS             32.9 ps            26.2 ps
Standard-cell power                  13.086 mW          13.034 mW
Clock network power                  2.855 mW           2.937 mW
Static IR drop                       1.26%              1.06%
Wire length                          703.0 mm           687.2 mm
Lookups, latency                     900 Mpps, 11       900 Mpps, 11
==================================== ================== ==================

Open items and weaknesses
-------------------------

- Standard-cell power is 13.034 mW, 0.066 mW under the goal. The setup repairs' aim moved it mostly through the
  clock tree, and C keeps 5,802 timing-repair buffers against 1.4's 4,567, 3,772 of them from placement's repair
  with SLVT barred.
- The layout timer reads C's worst setup 8.3 ps under sign-off, so the threshold recovery's 40 ps leaves more slack
  than needed; it was not lowered.
- Lane 5's memories keep their own leaf and arrive 22 ps after their drivers.
- Sign-off's RTL check passed with a note that 1,427 of 23,250 compare points rest on 20,000 random cycles rather
  than a full proof (memory address and enable pins of lane 5 among them); its equivalence check passed 6 of 6.
- Only two floorplans were placed, both with equal channels; per-lane channel widths (``lane_channels``) were not
  tried, since the densities stayed within 1.2's.
- The poll-gap-1 workload run does not catch ``command_ready`` one core cycle late (``make r13-fault-ready-gap1``, a
  listed miss since 1.3). The DRC sample of windows, memories without layout, no antenna rules, IR fed over all M9
  pins and typical-only memory Liberty remain as in the earlier releases.
