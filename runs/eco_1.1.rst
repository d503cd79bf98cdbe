Functional ECO of release 1.1
=============================

Release 1.1 is made as a functional ECO on the routed layout of release 1.0. ``make eco-layout`` starts from 1.0's
``build/pnr/final.odb`` as make rebuilds it from committed files, and writes the 1.1 layout into ``build/eco/pnr``. The
figures below are from run eco-rec, a whole sign-off with ``--record`` of the layout that ``make eco-layout`` builds at
8 threads from commit ``2c7a3ff``, and from the project's own reports on the same layout. Run eco-rec ended::

    PASS  frozen       7 of 7 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 778 s
    PASS  rtl          7 of 7 items passed, 982 s
    PASS  faults       6 of 6 items passed, 286 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hazel_cls_1.1: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.0 figures are from run main-5, whose layout main-6 rebuilt byte for byte. Every timing and power figure rests
on the macros' typical-only Liberty with a 10% derate, so it is an estimate.

How the ECO is made
-------------------

Synthesis of the patched RTL gives the new registers and the new logic. Registers keep their RTL names in both
netlists, while gate and net names differ, so ``scripts/eco_cones.py`` compares the register sets and walks the fan-in
cone of each point listed in ``eco/cones.txt`` back to registers and input ports. The points are the registers, clock
gate enables and outputs whose function changes: the fabric's reset state, entry 0's request, the data phase and error
registers that read BUSY, the status bit of ``hrdata[0]``, entry 0's acknowledge, the command register's valid flag and
gate, read-done, and the new registers. ``flow/hazel_cls/eco_1.1.tcl`` then edits the 1.0 database in this order:

1. The 299 new registers are created beside the start register that they follow, on its clock leaf and scan enable.
   The 288 flops of entry 1 take the data input net of the matching entry 0 flop.
2. The payload clock gate is copied with its eight buffers, on the same parent net and with the same masters and places.
3. The 152 cone cells are copied from the synthesis and placed beside the point that they feed. Each input port that a
   cone reads gets a buffer of its own beside its port buffer.
4. The entry select (276 AO22 cells, read pointer) goes in front of the command register, and the last-entry select
   (31 cells) in front of the CMD readers of ``hrdata[31:1]``. Both are found from the registers' names, through any
   buffer or inverter that the scan path or the command register shares.
5. The 46 cells of 1.0 that no longer drive anything are swept.
6. The new flops join the scan chains of their clock next to the chain flop nearest to them.

Every start cell is locked and marked untouchable, and every start net that the ECO did not edit is held. The fill comes
out for each round, only new cells are legalized, and each start fill cell that no new cell covers goes back under its
own name. Two rounds of repair and incremental routing follow, the second on extracted wires. The whole stage takes
about 20 s.

What changed
------------

The frozen check of run eco-rec compares the 1.1 layout with 1.0's routed DEF and keeps ports, pins, pin order, outline,
placement and clock tree:

========================== =========
Figure                     eco-rec
========================== =========
Cells added                1,153
Cells removed              46
Cells resized              0
Cells moved                0
Nets rerouted              2,208
========================== =========

The added cells are 299 registers, 152 cone cells, 22 port readers, 284 entry select cells and 32 last-entry select
cells (each with its index inverter), the gate copy and its 8 buffers, and 355 repair buffers. Of 94,841 start fill
cells, 1,624 lay under new cells and were taken out. The frozen exceptions name the added cells by pattern and the 46
swept cells one by one. The check counts neither removed fill nor a start clock buffer that gains sinks, so the four
such buffers (``clkbuf_leaf_1_hclk``, ``clkbuf_leaf_9_hclk``, ``clkbuf_leaf_12_hclk`` and ``clkbuf_leaf_20_core_clk``)
are named in the exceptions' reason and in ``build/eco/pnr/reports/eco_clock_sinks.txt``.

