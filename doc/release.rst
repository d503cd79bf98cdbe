Hazel-CLS release notes
=======================

Derivative C 1.0, the 1.0 GHz slice in an outline of its own
------------------------------------------------------------

Derivative C is the 1.0 GHz slice with release 1.4's function (erratum E6 fixed), ports, pin names, pin edges and
pin order, laid out fresh in an outline of its own, 12% smaller than release 1.0's. The chip can take C or 1.4; the
two have the same function and pins. C 1.0 is the commit that adds its clean-checkout record
(``runs/release_c.rst``). Its sign-off runs were made on a clean checkout of commit ``b64ef82``, which differs from
it in documents, run records and one report script that no sign-off target runs (the attribution's class of the 1.4
fix's gates). There ``make signoff-c`` (run main-47) gave SIGNOFF PASS with every own check
passing, ``signoff run signoff/hazel_cls_c.toml --release`` (run rel-c) passed with nothing pending, and the same
build signed off releases 1.0, 1.1, 1.2, S4 1.0, 1.3, 1.4, S4 1.1 and 1.5 again with routed DEFs byte for byte those
of their release runs (runs main-48 to main-55). The layout's record is ``runs/c.rst``.

C's own outline (M4)
~~~~~~~~~~~~~~~~~~~~

The specification's outline (about 1.5:1 at 52% starting utilization) stays that of the six-slot releases 1.0 to
1.5. C's outline is its own: a die of 271.728 x 179.010 um (48,642 um2, locked goal at most 48,800 um2) around a core
of 267.408 x 170.370 um, 1.570:1 at 60.5% starting utilization. Every other target of the specification holds for C.
Against release 1.0's 55,566 um2, the chip gains 6,924 um2 per slice (12.5%), and 55,395 um2 over its eight slices,
about one slice of 1.0's outline.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- Pin places: every pin keeps its name, edge and order along the edge, and the pins move with the shorter edges.
  On the south edge the 145 key pins stand 0.864 um apart west of the clock and reset at the centre (1.0: 0.907 um),
  and the 82 result pins 1.527 um apart east of it (1.0: 1.604 um). The AHB pins stay on the west edge and the scan
  pins on the east edge, spread over the 179.0 um edges (1.0: 195.5 um).
- LEF: C's abstract has C's outline and pin places and 1.0's pin order; take it in place of 1.4's for a C slice.
- Views: ``make views-c`` writes C's Liberty at SS, TT and FF, netlist, SPEF, constraints and GDS with 1.0's pin
  order; the key and result budgets are 1.0's.
- Hold margin: C signs off at +16.6 ps of hold at FF (1.4: +15.2 ps), so flat timing at the chip keeps the
  specification's +6 ps with room after its 4 to 6 ps. C's own target is +12 ps.
- Spare cells: 23 groups of 1.4's mix, 322 cells and 44.26 um2, 16 on a dense grid of 10.86 x 12.55 um over the
  middle of the command, commit and AHB slave logic (73.7 to 160.6 um by 29.8 to 54.9 um) and 7 on a sparse grid
  elsewhere; the nearest group stands 1.5 um from the commit unit's error registers
  (``build/c/pnr/reports/spares.txt``). A fix that uses a spare flop follows 1.5's rules (release 1.5, section Spare
  cells for integration).

Building C
~~~~~~~~~~

C builds from the same checkout as the other releases, under ``build/c``. It starts from 1.4's synthesis
(``make r14-synth``), and its layout repeats exactly at 4 threads, which ``C_THREADS`` fixes.

.. code-block:: sh

   make signoff-c                      # C: layout, sign-off and own checks (builds 1.0's and 1.5's layouts first)
   signoff run signoff/hazel_cls_c.toml --release --out build/signoff/release_c
   make views-c VIEWS_RUN=rel-c        # C's views in build/c/views, after 1.0's
   make metal-trial-c-checks           # trial metal-only change with a spare flop, not a release
   make channels-c memory-clocks-c     # channel densities, congestion and memory clocks beside 1.2's, 1.5's and 1.4's

Figures
~~~~~~~

