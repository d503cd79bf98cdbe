Release 1.5: the 1.1 GHz grade with a setup reserve
====================================================

Release 1.5 is release 1.3 laid out again: the same RTL, bench, design file, synthesis (``build/r13/synth``, 22,026
cells), mode constraints and scan split, on release 1.0's outline with its ports, pins and pin order, and macro
places of 1.3. Its layout is built under ``build/r15`` by ``make layout-1.5`` at four threads, with
``flow/hazel_cls/settings_1.5.tcl`` over the settings layers of 1.2 and 1.3 and the layout constraints
``constraints/r15/flow.sdc``. The goal is 1.3's targets with the 1.0 GHz grade's reserves: setup slack of at least
+20 ps and hold slack of at least +6 ps over every mode and corner, at most 20% SLVT cells and spare cells in the
base layers.

The figures come from these runs:

- r15-t1 to r15-t9: layout trials, each in a build folder of its own, judged by sign-off's slack, electrical and
  clock checks on the routed layout (``signoff run --only electrical,slack,clocks``).
- rec-1.5: the whole sign-off with ``--record`` on the final layout.
- r15-trial: ``make metal-trial-1.5-checks`` on the same build.
- main-39 to main-46: the clean-checkout runs (``runs/release_1.5.rst``).

1.3's figures are those of r13-t11, its released layout (sign-off run rec-1.3b). Every timing and power figure rests
on the macros' typical-only Liberty with a 10% derate, so each is an estimate.

Before the first trial
----------------------

Key inputs
~~~~~~~~~~

The key inputs hold no logic: each runs from its pin through a port buffer and the hold padding to its port register,
which stands under the pin. ``scripts/key_budget.tcl`` times the worst key path of a routed layout in the layout
timer on sign-off's parasitics and effective constraints, which gives sign-off's slacks back to 0.5 ps, and
``scripts/key_budget.py`` splits it into its terms. The worst path at SS (setup) and at FF (hold), in ps:

=============================================== ============== ============== ==============
Term, SS setup / FF hold                        r13-t1         main-16        r13-t11
=============================================== ============== ============== ==============
Reference pin clock arrival                     299.3 / 158.3  290.7 / 146.7  300.8 / 154.1
Port buffer                                     33.0 / 13.0    33.0 / 12.6    20.2 / 12.6
Padding                                         163.1 / 54.5   104.0 / 42.8   134.4 / 41.4
Capture register clock arrival                  290.3 / 195.9  248.2 / 166.4  255.4 / 174.7
Register early of the reference pin             9.0 / -37.6    42.5 / -19.7   45.4 / -20.6
of which the 5% derates                         29.5 / -17.7   26.9 / -15.6   27.8 / -16.4
Register from the mean arrival (early +)        -12.3 / -7.7   4.4 / 2.5      4.2 / 2.7
Library setup or hold time                      22.4 / 6.2     23.2 / 7.4     23.7 / 4.1
Slack                                           +0.1 / +16.3   +25.4 / +20.7  +3.8 / +21.8
=============================================== ============== ============== ==============

The input delays are 650 ps at SS and 0 at FF, the uncertainty 30 and 8 ps, and wire under 0.3 ps, since every
key register stands under its pin. r13-t1 is read at the clock tree on the placement's wires. In r13-t11 the
register sits 4 ps from the mean, and the 45 ps by which the path sees it early is 28 ps of derates between the
reference pin and the register, which share no clock path to give credit for, and 17 ps of tree branch.

The padding is RVT hold cells, whose SS to FF delay ratio on these paths is 2.4 to 3.3, while the clock tree's is
1.7 to 1.8. A picosecond of hold bought at FF with such padding costs 2.4 to 3.3 ps of setup at SS, and one bought
with an earlier register clock costs 1.7 to 1.8. The LVT buffers have ratios of 1.68 (BUFx2) to 1.85 (HB4xp67),
next to the tree's. With them the slack no longer depends on the register's offset (at most 0.05 ps per ps of
offset), so the offset gains nothing worth the port-register skew window, and the lever is the padding alone. For
r13-t11 with a hold aim of 15 ps at FF, LVT padding of 30.4 ps at FF (53.8 ps at SS) and the register at the mean,
the budget predicts +102 ps of setup on rank 1, against +3.8 ps. It leaves out the timer gap, setup repair and
threshold recovery. The settings that follow from it: pad each key input's register data pin alone, with LVT
buffers (BUFx2, HB1xp67 to HB4xp67) in steps of 14 to 38 ps at FF, to the hold aim and no further, behind one BUFx2
port buffer, and trim on the routed wires whatever lies over the aim. The port registers keep the clock that the
tree gives them, within 1.3's window of 35 ps.

