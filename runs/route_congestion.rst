Routing at six lanes
====================

trial-6a: global routing failed
-------------------------------

The first layout at RULE_SLOTS = 6 placed and built its clock trees, then stopped in global routing::

    [INFO GRT-0752] Incremental routing of 2 nets left an overflow of 8559.
    [ERROR GRT-0232] Routing congestion too high.

The overflow sat along the north edge. The leaf macros are flipped so that their address pins face south, which puts
their read-data pins at the north end of each lane channel, and timing repair had added buffers there. The east-west
wiring between the channels had no room above the macros.

The fix was a routing strip of 4.32 um (16 rows) between the top of the core and the north edge of the die, and a
1.08 um gap between back-to-back columns, since abutting macro obstructions also broke M4 spacing. Global routing then
finished with no overflow.

trial-6b: DRC on the via stacks
-------------------------------

The next layout routed cleanly, but sign-off's DRC found 408 markers of one rule::

    fail rule/M6.W.2: 408 of 'Max. vertical width of M6 : 640nm' at (110.65, 49.96) ...

The via stacks from the M5 straps to M8 were built as full arrays, and their M6 landing pads grew wider than 0.64 um.
Limiting the stacks to six rows of cuts at a 0.08 um pitch keeps the pads under the limit. The DRC check then passed.

Not checked in these trials: anything beyond placement, routing and DRC.