From run rec-c, beside release 1.4's from run rec-1.4.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal of C
     - Release 1.4
     - C 1.0
   * - Die area
     - at most 48,800 um2 (C's own outline)
     - 55,566 um2
     - 48,642 um2, 60.5% starting utilization at 1.570:1
   * - Core clock at SS
     - 1,000 ps, setup slack at least +20 ps
     - +38.0 ps
     - +34.8 ps
   * - Hold at FF
     - slack at least +6 ps; C's own target +12 ps
     - +15.2 ps
     - +16.6 ps
   * - Placed cells
     - at most 31,500
     - 29,094
     - 29,867, 322 of them spares
   * - Cell area
     - at most 4,830 um2
     - 4,786.9 um2
     - 4,773.9 um2
   * - Standard-cell power at the workload
     - at most 13.1 mW
     - 13.086 mW
     - 13.034 mW
   * - SLVT share, hold buffers (own targets)
     - at most 10% and 1,600
     - 12.88%, 1,574
     - 3.40%, 1,117
   * - Latency and sustained lookups
     - 11 cycles, at least 892.9 Mpps
     - 11 cycles, 900 Mpps
     - 11 cycles, 900 Mpps
   * - Static IR drop
     - 3% per rail
     - 1.26%
     - 1.06% (7.4 mV)
   * - Power at the workload
     - estimate only
     - 73.1 mW, of which 60.0 mW in the memories
     - 73.0 mW, of which 60.0 mW in the memories

Open and unchecked in C
~~~~~~~~~~~~~~~~~~~~~~~

- Standard-cell power keeps 0.066 mW under the 13.1 mW goal. The lever used, the setup repairs' aim, moved the
  clock network more than the repair buffers; C still carries 5,802 timing-repair buffers (2.372 mW) against 1.4's
  4,567 (2.112 mW), 3,772 of them from placement's repair with SLVT barred.
- The layout timer reads C's worst setup 8.3 ps under sign-off (+26.5 against +34.8 ps), so the recovery leaves
  more slack than the reserve needs.
- The poll-gap-1 workload run does not catch ``command_ready`` one core cycle late (``make r13-fault-ready-gap1``, a
  listed miss since 1.3).
- DRC ran on the sign-off command's sample of windows, the memories have no layout, the kit has no antenna rules, IR
  drop is fed over all M9 pins, and the memories have typical-only Liberty, as for the other releases.

Release 1.5, the 1.1 GHz grade with the 1.0 GHz grade's reserves
----------------------------------------------------------------

Release 1.5 is the 1.1 GHz slice that replaces release 1.3 in place. It is release 1.3 laid out again: the same RTL,
function, bench, synthesis, mode constraints, scan split, ports, pin places, pin order, outline and macro places, with
a new placement, clock tree, repair and threshold recovery, and spare cells in its base layers. It keeps the 1.0 GHz
grade's reserves, +20 ps of setup and +6 ps of hold over every mode and corner. Release 1.5 is the commit that adds
its clean-checkout record (``runs/release_1.5.rst``). Its sign-off runs were made on a clean checkout of commit
``5223ae6``, which differs from it in documents and run records, in four report scripts that no sign-off target runs
(the attribution's class and power group of spare cells, the key padding in the key-path budget, and a layout picture
with spares alone) and in the make target of that picture. There ``make signoff-1.5`` (run main-39) gave SIGNOFF PASS
with every own check passing, ``signoff run signoff/hazel_cls_1.5.toml --release`` (run rel-1.5) passed with nothing
pending, and the same build signed off releases 1.0, S4 1.0, 1.4, 1.1, 1.2, 1.3 and S4 1.1 again with routed DEFs
byte for byte those of their release runs (runs main-40 to main-46). The layout's record is ``runs/speed_1.5.rst``.

What differs from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup slack at SS is +21.4 ps, against 1.3's +3.9 ps. Rank 1, the key inputs, keeps +39.9 ps (1.3: +3.9 ps), the
  clock-gate enable of the key registers +21.4 ps, and every other rank +31.9 ps or more.
- Hold slack at FF is +8.8 ps (1.3: +11.8 ps), and the key inputs keep +14.9 to +48.6 ps of hold at FF (1.3: +21.8 ps
  and more).
- 5.94% of the cells are SLVT (1.3: 23.55%), and 984 are hold buffers (1.3: 2,556). Standard-cell power at the
  workload is 14.691 mW (1.3: 14.778 mW).
- 25 groups of spare cells take 48.11 um2 (section Spare cells for integration below).
- The key and result port registers stand within 2.9 um of their pins, and the memories are clocked closer to their
  drivers, eleven of them before.
- The views are new, with the same pins and pin order as 1.0's. Take 1.5's views in place of 1.3's; the pins and
  function do not change.

Spare cells for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 25 groups holds release 1.4's 14 cells, all RVT: three SDFHx1 flops, one NAND2x1, two NOR2x1, one
AOI22x1, one AO22x1, three INVx1 and one BUFx2, with one TIELOx1 cell that holds every spare input and one TIEHIx1
cell left open. Thirteen groups lie on a grid of 10.4 x 12.6 um over the middle of the command, commit and AHB slave
logic (111.6 to 184.5 um by 41.2 to 79.0 um), and twelve on a grid of 70.0 x 62.3 um over the rest of the core. The
nearest group is 7.1 um from the commit unit's error registers. ``build/r15/pnr/reports/spares.txt`` lists their
places.

A fix that uses a spare flop connects its clock pin to the nearest free-running leaf net of its clock and stitches
its scan input and enable into the nearest chain of that clock, so that every clocked flop stays on a chain, and the
chain grows by one flop. ``make metal-trial-1.5-checks`` shows such a change in metal alone (not a release): the
frozen check with ``base_layers`` kept, sign-off's timing with the flop's paths timed in both modes at every corner,
the chain trace, the shift simulation, and every chain within 4 flops of 1.3's.

Building 1.5
~~~~~~~~~~~~

1.5 builds from the same checkout as the other releases, under ``build/r15``. It starts from 1.3's synthesis, and its
layout repeats exactly at 4 threads, which ``R15_THREADS`` fixes.

.. code-block:: sh

   make signoff-1.5                    # 1.5: layout, sign-off and own checks (builds 1.0's and 1.3's layouts first)
   signoff run signoff/hazel_cls_1.5.toml --release --out build/signoff/release_1.5
   make views-1.5 VIEWS_RUN=rel-1.5    # 1.5 views in build/r15/views, after 1.0's
   make metal-trial-1.5-checks         # trial metal-only change with a spare flop, not a release
   make key-budget-1.5 memory-clocks-1.5   # key-path budget and memory clock table beside 1.3's

Figures
~~~~~~~

From run rec-1.5, beside release 1.3's from run rec-1.3b.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal of 1.5
     - Release 1.3
     - Release 1.5
   * - Core clock at SS
     - 909 ps, setup slack at least +20 ps
     - +3.9 ps (TT +71.6, FF +106.0)
     - +21.4 ps (TT +80.7, FF +111.3)
   * - Rank 1, key inputs, at SS
     - recorded
     - +3.9 ps
     - +39.9 ps
   * - Hold at FF, TT and SS
     - slack at least +6 ps
     - +11.8, +17.1 and +29.5 ps
     - +8.8, +18.5 and +31.0 ps
   * - Scan shift at 100 MHz
     - slack at least 0
     - +506.5 ps setup at SS
     - +501.8 ps setup at SS; all 16 chains shift
   * - Die area
     - at most 55,567 um2
     - 55,566 um2
     - 55,566 um2
   * - Placed cells
     - at most 35,000
     - 31,016
     - 30,970, 350 of them spares
   * - Cell area
     - at most 5,100 um2
     - 4,852.5 um2
     - 4,907.5 um2
   * - SLVT share, hold buffers (own targets)
     - at most 20% and 2,900
     - 23.55%, 2,556
     - 5.94%, 984
   * - Standard-cell power at the workload
     - at most 15.1 mW
     - 14.778 mW
     - 14.691 mW
   * - Latency and sustained lookups
     - 11 cycles, at least 982.2 Mpps
     - 11 cycles, 990.1 Mpps
     - 11 cycles, 990.1 Mpps
   * - Static IR drop
     - 3% per rail
     - 1.28%
     - 1.24% (8.6 mV)
   * - Power at the workload
     - estimate only
     - 80.3 mW, of which 65.5 mW in the memories
     - 80.2 mW, of which 65.5 mW in the memories

Open and unchecked in 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF is +8.8 ps, 3.0 ps less than 1.3's, because the repairs pad only the ends under their 10 ps margin.
  Flat timing at the chip keeps 2.8 ps over the +6 ps bar after the 4 to 6 ps that it takes.
- The key registers' clock-gate enable from ``key_valid`` keeps +21.4 ps of setup, the block's worst.
- The key padding's steps are coarse, so some key inputs keep up to +48.6 ps of hold at FF and rank 1 keeps +39.9 ps,
  not the +102 ps that the key-path budget predicted.
- The poll-gap-1 workload run does not catch ``command_ready`` one core cycle late (``make r13-fault-ready-gap1``, a
  listed miss since 1.3). The bench applies 0.910 ns, within sign-off's 1%.
- DRC ran on the sign-off command's sample of windows, the memories have no layout, the kit has no antenna rules, IR
  drop is fed over all M9 pins, and the memories have typical-only Liberty, as for the earlier releases.

Derivative S4 1.1, erratum E6 fixed at four rule slots
------------------------------------------------------

S4 1.1 is the four-slot slice that replaces S4 1.0 in place. It has release 1.3's function at ``RULE_SLOTS = 4``, so
it has no erratum E6, and it is made as a functional ECO on S4 1.0's routed layout with release 1.4's scripts. Ports,
pin places, pin order, outline, macro places, power grid, placement, clock trees, scan pins and routing are S4 1.0's,
except for the fix's cells, the spare cells and the nets that they touch. Its base layers carry 22 groups of spare
cells. S4 1.1 is commit ``37bd6e0``, which adds its clean-checkout record (``runs/release_s4_1.1.rst``). Its sign-off runs were
made on a clean checkout of commit ``9c3878c``, which differs from it only in documents and run records. There
``make signoff-s4-1.1`` (run main-32) gave SIGNOFF PASS with every own check passing, ``signoff run
signoff/hazel_cls_s4_1.1.toml --release`` (run rel-s4-1.1) passed with nothing pending, and the same make call signed
off releases 1.0, S4 1.0, 1.4, 1.1, 1.2 and 1.3 again with routed DEFs byte for byte those of their release runs (runs
main-33 to main-38). The ECO's record is ``runs/eco_s4_1.1.rst``.

What differs from S4 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Erratum E6 is fixed, with the same RTL change as releases 1.3 and 1.4 (``r13/rtl.patch``). Uncorrectable errors of
  several tables in one cycle are logged oldest key first.
- The first-level error reaches the counts and the log one cycle later. A clear-error now drops the first-level error
  of the key three ahead of its slot instead of two ahead, so the key two ahead is counted and logged, and sets
  STATUS.ERROR. A counter read includes first-level errors of keys four or more ahead instead of three (Hazel-CLS
  interface, section Errors of keys in flight). Second-level and leaf errors keep S4 1.0's boundaries.
- Ten flops (``u_commit.l1_corr_d``, ``l1_unc_d`` and ``l1_addr_d[7:0]``), eleven gates and eight hold buffers lie
  beside the commit unit's error registers. The flops hang on the eight leaves of the registers that they feed, and
  chains 1 to 5 are two flops longer (363 flops). The scan pins, the 13 ``core_clk`` and 3 ``hclk`` chains and the
  longest chain (377 flops) are unchanged.
- Timing is S4 1.0's to within 0.6 ps on every mode and corner: setup +48.3 ps at SS and hold +13.9 ps at FF, both
  on S4 1.0's own paths.
- 308 spare cells take 42.3 um2 (section Spare cells for integration below).

Spare cells for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 22 groups holds release 1.4's 14 cells, all RVT: three SDFHx1 flops, one NAND2x1, two NOR2x1, one
AOI22x1, one AO22x1, three INVx1 and one BUFx2, with one TIELOx1 cell that holds every spare input and one TIEHIx1
cell left open. Twenty groups lie on a grid of 27.9 x 31.1 um over the placed extent of the command, commit and
error logic (28.6 to 168.3 um by 40.2 to 164.7 um, the centre channel and the AHB slave), and two on a grid of
61.5 x 81.9 um over the rest of the core. ``build/s41/pnr/reports/spares.txt`` lists their places.

A fix that uses a spare flop connects its clock pin to the nearest free-running leaf net of its clock, and stitches
its scan input and enable into the nearest chain of that clock, so that every clocked flop stays on a chain. The
chain then grows by one flop. The cells and tie nets are marked untouchable in the database, and a fix must release
that mark before it reconnects them. ``make metal-trial-s4-1.1`` shows such a change with a spare flop and a spare
inverter, in metal alone, and ``make metal-trial-s4-1.1-checks`` passes on it: sign-off's frozen check with
``base_layers`` kept, sign-off's timing with the flop's paths timed in both modes at every corner, the chain trace
with the flop on chain 13, the shift simulation and the chain balance.

Building S4 1.1
~~~~~~~~~~~~~~~

S4 1.1 builds from the same checkout as the other releases, under ``build/s41``. It starts from S4 1.0's routed
layout as main builds it, and the ECO repeats exactly at 4 threads, which ``S41_THREADS`` fixes.

.. code-block:: sh

   make signoff-s4-1.1                 # S4 1.0's layout, the ECO, sign-off and own checks
   signoff run signoff/hazel_cls_s4_1.1.toml --release --out build/signoff/release_s4_1.1
   make views-s4-1.1 VIEWS_RUN=rel-s4-1.1  # S4 1.1 views in build/s41/views, after 1.0's
   make e6-test-s4-1.1                 # error order on S4 1.1's RTL and routed netlist at 1.0 GHz
   make metal-trial-s4-1.1-checks      # trial metal-only change with a spare flop, not a release

Figures
~~~~~~~

From run rec-s4-1.1, beside S4 1.0's from run rec-s4.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal of S4
     - S4 1.0
     - S4 1.1
   * - Core clock at SS
     - setup slack at least +20 ps
     - +48.4 ps (TT +149.0, FF +195.3)
     - +48.3 ps (TT +148.4, FF +195.2)
   * - Hold at FF, TT and SS
     - slack at least +6 ps
     - +13.9, +24.6 and +39.9 ps
     - +13.9, +24.6 and +39.9 ps
   * - Scan shift at 100 MHz
     - slack at least 0
     - +614.2 ps setup at SS
     - +614.2 ps setup at SS; all 16 chains shift
   * - Die area
     - at most 43,155 um2
     - 43,155 um2
     - 43,155 um2
   * - Placed cells
     - at most 26,100
     - 22,347
     - 22,684, of which 308 spare cells
   * - Cell area
     - at most 4,050 um2
     - 3,732.1 um2
     - 3,779.1 um2, of which 42.3 um2 spare cells
   * - Standard-cell power at the workload
     - at most 11.2 mW
     - 9.980 mW
     - 10.000 mW
   * - Clock network power, leakage with the memories
     - recorded
     - 2.341 mW, 2.205 mW
     - 2.344 mW, 2.205 mW
   * - Hold buffers, SLVT share (own targets)
     - at most 2,400 and 17.2%
     - 1,523, 2.96%
     - 1,531, 2.92%
   * - Longest scan chain
     - within 5% of the mean (own target)
     - 377 (3.6% over)
     - 377 (3.5% over)
   * - Latency and sustained lookups
     - 11 cycles, at least 892.9 Mpps
     - 11 cycles, 900 Mpps
     - 11 cycles, 900 Mpps
   * - Static IR drop
     - 3% per rail
     - 0.93%
     - 0.93%
   * - Power at the workload
     - estimate only
     - 58.5 mW, of which 48.5 mW in the memories
     - 58.5 mW, of which 48.5 mW in the memories

Open and unchecked in S4 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The design file's E6 run (``ecc`` at seed 12) meets E6 only in sign-off's simulator, through the test's random
  dense-error step. The error-order test is the deterministic check.
- Only one spare flop of one group has been used in a routed trial.
- DRC ran on the sign-off command's sample of windows, the memories have no layout, the kit has no antenna rules,
  IR drop is fed over all M9 pins, and the memories have typical-only Liberty, as for S4 1.0.

Release 1.4, erratum E6 fixed at 1.0 GHz
----------------------------------------

Release 1.4 is the 1.0 GHz slice that replaces release 1.2 in place. It has release 1.3's function, so it has no
erratum E6, and it is made as a functional ECO on 1.2's routed layout. Ports, pin places, pin order, outline, macro
places, power grid, placement, clock trees, scan pins and routing are 1.2's, except for the fix's cells, the spare
cells and the nets that they touch. Its base layers carry 26 groups of spare cells for a later fix in metal alone.
Release 1.4 is the commit that adds its clean-checkout record (``runs/release_1.4.rst``). Its sign-off runs were made
on a clean checkout of commit ``2dbb82c``, which differs from it only in documents, run records, the tools README and
the view writer. There
``make signoff-1.4`` (run main-26) gave SIGNOFF PASS with every own check passing, ``signoff run
signoff/hazel_cls_1.4.toml --release`` (run rel-1.4) passed with nothing pending, and the same make call signed off
releases 1.3, 1.0, 1.1, 1.2 and S4 again with routed DEFs byte for byte those of their release runs (runs main-27 to
main-31). The views were made on the same build after the view writer's change (release record of 1.4,
``runs/release_1.4.rst``). The ECO's record is ``runs/eco_1.4.rst``.

