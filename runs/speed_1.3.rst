Release 1.3: the 1.1 GHz grade
==============================

Release 1.3 is release 1.1's RTL laid out with release 1.2's implementation at a ``core_clk`` period of 909 ps, on
release 1.0's outline with its ports, pins and pin order. Everything of 1.3 is built under ``build/r13``: its RTL
(1.0's RTL with the 1.1 patch, no patch of its own), its bench, its synthesis against ``constraints/r13/func.sdc``
(21,874 cells) and its layout (``make layout-1.3``, four threads). Each trial below ran in a build folder of its own
with one more settings layer, and was judged at the clock tree in the layout timer or by sign-off's slack, electrical
and clock checks on the routed layout. Run main-16 is the first whole sign-off from a clean checkout
(``release_1.3.rst``). It met every layout check and left two items open, which were then decided. The section After
the first sign-off records what changed and the final layout, r13-t11, which main-21 signed off.

Sources, bench and constraints
------------------------------

``make check-bench-1.3`` shows that the 1.3 bench differs from the 1.1 bench only in the four reset lengths, which
``r13/tb.patch`` derives from ``period_ns`` and ``hclk_period_ns`` by the specification's rule, and
``check-bench-1.3-bad`` fails on a copy with one workload line changed::

    compare_bench: FAIL: line 1866 of build/r13/tb/bad/hazel_cls_tb.sv differs outside the reset-length lines: + stream_nodes(120);

At 0.909 ns the ``resets`` runs print and pass with the 1.3 lengths, and ``make r13-fault-reset`` shows the fault
``request_kept_over_core_reset`` still caught there::

    minimum lengths: core reset 15 core_clk edges, fabric reset 7 hclk edges (rated 17 and 8)
    r13-fault-reset: PASS: request_kept_over_core_reset caught by test-resets_case-entries_seed-2 with the 1.3 lengths

``make check-sdc-1.3`` compares each mode's constraints with the locked ones and accepts only the replacements listed
in ``r13/sdc_changes.txt``: the period (909 ps), both crossing bounds (900 ps) and the function-mode scan budgets of
``core_clk`` (450 ps), five statements in ``func.sdc`` and ``flow.sdc`` and two in ``shift.sdc``. A copy with the key
budget cut to 600 ps fails (``check-sdc-1.3-bad``)::

    compare_sdc: error: line 34 of build/r13/checks/sdc_bad/func.sdc is a change outside the scan port groups and the accepted replacements
    compare_sdc: FAIL: 2 problems in build/r13/checks/sdc_bad/func.sdc against constraints/func.sdc

First trial
-----------

Trial r13-t1 laid out 1.3's netlist with release 1.2's settings and S4's port registers under their pins, through
placement and the clock trees. Worst setup slack into each rank at SS in the layout timer after the tree
(``scripts/stage_timing.tcl``), beside the sign-off figures of 1.1, 1.2 and S4 at 1.0 GHz:

====== ======== ======== ======== =============== ===============================================
Rank   1.1      1.2      S4       r13-t1 (909 ps)  r13-t1 worst path
====== ======== ======== ======== =============== ===============================================
1      +76.9    +69.2    +56.1    +0.1            ``key_data[70]`` to its port register
2      +117.8   +66.2    +70.6    +41.0           port register to the first-level address
3      n/a      +136.2   +120.1   +50.1           core reset to ``live_rank3``
5      +109.1   +120.0   +76.3    +77.3           core reset to ``valid_rank5``
7      +93.0    +59.2    +72.3    +39.5           second-level node to a leaf address pin
9      +93.9    +38.0    +56.3    +57.6           core reset to ``ok_rank9``
10     +97.2    +48.7    +48.4    +51.3           key copy to a lane match
11     +149.1   +93.1    +55.9    +72.6           core reset to a result register
Result n/a      n/a      n/a      +25.9           ``res_valid`` register to its pin
====== ======== ======== ======== =============== ===============================================

The 1.1, 1.2 and S4 columns are the sign-off slacks at 1.0 GHz that the plan lists (rank 3 only from 1.2 and S4).
Ranks 2, 5 and 7 end at memory pins, with the memory clocks that 1.2's settings give, and no rank misses. Rank 1 is at zero. Its worst path at SS, after the tree, is::

    650.0  949.3 v input external delay
     33.0  983.7 v input147/Y (HB1xp67_ASAP7_75t_R)     port buffer
     79.6 1063.3 v hold36535/Y (HB3xp67_ASAP7_75t_R)    hold buffer
     83.4 1146.8 v hold36536/Y (HB3xp67_ASAP7_75t_R)    hold buffer
    -22.4 1146.9   library setup time
      0.1          slack (MET)

Wire adds 0.1 ps, because the register stands under its pin. The port register is clocked at 290.3 ps, and the
input delay counts from the reference pin at 299.3 ps, so the spread of the port registers about the mean costs
9 ps here. The same key input keeps +16.3 ps of hold at FF in the one-corner session. The worst result output is
``res_valid`` at +25.9 ps, whose register is clocked at 386.9 ps through two leaf buffers in series. Its output buffer and wire take 31.9 ps after the register's clock-to-output of 51.5 ps.

Memory clocks of r13-t1 at SS after the tree, each against the mean clock of the registers that drive its inputs,
with the least setup slack at its inputs and at its outputs (``macros_SS.tsv`` of the stage report):

========================= ============ =========== =========== ============
Memory                    Clock ps     Drivers' ps Slack in ps Slack out ps
========================= ============ =========== =========== ============
First level               400.4        330.4       41.0        86.5
Second-level banks 0 to 3 315 to 321   328.7       159 to 183  427 to 447
Second-level banks 4 to 6 334 to 338   328.7       94 to 167   411 to 438
Second-level bank 7       291.6        328.7       101.9       454.2
Lane 0 leaves             266.5, 266.7 329.5       39.5, 41.4  539, 611
Lanes 1 to 5 leaves       351 to 374   329.5       43 to 158   428 to 508
========================= ============ =========== =========== ============

Every memory output keeps over 85 ps in the layout timer, so each memory's clock can move later for the ranks that
end at its pins. That decided the settings of 1.3: memory clocks placed for setup (G2), and rank 1 left to the port
registers and the hold padding (G1).

Timer gap
---------

The layout timer and sign-off differ at the worst endpoints, and the repair margin and the recovery floor rest on
the gap. ``make trace-gap-1.2``, ``make trace-gap-s4`` and ``make trace-gap-1.3`` trace the 200 worst endpoints of
each timer through sessions that each take one step from the layout timer's inputs to sign-off's. Two causes
account for the gap:

- At output ports, the layout timer times the output delay's reference register at its early arrival with
  reconvergence credit, where sign-off takes it at its late arrival without, and it picks the reference pin before
  the parasitics are read. This made the layout timer about 30 ps pessimistic on S4's outputs.
- At registers, the layout's own extraction gave 5.9% more capacitance than sign-off's SPEF on S4, and the layout
  timer times each gate's inputs jointly (about 4.7 ps) where sign-off times them one at a time.

Release 1.2's gap at its worst endpoint is 6.1 ps (the 9.7 ps of the plan was release 1.1's figure), and on S4 the
layout timer was also up to 24 ps optimistic on some input paths. On 1.3's final layout the worst endpoints are the
key port registers, where the layout timer reads +22.8 ps and sign-off +25.6 ps. Reading the parasitics before the
constraints gives 2.1 ps of that, sign-off's extraction 1.1 to 2.5 ps, and sign-off's own timer on the same inputs
-0.6 ps (``build/gap_trace/1.3/report.txt``)::

    session                  worst  other endpoints               what it reads
    layout                    22.8    -3.7 [ -24.2,  +10.0] 209 of 227 worse  layout timer, constraints read before the parasitics
    layout_parasitics         24.9    -1.7 [ -24.2,  +10.0] 206 of 227 worse  the same, parasitics read first
    layout_signoff_spef       26.2    +0.6 [ -10.8,   +0.7]  61 of 227 worse  the same, sign-off's extraction
    sign-off                  25.6                                             its own timer and inputs