Reference pin
~~~~~~~~~~~~~

``constraints/r15/flow.sdc`` takes the key and result budgets' maximum from the register nearest the slow corner's
mean clock arrival and their minimum from the one nearest the fast corner's, with
``flow/hazel_cls/corner_arrival.tcl``, which measures with the procedure of sign-off's constraints. The constraint
check (``make check-sdc-1.5``) accepts exactly those four statements and the one that reads the procedure against
``constraints/r13/flow.sdc``, and a copy with the key budget's maximum at 600 ps fails
(``make check-sdc-1.5-bad``)::

    compare_sdc: error: line 38 of build/r15/checks/sdc_bad/flow.sdc is a change outside the scan port groups and the accepted replacements
    compare_sdc: FAIL: 1 problems in build/r15/checks/sdc_bad/flow.sdc against constraints/r13/flow.sdc

On r13-t11's routed layout, with the flow's own extraction and both corners loaded, the key inputs read +1.3 ps of
setup and +24.3 ps of hold with 1.3's constraints and +0.5 and +24.3 ps with 1.5's, against sign-off's +3.9 and
+21.8 ps. On that layout the pin of both corners lies near both means, so the change moves little. Its first use
showed a trap of the timer: with ``-add_delay`` on the minimum, the reference-free minimum of the placement stage's
read stays beside the new one after the tree, and trial r15-t1 read the key inputs 300 ps short of hold before the
statements were written without it.

Memory clocks
~~~~~~~~~~~~~

In r13-t11 every memory is clocked 32 to 84 ps after its drivers' mean at SS, on its own leaf. The clock is the
layout timer's, and the slacks are sign-off's least setup slack at SS into and out of the memory. Earlier is how far
the clock could move while the ranks into it keep +30 ps, the 20 ps reserve and 10 ps for the timer gap.

========================== ======= ======= ====== ======== ========= ======= =========
Memory (r13-t11)           Clock   Drivers Offset Slack in Slack out Earlier Hold bufs
========================== ======= ======= ====== ======== ========= ======= =========
Lanes 0 and 1, both halves 351-354 290-291 +59-63 +50-55   +439-514  20-25   3-5
Lane 2, both halves        337-339 291     +45-49 +72-73   +486-530  42-43   3-4
Lane 3 half 0              354.7   290.4   +64.3  +53.8    +502.6    23.8    74
Lane 3 half 1              374.1   291.2   +82.9  +35.4    +497.2    5.4     109
Lane 4, both halves        372.3   290-291 +81-82 +41-45   +464-497  11-15   35
Lane 5, both halves        374.9   290-291 +84    +37-38   +446-500  7-8     34-42
First level                321.1   288.8   +32.3  +56.4    +77.3     26.4    79
Second level, banks 0 to 3 330-337 293.3   +37-44 +64-119  not read  35-89   7-20
Second level, banks 4 to 7 339-353 293.3   +46-60 +36-50   not read  6-20    25-54
========================== ======= ======= ====== ======== ========= ======= =========

Hold buffers are those whose own output, or that of the hold buffers after them, reaches the memory's pins (638 in
all, against 1,135 that the attribution counts at memory inputs with repair buffers between them). The second-level
banks start no endpoint's worst path in sign-off's facts, so their least slack out was not read. Every memory can be
clocked earlier by 5 to 89 ps, and the layout does so one tree level at a time: ``place_macro_clocks_earliest`` in
``flow/hazel_cls/macro_clock_reserve.tcl`` tries each memory's buffer on its own leaf and up to three nets above it,
and keeps the earliest level whose least slack into and out of the memory stays over 30 ps in the layout timer, with
its clock slew under 80 ps.

Core reset
~~~~~~~~~~

