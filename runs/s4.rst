Derivative S4: four rule slots and 17 macros
============================================

S4 is release 1.1's function at ``RULE_SLOTS = 4``, laid out with release 1.2's implementation on an outline of its
own. Its RTL is written by the build from the 1.0 RTL, the 1.1 patch and ``s4/rtl.patch`` (the top's default set to
4) into ``build/s4/rtl``, and everything else of S4 is built under ``build/s4`` (``make layout-s4``, four threads).
The trial runs below were judged at placement, global route and sign-off, each in a build folder of its own; run
rec-s4 recorded the figures of the final layout, and ``release_s4.rst`` holds the sign-off runs from a clean checkout.

Outline
-------

The first synthesis of the S4 RTL (``make s4-synth``) printed::

    synth: 17879 standard cells, 5820 flops, 2992.3 um2 without macros

The floorplan counts every flop at the size of its scan twin, which gives 3,417 um2 of cells, and adds the 17,556
um2 of the nine 256x64 and eight 256x128 macros. At the starting utilization of 52% and an aspect ratio of 1.5:

=============================== ============================================= ===================
Step                            Sum                                           Result
=============================== ============================================= ===================
Core area                       (3,417 + 17,556) / 0.52                       40,332.7 um2
Core width                      sqrt(40,332.7 x 1.5), down to 8 sites (0.432)  245.808 um
Core height                     40,332.7 / 245.808, down to a row (0.270)      163.890 um
Die width                       245.808 + 2 x 2.16                            250.128 um
Die height                      163.890 + 2 x 2.16 + 4.32 (north strip)       172.530 um
Die area                        250.128 x 172.530                             43,154.6 um2
=============================== ============================================= ===================

The outline is fixed in ``flow/hazel_cls/settings_s4.tcl``, and every floorplan run prints the derived core beside
it (``derived core 245.808 x 163.890 um, frozen core 245.808 x 163.890 um``).

Floorplan
---------

The floorplan script derives the columns from the macro sizes (256x128: 16.72 x 84.0 um, 256x64: 16.72 x 42.0 um),
``RULE_SLOTS`` and the outline. Lanes 0 and 1 are packed from the west edge and lanes 2 and 3 from the east edge,
each a leaf pair facing a lane channel of 20.75 um, which leaves a centre channel of 24.72 um. The eight
second-level banks stand below the leaves, two under each column, and the first-level macro stands in the centre
channel at the bank height, with its pin edge facing west. The south band below the banks is about 35 um tall.
``make check-floorplan-s4`` counts 17 macros (9 + 2 x ``RULE_SLOTS``), and fails on a placed copy with one leaf
macro removed (``check_floorplan: FAIL: 16 macros for RULE_SLOTS = 4``).

.. image:: s4_floorplan.png

Beside the first-level macro's pin edge, bank 3's halo ends at x = 114.14 um and the macro's own halo begins at
116.69 um, so 2.55 um of rows remain for its input hold buffers and the start of rank 3. The picture after the
clock tree (``first_level_4_cts.png`` of ``make pictures-s4``) shows that strip filled over the macro's height, and
the rows east of the macro closed by the halos of the macro and bank 4. Routing of that strip was clean in every run:
global routing reported ``139 gcell edges exceed the adjusted capacity ... all have free tracks`` and detailed routing
ended with 0 violations.

.. image:: s4_first_level.png

Placement
---------

.. image:: s4_placement.png

