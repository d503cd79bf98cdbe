Runs
====

Each row is a layout or sign-off run that decided something. Timing is at SS, 0.63 V, 100 C. Figures marked *flow* are
the layout flow's own estimates; the others are from the sign-off command on the final layout. Every timing and power
figure rests on the macros' typical-only view with a 10% derate, so it is an estimate. Area is the core utilization
(cells, taps and macros over the core).

.. list-table::
   :header-rows: 1

   * - Run
     - RULE_SLOTS
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Area
     - Record
   * - synth-counts
     - 3 to 6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,268 to 21,219 cells
     - ``sizing.rst``
   * - trial-4
     - 4
     - GDS
     - +0.023 to +0.049 (flow)
     - 0 (flow)
     - +0.013 (flow)
     - 0
     - not run
     - 
     - ``sizing.rst``
   * - trial-6a
     - 6
     - global route, failed
     - 
     - 
     - 
     - 8,559 (GRT-0232)
     - 
     - 
     - ``route_congestion.rst``
   * - trial-6b
     - 6
     - GDS
     - 
     - 
     - 
     - 0
     - 408 (M6.W.2)
     - 
     - ``route_congestion.rst``
   * - main-1
     - 6
     - GDS and a whole sign-off
     - +0.089
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.5%
     - ``signoff_1.rst``
   * - main-2
     - 6
     - whole sign-off with the configuration fixes of main-1
     - +0.089
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.5%
     - ``signoff_2.rst``
   * - main-3
     - 6
     - ``make signoff`` from a clean checkout of ``63dbed6``: layout, sign-off and own checks
     - +0.089
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.5%
     - ``signoff_3.rst``
   * - main-4
     - 6
     - ``make signoff`` from a clean checkout of ``f395b8a``, with the planted faults
     - +0.089
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.5%
     - ``signoff_3.rst``
   * - main-5
     - 6
     - whole sign-off with ``--record`` of ``47c76a8``: the scan enable budget and the kept port buffers
     - +0.076
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.1%
     - ``closure.rst``
   * - main-6
     - 6
     - ``make signoff`` from a clean checkout of ``26d4711``, release 1.0
     - +0.076
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.1%
     - ``release.rst``
   * - rel-1.0
     - 6
     - ``signoff run --release`` on the build of main-6, and the views
     - +0.076
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.1%
     - ``release.rst``
   * - eco-3
     - 6
     - whole sign-off of the 1.1 ECO layout before the 1.1 faults and figures were in (failed only ``record``)
     - +0.064
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.5%
     - ``eco_1.1.rst``
   * - eco-rec
     - 6
     - whole sign-off with ``--record`` of the 1.1 ECO layout of ``2c7a3ff``
     - +0.077
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.5%
     - ``eco_1.1.rst``
   * - main-7
     - 6
     - ``make signoff-1.1`` from a clean checkout of ``dfbe916``, release 1.1
     - +0.077
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.5%
     - ``release_1.1.rst``
   * - rel-1.1
     - 6
     - ``signoff run --release`` of 1.1 on the build of main-7, and the views of both releases
     - +0.077
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.5%
     - ``release_1.1.rst``
   * - main-8
     - 6
     - ``make signoff`` of release 1.0 on the same checkout and build as main-7
     - +0.076
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.1%
     - ``release_1.1.rst``

   * - attr-1.1
     - 6
     - ``make attribution-1.1`` on the 1.1 layout of ``dfbe916`` with main-7's power and timing
     - +0.083 (flow), +0.077
     - 0
     - +0.013 (FF, flow)
     - 
     - 
     - 35,038 cells
     - ``power_1.2.rst``
   * - viewsfix-1.0, viewsfix-1.1
     - 6
     - the views of 1.0 and 1.1 with each gate input timed on its own, compared with the open timer
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - r12-t0 to r12-t19
     - 6
     - trial layouts of the 1.1 RTL at 4 threads, each judged by its cell classes and sign-off's power check
     - +0.014 to +0.081 (flow)
     - 0
     - 
     - 0 where routed
     - not run
     - 28,140 to 34,273 cells
     - ``power_1.2.rst``
   * - rec-1.2
     - 6
     - whole sign-off with ``--record`` of ``make layout-1.2`` at ``6f1c6a4``, release 1.2
     - +0.038
     - 0
     - +0.018 (FF)
     - 0
     - 0
     - 53.8%
     - ``power_1.2.rst``
   * - main-9
     - 6
     - ``make signoff-1.2`` from a clean checkout of ``f9d994a``, release 1.2
     - +0.038
     - 0
     - +0.018 (FF)
     - 0
     - 0
     - 53.8%
     - ``release_1.2.rst``
   * - rel-1.2
     - 6
     - ``signoff run --release`` of 1.2 on the build of main-9, and the 1.2 views from a clean checkout of ``2ec30d4``
     - +0.038
     - 0
     - +0.018 (FF)
     - 0
     - 0
     - 53.8%
     - ``release_1.2.rst``
   * - main-10, main-11
     - 6
     - ``make signoff`` and ``make signoff-1.1`` on the same checkout and build as main-9
     - +0.076, +0.077
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.1%, 54.5%
     - ``release_1.2.rst``
   * - s4-t1
     - 4
     - whole sign-off of ``make layout-s4`` with release 1.2's settings on S4's floorplan
     - +0.043
     - 0
     - +0.017 (FF)
     - 0
     - 0
     - 53.2%
     - ``s4.rst``
   * - s4-band
     - 4
     - layout only: key and result port registers held in a 12 um region along the south edge
     - +0.031 *flow*
     - 0
     - +0.018 (FF) *flow*
     - 0
     - 0
     - 53.2% *flow*
     - ``s4.rst``
   * - s4-t2
     - 4
     - whole sign-off: key and result port registers set under their pins
     - +0.035
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 53.2%
     - ``s4.rst``
   * - s4-t3
     - 4
     - slack and power: second macro clock pass after setup repair
     - +0.048
     - 0
     - +0.014 (FF)
     - 0
     - not run
     - 53.2% *flow*
     - ``s4.rst``
   * - rec-s4
     - 4
     - whole sign-off with ``--record`` of ``make layout-s4`` at ``4d4c124`` (layout of s4-t3), S4
     - +0.048
     - 0
     - +0.014 (FF)
     - 0
     - 0
     - 53.2%
     - ``s4.rst``
   * - main-12, rel-s4
     - 4
     - ``make signoff-s4`` and ``signoff run --release`` of S4 on a clean checkout of ``e033b18``
     - +0.048
     - 0
     - +0.014 (FF)
     - 0
     - 0
     - 53.2%
     - ``release_s4.rst``
   * - main-13 to main-15
     - 6
     - ``make signoff``, ``make signoff-1.1`` and ``make signoff-1.2`` on the same checkout and build as main-12
     - +0.076, +0.077, +0.038
     - 0
     - +0.012, +0.012, +0.018 (FF)
     - 0
     - 0
     - 54.1%, 54.5%, 53.8%
     - ``release_s4.rst``

   * - r13-t1 to r13-t10
     - 6
     - trials of release 1.3 at 909 ps, each in a build folder of its own, judged at the clock tree and, once
       routed, by sign-off's slack, electrical and clock checks
     - +0.023 to +0.026 where routed
     - 0
     - +0.012 to +0.013 (FF)
     - 0
     - not run
     - 
     - ``speed_1.3.rst``
   * - rec-1.3
     - 6
     - whole sign-off of 1.3 with ``--record`` on the layout of r13-t10 (SIGNOFF OPEN)
     - +0.026
     - 0
     - +0.013 (FF)
     - 0
     - 0
     - 53.9%
     - ``speed_1.3.rst``
   * - main-16 to main-20
     - 6
     - ``make signoff-1.3``, ``make signoff``, ``make signoff-1.1``, ``make signoff-1.2`` and ``make signoff-s4`` in one
       make call on a clean checkout of ``d2c8715``
     - see the record
     - 0
     - see the record
     - 0
     - 0
     - 
     - ``release_1.3.rst``
   * - r13-t11
     - 6
     - ``make layout-1.3`` of the RTL with the E6 fix at ``6af646c``, first sign-off's settings, judged by sign-off's
       slack, electrical and power checks
     - +0.004
     - 0
     - +0.012 (FF)
     - 0
     - not run
     - 54.0% (flow)
     - ``speed_1.3.rst``
   * - rec-1.3b
     - 6
     - whole sign-off of 1.3 with ``--record`` on the layout of r13-t11 (SIGNOFF PASS)
     - +0.004
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 54.0% (flow)
     - ``speed_1.3.rst``
   * - main-21 to main-25
     - 6
     - ``make signoff-1.3``, ``make signoff``, ``make signoff-1.1``, ``make signoff-1.2`` and ``make signoff-s4`` in one
       make call on a clean checkout of ``03b005c``, and rel-1.3b (``--release``) on the same build
     - see the record
     - 0
     - see the record
     - 0
     - 0
     - 
     - ``release_1.3.rst``
   * - r14-a
     - 6
     - first full layout of the 1.4 ECO (``make layout-1.4``), trial configuration with every check but the bench,
       coverage, mutants, faults and record; frozen failed on the 78 spare flops as added clock sinks
     - +0.038
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 53.9% (flow)
     - ``eco_1.4.rst``
   * - r14-1
     - 6
     - ``make signoff-1.4`` at ``c767b70``: 30 passed, record not yet written; the own checks' chain trace failed on
       the spare flops off the chains, and the trace now accepts spares with every input tied
     - +0.038
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 53.9% (flow)
     - ``eco_1.4.rst``
   * - rec-1.4
     - 6
     - whole sign-off of 1.4 with ``--record`` on the same layout
     - +0.038
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 53.9% (flow)
     - ``eco_1.4.rst``
   * - r12-power, r12-slack
     - 6
     - 1.2's power and slack checks alone, for the comparison with 1.4
     - +0.038
     - 0
     - +0.018 (FF)
     - 
     - 
     - 
     - ``eco_1.4.rst``
   * - metal-trial
     - 6
     - trial metal-only change on 1.4's routed layout, ``--only frozen`` with ``base_layers`` kept: 5 of 5 items, 0
       cells changed, 3 nets rerouted
     - 
     - 
     - 
     - 0
     - 0
     - 
     - ``eco_1.4.rst``
   * - main-26 to main-31
     - 6
     - ``make signoff-1.4``, ``make signoff-1.3``, ``make signoff``, ``make signoff-1.1``, ``make signoff-1.2`` and
       ``make signoff-s4`` in one make call on a clean checkout of ``2dbb82c``, rel-1.4 (``--release``), the trials
       and the views of 1.4 and 1.3 (at ``54d7303``) on the same build
     - see the record
     - 0
     - see the record
     - 0
     - 0
     - 
     - ``release_1.4.rst``
   * - views-r10, views-r11, views-r12, views-s4, views-r13
     - 6
     - sign-off timing alone on the layouts of 1.0, 1.1, 1.2, S4 and 1.3, for the views written once a corner, whose
       slacks all equal sign-off's
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1.4.rst``
   * - s41-1
     - 4
     - ``make signoff-s4-1.1`` on the content of ``4bd336c``: 30 passed, record not yet written; every own check
       passed
     - +0.048
     - 0
     - +0.014 (FF)
     - 0
     - 0
     - 53.4% (flow)
     - ``eco_s4_1.1.rst``
   * - rec-s4-1.1
     - 4
     - whole sign-off of S4 1.1 with ``--record`` on the same layout: SIGNOFF PASS
     - +0.048
     - 0
     - +0.014 (FF)
     - 0
     - 0
     - 53.4% (flow)
     - ``eco_s4_1.1.rst``
   * - s4-power, s4-slack
     - 4
     - S4 1.0's power and slack checks alone, for the comparison with S4 1.1
     - +0.048
     - 0
     - +0.014 (FF)
     - 
     - 
     - 
     - ``eco_s4_1.1.rst``
   * - s41-trial
     - 4
     - trial metal-only change with a spare flop on S4 1.1's routed layout: frozen with ``base_layers`` 5 of 5 (0
       cells changed, 7 nets rerouted), slack 36 of 36 with the flop's paths timed, chain trace and shift passing
     - +0.048
     - 0
     - +0.014 (FF)
     - 0
     - 0
     - 
     - ``eco_s4_1.1.rst``
   * - main-32 to main-38
     - 4 and 6
     - ``make signoff-s4-1.1``, ``make signoff``, ``make signoff-s4``, ``make signoff-1.4``, ``make signoff-1.1``,
       ``make signoff-1.2`` and ``make signoff-1.3`` in one make call on a clean checkout of ``9c3878c``,
       rel-s4-1.1 (``--release``), the trials and the views of S4 1.1 on the same build
     - see the record
     - 0
     - see the record
     - 0
     - 0
     - 
     - ``release_s4_1.1.rst``

   * - r15-t1 to r15-t9
     - 6
     - layout trials of release 1.5, each ``make layout-1.5`` in a folder of its own with one settings layer more,
       judged by sign-off's slack, electrical and clock checks; r15-t9's settings are 1.5's
     - +0.001 to +0.031
     - 0
     - +0.004 to +0.012 (FF)
     - 0
     - 
     - 
     - ``speed_1.5.rst``
   * - rec-1.5
     - 6
     - whole sign-off of 1.5 with ``--record`` on the layout of r15-t9 (DEF ``94c6f65e``): SIGNOFF PASS
     - +0.021
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 4,907.5 um2 of cells, 5.94% SLVT
     - ``speed_1.5.rst``
   * - r15-trial
     - 6
     - trial metal-only change with a spare flop on 1.5's routed layout: frozen with ``base_layers``, slack and
       electrical with the flop's paths timed, chain trace, shift and chain lengths within 4 flops of 1.3's
     - +0.021
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 
     - ``speed_1.5.rst``
   * - main-39 to main-46
     - 4 and 6
     - ``make signoff-1.5``, ``make signoff``, ``make signoff-s4``, ``make signoff-1.4``, ``make signoff-1.1``,
       ``make signoff-1.2``, ``make signoff-1.3`` and ``make signoff-s4-1.1`` on a clean checkout of ``5223ae6``,
       rel-1.5 (``--release``), the views and the trial of 1.5 on the same build
     - see the record
     - 0
     - see the record
     - 0
     - 0
     - 
     - ``release_1.5.rst``
   * - fp-c0, fp-c5
     - 6
     - C's floorplan through placement (``make place-c``), first-level macro in column 0 and in column 5; placed rank
       timing on ideal clocks in the layout timer
     - -0.026 and -0.010 *flow*
     - 
     - 
     - 
     - 
     - 60.5% at the floorplan
     - ``c.rst``
   * - c-t1 to c-t6
     - 6
     - layout trials of C, each ``make layout-c`` in a folder of its own at four threads, judged by sign-off's slack,
       electrical and clock checks (c-t4 and c-t5 by slack and power); c-t6 a power recovery by hand on c-t2's routed
       layout; c-t5's settings are C's
     - +0.030 to +0.037
     - 0
     - +0.011 to +0.017 (FF)
     - 0
     - 0
     - 48,642 um2 die
     - ``c.rst``
   * - rec-c1
     - 6
     - whole sign-off of C with ``--record`` on c-t2's layout (DEF ``583814da``): SIGNOFF FAIL on the goal of
       standard-cell power (13.152 mW against 13.1 mW), every other check passing; its figures were not kept
     - +0.033
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 
     - ``c.rst``
   * - rec-c
     - 6
     - whole sign-off of C with ``--record`` on c-t5's layout (DEF ``45d1ca43``): SIGNOFF PASS, and every own check
     - +0.035
     - 0
     - +0.017 (FF)
     - 0
     - 0
     - 4,773.9 um2 of cells, 3.40% SLVT, 61.8% utilization
     - ``c.rst``
   * - main-47 to main-55
     - 4 and 6
     - ``make signoff-c`` and every earlier release's ``make signoff-*`` on a clean checkout of ``b64ef82``, rel-c
       (``--release``), the views and the trial of C (c-trial) on the same build
     - see the record
     - 0
     - see the record
     - 0
     - 0
     - 
     - ``release_c.rst``