``core_rst_n`` arrives 500 ps after the reference and reaches 223 endpoints. In r13-t11 the worst path of each rank
that it ends on at SS keeps rank 3 +69.3, rank 6 +68.8, rank 8 +76.2, rank 10 +19.1 and rank 11 +27.2 ps (layout
timer on sign-off's inputs), through 8 or 9 cells. Depth and distance bind, not fan-out: every rank crosses a BUFx2
hold buffer on the trunk (33.6 ps), the trunk's OR gate stands 46 um from the pin, and ranks 10 and 11 end in a
NOR2xp33 or an INVx1 after an 80 to 96 um run from a shared BUFx3 (90 to 110 ps). The planned change was to take
the hold buffer off the trunk where setup needs it, which the routed trim does for any hold buffer on a path under
the reserve, and to rebuild the tree in four regional branches of depth two with cloned gates if a reset rank still
missed the reserve after the other levers. No reset rank did (section Final layout), so the tree was not rebuilt.

Trials
------

Each trial ran ``make layout-1.5`` in a folder of its own at four threads, with the settings of the row and those
above it, and was judged by sign-off's slack, electrical and clock checks on the routed layout. Setup is the worst
function-mode slack at SS and hold the worst at FF, in ps. Hold buffers count the repair's hold cells and the key
padding cells. The layouts of r15-t1 to r15-t5 and r15-t7 were not kept, and their key padding is counted as half of
their DEF's component and net lines named ``key_pad``, since each padding cell comes with one net of that name; the
other counts are exact.

======= =================================================================== ========== ========= ====== ==========
Run     Change                                                              Setup      Hold      SLVT   Hold bufs
======= =================================================================== ========== ========= ====== ==========
r15-t1  1.5's constraints; SLVT barred from placement's repair; memory      +5.2       +12.0     22.5%  3,032
        clocks at the reserve; key inputs padded to 14 ps at the tree;
        spares before routing
r15-t2  threshold recovery one cell at a time after the bulk pass           +11.8      +12.1     6.6%   2,770
r15-t3  one BUFx2 port buffer per key input; key padding again at global    +7.3       +11.8     6.4%   2,901
        route; routed trim of hold padding
r15-t4  hold repair of the ends under its margin only; dense spare pitch    +5.3       +4.0      6.6%   1,012
        11 um
r15-t5  padding on the key registers' data pins alone; key trim at 16 ps;   +5.3       +8.2      7.3%   989
        recovery against 40 ps
r15-t6  port buffers made small only where they feed one register           +31.4      +6.5      6.6%   1,013
r15-t7  key padding to 20 ps and trim to 22 ps                              +29.8      +7.3      7.0%   1,008
r15-t8  key and result port registers fixed from the clock step             +1.0       +8.3      6.9%   1,158
r15-t9  constraints read again on the global route and the extraction       +21.4      +8.8      5.9%   984
======= =================================================================== ========== ========= ====== ==========

r15-t1 showed that the key padding did not hold. The routing stage's hold repair, at its 10 ps margin, found the
key inputs a few ps under it on the global route and sized the padding and the port buffers up to RVT hold cells
(``HB2xp67_R`` as port buffer, ``HB4xp67_R`` as padding), and rank 1 came back to +5.2 ps. Barring SLVT cells from
placement's repair did not lower the share: the repairs on the tree took 34.6% of the cells to SLVT, against 1.3's
32.9% at the same stage, and the recovery brought it to 22.5%.

The recovery raises every cell over the reserve at once and lowers again each one on a path that fell under it, so a
path with several such cells keeps them all at the lower threshold. r15-t2 raises the rest one cell at a time, each
timed before the next, and took the SLVT share from 22.5% to 6.6% with the same worst slacks.

r15-t3 set one BUFx2 port buffer on each key input, padded again after global routing and trimmed the hold padding on
the extracted wires. The trim worked (``key_data[21]`` went from 37 to 11 ps of hold and from +8 to +66 ps of setup),
but the ECO's hold repair then padded 154 ends again that met its margin narrowly, the trimmed key inputs first:
the tool pads such ends for coupling and variation, which sign-off does not time, and its routing stage had padded
1,597 of them for 45 ends under the margin. From r15-t4 the repairs pad only the ends under the margin, which took
the hold buffers from about 2,900 to about 1,000 and rank 1 to +59.3 ps.

r15-t4 showed three faults. The key padding had also padded ``key_valid``'s path to the key registers' clock gate,
whose clock arrives 60 ps early and leaves its enable no room (+5.3 ps). The key inputs signed off at +4.0 ps of hold,
under the +6 ps bar, against 10 ps in the layout timer. And a recovered path, ``u_commit.command_q[281]`` to
``rd_data[245]``, read +29.5 ps in the layout timer and +16.2 ps at sign-off: weak LVT cells with slow slews
(``INVx1``, 93 ps at the data pin), which this timer reads 13.3 ps better. r15-t5 padded data pins alone, trimmed the
key inputs to 16 ps and recovered against 40 ps, the 20 ps reserve and up to 20 ps of such gap, and every rank
kept +35.1 ps or more. Its clock-gate enable stayed at +5.3 ps, because the port buffer of ``key_valid``, which
also drives the gate, had been set to a BUFx2 (43.5 ps at 10.2 fF, then 69 ps of setup time on the slow slew).
r15-t6 leaves that buffer as the repairs size it and signed off at +31.4 ps.

r15-t6 and r15-t7 left the key inputs' hold short of the trim's aim at sign-off (+6.5 ps against 16 ps aimed), and
r15-t7's own checks found a result port register 28.6 um from its pin: the setup repair on the tree moves registers
along late paths, and the core reset's path into ``u_result.res_bitmap[5]`` took it 18 um east and 8 um north. From
r15-t8 the key and result port registers are fixed under their pins from the start of the clock step, and all 227
stand within 2.9 um of their pins.

r15-t8 then signed off rank 1 at +1.0 ps with the key inputs at +27.3 ps of hold. The trim had left the padding
in place: the ECO stage read its constraints before the extraction, so the budgets counted from registers picked as
nearest the means on the placement's estimate, and on the extracted wires that reference read the key inputs'
hold 12 ps off (29.9 ps against 41.6 ps for ``key_data[27]``), where no single smaller master reached the aim.
r15-t9 reads the constraints again once the routing stage has its global wires and the ECO stage its extraction.

Final layout
------------

.. image:: layout_1.5.png

r15-t9's settings are 1.5's, and ``make layout-1.5`` gives its routed DEF (``94c6f65e``) at four threads. The spare
groups are circled in white. Sign-off of that layout (rec-1.5), in ps:

============ ====== ====== ======
Check        SS     TT     FF
============ ====== ====== ======
Setup, func  +21.4  +80.7  +111.3
Hold, func   +31.0  +18.5  +8.8
Setup, shift +501.8 +638.2 +713.5
Hold, shift  +31.0  +18.5  +8.8
============ ====== ====== ======

The worst setup endpoint is the enable of the key registers' clock gate, from ``key_valid``, whose gate clock
arrives 60 ps before the registers'. The worst register path is ``u_commit.command_q[282]`` to ``rd_data[245]`` at
+22.6 ps. Worst setup slack at SS into each rank and worst hold slack at FF (``scripts/rank_slack.py``), beside
r13-t11:

==== ============= ============= ============ ============ ==============================================
Rank 1.3 setup     1.5 setup     1.3 hold     1.5 hold     1.5 worst setup path
==== ============= ============= ============ ============ ==============================================
1    +3.9          +39.9         +18.2        +13.4        ``key_data[42]`` to its port register
2    +56.4         +55.6         +16.9        +8.8         root cut to the first-level address
3    +69.3         +60.0         +19.0        +13.8        first-level data to ``live_rank3``
4    +54.7         +70.3         +16.4        +18.5        first-level node to the index
5    +35.8         +54.4         +17.6        +11.1        index to a second-level bank enable
6    +68.8         +66.1         +19.2        +17.6        second-level address to its data register
7    +35.4         +46.0         +16.8        +19.4        second-level data to a leaf address
8    +76.2         +83.5         +17.9        +13.6        core reset to ``leaf_lookup_rank8``
9    +25.9         +31.9         +13.7        +12.4        leaf data to a corrected half
10   +19.3         +40.7         +14.1        +9.4         key copy to a lane bitmap
11   +27.7         +41.2         +11.8        +11.2        core reset to a result register
Out  +22.1         +42.3         +62.8        +45.2        result register to ``res_bitmap[48]``
==== ============= ============= ============ ============ ==============================================

Every rank keeps the +20 ps reserve with at least 11.9 ps to spare, and the reset ranks 8 and 11 with over 40 ps.
The key inputs' hold at FF runs from +14.9 to +48.6 ps (median +17.9 ps) over the 146 key inputs, and their setup
from +39.9 to +64.3 ps.

Key-path budget against the result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make key-budget-1.5`` splits rec-1.5's worst key paths as above, beside 1.3's (``build/r15/key_budget``):

=============================================== ============== ==============
Term, SS setup / FF hold                        1.3 (r13-t11)  1.5 (rec-1.5)
=============================================== ============== ==============
Worst path                                      key_data[22]   key_data[42]
                                                / key_data[0]  / key_data[17]
Reference pin clock arrival                     300.8 / 154.1  300.9 / 153.3
Port buffer                                     20.2 / 12.6    22.6 / 10.0
Padding                                         134.4 / 41.4   102.2 / 33.5
Register early of the reference pin             45.4 / -20.6   45.2 / -16.3
of which the derates                            27.8 / -16.4   27.8 / -16.1
Register from the mean (early +)                4.2 / 2.7      5.5 / 5.1
Library setup or hold time                      23.7 / 4.1     17.6 / 4.9
Slack                                           +3.8 / +21.8   +39.9 / +14.9
=============================================== ============== ==============

The reference pin and the register's offset are 1.3's, as the budget chose. The padding is LVT and the hold at FF
sits within 1 ps of the trim's aim on the worst bit. Rank 1 gained 36.0 ps, against the +102 ps that the budget
predicted. The budget took one bit with its padding at its own hold need, in a cell of the library's ratio. On the
layout, the worst setup bit, ``key_data[42]``, carries an ``HB4xp67_L`` (75.8 ps at SS, 33.5 ps at FF with the
derates, a ratio of 2.26) and a ``BUFx2_L`` (26.4 ps), and keeps +24.2 ps of hold at FF, 8 ps over the aim: the
smallest change that the trim can make to it, one master size down, takes it under the aim. Finer steps, such as RVT
cells between the LVT sizes, would take rank 1 further; 1.5 does not need them for the reserve.

Reference pin gap
~~~~~~~~~~~~~~~~~

The layout timer against sign-off on the key inputs, the layout timer with the flow's own extraction and both
corners loaded:

========================================== ============== ============== ===========
Layout and constraints                     Setup at SS    Hold at FF     Sign-off
========================================== ============== ============== ===========
r13-t11, 1.3's layout constraints          +1.3           +24.3          +3.9 / +21.8
r13-t11, 1.5's layout constraints          +0.5           +24.3          +3.9 / +21.8
1.5, 1.3's layout constraints              +18.8          +15.6          +21.4 / +14.9
1.5, 1.5's layout constraints              +19.2          +15.8          +21.4 / +14.9
========================================== ============== ============== ===========

Setup is the worst key-input endpoint, which on 1.5 is the clock-gate enable. The layout timer reads the key inputs
within 2.6 ps of sign-off before and after. On these two final layouts both constraint files pick references near
both corners' means. Where the pins were picked matters more than which corner picks them: r15-t8's trim read the key
inputs' hold 12 ps off, with references picked on the placement's estimate, and from r15-t9 the routing and ECO
stages read the constraints again on their own wires.

Memory clocks
~~~~~~~~~~~~~

``make memory-clocks-1.5`` on the attributions of rec-1.3b and rec-1.5 (``build/r15/memory_clocks_1.5.txt``). Hold
buffers are those whose chain of hold buffers reaches the memory's pins:

========================== ============== ============== ============ ============== ======== ======
Memory                     Clock less     Clock less     Slack in     Slack in       Holds    Holds
                           drivers, 1.3   drivers, 1.5   1.3          1.5            1.3      1.5
========================== ============== ============== ============ ============== ======== ======
Lane 0, halves 0 and 1     +63.3, +62.8   +62.1, +23.6   +50.4, +51.4 +64.5, +71.8   5, 3     1, 0
Lane 1, halves 0 and 1     +61.3, +59.3   -76.5, -76.7   +54.7, +55.1 +46.0, +48.8   4, 3     0, 0
Lane 2, halves 0 and 1     +48.6, +45.3   +14.9, +13.3   +73.0, +71.8 +126.7, +100.9 4, 3     0, 0
Lane 3, halves 0 and 1     +64.3, +82.9   -12.8, -12.2   +53.8, +35.4 +57.1, +56.5   74, 109  1, 1
Lane 4, halves 0 and 1     +81.9, +81.1   -13.6, -12.4   +41.3, +44.8 +53.9, +51.6   35, 35   1, 1
Lane 5, halves 0 and 1     +84.4, +83.6   -10.7, -10.3   +37.1, +37.9 +49.0, +48.2   34, 42   0, 0
First level                +32.3          -13.1          +56.4        +55.6          79       10
Second level, banks 0 to 3 +36.8 to +44.1 -3.8 to +27.6  +64 to +119  +76 to +98     7 to 20  0 to 3
Second level, banks 4 to 7 +46.1 to +59.9 +27.9 to +34.3 +36 to +50   +54 to +67     25 to 54 1 to 4
========================== ============== ============== ============ ============== ======== ======

In 1.3 every memory was clocked 32 to 84 ps after its drivers; in 1.5 eleven are clocked before them, and the
hold buffers that reach memory pins fell from 638 to 27 (by the attribution's classes, from 1,135 at memory inputs to
32). Every memory input keeps +46.0 ps or more at SS, so none of them binds. The first level's outputs keep +60.0 ps.

Hold buffers, thresholds and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make attribution-1.5`` (``build/attribution_1.5``) beside ``build/attribution_1.3``:

============================ ========== ==========
Hold buffers by the path     1.3        1.5
============================ ========== ==========
Memory inputs                1,135      32
Register to register         782        567
Scan QN to SI                304        106
Key ports                    156        273
Mixed and other              175        5
AHB ports                    4          1
All                          2,556      984
============================ ========== ==========

The key ports' count includes the key padding, which is a chain of small LVT cells where 1.3 had one or two large RVT
ones. 5.94% of the 30,970 placed cells are SLVT (1,840), against 23.55% in 1.3; LVT 17.39% and RVT 76.67%.
Standard-cell power at the poll-gap-1 workload, in mW:

============================ ========== ==========
Group                        1.3        1.5
============================ ========== ==========
Clock network                3.242      3.228
Sequential                   6.374      6.161
Combinational logic          2.393      2.159
Timing-repair buffers        2.419      2.845
Hold buffers                 0.178      0.108
Port buffers                 0.173      0.191
Spare cells                  none       0.000
All standard cells           14.778     14.691
SLVT, LVT, RVT               2.629,     0.808,
                             3.855,     4.634,
                             8.295      9.249
============================ ========== ==========

The timing-repair buffers grew by 1,354 cells: 479 more in placement's repair, which had no SLVT cells, and 1,117
in the repair on the global wires, against 37 in 1.3. The recovery moved the power from SLVT to LVT and RVT cells. Leakage with the memories is 2.742 mW (2.789 mW in 1.3).

The timer gap is the layout timer's slack, with the flow's constraints and extraction, less sign-off's, at the worst
endpoint and at the median endpoint (``timer_gap_summary.txt`` of each attribution):

=============================== ======================== ========================
Gap, worst / median             1.3 (r13-t11)            1.5 (rec-1.5)
=============================== ======================== ========================
Setup at SS                     -10.4 against +3.9 ps:   +3.1 against +21.4 ps:
                                -14.3 / -3.2 ps          -19.5 / -2.9 ps
Hold at FF                      +12.0 against +11.8 ps:  +5.5 against +8.8 ps:
                                +0.2 / +0.9 ps           -3.3 / +0.8 ps
=============================== ======================== ========================

The layout timer is pessimistic at the worst endpoints of both and within 3.2 ps at the median. Its worst setup on
1.5 is the result output ``res_bitmap[48]`` (+3.1 ps, sign-off +42.3 ps), where it takes the output delay's reference
register at its early arrival, as found on S4. The worst-slack gap compares the endpoints that both timers list, which
leave out the clock-gate enable.

Spare cells
~~~~~~~~~~~

25 groups of release 1.4's 14-cell mix (350 cells, 48.11 um2, about 1% of the cell area) are placed at the start of
the routing stage, after the clock step. The dense region is the middle 80% of the 2,164 cells of ``u_commit`` and
``u_ahb_slave`` along each axis, 111.6 to 184.5 um by 41.2 to 79.0 um, found by query on 1.5's placement, and holds
13 groups at 10.4 x 12.6 um; the rest of the core holds 12 at 70.0 x 62.3 um. Eight dense windows had no room. The
nearest group (``spare_14``) is 7.1 um from the centre of the ten error registers ``u_commit.l1_*_d``. The chain
trace of rec-1.5's own checks finds the 75 spare flops off the chains with every input on a tie cell, and 1.4's and
S4 1.1's DEFs stay ``dff2eb3b`` and ``356ab09a``.

Spare-flop trial
~~~~~~~~~~~~~~~~

``make metal-trial-1.5-checks`` (run r15-trial) makes S4 1.1's trial change on 1.5's routed layout in
``build/r15/metal_trial``: ``spare_00_flop1``, 5.0 um from ``u_ahb_slave.readback_status[0]``, registers RBSTAT bit 0
one ``hclk`` cycle late on the leaf net ``clknet_leaf_8_hclk`` and drives the read select through ``spare_00_inv0``,
stitched ahead of ``u_ahb_slave.data_word[1]``. Seven nets are routed again and every start cell keeps its master,
place and orientation. The frozen check with ``base_layers`` passes 5 of 5, and sign-off's slack and electrical
checks pass with the flop starting and ending timed paths in both modes at every corner (worst hold +20.0 ps into it
at FF). An unused spare flop, ``spare_00_flop0``, times no path and fails the same search, as it must. The chain
trace finds the flop on chain 14 and the other 74 spare flops off the chains, the shift simulation passes, and every
chain is within 4 flops of 1.3's. It is not a release.

Figures
~~~~~~~

================================== ================== ==================
Figure                             1.3 (rec-1.3b)     1.5 (rec-1.5)
================================== ================== ==================
Setup at SS, worst                 +3.9 ps            +21.4 ps
Hold at FF, worst                  +11.8 ps           +8.8 ps
Synthesized cells                  22,026             22,026
Placed standard cells              31,016             30,970 (350 spares)
Cell area                          4,852.5 um2        4,907.5 um2
Hold buffers                       2,556              984
SLVT share                         23.55%             5.94%
Worst clock-pin slew at SS         65.0 ps            64.8 ps
Port-register skew at SS           24.2 ps            29.1 ps
Standard-cell power                14.778 mW          14.691 mW
Static IR drop                     1.28%              1.24%
Lookups, latency                   990.1 Mpps, 11     990.1 Mpps, 11
================================== ================== ==================

Open items and weaknesses
-------------------------

- The hold slack at FF is +8.8 ps, 3.0 ps under 1.3's, because the repairs now pad only ends under their 10 ps
  margin. It meets the +6 ps bar, but flat timing at the chip has 2.8 ps left after the 4 to 6 ps that it takes.
- The key registers' clock-gate enable from ``key_valid`` keeps +21.4 ps of setup, 1.4 ps over the reserve. The
  gate's clock arrives 60 ps before the registers', and its enable has no padding.
- ``u_commit.rd_data`` paths read up to 13.3 ps better in the layout timer than at sign-off, on weak LVT cells with
  slow slews. The recovery keeps 40 ps in the layout timer for that; rec-1.5 keeps +22.6 ps there.
- The key padding's steps are coarse: the trim cannot take ``key_data[42]`` from +24.2 ps of hold to the aim, and
  rank 1 keeps +39.9 ps where finer steps would give more.
- The core reset tree was not rebuilt, because its ranks kept +41 ps and more without it.
- The layout constraints of the design file (1.3's, locked) name ``constraints/r13/flow.sdc``, so sign-off's note on
  the flow's constraints refers to 1.3's file. 1.5's layout reads ``constraints/r15/flow.sdc``.
- DRC ran on the sign-off command's sample of windows, the memories have no layout, the kit has no antenna rules, IR
  drop is fed over all M9 pins, and the memories have typical-only Liberty, as for the earlier releases.