What differs from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Erratum E6 is fixed, with the same RTL as release 1.3 (``r13/rtl.patch``). Uncorrectable errors of several tables
  in one cycle are logged oldest key first.
- The first-level error reaches the counts and the log one cycle later, as in 1.3. A clear-error now drops the
  first-level error of the key three ahead of its slot instead of two ahead. The key two ahead is counted and logged,
  and sets STATUS.ERROR. A counter read includes first-level errors of keys four or more ahead instead of three
  (Hazel-CLS interface, section Errors of keys in flight). Second-level and leaf errors keep 1.2's boundaries.
- Ten flops (``u_commit.l1_corr_d``, ``l1_unc_d`` and ``l1_addr_d[7:0]``), eleven gates and six hold buffers lie
  beside the commit unit's error registers. The flops hang on the leaves ``clkbuf_leaf_40_core_clk`` and
  ``clkbuf_leaf_41_core_clk``, and chains 2 to 6 are two flops longer (413 to 416 flops). The scan pins and the
  chains' order of clocks are unchanged.
- The worst hold path at FF is a new scan path into ``u_commit.l1_addr_d[2]``, at +15.2 ps against 1.2's +18.1 ps.
  Setup at SS is 1.2's +38.0 ps, on 1.2's own path.
- 364 spare cells take 50.0 um2 (section Spare cells for integration).