=============================== =============== ===============
Figure                          1.0 (main-5)    1.1 (eco-rec)
=============================== =============== ===============
Synthesized cells               21,219          21,539
Registers                       6,621           6,920
Placed cells                    33,931          35,038
Utilization (routed)            54.10%          54.46%
SLVT share                      17.74%          17.20%
Hold buffers                    5,502           5,831
Wire length                     731,379 um      742,435 um
Power at the workload           72.4 mW         73.6 mW
Static IR drop                  0.83%           0.97%
=============================== =============== ===============

Timing
------

========= ======================= ======================= =====================
Corner    Setup, 1.0 / 1.1        Hold, 1.0 / 1.1         Shift setup, 1.0 / 1.1
========= ======================= ======================= =====================
SS        +75.6 / +76.9 ps        +31.0 / +31.0 ps        +579.4 / +579.4 ps
TT        +157.3 / +158.3 ps      +18.5 / +18.5 ps        +708.3 / +708.3 ps
FF        +197.1 / +197.3 ps      +12.1 / +12.1 ps        +786.0 / +786.0 ps
========= ======================= ======================= =====================

The worst setup path is still ``key_data[42]`` into its port register and the worst hold path the scan path into
``g_lane[0].u_lane.half1_raw_rank8[0]``, both untouched by the ECO. The worst paths through new cells, split by
``scripts/path_breakdown.tcl`` with ``BREAKDOWN_THROUGH`` on sign-off's own inputs:

Setup, mode ``func``, SS:

==================== ========================================= ======== =====================================
Start                End                                       Slack    Where the time goes
==================== ========================================= ======== =====================================
``core_rst_n``       ``u_commit.read_done_muted``              +193.6   input at 792.0 ps, logic 221.5, wire 15.5
``core_rst_n``       ``u_commit.command_valid``                +199.2   logic 201.1, wire 15.9
``core_rst_n``       ``u_commit.rd_done``                      +202.8   logic 203.7, wire 16.3
``core_rst_n``       ``u_commit.cmd_ack1``                     +203.9   logic 202.8, wire 16.2
``core_rst_n``       ``u_commit.cmd_ack``                      +207.2   logic 200.8, wire 16.2
==================== ========================================= ======== =====================================

Hold, mode ``func``, FF:

=================================== =================================== ======= ===============================
Start                               End                                 Slack   Where the time goes
=================================== =================================== ======= ===============================
``u_ahb_slave.cmd_payload1[81]``    ``u_ahb_slave.cmd_payload1[272]``   +13.2   scan path, skew +23.7, logic 30.4
``u_ahb_slave.cmd_payload1[92]``    ``u_ahb_slave.cmd_payload1[273]``   +13.7   scan path, skew +23.8, logic 30.8
``u_ahb_slave.cmd_payload1[38]``    ``u_ahb_slave.cmd_payload1[22]``    +13.7   scan path, skew +23.4, logic 29.8
``u_ahb_slave.cmd_payload1[73]``    ``u_ahb_slave.cmd_payload1[269]``   +14.2   scan path, skew +23.8, logic 30.5
``u_ahb_slave.cmd_payload1[65]``    ``u_ahb_slave.cmd_payload1[106]``   +14.3   scan path, skew +23.6, logic 30.5
=================================== =================================== ======= ===============================

Clock slew and port-register skew
---------------------------------

Both were measured again on the ECO's layout, by sign-off's clocks check and by the project's clock report
(``make own-checks-1.1``, which runs ``make report-clocks`` on ``build/eco/pnr``).

====================================================== ================ ================
Figure                                                 1.0              1.1
====================================================== ================ ================
Sign-off clock slew at TT, worst clock pin             32.8 ps          34.1 ps
Sign-off port-register skew, ``hclk`` at SS            10.5 ps          11.9 ps
Sign-off port-register skew, ``core_clk`` at SS        27.1 ps          28.4 ps
Clock report, ``hclk`` worst clock pin slew at SS      38.9 ps          48.5 ps
Clock report, ``hclk`` AHB register arrivals at SS     253.1 to 271.1   254.6 to 273.6
Clock report, ``hclk`` AHB register arrivals at FF     149.6 to 163.3   151.0 to 164.1
====================================================== ================ ================