Over the 227 endpoints the layout timer is 3.7 ps pessimistic at the median and at most 10.0 ps optimistic. The
recovery raises thresholds only where the layout timer leaves 30 ps of setup slack, more than the largest optimism
found on 1.2, S4 and 1.3 (24 ps), so the repair margin and the recovery reserve of 1.2 were kept.

Trials
------

======= ============================================================== ========== ========= =========================
Run     Change                                                         Setup      Hold      Result
======= ============================================================== ========== ========= =========================
r13-t1  1.2's settings, port registers under their pins                +24.6      +12.7     clock-pin slew 128 ps
r13-t2  a second hold pass on the key inputs with low-ratio SLVT cells -17 (tree)           dropped
r13-t3  memory clocks placed for setup, slew guard 80 ps               +23.4      +12.9     port skew 57.3 ps
r13-t4  r13-t3 and a repair pass on the clock nets                     as r13-t3  as r13-t3 not kept
r13-t5  a clock branch of its own for the port registers                                    spread widened
r13-t6  late port registers moved to nearby leaves, window 25 ps       +25.4      +12.1     skew 58.8 ps, slew 110 ps
r13-t7  window 35 ps                                                                        19 registers left
r13-t8  as r13-t7, the rest tied higher in their branch                +23.2      +13.4     slew 68.2 ps
r13-t9  as r13-t7, the rest's leaf buffers lifted                      +23.3      +12.6     slew 83.7 ps
r13-t10 leaf buffers lifted only, window 35 ps                         +25.6      +13.2     every clock check passes
======= ============================================================== ========== ========= =========================