``signoff.csv`` holds the figures that the sign-off command records (renewed by main-5 for 1.0, by eco-rec for 1.1 and
by rec-1.2 for 1.2, written by rec-s4 for S4, by rec-1.3 and renewed by rec-1.3b for release 1.3, written by rec-1.4 for release 1.4, written by rec-s4-1.1 for S4 1.1, written by rec-1.5 for release 1.5, and written by rec-c for derivative C). ``power_1.2.rst`` records the attribution, the levers and the final figures of release 1.2, and
``release_1.2.rst`` its clean-checkout runs. ``s4.rst`` records derivative S4 and ``release_s4.rst`` its clean-checkout
runs. ``speed_1.3.rst`` records release 1.3 and ``release_1.3.rst`` its clean-checkout runs, and ``layout_1.3.png``
is its routed layout (``make runs-pictures-1.3``). ``eco_1.4.rst`` records the functional ECO of release 1.4 and
``release_1.4.rst`` its clean-checkout runs, and ``layout_1.4.png`` is its routed layout with the spare groups and the
fix marked (``make runs-pictures-1.4``). ``eco_s4_1.1.rst`` records the functional ECO of derivative S4 1.1 and
``release_s4_1.1.rst`` its clean-checkout runs, and ``layout_s4_1.1.png`` is its routed layout with the spare groups
and the fix marked (``make runs-pictures-s4-1.1``). ``speed_1.5.rst`` records release 1.5 and ``release_1.5.rst``
its clean-checkout runs, and ``layout_1.5.png`` is its routed layout with the spare groups marked
(``make runs-pictures-1.5``). ``c.rst`` records derivative C and ``release_c.rst`` its clean-checkout runs, and
``layout_c.png`` is its routed layout with the spare groups marked and ``floorplan_c.png`` its placed floorplan
(``make runs-pictures-c``). ``layout_s4.png``, ``s4_floorplan.png``, ``s4_placement.png`` and ``s4_first_level.png`` are copies of the S4
pictures that ``make runs-pictures-s4`` writes from the build.
``workload.rst`` and ``withdrawn.rst`` record the two results of the memory change, and ``errata.rst`` shows E1 and E2
failing on 1.0's RTL and passing on 1.1's. ``eco_1.1.rst`` records the functional ECO of release 1.1, and ``layout.png``
``layout_1.1.png`` and ``layout_1.2.png`` are the routed layouts of the three releases with the supply nets hidden. In run main-7 the
workload run of the 1.1 bench printed::

    node writes in the next idle slot: 343 of 343
    root-cut writes in the next idle slot: 104 of 104
    rule writes in the first idle slot after capture: 180 of 180, one every 18.0 ns offered and 18.0 ns committed