Spare cells for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 26 groups holds 14 cells, all RVT:

- three SDFHx1 flops, one NAND2x1, two NOR2x1, one AOI22x1, one AO22x1 (the kit has no two-input multiplexer),
  three INVx1 and one BUFx2;
- one TIELOx1 cell, which holds every spare input, and one TIEHIx1 cell, left open.

The groups sit on a grid of 31.1 x 29.3 um over the south band (18 groups) and 70.0 x 64.2 um over the rest of the
core (8 groups); ``build/r14/pnr/reports/spares.txt`` lists their places. The spare flops have every input on the
tie-low net and no clock. A fix that uses one connects its clock pin to the nearest free-running leaf net of its
clock and stitches its scan input and enable into the nearest chain of that clock, as S4 1.1's trial does; a clocked
flop with tied scan pins would break the full-scan rule. (The text as released said the scan pins could stay tied.) The cells and tie nets are marked untouchable in the database: a
fix must release that mark before it reconnects them. ``make metal-trial`` shows one such change in metal alone, and
sign-off's frozen check with ``base_layers`` kept passes on it.

Building 1.4
~~~~~~~~~~~~

1.4 builds from the same checkout as the other releases, under ``build/r14``. It starts from release 1.2's routed
layout as main builds it, and the ECO repeats exactly at 4 threads, which ``R14_THREADS`` fixes.

.. code-block:: sh

   make signoff-1.4                    # 1.2's layout, the ECO, sign-off and own checks
   signoff run signoff/hazel_cls_1.4.toml --release --out build/signoff/release_1.4
   make views-1.4 VIEWS_RUN=rel-1.4    # 1.4 views in build/r14/views, after 1.0's
   make e6-test-1.4                    # error order on 1.3's RTL and on 1.4's routed netlist at 1.0 GHz
   make metal-trial metal-trial-frozen # trial metal-only change on the spares, not a release

Figures
~~~~~~~

From run rec-1.4, beside release 1.2's from run main-9.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.2
     - Release 1.4
   * - Core clock at SS
     - 1.0 GHz, setup slack at least +20 ps
     - +38.0 ps (TT +156.8, FF +194.9)
     - +38.0 ps (TT +155.2, FF +194.6)
   * - Hold at FF, TT and SS
     - slack at least +6 ps
     - +18.1, +32.9 and +54.3 ps
     - +15.2, +30.7 and +53.6 ps
   * - Scan shift at 100 MHz
     - slack at least 0
     - +552.2 ps setup at SS
     - +552.2 ps setup at SS; all 16 chains shift
   * - Placed cells
     - at most 31,500
     - 28,703
     - 29,094, of which 364 spare cells
   * - Cell area
     - at most 4,830 um2
     - 4,732.3 um2
     - 4,786.9 um2, of which 50.0 um2 spare cells
   * - Standard-cell power at the workload
     - at most 13.1 mW
     - 13.065 mW
     - 13.086 mW
   * - Clock network power, leakage with the memories
     - recorded
     - 2.852 mW, 2.753 mW
     - 2.855 mW, 2.753 mW
   * - Hold buffers, SLVT share (own targets)
     - at most 2,900 and 17.2%
     - 1,568, 13.06%
     - 1,574, 12.88%
   * - Latency and sustained lookups
     - 11 cycles, at least 892.9 Mpps
     - 11 cycles, 900 Mpps
     - 11 cycles, 900 Mpps
   * - Static IR drop
     - 3% per rail
     - 1.26%
     - 1.26%
   * - Power at the workload
     - estimate only
     - 73.0 mW, of which 60.0 mW in the memories
     - 73.1 mW, of which 60.0 mW in the memories

Open and unchecked in 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- The fix's power budget of 11.7 uW took 1.2's mean flop power, which includes gated flops. The fix measured
  20.2 uW, and 1.4 meets its goal with 14 uW to spare.
- No metal-only change with a spare flop has been routed or timed on 1.4. The trial used one spare inverter. S4
  1.1's trial has since routed and timed one with a spare flop on S4 1.1's layout.
- DRC ran on the sign-off command's sample of windows, the memories have no layout, the kit has no antenna rules,
  IR drop is fed over all M9 pins, and the memories have typical-only Liberty, as for the earlier releases.

Release 1.3, the 1.1 GHz grade
------------------------------

Release 1.5 replaces release 1.3 in place, with the same pins and function. Release 1.3 is release 1.1's function
laid out with release 1.2's implementation at a ``core_clk`` of 1.1 GHz (909 ps), on release 1.0's outline with its
ports, pins and pin order, so that the chip floorplan can take it in place of 1.2. Latency stays 11 cycles (10.0 ns), and one lookup per cycle gives 990 Mpps on the nine-in-ten
workload. It is the first release without erratum E6. Release 1.3 is the commit that adds these notes. Its sign-off
runs were made on a clean checkout of commit ``03b005c``, which differs from it only in documents, run records and two
bench targets of a fault outside sign-off (``make r13-fault-single-gap1`` and ``r13-fault-single-gap2``) with their CI
step. There ``make signoff-1.3`` (run main-21) gave SIGNOFF PASS with every own check passing, ``signoff run
signoff/hazel_cls_1.3.toml --release`` (run rel-1.3b) passed with nothing pending, and the same make call signed off
releases 1.0, 1.1, 1.2 and S4 again with routed DEFs byte for byte those of their release runs (runs main-22 to
main-25).

What differs from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``core_clk`` at 909 ps. Each crossing between the clocks is bounded to 900 ps and the ``core_clk`` scan ports get
  450 ps on each side in function mode. The mode constraints are in ``constraints/r13`` and differ from the locked
  ones in nothing else.
- The minimum ``core_rst_n`` is 17 ``core_clk`` cycles (15.5 ns) by the specification's rule with 0.9 ns crossings.
  ``hresetn`` stays at 8 ``hclk`` cycles.
- Erratum E6 is fixed (``r13/rtl.patch``): uncorrectable errors of several tables in the same cycle are logged
  oldest key first, as the interface specification states.
- The first-level error reaches the counts and the log one cycle later. This is the one visible difference from
  1.1 besides E6: a clear-error drops the first-level error of the key three ahead of its slot instead of two ahead,
  so the key two ahead is now counted and logged and sets STATUS.ERROR, and a counter read includes first-level
  errors of keys four or more ahead instead of three (Hazel-CLS interface, section Errors of keys in flight).
- Polled node and root-cut writes fill every idle slot at 1.1 GHz only if the fabric offers one at most every
  9.09 ns, that is, tests BUSY and issues the next command within one ``hclk`` cycle of the poll. A fabric that polls
  with two idle ``hclk`` cycles, which filled every slot at 1.0 GHz, leaves about one slot in eleven empty, and each
  write then commits in the later of its ready slot and the slot after the previous write's (Hazel-CLS integration
  guide, section Release 1.3).
- The key and result port registers stand under their pins, as in S4, each memory's clock is placed for setup at
  the clock tree, and the leaf buffers of port registers that arrive late are driven from higher in the tree.

Building 1.3
~~~~~~~~~~~~

1.3 builds from the same checkout as releases 1.0 to 1.2 and S4, under ``build/r13``. The layout repeats exactly at
4 threads, which ``R13_THREADS`` fixes.

