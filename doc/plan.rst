Hazel-CLS plan
==============

Hazel-CLS is one classifier slice of a packet broker. In every core cycle it can take a 128-bit key with a 16-bit tag,
walk a two-level cut tree held in SRAM, compare the key against the rules of one leaf in RULE_SLOTS parallel lanes, and
return the OR of the matching rules' 64-bit tool bitmaps with the tag and a miss flag exactly 11 core cycles later.
Tables are loaded through an AHB-Lite slave on the fabric clock and committed into the idle slot that the ingress
pipeline leaves in every ten cycles. The block is implemented flat as one level, ``hazel_cls``, on ASAP7 with the new
memory release, which has no 2048x39 macro.

Ports, registers, table formats, the error-correcting code and the command and reset behaviour are specified in the
interface specification, Hazel-CLS interface. This document gives the implementation: pipeline, memories, clocks,
floorplan and the budgets behind them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock ``core_clk``
     - 1.0 GHz at SS, 0.63 V, 100 C; hold also at FF
   * - Fabric clock ``hclk``
     - 500 MHz, asynchronous to the core clock
   * - Scan shift (mode ``shift``)
     - 100 MHz on both clocks
   * - Latency and throughput
     - 11 core cycles from key to result, one lookup per cycle
   * - Sustained lookups
     - at least 892.9 Mpps (nine keys in ten cycles give 900)
   * - Uncertainty
     - 30 ps setup, 8 ps hold, in every mode
   * - On-chip variation
     - 5% on cells and nets, 10% on the macros, which have a typical view only
   * - Key and result ports (south edge)
     - 650 ps input and output delay
   * - AHB-Lite ports (west edge)
     - 0.9 ns input and 1.0 ns output delay
   * - Outline
     - rectangle of about 1.5:1 at 52% starting utilization, fixed at RTL freeze
   * - Layers
     - signals on M2 to M7, power on M8 and M9
   * - Static IR drop
     - 3% per rail, with 1.5 mW per 256x64 and 2.5 mW per 256x128 macro at least
   * - Threshold voltage
     - SLVT at most 25% of cells, LVT unrestricted

Pipeline
--------

A key with ``key_valid`` high in cycle *n* gives ``res_valid`` high in cycle *n* + 11, for every key and at any
RULE_SLOTS. Ranks 1 and 11 are the port registers.

.. list-table::
   :header-rows: 1

   * - Rank
     - Register at the end of the cycle
     - Work in the cycle
   * - 1
     - key, tag and valid port registers
     - none, because the key has 350 ps left after its 650 ps input delay
   * - 2
     - first-level macro address, inside the macro
     - root cut extraction
   * - 3
     - corrected first-level node
     - 218 ps access, wire and SEC-DED correction
   * - 4
     - second-level index and base
     - cut extraction from the key
   * - 5
     - second-level macro address, inside eight macros, and the registered bank number
     - base plus index, bank enable, wire to the eight macros
   * - 6
     - raw second-level node, 39 bits
     - access, bank select over eight macros by the registered bank number, wire
   * - 7
     - leaf macro address, inside 2 x RULE_SLOTS macros
     - SEC-DED correction, leaf index to every leaf macro
   * - 8
     - raw leaf words, 256 bits per lane
     - access, short wire into lane registers beside the macro pins
   * - 9
     - corrected rule per lane
     - SEC-DED correction of both halves
   * - 10
     - per lane: match and masked bitmap
     - prefix, range, protocol and VLAN compare
   * - 11
     - result port registers
     - OR over lanes, miss, tag

A command slot takes the place of a lookup in a cycle with no key at rank 1, and passes the ranks as a lookup does. The
root cut and the first level are written or read at rank 2, the second level at rank 5 and the leaves at rank 7, so
every key before the slot sees the old tables and every key after it the new ones. The registers that a read passes
load on a lookup or on a read slot, and clock gating never leaves a stale word in them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
   * - ``cls_key_port``
     - port registers, rank 1
   * - ``cls_root_cut``
     - root cut register and extraction, rank 2
   * - ``cls_cut_extract``
     - index from key, position and width, used at ranks 2 and 4
   * - ``cls_secded_enc``, ``cls_secded_dec``
     - extended Hamming code for 32 and 120 data bits
   * - ``cls_level1``
     - first-level macro, node register, correction, second-level index
   * - ``cls_level2``
     - eight banks, address add, bank enable, bank select, node register
   * - ``cls_lane``, ``cls_rule_match``
     - one rule slot: two leaf macros, raw and corrected registers, compare
   * - ``cls_result``
     - OR over lanes, miss, tag, result port registers
   * - ``cls_commit``
     - core side of commands: capture, idle-slot scheduling, write data, readback, clear, counters, error log
   * - ``cls_ahb_slave``
     - AHB-Lite protocol, register file, staging, fabric side of the handshake
   * - ``cls_reset_cond``
     - internal reset: the pin ORed with its two-flop synchronized copy
   * - ``cls_sync``, ``cls_clock_gate``
     - two-flop synchronizer and the kit's integrated clock gate (ICGx1)
   * - ``cls_sram_256x64``, ``cls_sram_256x128``
     - wrappers around the release's ``fakeram_256x64`` and ``fakeram_256x128``

