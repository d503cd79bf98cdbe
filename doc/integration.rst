Hazel-CLS integration guide
===========================

Hazel-CLS is a flat ASAP7 block with the top cell ``hazel_cls``, 284.256 um wide and 195.480 um tall. It takes a key on
the south edge in any cycle of ``core_clk`` (1.0 GHz) and returns its result on the same edge 11 cycles later. Tables
are loaded through an AHB-Lite slave on the west edge, clocked by ``hclk`` (500 MHz), which is asynchronous to
``core_clk``. The scan ports are on the east edge, and the north edge has no pins. Inside the block, signals are routed
on M2 to M7 and the supply is brought up to straps on M9, which are the block's supply pins.

Positions, timing and power below come from run main-5, the signed-off layout of commit ``47c76a8``, and each figure
says so. Port budgets, reset lengths and the scan enable budget are part of the design and hold for every run.

Hand-off views
--------------

``make views VIEWS_RUN=NAME`` writes every view from the routed layout ``build/pnr/final.odb`` into ``build/views``
and checks it. Each Liberty view is written in a session of its own, with only that corner loaded, and from the
function constraints without driving cells, so that no arc carries the clock port's driver (see Timing views).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``hazel_cls.gds``
     - routed layout with the kit's standard cells merged in
   * - ``hazel_cls.lef``
     - abstract with the pins as placed, ``core_clk`` and ``hclk`` as clock pins (``USE CLOCK``) and the supply pins
       on M9
   * - ``pin_order.txt``
     - every signal pin with its edge, layer and centre in um, counter-clockwise from the lower-left corner, as its
       first line states
   * - ``hazel_cls_SS.lib``, ``hazel_cls_TT.lib``, ``hazel_cls_FF.lib``
     - timing views at the kit's SS, TT and FF corners, in function mode, with the block's derates in every arc
   * - ``hazel_cls.v``
     - routed netlist with the scan chains stitched
   * - ``hazel_cls.spef``
     - parasitics extracted again from the routed wires, with the same extractor and via resistance as sign-off
   * - ``func_SS.sdc``, ``func_TT.sdc``, ``func_FF.sdc``, ``shift_SS.sdc``, ``shift_TT.sdc``, ``shift_FF.sdc``
     - function and scan shift constraints of one corner each, in ps and fF, which need no procedure of the sign-off
       command; load each with its corner alone, as sign-off does
   * - ``func.sdc``, ``shift.sdc``
     - the same constraints for a timer that loads the three corners together
   * - ``release_memories.tcl``
     - the memory release script
   * - ``manifest.txt``
     - size and SHA-256 of every file, and the commit and run that they were built from

The abstract blocks every layer from M1 to M8 over the whole outline, so you must route no signal over the block. M9 is
left open, because it holds only the supply straps. Signal pins are minimum-width shapes at the die edge, 0.024 um wide
and 0.084 um deep.

The GDS holds the two memory masters as empty cells named ``fakeram_256x64`` and ``fakeram_256x128``, because the kit's
fake memories have no layout. You must place their layout in these cells, or keep them as black boxes in your own
checks.

The view constraints give every port budget against a reference clock pin, the register whose arrival lies nearest
the mean arrival of its clock, as ``-reference_pin``. They read in a plain timer. That register depends on the corner,
so each corner's constraints are written in a session with that corner alone, as sign-off reads its constraints, and
name the register that sign-off takes there. Constraints written with the three corners loaded name the one register
nearest the mean at all three, which put the 1.3 views' TT setup 2.14 ps away from sign-off's; ``func.sdc`` and
``shift.sdc`` are such constraints. ``make views`` reads the view netlist, SPEF and each corner's constraints in a
fresh timer session, and ``make views-slack`` compares the slacks and every budget's clock and reference register with
sign-off's. The table below is from run main-5, with the constraints of one register for all corners; with the
constraints of each corner every slack of releases 1.0 to 1.4 and S4 equals sign-off's to 0.01 ps (release record of
1.4, section Views).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views and sign-off
   * - func
     - SS
     - +77.0 ps
     - +75.6 ps
     - +31.0 ps
   * - func
     - TT
     - +158.7 ps
     - +157.3 ps
     - +18.5 ps
   * - func
     - FF
     - +198.3 ps
     - +197.1 ps
     - +12.1 ps
   * - shift
     - SS, TT, FF
     - +579.4, +708.3, +786.0 ps
     - the same
     - as in func

Timing views
~~~~~~~~~~~~

The timing views carry the on-chip variation derates of the function constraints, 0.95 early and 1.05 late on every
cell and wire inside the block. The setup and hold arcs are written with them by the layout tool. The clock-to-output
arcs are written without them and are scaled afterwards, the late arc by 1.05 and the early arc by 0.95. Each of these
arcs starts at the clock pin and contains the block's clock tree, which the timer derates like the data path, so the
whole delay table is scaled. The transition tables are not scaled, because a derate changes no slew. The memories'
derate of 0.90 and 1.10 does not enter, since no path runs from a memory to a port.

Every output has two clock-to-output arcs on its clock. One of them, marked with an ``sdf_cond``, holds the early
delay, so your timer takes the larger of the two for setup and the smaller for hold. Because the block's derates are
already in its arcs, you must not derate the block's instance again at the top. Set its cell delay derate to 1.0, and
keep your own derates on the wires outside it.

The minimum and maximum clock tree path of each clock pin are the block's insertion delay without derates, for your
clock tree to balance against.

Each model is written with a short script of the layout tool's own settings (``VIEWS_MODEL_SETTINGS``, by default
``tools/views_model.tcl``), and ``make views`` stops if it is missing. The script makes the layout tool time every
input of a gate on its own, as the open timer and sign-off do. By default the layout tool times the inputs that one
signal drives as switching together, and with that the views put the minimum of the ``hrdata`` bits up to 15.2 ps
early, the setup of ``hresetn`` up to 8.6 ps high and the hold of ``hsel``, ``htrans[1]`` and ``hready`` up to 6.2 ps
high.