The placed cells gather in the lane channels of lanes 1 and 2 and in the centre channel. Most of lane 0's cells sit
in lane 1's channel and most of lane 3's in lane 2's (medians at x = 88.3 and 160.9 um, read from the placed DEF),
so the outer channels hold little. The AHB slave and the command logic sit in the centre channel above the
first-level macro (medians at x = 119.5 and 117.9 um, y = 96.1 and 87.8 um), not at the west end of the south band as
the plan draws them. Their port paths keep +321.9 ps of setup at SS and +20.1 ps of hold at FF, so this was left as
placed. The south band holds the key and result port registers along the edge. Cells cover about 18% of the room
between the macros (the placer's own figure), so no channel is crowded.

In the first layout (run s4-t1) the key valid register stood 75.3 um from its pin and result registers up to
101.9 um from theirs, because wire-length placement pulls them towards the root cut and the lane outputs. Releases
1.0 and 1.2 show the same (71.7 and 102.2 um in 1.0, 62.3 and 108.1 um in 1.2), against the planned 15 um. A region
that held them within 12 um of the south edge (run s4-band) left them in that band but up to 92.1 um along it from
their own pins. The layout now sets each key and result port register in the bottom four rows under its own pin
before timing-driven placement, holds it there while placement runs, and lets detailed placement legalize it
(``port_register_rows`` in the S4 settings, off for releases 1.0 to 1.2). ``make report-targets`` reads::

    report_targets: core_clk: key port registers 145 of 145 within 15 um of their pins, median 2.5 um, farthest 2.9 um (key_data[31], u_key_port.key_rank1[31]$_DFF_P_)
    report_targets: core_clk: res port registers 82 of 82 within 15 um of their pins, median 2.3 um, farthest 3.5 um (res_bitmap[35], u_result.res_bitmap[35]$_DFF_P_)

Scan chains
-----------

S4 has 4,691 ``core_clk`` flops and 1,129 ``hclk`` flops. Chains 0 to 12 run on ``core_clk`` and chains 13 to 15 on
``hclk``, stitched again after the clock trees as in release 1.2. Traced on the final netlist by ``make scan-sim``:

========= ============ ================ =========
Chains    Clock        Length (flops)   Inverted
========= ============ ================ =========
0, 6      ``core_clk`` 360              no
1 to 5,   ``core_clk`` 361              yes
7 to 12
13, 14    ``hclk``     376              no
15        ``hclk``     377              yes
========= ============ ================ =========

The mean is 363.75 flops, and the longest chain (15, 377 flops) is 3.6% over it, inside the 5% target. All 16 chains
shift their patterns on the final netlist. ``make chain-balance-s4-bad`` fails on a list with chain 0 made 10% longer, and
``make scan-split-s4-bad`` traces S4's final netlist with the six-slot split of 14 ``core_clk`` chains and fails as it
must::

    scan_chains: error: chain 13 has 376 flops clocked from hclk, not core_clk
    scan-split-s4-bad: PASS: the six-slot split fails as it must

That last case joined the own checks after the clean-checkout runs of ``release_s4.rst``, and was run on the build
of rec-s4, whose layout is the same byte for byte.

Cells, hold buffers and power
-----------------------------

Cell classes of the final layout (``make report-clocks``):

========================= ========== =========
Class                     Instances  Area um2
========================= ========== =========
Logic                     12,201     1,232.3
Flops                     5,820      2,121.6
Clock gates               43         28.8
Clock buffers             429        72.2
Hold repair buffers       1,523      97.8
Timing repair buffers     1,978      154.5
Port buffers              353        25.0
========================= ========== =========

Hold buffers by the path they mend (``make attribution-s4``):

===================== ======== ======
Path class            Buffers  Share
===================== ======== ======
Register to register  677      44.5%
Macro input           339      22.3%
Key ports             274      18.0%
Scan QN to SI         142      9.3%
AHB ports             83       5.4%
Mixed and other       8        0.5%
===================== ======== ======

Standard-cell power at the workload, by group and by threshold, from sign-off's power of run rec-s4:

===================== ======== ======== ====== =========== ======== ======== ======
Group                 Cells    mW       Share  Threshold   Cells    mW       Share
===================== ======== ======== ====== =========== ======== ======== ======
Sequential            5,820    4.979    49.9%  RVT         47,657   6.906    69.2%
Clock network         472      2.341    23.5%  LVT         48,425   2.759    27.6%
Combinational logic   12,201   1.681    16.8%  SLVT        1,498    0.315    3.2%
Timing-repair buffers 1,978    0.670    6.7%
Port buffers          353      0.156    1.6%
Hold buffers          1,523    0.154    1.5%
===================== ======== ======== ====== =========== ======== ======== ======

The threshold counts include taps, fill and decaps, which draw no power. Of the 22,347 placed standard cells, 662
(2.96%) are SLVT.

Timing
------

Sign-off timing of run rec-s4:

============= ========== ========== ==========
Check         SS (ns)    TT (ns)    FF (ns)
============= ========== ========== ==========
Setup, func   +0.048     +0.149     +0.195
Hold, func    +0.040     +0.025     +0.014
Setup, shift  +0.614     +0.738     +0.806
Hold, shift   +0.040     +0.025     +0.014
============= ========== ========== ==========

Worst setup slack at SS into each rank, and worst hold slack at FF (``scripts/rank_slack.py``):

====== =========== =========== ================ ===========
Rank   S4 setup    1.2 setup   S4 setup path    S4 hold
====== =========== =========== ================ ===========
1      56.1        69.2        key port         19.7
2      70.6        66.2        first-level addr 19.0
3      120.1       136.2                        18.4
4      151.1       111.2                        17.2
5      76.3        120.0       bank enable      19.4
6      57.4        114.0       bank select      18.7
7      72.3        59.2        leaf address     19.7
8      97.6        143.7                        19.8
9      56.3        38.0        rule match       20.2
10     48.4        48.7        lane match       20.8
11     55.9        93.1                         17.8
====== =========== =========== ================ ===========

Rank 6, the second-level select across the eight banks, has 57.4 ps with the outer banks about 95 um from the
centre. The worst setup path of the block is rank 10 at +48.4 ps. The worst hold paths are neighbouring scan flops;
the key inputs keep +30.6 ps and the AHB inputs +20.1 ps at FF. The layout timer read the worst setup endpoint
32.4 ps worse than sign-off (+16.0 against +48.4 ps), and hold within 0.1 ps.

Clock-pin slew and port-register skew at each corner (``make report-clocks`` and ``make report-targets``):

============================================ ============ ============
Figure                                       SS           FF
============================================ ============ ============
Worst clock-pin slew, ``core_clk``           105.2 ps     58.7 ps
Worst clock-pin slew, ``hclk``               62.6 ps      47.4 ps
Port-register skew, ``core_clk``             31.3 ps      26.1 ps
Port-register skew, ``hclk``                 11.7 ps      17.5 ps
============================================ ============ ============

The worst ``core_clk`` slew is at the clock pin of the rank 9 clock gate, below a macro clock buffer that the
second macro pass moved up the tree; the SDC sets no clock slew limit, and sign-off's electrical check passed.

Macro clocks
------------

From the routed layout (``macro_clocks.txt`` of ``make attribution-s4``), in ps. ``skew`` is the macro's clock less
the mean clock of the registers that drive its inputs, in the same session; ``setup`` and ``hold`` are the least
slacks at its inputs from sign-off.

======================= ======== ======== ========= ========= ========== =========
Macro                   clk SS   clk FF   skew SS   skew FF   setup SS   hold FF
======================= ======== ======== ========= ========= ========== =========
Lane 0, half 0          248.4    118.0    -14.3     -9.9      140.0      35.7
Lane 0, half 1          248.0    117.7    -13.9     -10.0     141.8      31.7
Lane 1, half 0          245.1    115.3    -17.5     -12.6     185.6      33.5
Lane 1, half 1          243.1    113.5    -18.8     -14.2     184.0      28.9
Lane 2, half 0          250.3    119.6    -12.3     -8.3      133.3      27.8
Lane 2, half 1          235.2    121.9    -26.8     -5.8      109.3      33.8
Lane 3, half 0          218.4    116.0    -44.3     -11.8     120.9      25.0
Lane 3, half 1          162.7    81.1     -99.3     -46.6     72.3       50.9
First level             252.7    121.7    -4.5      -4.4      70.6       27.4
Bank 0                  237.3    117.5    -36.7     -15.0     97.4       34.4
Bank 1                  238.0    117.9    -36.1     -14.6     97.5       32.6
Bank 2                  234.3    114.8    -39.8     -17.8     121.8      30.6
Bank 3                  234.2    114.6    -39.9     -17.9     126.9      31.6
Bank 4                  223.5    112.5    -50.6     -20.0     76.3       30.3
Bank 5                  229.3    117.0    -44.7     -15.5     96.4       27.2
Bank 6                  213.7    112.1    -60.4     -20.4     86.9       29.2
Bank 7                  232.6    119.7    -41.5     -12.8     104.9      29.7
======================= ======== ======== ========= ========= ========== =========

Every macro arrives at or before its drivers' mean at SS and FF, and every macro input keeps at least 70.6 ps of
setup slack, above the 30 ps reserve. In the first layouts the first-level macro's clock arrived 61.3 ps after its
drivers' mean at SS. Its inputs had only 25.4 ps of setup slack at the clock tree before repair, under the reserve,
so the macro pass left its buffer where it was. A second pass after setup repair (``macro_clock_rebalance`` in the
S4 settings) moved it two levels up, and moved lane 3 half 1 one level, which places that macro 99.3 ps before its
drivers' mean with 31.0 ps of input slack in the layout timer (72.3 ps at sign-off).

S4 beside release 1.2
---------------------

============================== ================= ================= ================
Figure                         Release 1.2       S4 (rec-s4)       S4 target
============================== ================= ================= ================
Macros                         21                17                17
Die area                       55,566 um2        43,155 um2        at most 43,155
Synthesized cells              21,539            17,879
Placed cells                   28,703            22,347            at most 26,100
Cell area                      4,732.3 um2       3,732.1 um2       at most 4,050
Standard-cell power            13.065 mW         9.980 mW          at most 11.2
Clock-network power            2.852 mW          2.341 mW          recorded
Leakage                        2.753 mW          2.205 mW          recorded
Macro power                    60.0 mW           48.5 mW
Hold buffers                   1,568             1,523             at most 2,400
SLVT share                     13.06%            2.96%             at most 17.2%
Setup slack                    +38.0 ps          +48.4 ps          at least +20
Hold slack                     +18.1 ps          +13.9 ps          at least +6
Longest scan chain             565               377               within 5% of mean
IR drop                        1.26%             0.93%             at most 3%
============================== ================= ================= ================

Release 1.2's figures are those of run main-9. S4's SLVT share was 1.5 to 4.1% in every trial, after the recovery
stage had raised every cell with setup slack over its reserve.

.. image:: layout_s4.png

Runs
----

============ =========================================== ========== ========= ========= ======== =========
Run          Change                                      Setup ps   Hold ps   Power mW  Cells    Hold bufs
============ =========================================== ========== ========= ========= ======== =========
s4-t1        release 1.2's settings on S4's floorplan    +42.7      +16.9     9.797     21,925   1,236
s4-band      port registers in a 12 um region            layout only                    22,081
s4-t2        port registers under their pins             +35.4      +14.7     9.925     22,205   1,474
s4-t3        second macro clock pass after repair        +48.4      +13.9     9.980     22,347   1,523
rec-s4       s4-t3's layout, recorded                    +48.4      +13.9     9.980     22,347   1,523
============ =========================================== ========== ========= ========= ======== =========

s4-t1, s4-t2 and rec-s4 are whole sign-off runs (SIGNOFF PASS but for the record check, which needs a recorded row
first); s4-t3 ran the slack and power checks alone. Each layout took about 80 s at four threads.

What failed on the way
----------------------

- The first rewrite of the 1.1 fault patches for S4's RTL used ``|`` as the sed delimiter and as the alternation in
  the same expression, so the patches kept naming ``build/eco/rtl``. A dry run of each patch showed it; the build now
  stops when a rewritten patch still names ``build/eco``.
- The placement pictures were first written to a relative path and the picture session wrote nothing
  (``Failed to write image``), while its log line said it had. The S4 picture targets now use the real path and
  fail when the file is missing.
- The region for the port registers (s4-band) kept them near the edge but not near their own pins.

What was not checked
--------------------

- DRC ran on 94 of the die's 468 windows, as sign-off draws them; the macros are black boxes with no layout, the kit
  has no antenna rules, and IR drop is fed over all M9 pin shapes.
- The macros have a typical Liberty view only, derated by 10%, so every timing and power figure is an estimate.
- The clock slews are figures, not a check.
