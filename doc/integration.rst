Hazel-CLS integration
=====================

Hazel-CLS is a flat ASAP7 block with the top cell ``hazel_cls``, 284.256 um wide and 195.48 um tall. It runs on two
asynchronous clocks, ``core_clk`` at 1.0 GHz for the lookup path and ``hclk`` at 500 MHz for its AHB-Lite slave. Keys
enter and results leave on the south edge, the AHB-Lite port and ``irq`` sit on the west edge and the scan ports on the
east edge. Signals are routed on M2 to M7, and the supply pins are the M9 straps.

Hand-off
--------

Every view is written from the routed database ``build/pnr/final.odb`` into ``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``build/views/hazel_cls.gds``
     - routed layout with the standard cells merged in
   * - ``build/views/hazel_cls.lef``
     - abstract with the pins as placed
   * - ``build/views/hazel_cls_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views at the kit's SS, TT and FF corners
   * - ``build/views/hazel_cls.v``
     - routed netlist
   * - ``build/views/hazel_cls.spef``
     - parasitics extracted from the routed wires
   * - ``build/views/func.sdc``, ``build/views/shift.sdc``
     - function and scan shift constraints, in ps and fF
   * - ``build/views/pin_order.txt``
     - every signal pin with its edge, layer and centre in um, in order along each edge
   * - ``build/release/lef``, ``build/release/lib``, ``build/release/verilog``
     - memory release

The abstract blocks every layer from M1 to M8 over the whole outline, so you must route no signal over the block. M9
is left open, because it holds only the supply straps, which are the block's supply pins and where your grid lands. Signal
pins are minimum-width shapes at the die edge. The GDS holds the two memory masters as empty cells named
``fakeram_256x64`` and ``fakeram_256x128``, because the kit's fake memories have no layout. You must place their layout
in these cells, or keep them as black boxes in your own checks.

The timing views are written with one corner loaded in each session, so each view carries its own corner's delays. They
are written from the function constraints without the driving cell, so your own drivers are timed at the top and are
not counted twice. The constraints read the sign-off's SDC helper for the clock arrival (``at_mean_arrival``), so you
need that helper wherever you read them.

Rebuilding the views
--------------------

Run ``make views`` to write the views again. It reruns the layout first when any of its inputs has changed, then writes
each corner in a session of its own and checks that every file is there and that the abstract holds every port of the
netlist and both supply pins. The logs are in ``build/views/logs``, and the last line reads ``views: PASS`` when the
check passes.

Run ``make signoff`` to rerun the whole sign-off on the same layout, followed by the project's own checks.

Pins
----

Every pin lies on the south, west or east edge, and none on the north edge. The groups below are given in order along
each edge, from west to east on the south edge and from south to north on the west and east edges. Buses run from bit 0
upward. ``build/views/pin_order.txt`` gives every pin's exact position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Groups in order
     - Span (um)
   * - south
     - M5
     - ``key_data[127:0]``, ``key_tag[15:0]``, ``key_valid``
     - x 9.084 to 139.692
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``
     - x 141.132 and 143.148
   * - south
     - M5
     - ``res_valid``, ``res_miss``, ``res_tag[15:0]``, ``res_bitmap[63:0]``
     - x 144.924 to 274.812
   * - west
     - M4
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``, ``hreadyout``, ``hresp``, ``irq``
     - y 5.388 to 190.092
   * - east
     - M4
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - y 7.164 to 188.316

The key and result pins stand 0.864 um apart at the least, the AHB-Lite pins about 2.1 um and the scan pins about
5.6 um. Place the blocks that drive the keys and take the results below the south edge, and the fabric to the west.

Clocks and resets
-----------------

Drive ``core_clk`` into the pin at the centre of the south edge and ``hclk`` into the lowest pin of the west edge. The
two clocks are asynchronous, and every crossing between them lies inside the block. The timing views give each clock's
insertion delay to the block's registers as its minimum and maximum clock tree path. Balance your clock tree to that
delay, because the port budgets below are measured from the clock as it arrives at the block's registers, not at its
pins.

Both resets are active low. You can assert them at any time, without regard to the clock. You must deassert each one
synchronously to its own clock and hold it low for a minimum length.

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
     - 0.9 ns

What each side does during and after a reset is given in the interface specification, section Resets.

Port budgets
------------

The budgets assume that a BUFx4_ASAP7_75t_L drives every input and that every output carries 10 fF. An input delay is
the time that your logic may take after the clock edge, and an output delay is the time that your logic needs before
the next one. The minimum delay of every port is 0.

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
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - 0.9 ns
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     -
     - 1.0 ns
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``hclk``
     - 1.0 ns
     - 1.0 ns

If your drivers are weaker or your loads larger, the budgets no longer hold, and you must check the ports at the top
with the timing views. ``haddr[1:0]`` and ``htrans[0]`` have no timing arc in the views, because the slave takes word
transfers only and reads only the upper bit of ``htrans``.

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``. Each is a set of 13 straps on M9, 1.6 um wide at a pitch of
21.6 um, running from y 2.151 to y 189.009. The first ``VSS`` strap lies at x 5.36 and the first ``VDD`` strap at
x 7.96. Connect your grid to the straps from above with V9 along their whole length. The sign-off feeds the grid
over the whole of each strap, and its drop figure holds only for a connection of that kind.

Scan
----

The block has 16 scan chains. Chains 0 to 13 are clocked by ``core_clk`` and chains 14 and 15 by ``hclk``, and no chain
crosses clocks. ``scan_en`` is the shift enable and also the test enable of every clock gate, so while it is high every
gated clock runs. Hold ``scan_en`` at 0 in function. Shift with both clocks at 10 ns, as ``build/views/shift.sdc``
constrains it.

The timing views are written in function mode, with ``scan_en`` held at 0. They carry no arc for ``scan_en`` and do not
describe shift. Time shift at the top with the netlist, the parasitics and ``build/views/shift.sdc``.

Memories
--------

``scripts/release_memories.tcl`` derives ``fakeram_256x64`` and ``fakeram_256x128`` from the installed kit into
``build/release`` (``make release``). It writes their abstract, their Liberty view and a behavioural model, and nothing
else. Synthesis, layout and sign-off read the memories only from there. The 2048x39 shape is withdrawn, and
``scripts/check_withdrawn.sh`` fails on any reference to it in the release or in any netlist of the build
(``make check-withdrawn``). Run it on your own netlists too.

The memories' Liberty is typical only. The same view stands in at every corner, with a 10% derate (0.90 early and 1.10
late), so the block's SS and FF views contain the memories at typical delay with that derate. Every figure that depends
on the memories' timing or power is an estimate.

Open items
----------

What has been signed off, and what has not, is in the README's results table. Note also that the timing views leave
out the bounds of the clock crossings, which are path exceptions between the clocks. No path from or to a port crosses
the clocks, so the port arcs are not affected.
