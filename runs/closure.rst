Closure of the final layout, main-5
===================================

Run main-5 is a whole sign-off, with ``--record``, of the layout that ``make layout`` builds at 8 threads from commit
``47c76a8``. It is the first layout with the scan enable budget of the interface specification (section Scan enable)
and with every port buffer kept. It ended::

    PASS  slack        36 of 36 items passed, 112 s
    PASS  clocks       16 of 16 items passed, 353 s
    PASS  drc          3 of 3 items passed, 691 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 68 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hazel_cls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goal on the die area read ``die_area_um2 pass 55566 (at most 55567)``. Run main-6, the clean checkout of release
1.0 (commit ``26d4711``), rebuilt the same routed DEF byte for byte, and every figure below holds for it. Figures in this record are from main-5
unless another run is named. Every timing figure rests on the macros' typical-only Liberty with a 10% derate, so it is
an estimate.

Slack by mode and corner
------------------------

========= ============ ============ ============ ============ ============ ============
Mode      Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
========= ============ ============ ============ ============ ============ ============
func      +75.6 ps     +157.3 ps    +197.1 ps    +31.0 ps     +18.5 ps     +12.1 ps
shift     +579.4 ps    +708.3 ps    +786.0 ps    +31.0 ps     +18.5 ps     +12.1 ps
========= ============ ============ ============ ============ ============ ============

Run main-4 had +89.4 ps of setup at SS (on the ``res_miss`` output) and +12.3 ps of hold at FF.

Worst paths
-----------

The paths are those of sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). Each one is split by
``scripts/path_breakdown.tcl``, which times sign-off's own inputs again and reads the path with its input pins. *Logic*
includes the launching register's clock to output, and *wire* is the delay of the nets. For a path from an input
port the budget counts from the reference clock pin that sign-off's SDC helper chooses (293.4 ps at SS), so the input
arrives at 650 + 293.4 = 943.4 ps.

Setup, mode ``func``, SS:

======================== ================================== ======== ===================================================
Start                    End                                Slack    Where the time goes
======================== ================================== ======== ===================================================
``key_data[42]``         ``u_key_port.key_rank1[42]``       +75.6    rank 1: input at 943.4 ps, port buffer and three hold
                                                                     buffers 159.4 ps, wire 2.2 ps, register clocked at
                                                                     241.9 ps, 51.5 ps before the reference pin
``key_data[113]``        ``u_key_port.key_rank1[113]``      +75.6    rank 1: logic 157.3 ps, wire 2.3 ps
``key_data[45]``         ``u_key_port.key_rank1[45]``       +76.5    rank 1: logic 158.7 ps, wire 1.9 ps
``key_data[122]``        ``u_key_port.key_rank1[122]``      +76.5    rank 1: logic 156.7 ps, wire 1.9 ps
``key_data[40]``         ``u_key_port.key_rank1[40]``       +76.7    rank 1: logic 157.1 ps, wire 2.5 ps
======================== ================================== ======== ===================================================

The five are key bits into their port registers. Each crosses its port buffer, which hold repair has sized to a delay
cell (``HB1xp67``), and up to three hold buffers, because the key inputs have a minimum input delay of 0 ps and the key
registers are clocked behind their clock gate. The same path had 203 ps in the placed trial of ``sizing.rst``, with
ideal clocks and no hold repair. The worst path of every rank and port group, from sign-off's endpoint slacks
(``make report-ranks``), stands beside the trial figures below. Internal ranks all keep 90 ps or more.

================================== ============ ================ ================ ==========================
Path                               Synthesis    Placed, 4 slots  Placed, 6 slots  Signed off, main-5
================================== ============ ================ ================ ==========================
Key ports into rank 1              172          202              203              75.6
Rank 2, root cut to L1 address     -3           149              164              118.3
Rank 3, first-level correction     65           149              174              166.9 (reset input)
Rank 4, cut extraction             -34          187              212              180.3 (reset input)
Rank 5, add and bank enable        1            155              181              109.1
Rank 6, second-level read          218          388              358              126.3 (reset input)
Rank 7, leaf address               -223         196              187              91.5
Rank 8, leaf read                  218          634              527              150.3 (reset input)
Rank 9, rule correction            19           89               92               92.8
Rank 10, compare                   60           95               87               97.8
Result ports                       118          91               105              139.1
================================== ============ ================ ================ ==========================