``make views-liberty`` compares each timing view with a fresh timer session on the view netlist, SPEF and function
constraints, one corner at a time. For each input it takes the setup and hold requirement against its clock, and for
each output the maximum and minimum delay from its clock pin, for each edge. Both sides are read at one point of every
table, so that nothing is interpolated: a clock slew of 80 ps, an input slew of 20 ps and an output load of 46.08 fF,
of which the output pin's own capacitance is part. A figure is the view's value less the timer's, so a positive
setup, hold or maximum delay figure and a negative minimum delay figure lie on the safe side. An arc may differ by at
most 2 ps. The arcs in the table below may differ by more, but only on the safe side and only up to their limit
(``VIEWS_LIBERTY_SAFE``). The check fails on any other arc past 2 ps and on an arc found on one side only, and it
writes every arc with its verdict to ``logs/liberty_compare.tsv``.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Limit
     - Cause
   * - ``hrdata``, maximum
     - 3 ps late
     - The model writer's late clock-to-output arcs lie above its own timer, by the same amount at every clock slew
       and load, while its early arcs equal the timer within 0.01 ps. In the 1.2 layout at SS, without derates, the
       late arcs are 0.2 to 1.8 ps above the timer, 1.0 ps on average on the ``hclk`` outputs and 0.5 ps on the
       ``core_clk`` outputs, and the most on ``hrdata``. The model's clock tree insertion delays equal the timer's,
       and with ideal clocks 0.1 ps remain on average (0.7 ps on ``hrdata``). The cause inside the model writer is
       not known. With the late derate, ``hrdata[11]`` and ``hrdata[14]`` read up to 2.1 ps late at SS.

An output net whose driver side holds almost no capacitance is timed differently by the two timers. Once the driver
side of the reduced net holds under a thousandth of the capacitance beyond the net's resistance, the open timer drives
that capacitance nearly whole, while the model writer drives only the part that the resistance lets through. Such nets
are the short ones from a port buffer beside its pin. At 46.08 fF this held for ``res_tag[10]`` in 1.0 and 1.1 and for
``res_bitmap[34]`` in 1.2 (0.04 fF on the driver side), whose written arcs read 2.0 to 2.6 ps early at every corner.
The open timer's delay lies 60 to 64% of the way from the shielded to the lumped one (four nets at SS and FF, 46 to
184 fF). The Liberty session of ``make views`` therefore finds every output and table load where the open timer lumps
the load, times each again with the load lumped at the driver, and lists it in ``logs/hazel_cls_CORNER_lumped.tsv``.
The derate step then moves the late arc 70% and the early arc 55% of that way, so that both lie on the safe side, and
derates the tables. The rule names no port, so a new layout needs no setting. Compared at 92.16 fF instead, the three
moved outputs of 1.2 whose tables reach that load read 0.9 to 1.3 ps late and 0.5 to 0.7 ps early. In the 1.2 views 35
outputs have tables that stop short of 46.08 fF, because their port buffers are smaller, and each is compared at the
largest load that all its tables hold (23.04 fF for most of them).

For the layouts of releases 1.0, 1.1 and 1.2 and of derivative S4 the check passes with the largest differences
below, and every other arc is within 2 ps. The moved arcs read 0.4 to 1.0 ps late (maximum) and 0.2 to 0.4 ps early
(minimum).

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - Largest, safe side
     - Largest, unsafe side
     - Arcs past 2 ps, all allowed
   * - 1.0
     - SS
     - +2.0 ps (``hrdata[11]`` maximum)
     - +0.6 ps (``res_bitmap[60]`` minimum)
     - 1 of 1380
   * - 1.0
     - TT
     - +1.6 ps (``hrdata[5]`` maximum)
     - +0.4 ps (``res_bitmap[6]`` minimum)
     - none
   * - 1.0
     - FF
     - +1.3 ps (``hrdata[21]`` maximum)
     - +0.3 ps (``scan_out[12]`` minimum)
     - none
   * - 1.1
     - SS
     - +2.1 ps (``hrdata[14]`` maximum)
     - +0.6 ps (``res_bitmap[60]`` minimum)
     - 2 of 1380
   * - 1.1
     - TT
     - +1.5 ps (``hrdata[17]`` maximum)
     - +0.4 ps (``res_bitmap[6]`` minimum)
     - none
   * - 1.1
     - FF
     - +1.3 ps (``hrdata[30]`` maximum)
     - +0.3 ps (``scan_out[12]`` minimum)
     - none
   * - 1.2
     - SS
     - +2.0 ps (``hrdata[29]`` maximum)
     - +0.7 ps (``res_bitmap[51]`` minimum)
     - none
   * - 1.2
     - TT
     - +1.2 ps (``hrdata[1]`` maximum)
     - +0.5 ps (``res_bitmap[3]`` minimum)
     - none
   * - 1.2
     - FF
     - +1.0 ps (``hrdata[0]`` maximum)
     - +0.4 ps (``res_bitmap[60]`` minimum)
     - none
   * - S4
     - SS
     - +1.4 ps (``hrdata[16]`` maximum)
     - +0.5 ps (``hrdata[2]`` minimum)
     - none
   * - S4
     - TT
     - +1.6 ps (``hrdata[20]`` maximum)
     - +0.5 ps (``scan_out[6]`` minimum)
     - none
   * - S4
     - FF
     - +1.1 ps (``hrdata[29]`` maximum)
     - +0.4 ps (``scan_out[13]`` minimum)
     - none

Before the model settings the same check failed on 48 of 4140 arcs for release 1.0 and 65 for release 1.1. Without
the moved arcs it fails on 10 arcs of release 1.2, all of ``res_bitmap[34]``, 2.0 to 2.4 ps early at every corner.

Pins
----

Every signal pin has its own shape on the south, west or east edge. Order along the edge counts from west to east on
the south edge and from south to north on the west and east edges. Buses run from bit 0 upward. The table is generated
from the abstract and the pin order of run main-5's views by ``scripts/pin_table.py``. After ``make views`` you can
write it again with the command below.