.. code-block:: sh

   make signoff-1.3                    # 1.3: layout, sign-off and own checks (builds 1.0's and 1.2's layouts first)
   signoff run signoff/hazel_cls_1.3.toml --release --out build/signoff/release_1.3
   make views-1.3 VIEWS_RUN=rel-1.3b   # 1.3 views in build/r13/views, after 1.0's
   make e6-test-1.3 e6-test-1.1        # error order on 1.3's and 1.1's RTL
   make equiv-1.3                      # 1.3's RTL against 1.1's, cut at the first-level error delay

Figures
~~~~~~~

From run rec-1.3b on the layout that main-21 rebuilt byte for byte, beside release 1.2's from run main-9.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal of 1.3
     - Release 1.2
     - Release 1.3
   * - Core clock at SS
     - 909 ps, setup slack at least 0
     - +38.0 ps at 1.0 ns
     - +3.9 ps (TT +71.6 ps, FF +106.0 ps)
   * - Hold at FF, TT and SS
     - slack at least +6 ps
     - +18.1, +32.9 and +54.3 ps
     - +11.8, +17.1 and +29.5 ps
   * - Scan shift at 100 MHz
     - slack at least 0
     - +552.2 ps setup at SS
     - +506.5 ps setup at SS; all 16 chains shift
   * - Die area
     - at most 55,567 um2
     - 55,566 um2
     - 55,566 um2
   * - Placed cells
     - at most 35,000
     - 28,703
     - 31,016
   * - Cell area
     - at most 5,100 um2
     - 4,732.3 um2
     - 4,852.5 um2
   * - Standard-cell power at the workload
     - at most 15.1 mW
     - 13.065 mW at 1.0 GHz
     - 14.778 mW at 1.1 GHz (poll gap 1)
   * - Clock network power, leakage with the memories
     - recorded
     - 2.852 mW, 2.753 mW
     - 3.242 mW, 2.789 mW
   * - Latency and sustained lookups
     - 11 cycles, at least 982.2 Mpps
     - 11 cycles, 900 Mpps
     - 11 cycles, 990.1 Mpps
   * - Static IR drop
     - 3% per rail
     - 1.26%
     - 1.28% (8.9 mV), fed over the M9 pins
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 98.9%, 30 of 30, 20 of 20
     - 100%, 98.9%, 30 of 30, 20 of 20
   * - Power at the workload
     - estimate only
     - 73.0 mW, of which 60.0 mW in the memories
     - 80.3 mW, of which 65.5 mW in the memories

Open and unchecked in 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Rank 1 (key inputs) keeps +3.9 ps of setup at SS, the thinnest margin of any release, and the key inputs keep
  +21.8 ps of hold at FF against the aim of about 15 ps. Flat timing at the chip should be checked on the key inputs
  first.
- The poll-gap-1 workload run does not catch ``command_ready`` one core cycle late, because the second command
  entry hides the cycle at 8.0 ns a write; ``make r13-fault-ready-gap1`` fails and is a listed miss. The poll-gap-2
  run catches it.
- At its release, ``make views-1.3 VIEWS_RUN=rel-1.3b`` failed on the project's view-slack comparison: the views read
  the worst setup at TT 2.14 ps better than sign-off, against a 2 ps bound, because the view constraints gave the key
  inputs one reference register chosen over three corners where sign-off's SDC procedure chooses one per corner. The
  view writer now writes each corner's constraints with that corner alone, and 1.3's views, made again from the same
  layout after the release, pass both comparisons with every slack equal to sign-off's (release record of 1.4,
  section Views). 1.3's layout and sign-off are unchanged.
- The bench applies 0.910 ns to ``core_clk``, because its 1 ps precision rounds the half period, and sign-off
  accepts that as within 1% of 0.909 ns.
- DRC ran on the sign-off command's sample of windows, the memories have no layout, the kit has no antenna rules,
  IR drop is fed over all M9 pins, and the memories have typical-only Liberty, as for the earlier releases.

Derivative S4, release 1.0
--------------------------