Setup and hold are sign-off's worst slacks at SS and FF in ns x 1000 (ps). r13-t1 met setup at sign-off, but its
worst clock-pin slew at SS was 128.3 ps, at the readback clock gate, whose leaf was 181 um from its memory buffer,
against the 90 ps target. It used 2,647 hold buffers and had 20.5% SLVT. r13-t2 ran a second hold repair on the key
inputs with SLVT padding cells, whose SS to FF delay ratio is smaller. In the flow's two-corner session the SS hold
check bound, and it placed 1,116 of them and lost 17 ps of setup at the tree, so it was dropped. The same session
reads the key inputs' hold at FF as +32.6 ps where a one-corner session reads +16.3 ps, because it takes another
reference pin.

r13-t3 placed each memory's clock for setup: each memory buffer is tried on its own leaf and up to three nets
higher, and the level kept is the one with the most setup slack over the ranks into and out of the memory, among
those whose clock slew stays under 80 ps. It took the clock-pin slew to 64.6 ps and the hold buffers to 1,914, with
setup +23.4 ps (rank 1) and hold +12.9 ps at sign-off. r13-t4 added a repair pass on the clock nets for the same
figures and was not kept. r13-t5 gave the port registers a clock branch of their own and widened their spread at the
tree (296 to 330 ps against 296 to 324 ps), because the spread comes mostly from the changes that setup repair makes
to the tree. r13-t3 became the first candidate.

Its whole sign-off failed the port-register check of the clock check: 22 of the 384 ``core_clk`` registers on port
paths were 47 to 57 ps after the mean arrival of 271.1 ps, against 45.45 ps (5% of 909 ps)::

    fail port_skew/func/SS/core_clk: 0.057274 ns (at most 0.04545), g_lane[5].u_lane.access_rank7$_DFF_P_/CLK at 0.3284, mean 0.2711; 22 of 384 port registers over