Memory release
--------------

``scripts/release_memories.tcl`` derives the release from the installed kit into ``build/release``: the LEF abstract,
the typical Liberty view and a behavioural model written by the script, for ``fakeram_256x64`` and
``fakeram_256x128`` only. Synthesis, layout and sign-off read macros only from there, so a reference to the withdrawn
2048x39 shape cannot resolve. ``scripts/check_withdrawn.sh`` fails when the shape appears in the release or in any
netlist of the build.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Size (um)
   * - First level
     - fakeram_256x64
     - 1
     - 16.72 x 42
   * - Second level
     - fakeram_256x64
     - 8
     - 16.72 x 42
   * - Leaves
     - fakeram_256x128
     - 2 x RULE_SLOTS
     - 16.72 x 84

The macros' Liberty is typical only, so sign-off applies a 10% derate to them, and every figure that depends on their
timing or power is an estimate. Their model ORs nothing: a write replaces the word, and a read returns the word from
before the edge. With ``ce_in`` low their read data are undefined, and the design never uses them then.

Clocks and resets
-----------------

``core_clk`` enters at the centre of the south edge and ``hclk`` on the west edge. The two are asynchronous. The
signals that cross are the command request, the held payload, the acknowledge, the read-done toggle with the readback
words, each side's reset state and the core's sticky error flag. Every control bit crosses through a two-flop
synchronizer, and the wide data are taken only as qualified by a synchronized toggle. Each crossing is bounded by a
1.0 ns maximum delay with hold cut.