Where a rank's worst path starts at ``core_rst_n`` the table says so. The reset's 500 ps budget then binds before
the rank's own logic does. Rank 7 is the second-level word's syndrome and correction into the leaf macros' enable, and
rank 9 the leaf word's correction.

Worst path, mode ``shift``, SS: ``u_commit.rd_data[140]`` to ``u_ahb_slave.readback[140]``, +579.4 ps. It is a readback
crossing from ``core_clk`` to ``hclk``, bounded at 1.0 ns with clock latency ignored: logic 224.1 ps and wire 50.4 ps.

Hold, mode ``func``, FF:

============================================== ============================================== ======== ====================
Start                                          End                                            Slack    Where the time goes
============================================== ============================================== ======== ====================
``g_lane[0].u_lane.half1_raw_rank8[51]``       ``g_lane[0].u_lane.half1_raw_rank8[0]`` (SI)   +12.1    rank 8 chain hop:
                                                                                                       clock to output
                                                                                                       27.3 ps, capture
                                                                                                       clock 22.8 ps later
``g_lane[4].u_lane.half0_raw_rank8[106]``      ``g_lane[4].u_lane.half1_raw_rank8[41]`` (SI)  +12.8    rank 8 chain hop,
                                                                                                       skew +21.2 ps
``u_commit.l1_cmd_wdata[13]``                  ``u_commit.leaf_cmd_wdata[13]`` (SI)           +12.9    command register
                                                                                                       chain hop, skew
                                                                                                       +22.6 ps
``key_rank9[53]``                              ``key_rank9[68]`` (SI)                         +12.9    rank 9 chain hop,
                                                                                                       skew +23.7 ps
``u_key_port.key_rank1[68]``                   ``u_key_port.key_rank1[69]`` (SI)              +13.1    rank 1 chain hop,
                                                                                                       skew +22.3 ps
============================================== ============================================== ======== ====================

All five are neighbouring scan flops joined by a few nanometres of wire, with no hold buffer, where the capturing flop
is clocked 21 to 24 ps after the launching one. Hold repair in the flow stops at its 10 ps margin, which is why they
sit at 12 to 13 ps.

Clock trees
-----------

``make report-clocks`` reads the final database with the function constraints and the flow's parasitics, one corner
at a time. Insertion delay is the latest rising arrival at a clock pin, with the 5% late derate, and skew is the
spread of those arrivals over the group. Sign-off's own clock check passed with a port-register skew of 27.1 ps on
``core_clk`` and 10.5 ps on ``hclk`` at SS, and a worst clock-pin slew of 32.8 ps at TT.

=========== ========================= ======= ========================== ==========================
Clock       Pins                      Count   SS: insertion, skew (ps)   FF: insertion, skew (ps)
=========== ========================= ======= ========================== ==========================
core_clk    flops                     5,785   270.5 to 320.6, 50.1       157.2 to 187.5, 30.3
core_clk    macro clock pins          21      309.1 to 354.4, 45.2       178.2 to 205.2, 27.0
core_clk    key port registers        145     274.2 to 298.2, 24.0       160.9 to 173.1, 12.2
core_clk    result port registers     82      282.6 to 307.8, 25.1       164.4 to 173.3, 8.9
core_clk    scan port registers       28      274.7 to 307.8, 33.0       161.9 to 181.8, 20.0
hclk        flops                     836     253.1 to 271.1, 18.0       149.6 to 163.3, 13.7
hclk        AHB port registers        573     253.1 to 271.1, 18.0       149.6 to 163.3, 13.7
hclk        irq register              1       258.0                      151.4
hclk        scan port registers       4       258.0 to 265.6, 7.6        151.4 to 157.3, 5.9
=========== ========================= ======= ========================== ==========================

``core_clk`` has 418 clock buffers and 38 clock gates, and ``hclk`` 84 buffers and 10 gates. The worst slew at a clock
pin is 65.2 ps at SS on a leaf macro's clock pin (34.8 ps at FF), and on the tree 86.5 ps at the input of a macro's
clock buffer. The macro clock buffers sit at the macros' clock pins, so their input wires are the longest of the tree.

Cells by class
--------------

``make report-clocks`` counts every instance of the floorplan and final databases by its name in the flow and its
master, and fails on an instance that fits no class.