The late ones are chain heads behind ``scan_in`` and registers that ``core_rst_n`` reaches (``ok_rank9`` of four
lanes, the error counts and ``leaf_corr_q``), all on leaves 48 to 51 of one branch and on leaves 41 to 45 below an
intermediate buffer. r13-t6 and r13-t9 moved late port registers onto nearby leaves of the same clock gate whose
registers arrive near the mean. That overloaded those leaves: sign-off's clock-pin slew at TT rose to 109.9 and
83.7 ps against its 60 ps limit. r13-t8 tied the registers without such a leaf to the net above their leaf, which
passed the skew (33.4 ps) but put 19 clock pins on a trunk net at 68.2 ps of slew. r13-t10 only lifts the leaf
buffer of a late port register to the net above its own, so each buffer keeps its loads and their slew. It lifted
11 leaf buffers and passed every clock check::

    port_clock: g_lane\[5\].u_lane.ok_rank9$_DFF_P_ (core_rst_n) at 373.5 ps, +65.3 ps from the mean, its leaf buffer clkbuf_leaf_51_core_clk lifted 1 levels from clknet_5_0__f_core_clk to clknet_4_1__f_core_clk, now 323.7 ps
    figures: period_ns=0.909 setup_slack_ns=0.025557 hold_slack_ns=0.013173

Its port-register skew is 23.0 ps and its worst clock-pin slew at TT 34.6 ps. r13-t10's settings are 1.3's, and
``make layout-1.3`` gives its routed DEF byte for byte.

Layout of the first sign-off
----------------------------

The figures below are sign-off's on the layout of r13-t10, which ``make signoff-1.3`` rebuilt byte for byte in run
main-16. The picture of the final layout is in the section After the first sign-off.

Timing of run main-16 in ps:

============ ====== ====== ======
Check        SS     TT     FF
============ ====== ====== ======
Setup, func  +25.6  +85.9  +114.1
Hold, func   +38.0  +21.7  +13.2
Setup, shift +332.1 +533.1 +643.7
Hold, shift  +38.0  +21.7  +13.2
============ ====== ====== ======