The worst ``hclk`` slew is now at ``u_ahb_slave.read_done_previous``, on ``clkbuf_leaf_9_hclk``, which took the new
request, pointer and index registers. Sign-off limits it to 60 ps at TT. The copied gate puts the 32 ``hwdata`` port
registers of entry 1 at 272.4 to 275.7 ps at SS (163.1 to 166.3 ps at FF), 3.5 to 4.5 ps after those of entry 0. The
extra load on the shared parent net moved entry 0's ``hwdata`` registers from 260.9 to 263.6 ps in 1.0 to 268.9 to
271.3 ps. Both lie inside the 1.1 spread of the AHB port registers, and sign-off's port-register skew on ``hclk``
grew by 1.4 ps, to 11.9 ps against its limit of 100 ps.

Scan
----

Chains 0 to 13 run on ``core_clk`` and 14 and 15 on ``hclk``, the scan pins are unchanged, and no chain crosses clocks.
The 293 new ``hclk`` flops therefore went into chains 14 and 15 (147 and 146, now 565 and 564 flops long), and the six
new ``core_clk`` flops into six core chains (413 to 415 flops). The two ``hclk`` chains are balanced with each other,
but they are now 150 flops longer than the core chains, so a full shift takes 565 cycles instead of 418. The scan shift
of all 16 chains passes on the 1.1 netlist.

Picture
-------

.. image:: eco_region.png

The region of the new cells at the west side of the block, with the 798 cells of the ECO's own edits highlighted
(``make eco-picture``, middle 96% of their box). Most lie among the AHB slave's registers. The cluster at the lower
right is the entry select in front of the command register.

What failed on the way
----------------------

==================================================== =========================================================
Failure                                              Cause and fix
==================================================== =========================================================
``command_q[259]`` not found                         Synthesis keeps only the command bits that the core
                                                     decodes. The entry select is made for the 276 that exist.
No CMD reader on ``cmd_payload[262]``                One inverter fed both the command register and the read
                                                     mux. Where the path is shared, the select goes to the
                                                     register's own input behind the path's inverters.
Chain 14 cut at ``eco_readback_265``                 An inverter fed both the read mux and the next scan input.
                                                     The readers are now the logic pins behind any buffer or
                                                     inverter, each driven with the right polarity, and the
                                                     chains are traced before any edit.
ODB-0370 on a start register's input                 Start cells were marked untouchable before the edits. The
                                                     mark is now set only around repair.
``hrdata[0]`` 269 ps late after placement            Cone cells placed at the middle of far registers. They
                                                     now go beside the point that they feed.
``hwdata[0]`` to ``hrdata[0]`` 217 ps late           The status word's BUSY looked at the op code in ``hwdata``.
                                                     The RTL patch now keeps that term in the command refusal.
Restored fill overlapped the row below               Flipped fill was put back by its origin. It is now put back
                                                     by its box.
11 slew misses after routing                         Long wires from the readback registers to the new status
                                                     cone. A second round repairs on extracted wires.
18 key paths padded, setup +75.6 to +67.1 ps         Hold repair padded untouched 1.0 paths. Untouched start
                                                     nets are now held during repair.
``core_rst_n`` paths 30.8 ps slower, +63.7 ps        Run eco-3. A copied OR2x6 hung on the port buffer. Each
                                                     port that a cone reads now gets a buffer of its own.
Frozen: four clock buffers "match no change"         The check counts added sinks under the new registers, so
                                                     the buffers left the exception list.
1,954 cells in no class in the clock report          The report did not know the ECO's names. It now classes
                                                     ``eco_*`` cells.
==================================================== =========================================================

Not checked
-----------

- The fill that the ECO removes is not judged by the frozen check, and the restored fill is checked only by the
  placement check and DRC.
- DRC ran on 116 of the die's 580 windows, as in 1.0.
- The copied cones keep synthesis's cell sizes where timing did not call for a change, and two of them are the
  synthesized duplicates of the core reset's conditioning, which sign-off's equivalence check proves but no timing
  check singles out.