Both resets are deasserted synchronously to their own clock and timed as inputs (``core_rst_n`` with a 500 ps input
delay, ``hresetn`` with the AHB's 0.9 ns). Each side forms its internal reset as the pin ORed with a two-flop
synchronized copy, so an assertion at any time acts at a clock edge and a release acts at once. Minimum reset lengths
are 16 ``core_clk`` and 8 ``hclk`` cycles.

Scan
----

Full scan uses the kit's SDFH flops, which have only an inverted output, swapped in after the floorplan and stitched by
location after global placement into 16 chains: chains 0 to 13 on ``core_clk`` and chains 14 and 15 on ``hclk``. No
chain crosses clocks, and none ends on a synchronizer's first stage. The clock gates' test enable is ``scan_en``, which
gets a buffer tree. Mode ``shift`` holds ``scan_en`` at 1 with both clocks at 10 ns.

Sizing
------

RULE_SLOTS sets the number of lanes. The specification first estimated the block at 50,000 standard-cell instances,
and the rule was to take the value between 3 and 6 whose synthesized count comes nearest that figure, adding and
removing nothing to reach it. The first synthesis of the whole RTL at each value (``make synth-counts``) gave these
counts, macros excluded.

.. list-table::
   :header-rows: 1

   * - RULE_SLOTS
     - Standard cells
     - Flops
     - Macros
   * - 3
     - 15,268
     - 4,971
     - 15
   * - 4
     - 17,691
     - 5,521
     - 17
   * - 5
     - 19,246
     - 6,071
     - 19
   * - 6
     - 21,219
     - 6,621
     - 21

Every value is far below 50,000, and 6 is nearest, so RULE_SLOTS is 6. The estimate was high, because a lane is mostly
registers and XOR trees, which map to few cells. The specification's size is now the first synthesis at six slots,
21,219 cells, and its ceiling is twice that, 42,000 cells. The floorplan below is derived for 6 and is produced by the
same scripts for any value.

The final layout (run main-5) has these instances, against the first plan's estimate. The estimate counted about 5,300
flops at four slots and 25,000 to 35,000 logic cells, about 4,500 um2 of cells in all.

.. list-table::
   :header-rows: 1

   * - Class
     - Estimate
     - Synthesis at 6 slots
     - Final layout, main-5
   * - Logic cells
     - 25,000 to 35,000
     - 14,550
     - 14,354
   * - Flops
     - about 5,300 (4 slots)
     - 6,621
     - 6,621
   * - Clock gates
     - one per wide register group
     - 48
     - 48
   * - Clock buffers
     - 
     - 
     - 502
   * - Hold repair buffers
     - about five on each macro input
     - 
     - 5,502, of which 1,001 feed macro pins
   * - Timing repair buffers
     - 
     - 
     - 6,558
   * - Port buffers
     - 
     - 
     - 346
   * - Standard cells, taps and fill left out
     - 30,000 to 40,000
     - 21,219
     - 33,931
   * - Cell area
     - about 4,500 um2
     - 3,558 um2
     - 4,898 um2
   * - Utilization, cells, taps and macros over the core
     - 52%
     - 52.47% at the floorplan
     - 54.10%
   * - Threshold mix of the standard cells
     - mostly LVT, SLVT at most 25%
     - 35.30% LVT, 64.70% RVT
     - 24.37% LVT, 57.89% RVT, 17.74% SLVT

Layout added 12,712 cells to the synthesized netlist, 60% more than synthesis gave, and they are buffers: hold
repair on the scan chains (2,915 feed scan inputs), on the macros' inputs and on the ports with a zero minimum delay,
and timing repair of the wide fan-outs of the cut positions and the leaf index. The counts are from ``make
report-clocks`` on the final database, and the run record "Closure of the final layout, main-5" has them by run.

Floorplan
---------

The die is wider than tall. Keys enter and results leave at the south edge, so the tree is stacked upward and the
bitmaps come back down.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value at RULE_SLOTS = 6
   * - Macro area
     - 9 x 16.72 x 42 + 2 x RULE_SLOTS x 16.72 x 84
     - 23,175 um2
   * - Core
     - (cells, taps and macros) / 0.52 at 1.5:1, snapped to rows and sites
     - 279.94 x 186.84 um (52,303 um2)
   * - Die
     - core plus a 2.16 um margin, and a 4.32 um routing strip at the north edge
     - 284.26 x 195.48 um (55,566 um2)
   * - Lane column
     - two leaf macros back to back with their pin edges facing a channel
     - 2 x 16.72 um plus the channel
   * - Lane channel
     - (core width - RULE_SLOTS x 33.44 - gaps) / RULE_SLOTS, at least 10 um
     - 12.14 um
   * - Gap between columns
     - 1.08 um, because abutting macro obstructions break the M4 spacing rule
     - 1.08 um
   * - Macro halo
     - room for about five hold buffers on every macro input
     - 2.0 um

- North: one column per lane against the north edge. Each column holds the lane's two leaf macros, flipped so that both
  pin edges face the lane channel and the address pins are at the south end. The lane's raw registers, correction and
  compare are placed in its channel.
- Middle: the eight second-level macros sit below the leaf macros, two per column in the columns nearest the centre,
  facing the same channels. The bank select is made in the channels and joined at the centre.
- South band: the key and result port registers beside their pins, the root cut, the first-level macro (in the south band
  because six columns leave no wider centre channel), the result OR at the centre, and the AHB slave and command logic
  at the west end.
- Pins: key pins in bit order west of centre on the south edge (M5), result pins east of centre, ``core_clk`` and
  ``core_rst_n`` at the centre; AHB pins, ``hclk``, ``hresetn`` and ``irq`` on the west edge (M4); scan pins on the east
  edge (M4).

Every macro, pin and keep-out is placed by ``flow/hazel_cls/floorplan.tcl``, which finds each object by name and
derives its position from the macro sizes, RULE_SLOTS and the outline. ``scripts/check_floorplan.tcl`` holds the placed
design to these targets in CI.

The north routing strip was added after the first full-size layout at RULE_SLOTS = 6 failed global routing once timing
repair had added its buffers. The leaf macros' read-data pins face the channels at the north end, and the east-west
wiring there had no room.

Timing budgets
--------------

All budgets are at SS, 0.63 V, 100 C with 30 ps setup uncertainty and 5% on-chip variation. The macros' access is
218 ps from their typical view, 240 ps with the 10% derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Key pin to rank 1
     - 1000 - 650 - 30 = 320 ps for the port buffer, wire and setup, so rank 1 sits near its pins
   * - Rank 11 to result pin
     - 320 ps for clock to output, wire and buffer
   * - Rank 2, root cut extraction
     - a 128:1 select per index bit after the position's fan-out buffers, into the first-level address pins
   * - Rank 3, first-level read and correction
     - 240 ps access and about 500 ps of correction
   * - Rank 4, cut extraction
     - about 570 ps after the position's fan-out buffers
   * - Rank 6, second-level read
     - 240 ps access, 2:1 and 4:1 select and about 130 um of wire, about 500 ps in all
   * - Rank 7, leaf address
     - correction and the wire to 12 leaf macros' address pins, the tightest rank at about 850 ps
   * - Rank 8, leaf read
     - 240 ps access and under 20 um to the lane registers
   * - AHB ports
     - 0.9 ns input and 1.0 ns output on a 2 ns clock, from and to registers (hrdata through the read select)
   * - Crossings
     - 1.0 ns maximum delay, hold cut
   * - Macro hold
     - 50 ps on every input at every corner (55 ps derated), met by buffers beside the pin edges

Margins at sign-off
-------------------

Run main-5 signed off with these margins. Setup slack in function mode is +75.6 ps at SS, +157.3 ps at TT and
+197.1 ps at FF, and +579.4 ps in shift mode at SS. Hold slack is +31.0 ps at SS, +18.5 ps at TT and +12.1 ps at FF
in both modes. The worst setup paths are the key inputs into their port registers, which carry hold buffers because
the key budget allows a change right at the clock edge. The worst hold paths are neighbouring scan flops.

Each port budget keeps some slack of its own, so the chip can spend that much more on its side of the port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup slack at SS
     - Hold slack at FF
   * - Key inputs
     - 650 ps input delay, 0 ps minimum
     - +75.6 ps
     - +23.8 ps
   * - Result outputs
     - 650 ps output delay, 0 ps minimum
     - +139.1 ps
     - +44.5 ps
   * - ``core_rst_n``
     - 500 ps input delay, 0 ps minimum
     - +95.6 ps
     - +38.3 ps
   * - AHB inputs
     - 0.9 ns input delay, 0 ns minimum
     - +377.7 ps
     - +18.9 ps
   * - AHB outputs and ``irq``
     - 1.0 ns output delay, 0 ns minimum
     - +167.8 ps
     - +78.1 ps
   * - Scan inputs and outputs, function clocks
     - half the period
     - +150.1 ps
     - +31.4 ps

Hold inside a block reads 4 to 6 ps worse in flat timing at a top than in the block alone. The block keeps +12.1 ps at FF, so at least 6 ps of hold remain
for the chip after that, and the flow's hold repair works to a 10 ps margin to keep it. Setup has more room: a key input
can arrive up to 75 ps after its 650 ps budget before the tightest path fails.

Power and IR drop
-----------------

The grid is a mesh of M8 (1.6 um straps at 10.8 um) and M9 (1.6 um straps at 21.6 um), which are the block's supply
pins, joined to M5 straps (0.12 um at 5.4 um) that cross the macros' M4 supply pins and the M1 and M2 rails through via
stacks. The static drop limit is 3% of the supply on each rail (21 mV at the typical corner's 0.7 V). The macros carry
at least 9 x 1.5 + 12 x 2.5 = 43.5 mW at full read rate. Sign-off feeds the grid over its M9 pins.

Threshold voltage
-----------------

Synthesis maps to LVT, with RVT where slack allows. SLVT is used only by the layout's timing repair, and
``scripts/report_targets.tcl`` fails when it exceeds 25% of the standard cells.

RTL freeze
----------

The RTL was frozen at commit ``ba54a69`` with RULE_SLOTS = 6, after the first whole layout had met timing at every
rank, so no report called for a change. The outline is fixed with it: core 279.936 x 186.840 um and die
284.256 x 195.480 um (55,566 um2), set in ``flow/hazel_cls/setup.tcl``. From here on an RTL change needs a reason from a
report, a review finding or a failing test, and is recorded with that reason.

Derivative S4
-------------

S4 is the same block at RULE_SLOTS = 4, for brokers that keep at most four rules per leaf: release 1.1's function
with four lanes and 17 macros (one 256x64 first level, eight 256x64 second-level banks and two 256x128 leaves per
lane). It keeps every port, pin name, pin edge and the order of the pins along each edge, so a chip floorplan can
take either slice. The build writes its RTL into ``build/s4/rtl`` from the RTL, the 1.1 patch and
``s4/rtl.patch``, which sets the top's default to 4, and builds everything of S4 under ``build/s4``. RULE_SLOTS stays
6 for releases 1.0 to 1.2 in the same make call.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value at RULE_SLOTS = 4
   * - Cells with scan flops
     - first synthesis of the S4 RTL, 17,879 cells with 5,820 flops
     - 3,417 um2
   * - Macro area
     - 9 x 16.72 x 42 + 2 x 4 x 16.72 x 84
     - 17,556 um2
   * - Core
     - (3,417 + 17,556) / 0.52 at 1.5:1, snapped to rows and sites
     - 245.808 x 163.890 um (40,285 um2)
   * - Die
     - core plus a 2.16 um margin, and a 4.32 um routing strip at the north edge
     - 250.128 x 172.530 um (43,155 um2)
   * - Lane channel
     - as at six slots, but no wider than 22 um
     - 20.75 um
   * - Centre channel
     - what is left between the two west and the two east columns
     - 24.72 um

Lanes 0 and 1 are packed from the west edge and lanes 2 and 3 from the east edge. The eight banks stand below the
leaves, two under each column, and the first-level macro stands in the centre channel at the bank height with its pin
edge facing west. That leaves 2.55 um of rows between its halo and bank 3's for its input hold buffers and the start
of rank 3. The south band below the banks is about 35 um tall. The outer banks are about 95 um from the centre, and
the longest bank select path is estimated at about 113 um, inside the 130 um budget of rank 6, which kept +57.4 ps
of setup slack at sign-off (run rec-s4).

S4 places each key and result port register in the bottom four rows under its own pin before timing-driven
placement and holds it there while the placer runs, because otherwise the placer draws them up to 100 um away,
towards the root cut and the lane outputs. Its macro clocks are bounded once more after setup repair at the clock
tree, because the first-level macro's inputs are under the setup reserve before repair.

S4 has 4,691 ``core_clk`` flops and 1,129 ``hclk`` flops. With the 14 and 2 chains of the six-slot block, the ``hclk``
chains would hold about 565 flops against 335, so S4 splits them 13 and 3: chains 0 to 12 on ``core_clk`` and 13 to
15 on ``hclk``, about 361 and 377 flops, with the longest chain within 5% of the mean. Its mode constraints
(``constraints/s4``) differ from the locked ones only in the scan port groups, and ``make check-sdc-s4`` shows that
difference and fails on any other. The outline, chain split and port-register placement are set in
``flow/hazel_cls/settings_s4.tcl``, a layer over release 1.2's settings.

Release 1.3, the 1.1 GHz grade
------------------------------

Release 1.3 is release 1.1's function laid out with release 1.2's implementation at a ``core_clk`` period of 909 ps,
on release 1.0's outline with its ports, pins and pin order, so that the chip floorplan can take it in place of 1.2.
Latency stays 11 cycles (10.0 ns), and one lookup per cycle gives 990 Mpps on the nine-in-ten workload. The build
writes its RTL into ``build/r13/rtl`` from the RTL and the 1.1 patch, and everything else of 1.3 under ``build/r13``.
Its mode constraints (``constraints/r13``) differ from the locked ones in three statements only, which
``make check-sdc-1.3`` holds them to.

.. list-table::
   :header-rows: 1

   * - Budget
     - At 1.0 GHz
     - At 909 ps
   * - ``core_clk`` period
     - 1000 ps
     - 909 ps
   * - Key and result ports, after the 650 ps budget and 30 ps of uncertainty
     - 320 ps
     - 229 ps
   * - Core reset input delay
     - 500 ps
     - 500 ps, 379 ps left for its fan-out
   * - Bound of each crossing between the clocks
     - 1000 ps
     - 900 ps, at most one core period
   * - ``core_clk`` scan ports in function mode, each side
     - 500 ps
     - 450 ps, half the period
   * - Registers on port paths, from the mean clock arrival
     - 50 ps
     - 45.45 ps (5% of the period)

Rank 1 has no logic, so only the layout can close it. The key and result port registers stand under their pins in the
bottom four rows, as in S4, which leaves the port buffer and the hold padding on the key paths. Each macro's
clock is placed for setup at the clock tree: its buffer is tried on its own leaf and up to three nets higher, and the
level kept is the one with the most setup slack over the ranks into and out of the macro (2, 5 and 7 end at macro
pins, 3, 6 and 8 start there), among those whose clock slew stays under 80 ps. An earlier level must gain more than
5 ps, because it costs hold buffers at the macro's inputs, which count against the 2,900 of the hold-buffer target.
After setup repair, every port register that the layout timer clocks more than 35 ps after the mean has its leaf
buffer driven from a net higher in the tree, so that sign-off's 45.45 ps holds with margin. The chains are stitched
again after the trees with 1.2's split. The settings are in ``flow/hazel_cls/settings_1.3.tcl``, a layer over
release 1.2's, and the layout runs at four threads.

At 909 ps the specification's reset rule with 0.9 ns crossings gives a minimum ``core_rst_n`` of 17 ``core_clk``
cycles (``hresetn`` stays at 8 ``hclk`` cycles). The 1.3 bench is the 1.1 bench with one more patch
(``r13/tb.patch``) that derives the shortest and rated reset lengths from the clock periods by that rule, and
``make check-bench-1.3`` shows that it changes nothing else.

The first sign-off of 1.3 (run main-16) left two items that no layout closes, and both were decided as follows.

- The 1.1 bench requires each polled node or root-cut write to commit in the idle slot right after the previous
  one's, which holds only while the master offers a write at least once per idle-slot interval, (3 + poll gap)
  ``hclk`` periods against ten core periods. At 1.1 GHz the bench's master at poll gap 2 is slower (10.0 ns against
  9.09 ns). ``r13/tb.patch`` therefore also replaces that check: where the master is at least as fast as the idle
  slots the 1.1 check stands, and otherwise each write must commit exactly in the later of its ready slot (the first
  core edge after the accepting ``hclk`` edge, then the synchronizer, capture and encoding edges) and the slot after
  the previous write's. The design file adds the workload at poll gap 1 (a write every 8.0 ns), which fills every idle
  slot under the 1.1 check and gives the activity for power, for twelve runs in all.
- Erratum E6 is fixed in 1.3's RTL by ``r13/rtl.patch``, which holds the first level's error events one more cycle
  for the counts and the log, so that every table's event arrives two edges after its access. A clear-error then
  drops the first-level error of the key three ahead of its slot instead of two, which the interface specification
  states. A directed error-order test, a fault that takes the fix out, and an equivalence run against 1.1's RTL with
  only the first-level error delay cut judge the change.

1.3 was then synthesized and laid out again with the same settings (run record of 1.3, section After the first
sign-off).

Release 1.4, erratum E6 fixed at 1.0 GHz
----------------------------------------

Release 1.4 takes release 1.3's RTL, which fixes erratum E6, into the 1.0 GHz grade without laying the block out
again. It is a functional ECO on release 1.2's routed layout, so every path outside the error registers keeps the
timing that a chip closed against 1.2 has, and it adds spare cells to the base layers for the next fix.

- Design file ``r14/design.json``: 1.3's RTL from the locked patches, 1.1's bench at 1.0 ns, and 1.1's eleven runs
  plus the ``ecc`` test at seed 42, the first seed at which sign-off's own simulator meets E6 on 1.1's RTL.
- The fix is a one-cycle delay on ten register inputs. Ten flops go onto the data nets of ``u_commit.l1_*_q``, and
  each ``l1_*_q`` then takes its flop's output through an inverter, or through a NOR2 with the core reset where the
  RTL resets it. No cone is copied, and the equivalence check proves the result against 1.3's synthesis at 1.0 ns.
- The new flops hang on the leaves of the registers that they feed and join the nearest core chains, two at most to a
  chain. Every 1.2 cell is locked, repair touches only the new nets, and the touched nets are routed again.
- Power is budgeted before the ECO against 1.2's 35 uW of headroom. Any saving would come from the ECO's own cells,
  never from 1.2's, whose threshold recovery already went to its 30 ps floor.
- One spare group follows the functions that the block's two fixes needed: three flops, a NAND2, two NOR2, an
  AOI22, an AO22, three inverters and a buffer, all RVT, with a tie-low and a tie-high cell. Groups lie on a grid of
  about 30 um over the south band, where the command, commit, error and result logic lies, and about 70 um
  elsewhere, for about 1% of 1.2's cell area.

The settings of the layout are 1.2's, and the ECO runs at four threads (``flow/hazel_cls/eco_1.4.tcl``).

Derivative S4 1.1, erratum E6 fixed at four rule slots
------------------------------------------------------

S4 1.1 is S4 1.0 with release 1.3's function at four rule slots, made by release 1.4's ECO and spare-cell scripts on
S4 1.0's routed layout, so that a chip that integrates S4 takes 1.1 in its place.

- Design file ``s41/design.json``: S4 1.0's RTL with 1.3's patch (``build/s41/rtl``), S4's bench at 1.0 ns and its
  eleven runs, plus the ``ecc`` test at a seed that meets E6 in sign-off's own simulator at four slots. Sign-off's
  synthesis reference, fault patches and error-order command are S4 1.1's own.
- The ECO is 1.4's script with S4 1.0's routed database as its start and S4's settings layers, which give 13 core
  chains. Every object is found by query, so the reset tree, the clock leaves and the chains are S4's.
- The spare group is 1.4's. The dense grid covers the placed extent of ``u_commit`` and ``u_ahb_slave``, which in S4
  lie in the centre channel above the first-level macro, and is set by a settings layer of S4 1.1's own
  (``settings_s41.tcl``). 1.4 keeps its south band, so its routed DEF does not change.
- A trial metal-only change uses a spare flop as a real fix would: clocked from the nearest free-running leaf of its
  clock and stitched into the nearest chain of that clock.

The fix's standard-cell power was budgeted from 1.4's measured split before S4 1.1's sign-off measured it, against
S4 1.0's 9.980 mW and the 11.2 mW goal:

=================================== ====================================================
Item                                Budget
=================================== ====================================================
Ten new flops                       15.3 uW (1.53 uW a free-running flop)
Reset gate and inverters            0.5 uW (as 1.4's eleven cells)
Hold buffers of the new paths       1.5 uW (about ten at 0.15 uW)
Leaf clock buffers that gain sinks  2.8 uW (ten clock pins, as in 1.4)
Other start cells                   0.6 uW
Spare cells, leakage                0.05 uW
Total                               20.8 uW, about 10.001 mW
=================================== ====================================================

The budget leaves about 1.2 mW to the goal, so no saving is planned.

Release 1.5, the 1.1 GHz grade with a setup reserve
---------------------------------------------------

Release 1.5 lays out release 1.3 again so that the 1.1 GHz grade keeps +20 ps of setup and +6 ps of hold over every
mode and corner, uses at most 20% SLVT cells and carries spare cells, on 1.3's RTL, bench, design file, synthesis,
mode constraints, scan split, pins, outline and macro places.

- Key inputs: a budget of the key path, term by term and calibrated on 1.3's layouts, shows that LVT padding, whose
  SS to FF delay ratio equals the clock tree's, makes the port register's clock offset worth nothing. Each key
  register's data pin is padded to a hold aim in small LVT steps behind one small port buffer, and a routed trim
  makes the padding smaller where it stands over the aim.
- Reference pins: the layout's constraints ``constraints/r15/flow.sdc`` take the key and result budgets' maximum
  from the slow corner's register nearest the mean and their minimum from the fast corner's, as sign-off does one
  corner at a time, and the routing and ECO stages read them again on their own wires.
- Memory clocks: each memory is clocked at the earliest tree level that keeps 30 ps of setup into and out of it, so
  that its inputs need the least hold padding.
- Thresholds: the recovery raises thresholds one cell at a time after its bulk pass, against 40 ps in the layout
  timer, the 20 ps reserve and up to 20 ps by which the layout timer reads slow-slew paths better than sign-off.
- Hold repair pads only the ends under its 10 ps margin, so that hold buffers stay well under 2,900.
- Spare cells: 1.4's group mix, placed at the start of the routing stage after the clock step, on a dense grid over
  the middle 80% of the command, commit and AHB slave logic and a sparse grid elsewhere, about 1% of the cell area.
- Scan: 1.3's split is kept, and each chain must stay within 4 flops of 1.3's length, also after a spare flop joins.

Derivative C 1.0, the 1.0 GHz slice in an outline of its own
-------------------------------------------------------------

Derivative C is release 1.4's function, RTL, bench, design file (``c/design.json``, which differs from 1.4's in its
layout constraints alone) and synthesis (``build/r14/synth``) in an outline 12% smaller than release 1.0's, at 60%
starting utilization, laid out fresh with release 1.5's flow at 1.0 ns. Its ports, pin names, pin edges and the order
of the pins along each edge are 1.0's; the pin places move with the shorter edges. The six-slot releases 1.0 to 1.5
keep the specification's outline (about 1.5:1 at 52%); C's outline is its own, and every other target of the
specification holds for it.

Outline, derived from C's first synthesis before the first placed trial (floorplan stage of ``make layout-c``):

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - Standard cells at scan size (taps not counted)
     - 4,204 um2
   * - Macros (12 leaf, 8 bank and 1 first-level)
     - 23,174 um2
   * - Core at 60%
     - 45,630 um2 needed
   * - Six lane columns, each two 16.72 um leaf macros, a 1.08 um gap and a 10 um channel
     - 267.12 um, rounded up to 267.408 um (8 sites)
   * - Core height, the area over the width, rounded down to a row
     - 170.370 um (aspect 1.570:1)
   * - Die, with 1.0's 2.16 um margin and 4.32 um routing strip at the north edge
     - 271.728 x 179.010 um = 48,642 um2 (locked goal at most 48,800 um2)
   * - Starting utilization
     - 60.5%

- Lane channels: the width comes from the channels, not from a chosen ratio. Every channel is at least 10 um (the
  floorplan script's minimum) and the halo on each macro's pin side, which faces its channel, is 1.0 um (the
  floorplan check's minimum), so that every channel keeps 8 um placeable (1.0: 8.14 um); the other sides keep
  2.0 um. The share of the rounding left over goes to the channels equally (10.01 to 10.06 um). Channel widths may
  follow each lane's placed density (``lane_channels``); equal widths were kept, since the placed densities stayed
  within those of release 1.2.
- First-level macro: at 60% the band under the banks is about 42 um, and the first-level macro with its halos is
  46 um, so it no longer fits the south band. It stands in the bank row of outer column 0, which holds no banks at
  six slots, with its pins towards the centre (``first_level_column``). Column 0 was chosen over column 5 by placed
  timing: the least placed slack over ranks 2 to 5 was +116.9 ps in column 0 against +110.2 ps in column 5.
- Every new choice is a setting of the floorplan script (``outline_from_channels``, ``lane_channels``,
  ``aspect_range``, ``macro_halo_channel``, ``first_level_column``) whose default keeps releases 1.0 to 1.5 and
  S4 byte for byte.
- Flow: 1.5's, at 1.0 ns: layout constraints ``constraints/c/flow.sdc`` (1.0's with the per-corner references of the
  key and result budgets), SLVT barred from placement's repair, port registers fixed under their pins from the clock
  step, memory clocks at the earliest level that keeps 30 ps, key padding in small LVT steps to 20 ps and trimmed
  on the routed wires, threshold recovery one cell at a time against 40 ps, spare groups at the start of routing.
  Settings that depend on the period are derived again: the port-register window is 40 ps (5% of 1,000 ps less
  the 7 ps by which the layout timer reads those registers late and 3 ps for the router).
- Hold: C's own target is at least +12 ps at FF within 1,600 hold buffers, so that flat timing at the chip keeps the
  specification's +6 ps after its 4 to 6 ps. The data and memory inputs are padded to their margin first with the
  scan inputs' checks disabled, and the scan inputs then to a margin of their own, since sign-off reads the scan
  inputs closer to the layout timer (``hold_margin``, ``hold_margin_scan``).
- Setup: the repairs aim at the 20 ps sign-off reserve instead of 1.0's 30 ps, since the layout timer reads C's worst
  setup paths within about 1 ps of sign-off, and the recovery keeps 40 ps; at 30 ps the standard-cell power stood
  over the 13.1 mW goal (``runs/c.rst``, section Trials).
- Own targets: starting utilization at least 60% at 1.4:1 to 1.6:1, 21 macros and no withdrawn shape, SLVT at most
  10%, hold at FF at least +12 ps, at most 1,600 hold buffers, key-input hold at FF at most about +20 ps, port
  registers within 15 um of their pins, clock-pin slew at most 90 ps at SS, each chain within 4 flops of 1.5's.
  Sign-off's clock check holds the port registers within 5% of the period of the mean.

Sign-off
--------

The installed sign-off command judges the block (``signoff/hazel_cls.toml``, which includes the specification's locked
limits). The block is flat, so its timing in both modes at the slow, typical and fast corners is the flat timing of the
whole design, and no separate flat analysis is needed. The project's own checks cover what the command does not
measure: the scan shift through every chain, a four-state simulation in which no control output is unknown after
reset, the withdrawn-shape check, the utilization, SLVT share and port-register clock arrival, and the clock trees
and cell classes of the final layout (``make own-checks``). The SDC sets no clock-path slew limit, so the clock slews
that ``make report-clocks`` gives are figures, not a check.