============================ ========== ============ ============
Class                        Floorplan  main-4       main-5
============================ ========== ============ ============
Logic (tie cells included)   14,550     14,396       14,354
Flops                        6,621      6,621        6,621
Clock gates                  48         48           48
Clock buffers                0          633          502
Hold repair buffers          0          6,518        5,502
Timing repair buffers        0          7,362        6,558
Port buffers                 0          330          346
Taps                         7,762      7,762        7,762
Fill and decaps              0          94,162       94,841
Macros                       21         21           21
============================ ========== ============ ============

Of the standard cells (taps, fill, decaps and macros left out), main-5 has 24.37% LVT, 57.89% RVT and 17.74% SLVT,
against 25.43%, 56.91% and 17.65% in main-4. Utilization (cells, taps and macros over the core) is 52.47% at the
floorplan and 54.10% routed (54.47% in main-4).

Scan enable budget
------------------

Up to main-4 the layout constraints timed ``scan_en`` at 0 ps minimum and maximum input delay on both function clocks.
Hold repair then buffered the scan enable tree, whose far flops are clocked after the mean arrival: 395 hold buffers
fed only ``SE`` pins. The interface specification now states when ``scan_en`` may change (0.5 to 5.0 ns after a rising
edge of the 10 ns test clocks), and ``constraints/flow.sdc`` times exactly that. The scan shift run pulses ``scan_en``
inside that window and checks every change against it, and fails when the pulse starts 0.2 ns after the edge
(``make scan-sim-bad``).

======================================= ============ ============
Figure                                  main-4       main-5
======================================= ============ ============
Hold buffers on the scan enable tree    395          0
Hold buffers in all                     6,518        5,502
Hold slack SS / TT / FF (ps)            30.2 / 18.8  31.0 / 18.5
                                        / 12.3       / 12.1
Setup slack at SS (ps)                  89.4         75.6
======================================= ============ ============

The first layout with the budget lost the buffer of ``hresetn`` to placement's timing repair, and sign-off's electrical
check failed (``fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn``). Placement now fixes
the signal port nets after buffering them. Fixing every port net in the first attempt also fixed VDD and VSS, and the
grid check failed on 189,724 fill-cell supply pins on no net. Both were mended before main-5 and are in the table
below.

Classes fixed on the way
------------------------

============================ ================= ========================================= =================================== =========================== ========================
Class                        Run               Cause                                     Fix                                 Before                      After
============================ ================= ========================================= =================================== =========================== ========================
Global-route overflow        trial-6a          timing buffers at the north ends of the   4.32 um routing strip at the north  overflow 8,559 (GRT-0232)   0 (trial-6b)
                                               lane channels, no room above the macros   edge, 1.08 um gap between columns
DRC M6.W.2                   trial-6b          full via arrays from M5 to M8 widened     stacks of at most six rows of cuts  408 markers                 0 (main-1)
                                               the M6 landing pads                       at a 0.08 um pitch
Setup                        synthesis         position registers and leaf index left    none needed: placement buffers      -223 ps at rank 7           +187 ps placed, +91.5
                                               unbuffered by synthesis                   them                                (estimate)                  signed off (main-5)
Hold                         main-4            scan enable timed at 0 ps on the function the stated scan enable budget       395 buffers on its tree     0, hold +12.1 ps at FF
                                               clocks
Electrical, port buffer      first main-5      timing repair removed ``hresetn``'s       fixed signal port nets              1 port unbuffered           0
                             layout            buffer
Grid, supply pins            second main-5     the supply nets fixed with the ports      only signal port nets fixed         189,724 pins on no net      0
                             layout
Sign-off configuration       main-1            unread AHB inputs, unlisted crossings,    entries in the configuration        FAIL, 25 passed             PASS, 28 passed (main-2)
                                               scan ports without a budget
============================ ================= ========================================= =================================== =========================== ========================

The records are ``route_congestion.rst`` (overflow, DRC), ``sizing.rst`` (setup at synthesis), ``signoff_1.rst``
(configuration) and this one. No hold miss reached sign-off in any run: the flow's hold repair with a 10 ps margin met
hold at every corner from main-1 on.

Not checked here
----------------

DRC ran on 116 of the die's 580 windows. The macros have no layout and are black boxes in DRC and LVS, and the kit has
no antenna rules. The clock figures come from the flow's parasitics and the kit's Liberty, so they differ by a few
picoseconds from sign-off's, which reads its own extraction and a copy of the Liberty with corrected clock-gate arcs.