.. code-block:: sh

   python3 scripts/pin_table.py build/views/hazel_cls.lef build/views/pin_order.txt --doc doc/integration.rst

.. pin table start

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge
     - Layer
     - Order along the edge
     - Centre (um)
     - Pitch (um)
   * - ``key_data[127:0]``
     - input
     - south
     - M5
     - 1 to 128
     - x 9.084 to 124.236
     - 0.864 to 0.912
   * - ``key_tag[15:0]``
     - input
     - south
     - M5
     - 129 to 144
     - x 125.148 to 138.780
     - 0.864 to 0.912
   * - ``key_valid``
     - input
     - south
     - M5
     - 145
     - x 139.692
     -
   * - ``core_clk``
     - input
     - south
     - M5
     - 146
     - x 141.132
     -
   * - ``core_rst_n``
     - input
     - south
     - M5
     - 147
     - x 143.148
     -
   * - ``res_valid``
     - output
     - south
     - M5
     - 148
     - x 144.924
     -
   * - ``res_miss``
     - output
     - south
     - M5
     - 149
     - x 146.556
     -
   * - ``res_tag[15:0]``
     - output
     - south
     - M5
     - 150 to 165
     - x 148.140 to 172.188
     - 1.584 to 1.632
   * - ``res_bitmap[63:0]``
     - output
     - south
     - M5
     - 166 to 229
     - x 173.772 to 274.812
     - 1.584 to 1.632
   * - ``hclk``
     - input
     - west
     - M4
     - 1
     - y 5.388
     -
   * - ``hresetn``
     - input
     - west
     - M4
     - 2
     - y 7.452
     -
   * - ``hsel``
     - input
     - west
     - M4
     - 3
     - y 9.564
     -
   * - ``haddr[11:0]``
     - input
     - west
     - M4
     - 4 to 15
     - y 11.676 to 34.764
     - 2.064 to 2.112
   * - ``htrans[1:0]``
     - input
     - west
     - M4
     - 16 to 17
     - y 36.876 to 38.940
     - 2.064
   * - ``hwrite``
     - input
     - west
     - M4
     - 18
     - y 41.052
     -
   * - ``hsize[2:0]``
     - input
     - west
     - M4
     - 19 to 21
     - y 43.164 to 47.340
     - 2.064 to 2.112
   * - ``hwdata[31:0]``
     - input
     - west
     - M4
     - 22 to 53
     - y 49.452 to 114.540
     - 2.064 to 2.112
   * - ``hready``
     - input
     - west
     - M4
     - 54
     - y 116.652
     -
   * - ``hrdata[31:0]``
     - output
     - west
     - M4
     - 55 to 86
     - y 118.716 to 183.804
     - 2.064 to 2.112
   * - ``hreadyout``
     - output
     - west
     - M4
     - 87
     - y 185.916
     -
   * - ``hresp``
     - output
     - west
     - M4
     - 88
     - y 188.028
     -
   * - ``irq``
     - output
     - west
     - M4
     - 89
     - y 190.092
     -
   * - ``scan_en``
     - input
     - east
     - M4
     - 1
     - y 7.164
     -
   * - ``scan_in[15:0]``
     - input
     - east
     - M4
     - 2 to 17
     - y 12.828 to 97.740
     - 5.616 to 5.664
   * - ``scan_out[15:0]``
     - output
     - east
     - M4
     - 18 to 33
     - y 103.404 to 188.316
     - 5.616 to 5.664

.. pin table end

Place the logic that drives the keys and takes the results below the south edge, and the AHB-Lite fabric to the west.
``core_clk`` enters near the centre of the south edge and ``hclk`` at the south end of the west edge.

Clocks
------

The two clocks are asynchronous, and every crossing between them lies inside the block. Each port is timed on the clock
of its own interface (see Port budgets), so no path from or to a port crosses the clocks.

Every port budget is counted from the mean clock arrival at the block's registers, not from the clock pin. Balance your
clock tree to the block's insertion delay, so that your registers see the clock when the block's registers do. The
timing views give the insertion delay as the minimum and maximum clock tree path of each clock pin. The mean arrivals of
run main-5 are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean arrival at SS
     - At TT
     - At FF
   * - ``core_clk``
     - 1.0 ns
     - 273 ps
     - 201 ps
     - 160 ps
   * - ``hclk``
     - 2.0 ns
     - 247 ps
     - 184 ps
     - 148 ps

Resets
------

Both resets are active low. You can assert either one at any time, without regard to its clock. You must deassert it
synchronously to its own clock, because it is timed as an input, and hold it low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Input delay
   * - ``core_rst_n``
     - ``core_clk``
     - 16 cycles
     - 500 ps
   * - ``hresetn``
     - ``hclk``
     - 8 cycles
     - 900 ps

Each side ORs its reset pin with a two-flop synchronized copy of it. Assertion therefore takes effect at the third
rising edge at which the pin is low, and release at the first edge at which it is high. The minimum lengths cover these
two edges, the 11-rank pipeline, and the other side seeing the reset and realigning its handshake through both
synchronizers. The two resets may overlap in any way.

A core reset alone resets the lookup side from its third low edge on. Results not delivered by then are dropped, and
``res_valid`` stays low until the reset ends. The root cut, the pipeline, the command register, the error counts, the
error log and the sticky error flag are cleared. A clear in progress stops with the words that it has reached zero. The
table memories otherwise keep their contents, but every lookup misses until software writes the root cut again. Within
3 ``hclk`` edges the AHB-Lite side sees the core in reset, drops a pending read and sets CMD_LOST. Command writes then
get ERROR until CORE_RESET has fallen and CMD_LOST is cleared. Software must then reissue every command that it cannot
show was completed.

A fabric reset alone resets the AHB-Lite slave from its third low edge on. ``hreadyout`` is 1 and ``hresp`` is 0 until
the reset ends. The staging, control and readback registers, CMD_LOST and ``irq`` are cleared, and the command payload
already handed over is kept. Within 3 ``core_clk`` edges the core sees the fabric in reset. A command that the core had
not captured by then is dropped, and one that it had captured is completed. Lookups, tables, error counts and the error
log are not affected.