S4 is release 1.1's function at four rule slots and 17 memories, laid out with release 1.2's implementation on an
outline of its own, 250.128 x 172.530 um (43,155 um2 against 1.2's 55,566 um2). Its ports, pin names, the edge of
every pin and the order along each edge are release 1.0's, so a chip floorplan can take either slice. The RTL is 1.0's
with the 1.1 patch and ``s4/rtl.patch``, which sets the top's RULE_SLOTS default to 4, and the ID register reads 4.
S4 release 1.0 is the commit that adds these notes; its sign-off runs were made on a clean checkout of commit
``e033b18``, which differs from it only in documents and run records. ``make signoff-s4`` (run main-12) and
``signoff run signoff/hazel_cls_s4.toml --release`` (run rel-s4) both passed there, with nothing pending, and from the
same checkout ``make signoff``, ``make signoff-1.1`` and ``make signoff-1.2`` still sign off releases 1.0 to 1.2
(runs main-13 to main-15) with routed DEFs byte for byte those of runs main-6, main-7 and main-9.

What differs from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Four lanes and 17 memories: one 256x64 first level, eight 256x64 second-level banks and two 256x128 leaves per
  lane. Lanes 0 and 1 stand against the west edge and lanes 2 and 3 against the east edge, and the first-level
  memory in the centre channel.
- 13 scan chains on ``core_clk`` (0 to 12) and 3 on ``hclk`` (13 to 15), 360 to 377 flops each, so a pattern shifts
  377 cycles instead of 565. S4 has mode constraints of its own (``constraints/s4``), which move ``scan_in[13]`` and
  ``scan_out[13]`` to the ``hclk`` budgets and differ from 1.0's in nothing else.
- The key and result port registers are placed under their pins, within 3.5 um of them.
- The memory clocks are bounded a second time after setup repair, so that every memory's clock arrives at or before
  the mean of the registers that drive its inputs.
- The timing views correct every output net that the open timer lumps by a rule taken from the net, and need no list
  of ports (Hazel-CLS integration guide, section Timing views).

Building S4
~~~~~~~~~~~

S4 builds from the same checkout as releases 1.0 to 1.2, under ``build/s4``. The S4 layout repeats exactly at 4
threads, which ``S4_THREADS`` fixes.

.. code-block:: sh

   make signoff-s4                     # S4: layout, sign-off and own checks (builds 1.0's layout first)
   signoff run signoff/hazel_cls_s4.toml --release --out build/signoff/release_s4
   make views-s4 VIEWS_RUN=rel-s4      # S4 views in build/s4/views, after 1.0's

Figures
~~~~~~~

From run rec-s4 on the layout that main-12 rebuilt byte for byte, beside release 1.2's from run main-9.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal of S4
     - Release 1.2
     - S4
   * - Core clock at SS
     - setup slack at least +20 ps
     - +38.0 ps
     - +48.4 ps (TT +149.0 ps, FF +195.3 ps)
   * - Hold at FF, TT and SS
     - slack at least +6 ps
     - +18.1, +32.9 and +54.3 ps
     - +13.9, +24.6 and +39.9 ps
   * - Scan shift at 100 MHz
     - slack at least 0
     - +552.2 ps setup at SS
     - +614.2 ps setup at SS; all 16 chains shift
   * - Die area
     - at most 43,155 um2
     - 55,566 um2
     - 43,155 um2
   * - Placed cells
     - at most 26,100
     - 28,703
     - 22,347
   * - Cell area
     - at most 4,050 um2
     - 4,732.3 um2
     - 3,732.1 um2
   * - Standard-cell power at the workload
     - at most 11.2 mW
     - 13.065 mW
     - 9.980 mW
   * - Clock network power, leakage with the memories
     - recorded
     - 2.852 mW, 2.753 mW
     - 2.341 mW, 2.205 mW
   * - Hold buffers
     - at most 2,400 (own target)
     - 1,568
     - 1,523
   * - SLVT share
     - at most 17.2% (own target)
     - 13.06%
     - 2.96%
   * - Longest scan chain
     - within 5% of the mean (own target)
     - 565 (30.6% over)
     - 377 (3.6% over)
   * - Latency and sustained lookups
     - 11 cycles, at least 892.9 Mpps
     - 11 cycles, 900 Mpps
     - 11 cycles, 900 Mpps
   * - Static IR drop
     - 3% per rail
     - 1.26%
     - 0.93% (6.5 mV), fed over the M9 pins
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 98.9%, 30 of 30, 20 of 20
     - 100%, 98.9%, 30 of 30, 20 of 20
   * - Power at the workload
     - estimate only
     - 73.0 mW, of which 60.0 mW in the memories
     - 58.5 mW, of which 48.5 mW in the 17 memories

Open and unchecked in S4
~~~~~~~~~~~~~~~~~~~~~~~~

- The layout timer reads S4's worst setup endpoint 32.4 ps worse than sign-off (+16.0 against +48.4 ps), so the
  recovery stage stops well before the reserve that sign-off would allow.
- The view correction moves a lumped output's arcs by fixed shares (70% late, 55% early) of the gap to the fully
  lumped delay. The shares were measured on four nets, not derived from the open timer. The ``hclk`` outputs keep
  an allowance of 3 ps, whose cause in the model writer is only partly traced.
- Lane 3's half 1 memory is clocked 99 ps before its drivers' mean at SS, at the setup reserve of its inputs in the
  layout timer.
- The AHB slave and command logic sit in the centre channel, not at the west end of the south band.
- DRC ran on 94 of the die's 468 windows, the memories have no layout and the kit has no antenna rules, as for 1.0
  to 1.2.

Release 1.2
-----------

Release 1.2 is release 1.1's function laid out again to give back cells and power. The RTL is 1.0's with the 1.1
patch, and the bench, sign-off constraints, pins, pin order, outline and macro places are those of release 1.1, so
the chip floorplan takes 1.2 in place of 1.1 without change. ``make layout-1.2`` lays it out from synthesis to GDS
in ``build/r12`` with the settings of ``flow/hazel_cls/settings_1.2.tcl`` over 1.0's. It is commit ``2ec30d4``.
``make signoff-1.2`` from a clean checkout of commit ``f9d994a`` (run main-9) and ``signoff run
signoff/hazel_cls_1.2.toml --release`` on the same build (run rel-1.2) both passed, with nothing pending. From the same
checkout, ``make signoff`` and ``make signoff-1.1`` still sign off releases 1.0 and 1.1 (runs main-10 and main-11),
and their routed DEFs are byte for byte those of runs main-6 and main-7. Commit ``2ec30d4`` changes only the
comparison of the timing views and the list of scaled view arcs, and its 1.2 views were written and checked from a
clean checkout of it.

What changed
~~~~~~~~~~~~

- The scan chains are stitched again after the clock trees are built, so that consecutive flops share a leaf or step
  to an earlier clock arrival. Each chain keeps its scan pins, its clock and its last flop, and its length is within
  one flop of 1.1's.
- Each memory's clock is set at the clock tree no later than the mean of the registers that drive its inputs, where
  the setup slack at its inputs allows, instead of up to 35 ps after them at FF. Memory-input hold buffers fell from
  1,021 to 45.
- Placement keeps no buffers of its own repair passes, frees the small masters that 1.1's routed layout already
  holds, and holds every flop at the drive that synthesis gave it.
- A recovery stage raises the threshold of every cell with setup slack over 30 ps in the layout timer, flops first.
- The timing views are written with each gate input timed on its own, and agree with the open timer within 2 ps on
  every arc but those of ``res_bitmap[34]``, which lie on the safe side within their allowance (Hazel-CLS integration
  guide, section Timing views).
- Function, ports, latency, lookups, tables, formats, registers and the minimum reset lengths are those of 1.1.

The levers, their causes and measured gains are recorded in the run record "Power and area recovery of release 1.2",
and the review findings P1 to P4 with the runs that cover them in the design review (section Review of the 1.2 plan).

Building each release
~~~~~~~~~~~~~~~~~~~~~

All three releases build from the same checkout. Release 1.2 is a layer of settings that its targets select, so the
targets of 1.0 and 1.1 build exactly as before.

.. code-block:: sh

   make signoff-1.2                    # release 1.2: layout, sign-off and own checks
   signoff run signoff/hazel_cls_1.2.toml --release --out build/signoff/release_1.2
   make views-1.2 VIEWS_RUN=rel-1.2    # release 1.2 views in build/r12/views, after 1.0's

The 1.2 layout repeats exactly at 4 threads, which ``R12_THREADS`` fixes whatever ``THREADS`` is. Releases 1.0 and
1.1 repeat exactly at 8 threads (``THREADS=8``, the default).

Figures
~~~~~~~

All figures are from run main-9 on commit ``f9d994a``, which rebuilt the layout of run rec-1.2 exactly, beside
release 1.1's from run main-7.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Release 1.1
     - Release 1.2
   * - Core clock at SS, 0.63 V, 100 C
     - setup slack at least +20 ps (goal of 1.2)
     - +76.9 ps
     - +38.0 ps (TT +156.8 ps, FF +194.9 ps)
   * - Hold at FF, TT and SS
     - slack at least +6 ps (goal of 1.2)
     - +12.1, +18.5 and +31.0 ps
     - +18.1, +32.9 and +54.3 ps
   * - Scan shift at 100 MHz
     - slack at least 0
     - +579.4 ps setup at SS
     - +552.2 ps setup at SS; all 16 chains shift
   * - Placed cells
     - at most 31,500 (goal of 1.2)
     - 35,038
     - 28,703
   * - Cell area
     - at most 4,830 um2 (goal of 1.2)
     - 5,083.0 um2
     - 4,732.3 um2
   * - Standard-cell power at the workload
     - at most 13.1 mW (goal of 1.2)
     - 13.757 mW
     - 13.065 mW
   * - Clock network power, leakage with the memories
     - recorded
     - 2.820 mW, 2.799 mW
     - 2.852 mW, 2.753 mW
   * - Hold buffers
     - at most 2,900 (own target)
     - 5,831
     - 1,568
   * - SLVT share
     - at most 17.2% (own target), 25% by the specification
     - 17.20%
     - 13.06%
   * - Latency and sustained lookups
     - 11 cycles, at least 892.9 Mpps
     - 11 cycles, 900 Mpps
     - 11 cycles, 900 Mpps
   * - Static IR drop
     - 3% per rail
     - 0.97% (6.8 mV)
     - 1.26% (8.8 mV), fed over the M9 pins
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 98.9%, 30 of 30, 20 of 20
     - 100%, 98.9%, 30 of 30, 20 of 20
   * - Power at the workload
     - estimate only
     - 73.6 mW, of which 59.8 mW in the memories
     - 73.0 mW, of which 60.0 mW in the memories

Every timing and power figure rests on the memories' typical-only Liberty with a 10% derate, so it is an estimate.

Open and unchecked in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- Standard-cell power is 13.065 mW against the goal of 13.1 mW. Trials that changed only the chain order moved it by
  up to 0.1 mW, so a later change to the flow can cross the goal.
- The bound on each memory's clock is applied at the clock tree. In the routed layout the memories of lanes 4 and 5
  read 13 to 14 ps after their drivers' mean at SS, and the level-1 memory 6 ps.
- The recovery stage only raises thresholds. The layout tool's own recovery, which also downsizes, took back every
  change it made on this block, so no cell is downsized.
- DRC ran on 116 of the die's 580 windows, the memories have no layout and the kit has no antenna rules, as for 1.0
  and 1.1.

Release 1.1
-----------

Release 1.1 puts two commands in flight across the crossing from the AHB fabric to the core, so that node and root-cut
writes issued back to back by polling BUSY commit in consecutive idle slots. It is made the way a block owner changes a
signed-off block: an RTL patch (``eco/rtl.patch``) applied by the build to a copy of release 1.0's RTL, and a scripted
functional ECO (``make eco-layout``) on release 1.0's routed layout that keeps its placement, pins, outline and clock
tree. It is commit ``dfbe916``. ``make signoff-1.1`` from a clean checkout of that commit (run main-7) and
``signoff run signoff/hazel_cls_1.1.toml --release`` on the same build (run rel-1.1) both passed, with nothing pending.
From the same checkout, ``make signoff`` still signs off release 1.0 (run main-8).

What changed
~~~~~~~~~~~~

- The fabric holds two payload entries, each with its own request, acknowledge and synchronizers. The core takes them
  in order and captures the next one as soon as its command register is free.
- BUSY is 1 while both entries are occupied or a read is pending. A CMD read returns the last accepted command word
  through an index that no reset moves.
- The fabric shows its reset state one ``hclk`` edge before its requests clear, and a read that the core completes
  after it has seen a fabric reset no longer toggles read-done. These fix errata E1 and E2 of release 1.0.
- Ports, pins, pin order, outline, latency, lookups, tables, formats and every other register are unchanged. The
  minimum reset lengths stay at 16 ``core_clk`` and 8 ``hclk`` edges.

The interface specification (Hazel-CLS interface, section Changes from release 1.0) gives the behaviour, and the review
table (Design review, section Review of the 1.1 change) the findings E1 to E5 with the runs that cover them. The ECO
itself is recorded in the run record "Functional ECO of release 1.1".

Errata of release 1.0
~~~~~~~~~~~~~~~~~~~~~

The review of the 1.1 change found two faults of release 1.0 in the command handshake across the clock crossing. Both
need a fabric reset while the core is running. The runs of release 1.3 found a third, E6, in the error log, which
releases 1.0, 1.1, 1.2 and S4 1.0 keep and releases 1.3, 1.4 and S4 1.1 fix. Each is shown failing on 1.0's RTL by a target that passes
only if it fails there with the bench's own message.

.. list-table::
   :header-rows: 1
   :widths: 8 52 28 12

   * - Erratum
     - Failing case
     - Shown by
     - Status
   * - E1
     - A read held over a fabric reset answers the next read. If the core captures a rule read just before it sees a
       fabric reset of the minimum length, it completes that read about 20 ns after the reset took effect, when the
       fabric may already have accepted a new read. The fabric then copies the old read's words as the new one's, and
       reads polled back to back stay one behind until the next reset.
     - ``make eco-sim-e1-1.0``: "read at the first edge after a fabric reset returned the words of the read held over
       it"
     - fixed in 1.1
   * - E2
     - A fabric reset can run the last command again. The fabric clears its request at the same ``hclk`` edge at which
       its reset state rises. If the request reaches the core two cycles before the reset state, the core captures the
       held command again before it sees the reset. A clear-error run again erases every error logged since, and a
       clear every table.
     - ``make eco-sim-e2-1.0``: "a completed clear-error ran again" (random-latency synchronizers)
     - fixed in 1.1
   * - E6
     - The error log takes a first-level error ahead of an older key's. When a key's first-level node and an older
       key's second-level node or leaf are read uncorrectable in the same cycle, the log holds the first-level access,
       because the first level is decoded one cycle nearer to its read than the others. The interface specification
       logs the oldest key's access first. Lookups and counts are not affected. Found in the 1.3 runs, and numbered
       after the review findings E3 to E5 of the 1.1 change.
     - ``make eco-sim-e6-1.0`` and ``make eco-sim-e6-1.1``: the ``ecc`` run at seed 23, "read 048 gave 00000303,
       expected 00019005"; ``make e6-test-1.1``: three same-cycle cases; ``make r14-seed-1.1``: sign-off's
       ``ecc`` run at seed 42, "read 048 gave 00000303, expected 00016805"; ``make s41-seed-s4``: at four slots,
       sign-off's ``ecc`` run at seed 12, "read 048 gave 00000403, expected 00016805"
     - open in 1.0 to 1.2 and S4 1.0, fixed in 1.3, 1.4 and S4 1.1

Building each release
~~~~~~~~~~~~~~~~~~~~~

Both releases build from the same checkout. Release 1.0's RTL stays in ``rtl/``, and 1.1's is written to
``build/eco/rtl``.

.. code-block:: sh

   make signoff                        # release 1.0: layout, sign-off and own checks
   make views VIEWS_RUN=rel-1.0        # release 1.0 views in build/views

   make signoff-1.1                    # release 1.1: 1.0's layout, the ECO, sign-off and own checks
   signoff run signoff/hazel_cls_1.1.toml --release --out build/signoff/release_1.1
   make views-1.1 VIEWS_RUN=rel-1.1    # release 1.1 views in build/eco/views, after 1.0's

``make views-1.1`` writes the same set of views as 1.0's from the ECO layout, with ``core_clk`` and ``hclk`` as clock
pins in the abstract, and compares its pin order with 1.0's, which must be identical. The layout and the ECO repeat
exactly at 8 threads (``THREADS=8``, the default).

Figures
~~~~~~~

All figures are from run main-7 on commit ``dfbe916``, which rebuilt the ECO layout of run eco-rec exactly.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
   * - Core clock at SS, 0.63 V, 100 C
     - 1.0 GHz, setup slack at least 0
     - +76.9 ps (TT +158.3 ps, FF +197.3 ps)
   * - Hold at SS, TT and FF
     - slack at least 0
     - +31.0, +18.5 and +12.1 ps
   * - Scan shift at 100 MHz
     - slack at least 0
     - +579.4 ps setup at SS; all 16 chains shift
   * - Latency, key to result
     - 11 cycles at most
     - 11 cycles for every result
   * - Sustained lookups, nine keys in ten cycles
     - at least 892.9 Mpps
     - 900 Mpps
   * - Table writes in the idle tenth (review finding R6)
     - back-to-back writes in consecutive idle slots
     - 343 of 343 node writes and 104 of 104 root-cut writes in the idle slot right after the previous command's;
       rule writes at one every 18.0 ns, the bus's rate (1.0's RTL on the simulator's run of the same bench: 134 of
       330 and 46 of 118, run errata-dfbe916)
   * - Outline and utilization
     - about 1.5:1 at 52%, die at most 55,567 um2
     - unchanged outline, 54.5% routed
   * - Cells
     - at most 42,000 synthesized
     - 21,539 synthesized, 35,038 placed
   * - Static IR drop
     - 3% per rail
     - 0.97% (6.8 mV), fed over the M9 pins
   * - SLVT share
     - at most 25% of cells
     - 17.20%
   * - Withdrawn 2048x39 shape
     - in no release or netlist
     - none in the release, the patched RTL, the netlists, the DEF files or the GDS
   * - ECO against 1.0's layout
     - ports, pins, outline, placement and clock tree kept
     - 1,153 cells added, 46 removed, 0 resized, 0 moved, 2,208 nets rerouted
   * - Power at the workload
     - estimate only
     - 73.6 mW at TT, of which 59.8 mW in the memories
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100% lines, 98.9% branches, 30 of 30 and 20 of 20 mutants caught