Worst setup slack at SS into each rank, beside release 1.2 and S4 at 1.0 GHz, and worst hold slack at FF
(``scripts/rank_slack.py`` on sign-off's timing):

==== ====== ====== ===== ===================================== ========
Rank 1.2    S4     1.3   1.3 worst setup path                  1.3 hold
==== ====== ====== ===== ===================================== ========
1    +69.2  +56.1  +25.6 ``key_data[45]`` to its port register +13.4
2    +66.2  +70.6  +45.4 root cut to the first-level address   +19.1
3    +136.2 +120.1 +66.9 first-level data to ``live_rank3``    +19.5
4    +111.2 +151.1 +80.0 first-level node to the index         +16.8
5    +120.0 +76.3  +49.2 index to a bank enable                +18.8
6    +114.0 +57.4  +97.2 core reset to ``valid_rank6``         +19.6
7    +59.2  +72.3  +36.9 second-level node to a leaf address   +19.1
8    +143.7 +97.6  +63.5 ``scan_in[8]`` to a chain head        +19.0
9    +38.0  +56.3  +34.9 leaf data to a corrected half         +13.2
10   +48.7  +48.4  +34.5 key copy to a lane match              +15.6
11   +93.1  +55.9  +38.7 core reset to a result register       +14.7
==== ====== ====== ===== ===================================== ========

The result outputs keep +58.2 ps of setup and +54.3 ps of hold, the key inputs +25.6 and +20.8 ps, the core reset
+31.5 ps of setup, and the AHB ports +87.6 ps of setup and +19.5 ps of hold. The worst hold paths are neighbouring
scan flops. The key inputs keep 20.8 ps of hold at FF against the aim of about 15 ps, because hold repair in the
flow's two-corner session reads them with another reference pin than one corner alone (r13-t2).

The worst key input path at SS in the layout timer (``scripts/stage_timing.tcl`` on the final stage)
spends 33.4 ps in the port buffer (HB1xp67) and 104.0 ps in one HB4xp67 hold buffer, and 22.5 ps in setup. Its
register is clocked 45 ps before the reference pin of the input delay, which costs the path that much, and the
layout timer reads it at +22.8 ps against sign-off's +25.6 ps. The worst result output is ``res_tag[4]``: its
register is clocked at 307.4 ps, and it spends 77.9 ps from clock to output, 50.0 ps in its BUFx3 output buffer and
1.6 ps in wire.

Memory clocks of the routed layout at SS in the layout timer, against the mean clock of the registers that drive
each memory's inputs, with sign-off's least setup slack at the inputs and the level that the clock step kept
(``make attribution-1.3`` and the ``macro_clock:`` lines of the clock tree's log). Level 0 is the memory's own leaf,
and each level above is one net higher. The step keeps the level with the most slack over the inputs and outputs
among those under 80 ps of clock slew, and the one of least slew where none is:

=============================== ============ ============ ============ ===== ====================================
Memory                          Clock ps     Drivers' ps  Setup in ps  Level Why
=============================== ============ ============ ============ ===== ====================================
First level                     322.1        284.7        +45.4        0     most slack over inputs and outputs
Second-level banks 0, 1, 4 to 7 298 to 305   291.3        +97 to +119  0     most slack over inputs and outputs
Second-level banks 2, 3         362.6, 364.2 291.3        +62.4, +49.2 0     most slack over inputs and outputs
Lanes 0, 1 and 3, both halves   336 to 344   293          +51 to +123  1     own leaf over the slew guard
Lane 2, both halves             383.0, 383.2 293          +36.9, +48.7 0     most slack over inputs and outputs
Lane 4, both halves             208.5, 208.7 293          +49.7, +48.7 3     levels 0 to 2 over the slew guard
Lane 5, half 0                  402.0        293.6        +78.4        0     every level over the guard, least slew
Lane 5, half 1                  346.6        292.9        +103.7       0     most slack over inputs and outputs
=============================== ============ ============ ============ ===== ====================================

Lane 4's memories are clocked 85 ps before their drivers' mean, because their own leaf and the two nets above it
gave 89 to 105 ps of clock slew at the tree. They keep +48.7 ps at their inputs, but their inputs need hold
buffers: 1,028 of the 2,036 hold buffers stand at memory inputs.

Cells and clocks of the final layout (``make report-clocks`` and ``make report-targets``):

========================== ============ =========== ==================
Figure                     1.2 (main-9) S4 (rec-s4) 1.3 (main-16)
========================== ============ =========== ==================
Placed standard cells      28,703       22,347      30,650
Cell area                  4,732.3 um2  3,732.1 um2 4,807.6 um2
Hold buffers               1,568        1,523       2,036
Timing repair buffers      4,567        1,978       5,886
SLVT share                 13.06%       2.96%       19.05%
Worst clock-pin slew at SS 75.8 ps      105.2 ps    65.3 ps
Port-register skew at SS   not read     31.3 ps     23.0 ps (sign-off)
========================== ============ =========== ==================

Hold buffers by the path they mend: memory inputs 1,028 (50.5%), register to register 565, scan QN to SI 232, key
ports 146, mixed 52 and AHB ports 12. The key and result port registers stand within 2.9 um of their pins (median
2.5 and 2.3 um). ``core_clk`` reaches its flops at 272.7 to 333.0 ps at SS, the key port registers at 277.1 to
307.6 ps (30.5 ps of spread) and the result port registers at 287.5 to 308.4 ps (20.9 ps). The chains have 1.2's
split and lengths: 413 or 414 flops on ``core_clk`` and 564 and 565 on ``hclk``, each within 4 flops of the same
chain of 1.2 (``make chain-lengths-1.3``).

After the first sign-off
------------------------

main-16 stopped on two items that no layout closes. The plan decided both, and each decision was carried out and run
before 1.3 was laid out again.

The workload's write check at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 check requires every polled node or root-cut write after the first to commit in the idle slot right after
the previous one's. That holds only while the master offers a write at least once per idle-slot interval, (3 + poll
gap) ``hclk`` periods against 10 core periods, which at the poll gap of 2 is 10.0 ns against 9.09 ns at 1.1 GHz.
``r13/tb.patch`` now keeps the 1.1 check where the master is at least as fast as the idle slots, and otherwise holds
each write to exactly the later of two idle slots: the first at or after its ready edge, and the one after the previous
write's. The ready edge is the fourth core edge after the first core edge that follows the accepting ``hclk`` edge
(synchronizer, capture filter, capture and encoding), read from the core edges that the bench records while the
stream runs. A write whose slot is unknown counts as a miss. Every workload run prints both clauses' counts and the
clause that judged it. ``make check-bench-1.3`` accepts the reset lines and the two blocks of the stream check, each
pinned by its text, and fails on a changed workload line and on a copy whose stream check takes any slot up to the
later one (``check-bench-1.3-stream-bad``).

``r13/design.json`` runs the workload a second time at ``+poll_gap=1``, a write every 8.0 ns, under the unchanged 1.1
check, and sign-off's power is simulated on that run. That makes twelve runs, sign-off's most, which took 13.9 s
together in rec-1.3b against the bench's 40 s (``rtl_simulation_s``). Counts of node and root-cut writes:

======================================== ====================== ====================== ===========
Run                                      Next idle slot         Later of the two       Judged by
======================================== ====================== ====================== ===========
main-16, poll gap 2, 1.1 bench           283/317, 119/130       not counted            next slot, fail
rec-1.3b, poll gap 2                     283/317, 119/130       320/320, 130/130       later, pass
rec-1.3b, poll gap 1                     307/307, 140/140       310/310, 140/140       next slot, pass
Simulator, 0.909 ns, poll gap 2          298/330, 105/118       333/333, 118/118       later, pass
Simulator, 0.909 ns, poll gap 1          330/330, 118/118       333/333, 118/118       next slot, pass
1.3 bench on 1.1's RTL, 1.0 GHz          330/330, 118/118       333/333, 118/118       next slot, pass
1.1 bench on 1.1's RTL, 1.0 GHz          330/330, 118/118       not counted            next slot, pass
======================================== ====================== ====================== ===========

The later-of-two counts include the first write of each of the three rounds, which the 1.1 check does not judge.
Sign-off's simulator and the project's simulator draw different random streams, so their counts differ.
``make r13-bench-1.0`` compares the count lines of the last two rows and passes. A fault that sets ``command_ready``
one core cycle after the encoding (``tests/faults/r13/command_ready_late.patch``) fails the poll-gap-2 run at 909 ps
in both simulators (``make r13-fault-ready-gap2``: 39 of 333 node and 6 of 118 root-cut writes missed; rec-1.3b's
faults check: 31 of 330). It does not fail the poll-gap-1 run: at 8.0 ns a write the second command entry holds the
next command ready three to six core edges after a slot, against the ten edges to the next one, so one more cycle is
hidden. ``make r13-fault-ready-gap1`` therefore fails and is a listed miss (below). A fault that loses write
bandwidth shows what the poll-gap-1 run is for: with BUSY held while a single entry is occupied
(``tests/faults/r13/single_entry.patch``), the fabric offers one command at a time as release 1.0 did. The poll-gap-1
run fails it under the 1.1 check (216 of 330 node and 72 of 118 root-cut writes in the next idle slot,
``make r13-fault-single-gap1``), while the poll-gap-2 run passes it (333 of 333 and 118 of 118 in the later of the
two slots, ``make r13-fault-single-gap2``), because the later-of-two clause counts from acceptance. The five
command-path faults of 1.1 are caught on the 1.3 RTL as before (``make r13-faults``), and so is the core-reset fault
(``make r13-fault-reset``).

Erratum E6 in the RTL
~~~~~~~~~~~~~~~~~~~~~

``r13/rtl.patch`` holds the first level's error events (corrected, uncorrectable and address) one more cycle in
``cls_commit.sv`` before the counts and the log, in new registers ``l1_corr_d``, ``l1_unc_d`` and ``l1_addr_d``, so
that every table's event arrives two edges after its access. The log keeps its registers and its fixed priority
(leaf, second level, first level), which is then oldest key first. The delay moves the first-level error that a
clear-error drops from the key two ahead of its slot to the key three ahead, which the interface specification now
states (section Errors of keys in flight).

The error-order test (``tests/e6/error_order_tb.sv``) plants uncorrectable words by write raw and runs keys every
cycle, with a single idle cycle for each command, so that the accesses meet exactly as each case needs. Results on
both RTLs (``make e6-test-1.3``, ``make e6-test-1.1``):

================================================ =================== ======== ========
Case                                             Expected            1.1 RTL  1.3 RTL
================================================ =================== ======== ========
Each table alone                                 that table logged   pass     pass
Leaf and second level in one cycle               leaf                pass     pass
Leaf and first level in one cycle                leaf                fail     pass
Second and first level in one cycle              second level        fail     pass
All three in one cycle                           leaf                fail     pass
Each pair one cycle apart, both orders (6)       the older access    pass     pass
Clear-error, first level 1 to 4 keys ahead       release's boundary  pass     pass
Clear-error, second level 5 and 6, leaf 7 and 8  release's boundary  pass     pass
Counter read, first level 2 to 4 keys ahead      release's boundary  pass     pass
Counter read, second level 6 and 7, leaf 8 and 9 release's boundary  pass     pass
================================================ =================== ======== ========

28 cases in all; in each the uncorrectable count equals the number of planted errors met, so every logged access is
counted. A leaf and a second-level access in one cycle are logged right by 1.1 as well, because both tables register
their events two edges after the access. The fault ``tests/faults/r13/e6_fix_removed.patch`` restores 1.1's error
path in the 1.3 RTL. The test fails it on the three same-cycle cases and on the clear-error and counter-read cases at
the keys two and three ahead (``make e6-test-fault``), and sign-off's ``ecc`` run at the design file's seed catches
it (rec-1.3b, ``read 048 gave 00000303, expected 00019005``). The project's simulator meets E6 in that run only at
other seeds (``make e6-fault-ecc`` uses bench seed 23).

``make equiv-1.3`` compares 1.3's RTL with 1.1's in the equivalence checker, register by register in strict mode on
both clocks, in two jobs. One cuts ``l1_corr_q``, ``l1_unc_q`` and ``l1_addr_q`` on both sides and compares the new
registers' inputs with 1.1's inputs of those registers. The other replaces the new registers with wires. Both end
equivalent (exit 0, 13 s), so nothing outside the first-level error delay changed, and the counts and the log are
compared in full. The delay itself and the crossings between the clocks are not checked there. ``make
equiv-1.3-bad`` ends not equivalent at ``irq`` on a copy whose ``irq`` ignores IRQ_EN.

Layout r13-t11
~~~~~~~~~~~~~~

The patched RTL synthesizes to 22,026 cells (21,874 before). It was laid out with the first sign-off's settings at
four threads (run r13-t11, ``make layout-1.3`` at ``6af646c``). Ten more registers change no rank's logic, but the
placement starts differently, and the ranks moved:

==== =========== ============ ======================================================
Rank main-16     r13-t11      r13-t11 worst setup path
==== =========== ============ ======================================================
1    +25.6       +3.9         ``key_data[22]`` to its port register
2    +45.4       +56.4        root cut to the first-level address
3    +66.9       +69.3        core reset to ``valid_rank3``
4    +80.0       +54.7        first-level node to the index
5    +49.2       +35.8        base to a second-level bank address
6    +97.2       +68.8        core reset to ``valid_rank6``
7    +36.9       +35.4        second-level node to a leaf address
8    +63.5       +76.2        core reset to ``leaf_lookup_rank8``
9    +34.9       +25.9        leaf data to a corrected half
10   +34.5       +19.3        core reset to a lane match
11   +38.7       +27.7        core reset to a result register
==== =========== ============ ======================================================

All slacks are in ps, at SS, from sign-off's timing (``scripts/rank_slack.py``). Rank 1 took the loss. In the layout timer its worst
path spends 20.4 ps in the port buffer and 134.8 ps in two hold buffers (``HB1xp67`` and ``HB4xp67``), and its
register is clocked 60 ps before the reference pin of the input delay, against 45 ps in main-16. The key inputs keep
+21.8 ps of hold at FF, so the hold repair padded them beyond the aim of about 15 ps again. The layout timer read
the routed layout at -10.4 ps, 14.3 ps worse than sign-off at the worst endpoint (``make attribution-1.3``), and its
ECO stage could not mend the hold buffers on the path. All memories kept their own leaf (level 0) at the clock tree,
32 to 85 ps after their drivers' mean at SS in the layout timer, and 1,135 of the 2,556 hold buffers stand at memory inputs.

Sign-off on r13-t11 passed every check (rec-1.3b, with ``--record``), so the layout was kept. No ECO was run, because
nothing was violated.

Power
~~~~~

Standard-cell power at the poll-gap-1 workload is 14.778 mW against the goal of 15.1 mW, measured at 1.1 GHz for the
first time (rec-1.3b, ``make attribution-1.3``). Threshold recovery was therefore not pulled further. By group and
threshold, beside release 1.2 at 1.0 GHz (attr-1.2):

=============================== ===================== =====================
Standard-cell power (mW)        1.2 (attr-1.2)        1.3 (rec-1.3b)
=============================== ===================== =====================
Sequential                      5.781                 6.374
Clock network                   2.852                 3.242
Timing-repair buffers           2.112                 2.419
Combinational logic             2.039                 2.393
Hold buffers                    0.121                 0.178
Port buffers                    0.160                 0.173
All standard cells              13.065                14.778
SLVT, LVT, RVT                  1.344, 3.253, 8.469   2.629, 3.855, 8.295
=============================== ===================== =====================

1.2's figure scaled by the clock (1.1) gives 14.37 mW. The rest comes from 8% more cells and a larger SLVT share
(23.6% against 13.1%). Leakage, macros included, is 2.789 mW against 1.2's 2.753 mW, and the clock network takes
3.242 mW. Static drop at that power is 1.26% on VDD and 1.28% on VSS.

Final figures
~~~~~~~~~~~~~

.. image:: layout_1.3.png

Sign-off of r13-t11's layout, which main-21 rebuilt from a clean checkout. Timing in ps:

============ ====== ====== ======
Check        SS     TT     FF
============ ====== ====== ======
Setup, func  +3.9   +71.6  +106.0
Hold, func   +29.5  +17.1  +11.8
Setup, shift +506.5 +641.5 +715.3
Hold, shift  +29.5  +17.1  +11.8
============ ====== ====== ======

========================== ================== ==================
Figure                     main-16            r13-t11 (rec-1.3b)
========================== ================== ==================
Synthesized cells          21,874             22,026
Placed standard cells      30,650             31,016
Cell area                  4,807.6 um2        4,852.5 um2
Hold buffers               2,036              2,556
Timing-repair buffers      5,886              5,431
SLVT share                 19.05%             23.55%
Worst clock-pin slew at SS 65.3 ps            65.0 ps
Port-register skew at SS   23.0 ps            24.2 ps
Standard-cell power        not measured       14.778 mW
Lookups, latency           not measured       990.1 Mpps, 11 cycles
========================== ================== ==================

Open items and weaknesses
-------------------------

- ``make r13-fault-ready-gap1`` is a listed miss: the poll-gap-1 run does not catch ``command_ready`` one cycle
  late, because the second command entry hides the cycle at 8.0 ns a write. The poll-gap-2 run catches it. An
  extra flop on the fabric's acknowledge was not caught by the poll-gap-1 run either. The run still shows that every
  idle slot of the stream takes a write under the 1.1 check.
- The project's simulator meets E6 in the design file's ``ecc`` run only at other seeds than sign-off's simulator,
  so the ``ecc`` run catches the fault by its random draw. The error-order test checks the order deterministically.
- Rank 1 keeps +3.9 ps of setup at SS, the thinnest margin of any release, and the key inputs keep +21.8 ps of
  hold at FF against the aim of about 15 ps.
- ``make views-1.3`` fails on the view-slack comparison at TT (2.14 ps against 2 ps), because the view constraints
  fix one reference pin for the key inputs where sign-off's SDC procedure chooses one per corner
  (``release_1.3.rst``). The Liberty comparison passed when run alone.
- The bench applies a ``core_clk`` period of 0.910 ns, because the half period of 454.5 ps rounds to 455 ps at the
  bench's 1 ps precision. Sign-off accepts it as within 1% of 0.909 ns.
- DRC ran on the sign-off command's sample of windows, the memories have no layout and the kit has no antenna
  rules, as for the earlier releases.