The interface specification, section Resets, gives the exact windows around each reset.

Port budgets
------------

An input delay is the time that your logic may take after the clock edge, and an output delay is the time that your
logic needs before the next edge. The minimum delay of every port in the table is 0. The budgets assume that a
BUFx4_ASAP7_75t_L drives every input and that every output carries 10 fF. If your drivers are weaker or your loads
larger, the budgets no longer hold, and you must time the ports at the top with the timing views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``key_valid``, ``key_data``, ``key_tag``
     - ``core_clk``
     - 650 ps
     -
   * - ``res_valid``, ``res_miss``, ``res_tag``, ``res_bitmap``
     - ``core_clk``
     -
     - 650 ps
   * - ``core_rst_n``
     - ``core_clk``
     - 500 ps
     -
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - 900 ps
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     -
     - 1000 ps
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``hclk``
     - 1000 ps
     - 1000 ps

The function and shift constraints give the functional ports the same budgets. In shift, the scan ports get 5000 ps
on both clocks at the 10 ns test period. ``scan_en`` has a budget of its own, given under Scan.

``haddr[1:0]`` and ``htrans[0]`` are not read, because the slave takes word transfers only and treats SEQ and NONSEQ
alike. They have no timing arc in the views.

Scan
----

The block has full scan with 16 chains. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 13 are
clocked by ``core_clk`` and chains 14 and 15 by ``hclk``, and no chain crosses clocks. ``scan_en`` is the shift enable
and also the test enable of every clock gate, so every gated clock runs while it is high.

The lengths below were traced on the routed netlist of run main-5 by ``scripts/scan_chains.py``, which ``make scan-sim``
runs before it shifts every chain. An inverted chain gives out the complement of the bit shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Inverted
   * - 0 to 3, 5 to 8, 10 to 12
     - ``core_clk``
     - 413
     - yes
   * - 4, 9, 13
     - ``core_clk``
     - 414
     - no
   * - 14, 15
     - ``hclk``
     - 418
     - no

The 16 chains hold all 6621 flops of the block (run main-5, the same as main-4). The longest chain sets the shift length at 418 cycles.

Release 1.2 has the 6920 flops of release 1.1, and its chains are stitched again after the clock trees are built, so
that consecutive flops share a clock leaf or step to an earlier clock. Each chain keeps its scan pins, its clock and its
last flop, and is within one flop of 1.1's length. The lengths below were traced on the routed netlist of run rec-1.2.

.. list-table::
   :header-rows: 1

   * - Chains of release 1.2
     - Clock
     - Length (flops)
     - Inverted
   * - 0, 2, 5, 8, 11
     - ``core_clk``
     - 413
     - yes
   * - 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``core_clk``
     - 414
     - no
   * - 14
     - ``hclk``
     - 564
     - no
   * - 15
     - ``hclk``
     - 565
     - yes

The longest chain of release 1.2 sets the shift length at 565 cycles, as in release 1.1.

Scan enable budget
~~~~~~~~~~~~~~~~~~

In function mode the chip holds ``scan_en`` at 0.

In scan test the tester runs ``core_clk`` and ``hclk`` in phase at the 10 ns test period, for shift and capture alike,
so capture is not at speed. ``scan_en`` changes only in scan test. Each change must reach the pin no earlier than
0.5 ns and no later than 5.0 ns after a rising edge of the test clocks, counted from the mean clock arrival at the
block's registers like every other port budget. ``scan_en`` is therefore stable from 5.0 ns before each rising edge
until 0.5 ns after it. It never changes while the clocks are low, because the clock gates' latches are open then.

.. list-table::
   :header-rows: 1

   * - Port
     - Clocks
     - Period
     - Input delay, minimum
     - Input delay, maximum
   * - ``scan_en``
     - ``core_clk`` and ``hclk``
     - 10 ns
     - 0.5 ns
     - 5.0 ns

The layout flow's constraints time ``scan_en`` against each function clock with an input delay of 500 ps minimum and
5000 ps maximum, bounded by a maximum delay of 10 ns from the port, so that the hold check stays at the launching edge.
Sign-off never times ``scan_en``. It holds it at 0 in function mode and at 1 in shift mode by case analysis. Before
this budget the flow timed ``scan_en`` at 0 ps minimum and maximum on both function clocks, which cost 395 hold
buffers on the scan enable tree (run main-4). Run main-5 has none there, and hold is still met at every corner.

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``. Each is a set of 13 straps on M9, 1.6 um wide at a pitch of
21.6 um, running from y 2.151 to y 189.009. The first ``VSS`` strap spans x 5.36 to 6.96 and the first ``VDD`` strap
x 7.96 to 9.56, so each pair is 1.0 um apart (abstract of run main-5). Below them the block's own mesh has M8 straps at
10.8 um and M5 straps at 5.4 um, joined by via stacks to the M1 and M2 rails and to the M4 supply pins of the memories.

Connect your grid to every M9 strap along its whole length, with V9 cuts from the Pad layer above. The block's drop was
analysed with an ideal supply on each of the 13 straps of each net, and it holds only for a connection of that kind.

Power and IR drop
-----------------

The specification's static drop limit is 3% of the supply per rail. The block itself uses 0.83% of it (5.82 mV on
``VSS`` and 5.63 mV on ``VDD``, run main-5), so the drop of your grid down to the M9 straps must stay within the
remaining 2.17%.

At the sustained workload (nine keys in ten cycles with table writes in the idle cycles, function mode, TT) the block
draws 72.4 mW, of which 59.7 mW is in the memories (run main-5). This figure is an estimate, because the memories'
Liberty is typical only. The same view stands in at every corner with a 10% derate (0.90 early and 1.10 late), and the
activity came from a simulation without cell delays, which leaves out glitch power.

Hold margin for flat timing
---------------------------