Every timing and power figure rests on the memories' typical-only Liberty with a 10% derate, so it is an estimate.

Open and unchecked in 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The two ``hclk`` scan chains hold 565 and 564 flops against 413 to 415 in the ``core_clk`` chains, because no chain
  crosses clocks and the scan pins are unchanged. A full shift takes 565 cycles instead of 418.
- The ``workload`` run models the master with two idle cycles between its STATUS read and its CMD write. With three,
  the bus itself limits the rate and 265 of 330 node writes make the next idle slot (simulator's run).
- E2 shows on 1.0's RTL only with the random-latency synchronizers, which add up to one cycle and up to 1.0 ns on every
  change. The signed-off bench runs at fixed clock phases and cannot reach the worst-case crossing.
- A pulse of one or two low edges on ``hresetn``, shorter than the minimum length, raises the fabric's reset state
  without resetting the slave. The core then drops its acknowledges against requests that were not cleared and can run
  a command again. Release 1.0 ignored such a pulse. No test covers it.
- The Liberty views are compared with a fresh timer (``make views-liberty``). After the clock-to-output arcs are
  derated, the comparison still fails at its 2 ps bound, on 65 of 4140 arcs of the 1.1 views (run rel-1.1). All but
  six lie on the safe side. The maximum delay of ``res_tag[10]`` reads 2.3 to 2.6 ps early at every corner, for a
  cause not found, and the integration guide tells you to add 3 ps to it.
- The frozen check does not judge the fill that the ECO removes, nor the start clock buffers that gain sinks. Both are
  listed in the ECO's reports.
- The caveats of 1.0 below hold for 1.1 too: DRC on 116 of 580 windows, memories without layout, no antenna rules, IR
  drop fed over all M9 pins.


Release 1.0
-----------

Release 1.0 is the Hazel-CLS classifier slice at RULE_SLOTS = 6, laid out flat on ASAP7 and signed off at 1.0 GHz and
11 cycles on the memory release without the 2048x39 macro. It is commit ``26d4711``. ``make signoff`` from a
clean checkout of that commit (run main-6) and ``signoff run signoff/hazel_cls.toml --release`` on the same build
(run rel-1.0) both passed, with nothing pending.

Contents
~~~~~~~~

The repository holds everything that builds the block: the RTL (``rtl/``), the reference model and testbenches
(``model/``, ``tb/``), the constraints of both modes and of the layout (``constraints/``), the memory release script
(``scripts/release_memories.tcl``), synthesis and the layout flow (``tools/``, ``flow/``), the sign-off configuration
with the specification's locked limits (``signoff/``), and the documents (``doc/``) and run records (``runs/``).

The chip team receives these views, built by ``make views VIEWS_RUN=rel-1.0`` into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``hazel_cls.gds``
     - routed layout with the kit's standard cells; the two memories are empty cells
   * - ``hazel_cls.lef``, ``pin_order.txt``
     - abstract with the pins as placed and the supply pins on M9, and the pin order
   * - ``hazel_cls_SS.lib``, ``hazel_cls_TT.lib``, ``hazel_cls_FF.lib``
     - timing views of function mode, one corner each
   * - ``hazel_cls.v``, ``hazel_cls.spef``
     - routed netlist and its parasitics
   * - ``func.sdc``, ``shift.sdc``
     - constraints of both modes that read in a plain timer
   * - ``release_memories.tcl``
     - the memory release script
   * - ``manifest.txt``
     - size and SHA-256 of every file, with the commit and run

The integration guide (Hazel-CLS integration guide) describes the pins, clocks, resets, budgets, scan, supply and the
views.

Building
~~~~~~~~

With the installed tools that ``tools/README.rst`` lists and the ASAP7 platform under ``$FLOW_HOME/platforms/asap7``:

.. code-block:: sh

   make signoff                      # memory release, synthesis, layout to GDS, sign-off and own checks
   signoff run signoff/hazel_cls.toml --release --out build/signoff/release
   make views VIEWS_RUN=rel-1.0      # hand-off views and their checks
   make views-slack                  # view timing against sign-off, within 2 ps

The layout repeats exactly at 8 threads (``THREADS=8``, the default). ``bash .ci/run`` runs the integration checks.

Figures
~~~~~~~

All figures are from run main-6 on commit ``26d4711``, which rebuilt the layout of run main-5 exactly.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - Core clock at SS, 0.63 V, 100 C
     - 1.0 GHz, setup slack at least 0
     - +75.6 ps (TT +157.3 ps, FF +197.1 ps)
   * - Hold at SS, TT and FF
     - slack at least 0
     - +31.0, +18.5 and +12.1 ps
   * - Scan shift at 100 MHz
     - slack at least 0
     - +579.4 ps setup at SS; all 16 chains shift
   * - Latency, key to result
     - 11 cycles at most
     - 11 cycles for every result
   * - Sustained lookups, nine keys in ten cycles
     - at least 892.9 Mpps
     - 900 Mpps, with 622 table writes in the idle tenth
   * - Outline and utilization
     - about 1.5:1 at 52%, die at most 55,567 um2
     - 284.256 x 195.480 um (55,566 um2), 52.5% at the floorplan, 54.1% routed
   * - Cells
     - at most 42,000 synthesized
     - 21,219 synthesized, 33,931 placed
   * - Layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, supply pins on M9
   * - Static IR drop
     - 3% per rail
     - 0.83% (5.8 mV), fed over the M9 pins
   * - SLVT share
     - at most 25% of cells
     - 17.74%
   * - Withdrawn 2048x39 shape
     - in no release or netlist
     - none in the release, the netlists, the DEF files or the GDS
   * - DRC and LVS
     - no class beyond a stock block's
     - 0 markers beyond stock, LVS clean
   * - Power at the workload
     - estimate only
     - 72.4 mW at TT, of which 59.7 mW in the memories
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100% lines, 98.7% branches, 30 of 30 and 20 of 20 mutants caught

Every timing and power figure rests on the memories' typical-only Liberty with a 10% derate, so it is an estimate.

Open and unchecked
~~~~~~~~~~~~~~~~~~

- Review finding R6 is only partly met. Back-to-back node writes issued by polling BUSY commit in the first or second
  idle slot after their acceptance, not in every consecutive one (29 of 199 in the very next idle slot in the workload
  run). A two-entry payload queue would be needed. No target of the specification requires it.
- DRC ran on the sign-off command's sample of 116 of the die's 580 windows.
- The memories have no layout in the kit. They are empty cells in the GDS and black boxes in DRC and LVS.
- The kit has no antenna rules, so antennas are not checked.
- The static IR drop is fed over all M9 pins of the block, because the chip's bump positions are not known, so the
  0.83% is the block's own share of the 3% limit.
- The Liberty views are written by the layout tool's timer. Their arcs were not compared with sign-off's timer, which
  read the same layout 31.7 ps more optimistically at SS in run main-4. They describe function mode only, without
  ``scan_en`` arcs or the bounds of the clock crossings.
- The ``scan_en`` budget (0.5 to 5.0 ns after a rising edge of the 10 ns test clocks) is a requirement on the chip. The
  block's scan shift run checks its own stimulus against it, and sign-off holds ``scan_en`` constant in each mode.
- The bench plants single-bit errors with one reading key per data bit. A fault that shows only with an error in a
  check bit and a key reading another data bit would not be caught. The same-cycle ordering step of the ``ecc`` run
  meets only correctable errors, so the ordering of uncorrectable accesses in one cycle is not exercised there.
- The withdrawn-shape check looks for the shape's name, not for a memory of that size under another name.