Hold inside a block reads 4 to 6 ps worse in flat timing at a top than when the block is timed alone. The block's
worst hold slack is +12.1 ps at FF (run main-5), so at least 6 ps remain after that. The worst hold paths are
neighbouring scan flops inside the block, and every port path keeps more: +18.9 ps on the AHB inputs and +23.8 ps on
the key inputs at FF.

Release 1.2 keeps the same hold repair margin of 10 ps, and its sign-off holds the worst hold slack at +6 ps or more
as a goal. Its worst hold slack is +18.1 ps at FF (run rec-1.2), again between neighbouring scan flops, so at least
12 ps remain in flat timing. Its port paths keep +21.9 ps on the AHB inputs and +26.2 ps on the key inputs at FF.

What the timing views leave out
-------------------------------

The Liberty views describe function mode only. They have no arc for ``scan_en``, which function mode holds at 0, and
no shift mode. They leave out the bounds of the clock crossings, because every crossing lies inside the block and no
port path crosses the clocks. The memories inside them are typical only, with the 10% derate, at every corner. To time
shift mode at the top, read the view netlist, SPEF and ``shift.sdc`` in your timer. With the kit's own Liberty the
timer leaves the registers behind the clock gates unclocked in shift mode, because the gates' clock arcs carry an
enable condition: use a copy of the kit's sequential Liberty with that condition removed, as ``make views`` does in
``build/views_lib``.

Rebuilding the memory release and the views
-------------------------------------------

``make release`` derives ``fakeram_256x64`` and ``fakeram_256x128`` from the installed kit into ``build/release``. It
writes their abstract, their typical Liberty view and a behavioural model, and nothing else. Synthesis, layout and
sign-off read the memories only from there. The 2048x39 shape is withdrawn, and ``make check-withdrawn`` fails on any
reference to it in the release or in a netlist of the build. Run ``scripts/check_withdrawn.sh`` on your own netlists
too.

``make views VIEWS_RUN=NAME`` writes the views again. It reruns the layout first when any of its inputs has changed,
then writes each corner in a session of its own and scales its clock-to-output arcs. It fails on a missing or empty
file, a missing script of model settings, a pin of the abstract that the netlist lacks, a clock pin that is not
``USE CLOCK``, or constraints that read with an error or leave an endpoint unconstrained. The logs are in
``build/views/logs``, together with each corner's timing model as the layout tool wrote it (``hazel_cls_SS_model.lib``
and so on). The other targets work on views that are already written.

.. list-table::
   :header-rows: 1

   * - Command
     - Rebuilds or checks
   * - ``make views VIEWS_RUN=NAME``
     - every view of ``build/views`` from the routed layout, then checks them
   * - ``make views-check``
     - the checks of ``make views`` again, without writing the views
   * - ``make views-slack``
     - the slacks of the view timing against the sign-off report, within 2 ps
   * - ``make views-liberty``
     - the timing views against a fresh timer, within 2 ps per arc or within the limit of an allowed arc
   * - ``make views-bad``
     - plants each fault of ``tests/cases/views_*.sh`` in a copy of the views and requires its check to fail
   * - ``make views-1.1 VIEWS_RUN=NAME``
     - the views of release 1.1 in ``build/eco/views``, with all of the above but the planted faults
   * - ``make views-1.2 VIEWS_RUN=NAME``
     - the views of release 1.2 in ``build/r12/views``, with all of the above but the planted faults

``make views-1.1`` writes the views from 1.1's own layout in ``build/eco/pnr`` and compares the slacks with 1.1's
sign-off report. Its pin order must equal that of 1.0's views in ``build/views/pin_order.txt`` line by line, with the
same pin, edge, layer and centre, so that 1.1 can take the place of 1.0 without a change at the top. Any difference
fails the check and lists the first lines that differ. To write the 1.1 views, you must have written 1.0's first.
``make views-1.2`` does the same from 1.2's layout in ``build/r12/pnr`` and its sign-off report, and writes 1.0's views
first if they are missing.

Derivative C 1.0
----------------

C is the 1.0 GHz block with release 1.4's function, ports, pin names, pin edges and pin order in an outline of its
own, 271.728 x 179.010 um (48,642 um2, against 1.0's 284.256 x 195.480 um). A chip can take C in place of 1.4; the
function, clocks, resets, port budgets, scan split and command rate are 1.4's, and everything in the section Release
1.4 below holds for C except its outline, pin places, layout and the figures of this section. They come from runs
rec-c and main-47 (Hazel-CLS release notes, section Derivative C 1.0).

Outline, pins and views
~~~~~~~~~~~~~~~~~~~~~~~

Each pin keeps its name, edge and place in the order along its edge, and the pins move with the shorter edges: the
145 key pins stand 0.864 um apart west of ``core_clk`` and ``core_rst_n`` at the centre of the south edge, the 82
result pins 1.527 um apart east of them, the AHB-Lite pins on the west edge and the scan pins on the east edge.
Take C's LEF, Liberty, netlist, SPEF, constraints and GDS from ``make views-c`` (``build/c/views``); the LEF's pin
order equals 1.0's line by line, and its pin places are C's. The slot in the chip floorplan shrinks by 6,924 um2,
12.5% of 1.4's.

Timing
~~~~~~

The block keeps +34.8 ps of setup at SS over every path with the 650 ps key and result budgets. The key inputs keep
+76.1 ps of setup at SS and +16.8 ps of hold at FF, and the result outputs +76.8 ps of setup and +53.2 ps of hold. The
worst hold slack is +16.6 ps at FF, on a scan input in the AHB slave, so C keeps the specification's +6 ps with room
once flat timing at the top has taken its 4 to 6 ps (1.4: +15.2 ps). The registers on ``core_clk`` port paths arrive
within 26.2 ps of the mean at SS, against sign-off's 50 ps, and stand within 3.1 um of their pins.

Power
~~~~~

Standard-cell power at the workload is 13.034 mW (1.4: 13.086 mW), and power with the memories 73.0 mW, of which
60.0 mW is in the memories. The static IR drop is 1.06% (7.4 mV) on the same power grid pitch on a smaller die.

Spare cells
~~~~~~~~~~~

23 groups of release 1.4's 14 cells lie in the base layers, 16 of them on a dense grid over the command, commit and
AHB slave logic and the nearest 1.5 um from the commit unit's error registers; ``build/c/pnr/reports/spares.txt``
gives each group's place. The rules for a spare flop are those of release 1.5, and ``make metal-trial-c-checks``
shows such a change on C.

Release 1.5
-----------

Release 1.5 replaces release 1.3 in place: the same pins, pin places, pin order, outline and function at a
``core_clk`` of 1.1 GHz (909 ps), laid out again. Everything in the section Release 1.3 below holds for 1.5 (clock
and port timing, resets, command rate), with the figures of this section. They come from its layout as signed off in
runs rec-1.5 and main-39 (Hazel-CLS release notes, section Release 1.5). Take 1.5's views, made by ``make views-1.5``,
in place of 1.3's.

Timing
~~~~~~

The block keeps +21.4 ps of setup at SS over every path with the 650 ps key and result budgets, so a chip may lose
that much on them at the top and the block still meets. The worst setup endpoint is the enable of the key registers'
clock gate, from ``key_valid`` (+21.4 ps). The key data and tag inputs keep +39.9 ps of setup at SS and +14.9 to
+48.6 ps of hold at FF, and the result outputs +42.3 ps of setup and +45.2 ps of hold. The worst hold slack is
+8.8 ps at FF, at a first-level memory's write enable, so 2.8 ps remain once flat timing at the top has taken its 4
to 6 ps. The registers on ``core_clk`` port paths stand within 29.1 ps of the mean arrival at SS against sign-off's
45.45 ps, and within 2.9 um of their pins.

Spare cells
~~~~~~~~~~~

25 groups of 14 cells (three SDFHx1 flops, one NAND2x1, two NOR2x1, one AOI22x1, one AO22x1, three INVx1, one BUFx2,
and TIELOx1 and TIEHIx1 cells) lie in the base layers, 13 of them over the command, commit and AHB slave logic. Every
spare input is tied low and the cells are marked untouchable in the database. A metal-only fix releases the cells it
uses, and a spare flop takes the nearest free-running leaf of its clock and joins the nearest chain of that clock,
which grows by one flop; your scan table then needs that chain's new length. ``make metal-trial-1.5-checks`` shows
such a change.

Release 1.3
-----------

Release 1.3 is the block at a ``core_clk`` of 1.1 GHz (909 ps). It has release 1.0's outline, ports, pins, pin places
and pin order, so you can place it in the same spot of the chip floorplan as releases 1.0 to 1.2. Everything else in
this guide holds for 1.3 unless this section says otherwise. The figures below come from its layout as signed off
in runs rec-1.3b and main-21 (Hazel-CLS release notes, section Release 1.3).

Clock and port timing
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` runs at 909 ps with the same 30 ps of setup and 8 ps of hold uncertainty, and ``hclk`` stays at 2.0 ns.
The port budgets of the table under Port budgets hold unchanged, so the key and result ports keep 650 ps with a
minimum of 0 and leave 229 ps inside the block at SS. The ``core_clk`` scan ports get 450 ps on each side in function
mode. Each crossing between the clocks is bounded to 900 ps instead of 1000 ps. Use the constraints in
``constraints/r13`` or the ``func.sdc`` and ``shift.sdc`` of the 1.3 views, not those of 1.0.

The worst setup path of the block is rank 1, from ``key_data`` to its port register, so a key budget above 650 ps
fails the block. With the 650 ps budget the key inputs keep +3.9 ps of setup at SS and +21.8 ps of hold at FF, and the
result outputs +22.1 ps of setup and +62.8 ps of hold. Check the key inputs first in flat timing at the chip.

Resets
~~~~~~

The minimum ``core_rst_n`` is 17 ``core_clk`` cycles (15.5 ns) at 1.1 GHz, because each crossing is bounded to
0.9 ns (interface specification, section Minimum reset lengths). ``hresetn`` stays at 8 ``hclk`` cycles. The bench of
1.3 drives its shortest resets at 15 ``core_clk`` and 7 ``hclk`` edges and its rated ones at 17 and 8.

Command rate
~~~~~~~~~~~~

With keys in nine of every ten cycles an idle slot comes every ten core cycles, 9.09 ns at 1.1 GHz against 10.0 ns at
1.0 GHz. To fill every idle slot with polled node and root-cut writes, your fabric must offer a write at most every
9.09 ns. A polled write takes three ``hclk`` cycles (the BUSY read and the command write) plus the gap before the next
poll, so BUSY must be tested and the next command issued within one ``hclk`` cycle of the poll (8.0 ns a write).
A fabric that polls with two idle ``hclk`` cycles offers a write every 10.0 ns, which filled every slot at 1.0 GHz but
leaves about one idle slot in eleven empty at 1.1 GHz. Each write then commits in the first idle slot after its data
are ready, or in the slot after the previous write's where that is later, so the stream runs at the fabric's rate.
Rule writes are not affected, because they commit at the rate at which the bus
delivers their nine transfers.

Hold margin and clocks
~~~~~~~~~~~~~~~~~~~~~~

1.3 keeps the hold repair margin of 10 ps and the sign-off goal of at least +6 ps of hold slack. Its worst hold
slack is +11.8 ps at FF, between neighbouring scan flops, so at least 5.8 ps remain once flat timing at the top has
taken its 4 to 6 ps. The AHB inputs keep +25.2 ps of hold at FF. The registers on ``core_clk`` port paths arrive at
a mean of 286.8 ps with a spread of 15.5 ps at SS, and 165.4 ps with 11.3 ps at FF (``make
report-targets``). Sign-off holds every register on a port path within 45.45 ps (5% of the period) of the mean
arrival, and 1.3's are within 24.2 ps.

Views
~~~~~

``make views-1.3`` writes 1.3's views into ``build/r13/views`` from its own layout and mode constraints, with each
corner's Liberty written in a session of its own. The LEF has the pin order and pin places of 1.0's views, which
``check_views.py`` holds it to. The Liberty views are corrected and compared as described in Timing views above, at
909 ps.

Release 1.4
-----------

Release 1.4 is the 1.0 GHz block without erratum E6, and it replaces release 1.2 in place. It is 1.2's routed layout
with a functional ECO, so its outline, ports, pin places, pin order, macro places, power grid, clock trees, scan pins
and all routing away from the fix are 1.2's. Everything in this guide that holds for 1.2 holds for 1.4 unless this
section says otherwise. The figures below come from run rec-1.4 (Hazel-CLS release notes, section Release 1.4).

Timing
~~~~~~

Use the constraints in ``constraints`` (those of 1.0 and 1.2) or the ``func.sdc`` and ``shift.sdc`` of the 1.4 views.
Setup at SS is +38.0 ps on 1.2's own worst path, and every port path keeps 1.2's timing. The worst hold slack at FF is
+15.2 ps, on a new scan path between two flops of the commit unit, against 1.2's +18.1 ps, so at least 9 ps remain
once flat timing at the top has taken its 4 to 6 ps. The registers on ``core_clk`` port paths arrive at a mean of
291.1 ps with a spread of 29.3 ps at SS and 170.0 ps with 14.2 ps at FF, as in 1.2 (``make report-targets``).

Function and scan
~~~~~~~~~~~~~~~~~

The error counts and the log take a first-level error one cycle later than 1.2 does, as in release 1.3. A clear-error
drops the first-level error of the key three ahead of its slot, where 1.2 drops the key two ahead, and a counter read
includes first-level errors of keys four or more ahead (Hazel-CLS interface, section Errors of keys in flight).
Chains 2 to 6 hold two more flops each, 413 to 416 flops in the core chains, and the longest chain is still 565 flops
on ``hclk``, so the shift length is unchanged.

Power
~~~~~

Standard-cell power at the workload is 13.086 mW, 21 uW above 1.2's, and power with the memories 73.1 mW. Budget the
chip's supply as for 1.2.

Spare cells
~~~~~~~~~~~

The base layers hold 26 groups of 14 spare cells each: three scan flops, one NAND2, two NOR2, one AOI22, one AO22, three
inverters and one buffer, all RVT, with a tie-low cell that holds every spare input and an open tie-high cell. Most
groups lie in the south band, about 30 um apart, and the rest about 70 um apart over the lane and bank channels. A
later fix of up to about a dozen gates and a few flops can be made in metal alone. The spares are named ``spare_*``,
and ``build/r14/pnr/reports/spares.txt`` gives each group's place. The spare flops are on no clock and no chain: a fix
that uses one connects its clock pin to the nearest free-running leaf of its clock and stitches it into the nearest
chain of that clock. Do not remove the spares or their tie cells in your own ECOs.

Views
~~~~~

``make views-1.4`` writes 1.4's views into ``build/r14/views`` from its own layout and 1.0's mode constraints. The
LEF has the pin order and pin places of 1.0's views, which ``check_views.py`` holds it to.

Derivative S4
-------------

S4 is the block at four rule slots, with 17 memories, on an outline of its own: 250.128 um wide and 172.530 um tall
(core 245.808 x 163.890 um). It has every port and pin name of the six-slot block, each pin on the same edge and
layer and in the same order along that edge, so that you can place either slice in the same spot of the chip
floorplan. Only the pin places differ, because the south, west and east edges are shorter. Everything else in this
guide holds for S4 unless this section says otherwise. Positions and timing below come from run rec-s4 and its views
(run rel-s4).

Pins
~~~~

The table is written from S4's views by ``scripts/pin_table.py`` in the same way as the six-slot table:

.. code-block:: sh

   python3 scripts/pin_table.py build/s4/views/hazel_cls.lef build/s4/views/pin_order.txt --doc doc/integration.rst --marker "s4 pin table"

.. s4 pin table start

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge
     - Layer
     - Order along the edge
     - Centre (um)
     - Pitch (um)
   * - ``key_data[127:0]``
     - input
     - south
     - M5
     - 1 to 128
     - x 9.036 to 109.260
     - 0.768 to 0.816
   * - ``key_tag[15:0]``
     - input
     - south
     - M5
     - 129 to 144
     - x 110.028 to 121.884
     - 0.768 to 0.816
   * - ``key_valid``
     - input
     - south
     - M5
     - 145
     - x 122.652
     -
   * - ``core_clk``
     - input
     - south
     - M5
     - 146
     - x 124.044
     -
   * - ``core_rst_n``
     - input
     - south
     - M5
     - 147
     - x 126.060
     -
   * - ``res_valid``
     - output
     - south
     - M5
     - 148
     - x 127.740
     -
   * - ``res_miss``
     - output
     - south
     - M5
     - 149
     - x 129.180
     -
   * - ``res_tag[15:0]``
     - output
     - south
     - M5
     - 150 to 165
     - x 130.572 to 151.500
     - 1.392 to 1.440
   * - ``res_bitmap[63:0]``
     - output
     - south
     - M5
     - 166 to 229
     - x 152.892 to 240.780
     - 1.392 to 1.440
   * - ``hclk``
     - input
     - west
     - M4
     - 1
     - y 5.244
     -
   * - ``hresetn``
     - input
     - west
     - M4
     - 2
     - y 7.068
     -
   * - ``hsel``
     - input
     - west
     - M4
     - 3
     - y 8.940
     -
   * - ``haddr[11:0]``
     - input
     - west
     - M4
     - 4 to 15
     - y 10.764 to 31.020
     - 1.824 to 1.872
   * - ``htrans[1:0]``
     - input
     - west
     - M4
     - 16 to 17
     - y 32.844 to 34.716
     - 1.872
   * - ``hwrite``
     - input
     - west
     - M4
     - 18
     - y 36.540
     -
   * - ``hsize[2:0]``
     - input
     - west
     - M4
     - 19 to 21
     - y 38.364 to 42.060
     - 1.824 to 1.872
   * - ``hwdata[31:0]``
     - input
     - west
     - M4
     - 22 to 53
     - y 43.932 to 101.004
     - 1.824 to 1.872
   * - ``hready``
     - input
     - west
     - M4
     - 54
     - y 102.828
     -
   * - ``hrdata[31:0]``
     - output
     - west
     - M4
     - 55 to 86
     - y 104.700 to 161.772
     - 1.824 to 1.872
   * - ``hreadyout``
     - output
     - west
     - M4
     - 87
     - y 163.596
     -
   * - ``hresp``
     - output
     - west
     - M4
     - 88
     - y 165.468
     -
   * - ``irq``
     - output
     - west
     - M4
     - 89
     - y 167.292
     -
   * - ``scan_en``
     - input
     - east
     - M4
     - 1
     - y 6.780
     -
   * - ``scan_in[15:0]``
     - input
     - east
     - M4
     - 2 to 17
     - y 11.772 to 86.268
     - 4.944 to 4.992
   * - ``scan_out[15:0]``
     - output
     - east
     - M4
     - 18 to 33
     - y 91.212 to 165.708
     - 4.944 to 4.992

.. s4 pin table end

Scan
~~~~

S4 has 5,820 flops in 16 chains. Chains 0 to 12 run on ``core_clk`` and chains 13 to 15 on ``hclk``, so chain 13
moves to ``hclk`` against the six-slot block, and its scan ports take the ``hclk`` budgets (``constraints/s4``). The
lengths below were traced on the routed netlist of run rec-s4. A pattern shifts 377 cycles.

.. list-table::
   :header-rows: 1

   * - Chains of S4
     - Clock
     - Length (flops)
     - Inverted
   * - 0, 6
     - ``core_clk``
     - 360
     - no
   * - 1 to 5, 7 to 12
     - ``core_clk``
     - 361
     - yes
   * - 13, 14
     - ``hclk``
     - 376
     - no
   * - 15
     - ``hclk``
     - 377
     - yes

Hold margin and clocks
~~~~~~~~~~~~~~~~~~~~~~

S4 keeps the hold repair margin of 10 ps and the sign-off goal of at least +6 ps of hold slack. Its worst hold slack
is +13.9 ps at FF (run rec-s4), between neighbouring scan flops, so at least 7.9 ps remain once flat timing at the top
has taken its 4 to 6 ps. Its port paths keep +20.1 ps on the AHB inputs and +30.6 ps on the key inputs at FF. The
port registers arrive at 245.6 to 276.9 ps at SS on ``core_clk`` (mean 258.4 ps) and at 225.1 to 236.8 ps on
``hclk`` (mean 231.3 ps), and at 138.0 to 164.1 ps and 133.1 to 150.6 ps at FF.

Views
~~~~~

``make views-s4`` writes S4's views into ``build/s4/views`` from its own layout and mode constraints. The LEF has
``core_clk`` and ``hclk`` as clock pins, and ``check_views.py`` holds its pin order to the six-slot views by name,
edge, layer and order, without the pin places. The Liberty views are corrected and compared as described in Timing
views above, with no list of ports.

Derivative S4 1.1
-----------------

S4 1.1 is the four-slot block without erratum E6, and it replaces S4 1.0 in place. It is S4 1.0's routed layout with
a functional ECO, so its outline, ports, pin places, pin order, macro places, power grid, clock trees, scan pins and
all routing away from the fix are S4 1.0's. Everything in this guide that holds for S4 1.0 holds for S4 1.1 unless
this section says otherwise. The figures below come from run rec-s4-1.1 (Hazel-CLS release notes, section
Derivative S4 1.1).

Timing
~~~~~~

Use S4's constraints in ``constraints/s4`` or the ``func.sdc`` and ``shift.sdc`` of the S4 1.1 views. Every mode and
corner is within 0.6 ps of S4 1.0: setup +48.3 ps at SS and hold +13.9 ps at FF, both on S4 1.0's own paths, and the
port paths keep S4 1.0's timing. A chip closed against S4 1.0 needs no new timing budget.

Function and scan
~~~~~~~~~~~~~~~~~

The error counts and the log take a first-level error one cycle later than S4 1.0 does, as in releases 1.3 and 1.4.
A clear-error drops the first-level error of the key three ahead of its slot, where S4 1.0 drops the key two ahead,
and a counter read includes first-level errors of keys four or more ahead (Hazel-CLS interface, section Errors of
keys in flight). Software that relied on S4 1.0's boundary must allow one more key. Chains 1 to 5 hold 363 flops
instead of 361, and the longest chain is still 377 flops on ``hclk``, so the shift length is unchanged. Regenerate
the patterns from the S4 1.1 netlist.

Power
~~~~~

Standard-cell power at the workload is 10.000 mW, 20 uW above S4 1.0's, and power with the memories 58.5 mW. Budget
the chip's supply as for S4 1.0.

Spare cells
~~~~~~~~~~~

The base layers hold 22 groups of release 1.4's 14 spare cells. Twenty lie about 30 um apart over the command,
commit and error logic in the centre channel and the AHB slave, and two about 70 um apart over the rest of the core.
The spares are named ``spare_*``, and ``build/s41/pnr/reports/spares.txt`` gives each group's place. A fix that uses
a spare flop hangs it on the nearest free-running leaf of its clock and stitches it into the nearest chain of that
clock, which grows by one flop. Do not remove the spares or their tie cells in your own ECOs.

Views
~~~~~

``make views-s4-1.1`` writes S4 1.1's views into ``build/s41/views`` from its own layout and S4's mode constraints,
as for S4 1.0. The LEF keeps the six-slot views' pin order, and its pins are S4 1.0's.

What is not checked
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Extent
   * - DRC
     - the sign-off command's sample of 116 of the die's 580 windows (run main-5)
   * - Memories in DRC and LVS
     - black boxes, taken as their abstract's pins, because the kit has no layout for them
   * - Antennas
     - not checked, because the kit has no antenna rules
