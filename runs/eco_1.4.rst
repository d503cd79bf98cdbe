Functional ECO of release 1.4
=============================

Release 1.4 fixes erratum E6 in the 1.0 GHz grade. It is release 1.3's function, made as a functional ECO on release
1.2's routed layout, and it puts spare cells into its base layers. ``make layout-1.4`` starts from 1.2's
``build/r12/pnr/final.odb`` as main rebuilds it (routed DEF ``617b70a5``), and writes 1.4 into ``build/r14/pnr``. The
ECO stage is ``flow/hazel_cls/eco_1.4.tcl``. It shares the register index, start records, chain trace and repair round
of 1.1's ECO (``flow/hazel_cls/eco_lib.tcl``) and places the spares with ``flow/hazel_cls/spares.tcl``. It takes about
40 s at 4 threads, and the routed DEF repeats byte for byte (``dff2eb3b``).

The figures below are from these runs:

- r14-a: a trial configuration on the first full layout, every check but the bench, coverage, mutants, faults and the
  record.
- r14-1: ``make signoff-1.4`` at commit ``c767b70``.
- rec-1.4: the whole sign-off with ``--record``, on the same layout.
- r12-power and r12-slack: 1.2's power and slack checks alone, on 1.2's layout from the same build.

The clean-checkout runs of the release are in ``runs/release_1.4.rst``. Every timing and power figure rests on the
macros' typical-only Liberty with a 10% derate, so each is an estimate.

Power budget
------------

Release 1.2 stands at 13.065 mW of standard-cell power at the workload, 35 uW below the goal of 13.1 mW. The fix was
budgeted before the ECO from 1.2's own figures (run record of 1.2's power, section What changed). The measured
column splits the difference between the sign-off runs of 1.2 and 1.4 by instance, from the power check's instance
tables (``make compare-power-1.4``, ``scripts/compare_power.py``).

=================================== ====================================== ==============
Item                                Budget                                 rec-1.4
=================================== ====================================== ==============
Ten new flops                       8.4 uW (0.84 uW, 1.2's sequential      15.3 uW
                                    power over its 6,920 flops)
Reset gates and inverters           1.5 uW (11 cells at 1.2's 0.14 uW a    0.5 uW
                                    logic cell)
Hold buffers of the new paths       0.8 uW (about ten at 0.077 uW)         0.9 uW (6)
Spare cells, leakage                at most 1.0 uW (364 cells at 1.1's     0.04 uW
                                    mean of 2.6 nW)
Leaf clock buffers that gain sinks  not budgeted                           2.8 uW
Other start cells                   not budgeted                           0.6 uW
Total                               11.7 uW, 13.077 mW                     20.2 uW, 13.086 mW
=================================== ====================================== ==============

The measured figure meets the goal with 14 uW to spare, so no saving was taken. The budget missed two items:

- The new flops are clocked on every edge. 1.2's mean per flop includes the registers behind its 49 clock gates.
  Each new flop takes 1.53 uW, 1.44 of it internal.
- The leaf nets of ``clkbuf_leaf_40_core_clk`` and ``clkbuf_leaf_41_core_clk`` switch ten more clock pins.

The spares cost almost nothing: every one is RVT, every input is tied, and the flops have no clock.

What the ECO does
-----------------

The fix delays each first-level error event one cycle ahead of its register. The ECO inserts flops on the existing
nets and copies no cone:

1. Each new ``u_commit.l1_*_d`` flop takes the data net that drives 1.2's ``u_commit.l1_*_q`` register, found by the
   register's name. It has the same master (SDFHx1, RVT), sits on the same clock leaf and takes the same scan enable.
2. Each ``l1_*_q`` register then takes its ``l1_*_d`` through the flop's inverted output. For the eight address bits
   that is an inverter. For ``l1_corr_q`` and ``l1_unc_q``, which the RTL resets, it is a NOR2 with the core reset
   asserted high.
3. The reset is found by tracing from ``core_rst_n`` and ``u_core_reset.u_pin_sync.sync_stage2`` to the gate that
   joins them (``_12486_``), and then through buffers and inverters to the net that gates ``l1_corr_q`` in 1.2
   (``_15758_``, of the reset's own polarity). One new inverter gives its asserted-high copy.
4. Every start cell is locked, and the new cells are legalized into free sites beside the error registers.
5. The spare groups are then placed into the free sites that are left.
6. One repair round on the touched nets follows, with every untouched start net held. Fill goes back wherever no new
   cell covers it, and the touched nets are routed again.

============================== =================== ======================== ========================== =========
New flop                       Data net (from 1.2) Clock leaf               Feeds                      Chain
============================== =================== ======================== ========================== =========
``u_commit.l1_corr_d``         ``_24290_``         ``clknet_leaf_40``       ``l1_corr_q`` via NOR2     5
``u_commit.l1_unc_d``          ``_24298_``         ``clknet_leaf_40``       ``l1_unc_q`` via NOR2      5
``u_commit.l1_addr_d[0]``      ``_16576_``         ``clknet_leaf_41``       ``l1_addr_q[0]`` via INV   4
``u_commit.l1_addr_d[1]``      ``_16577_``         ``clknet_leaf_41``       ``l1_addr_q[1]`` via INV   4
``u_commit.l1_addr_d[2]``      ``_16578_``         ``clknet_leaf_41``       ``l1_addr_q[2]`` via INV   6
``u_commit.l1_addr_d[3]``      ``_16579_``         ``clknet_leaf_41``       ``l1_addr_q[3]`` via INV   6
``u_commit.l1_addr_d[4]``      ``_16580_``         ``clknet_leaf_41``       ``l1_addr_q[4]`` via INV   3
``u_commit.l1_addr_d[5]``      ``_16581_``         ``clknet_leaf_41``       ``l1_addr_q[5]`` via INV   3
``u_commit.l1_addr_d[6]``      ``_16582_``         ``clknet_leaf_41``       ``l1_addr_q[6]`` via INV   2
``u_commit.l1_addr_d[7]``      ``_16583_``         ``clknet_leaf_41``       ``l1_addr_q[7]`` via INV   2
============================== =================== ======================== ========================== =========

**Scan.** The new flops join the core chains, at most two to a chain. Each goes ahead of the flop nearest its start
register among the chains that still have room: 0.0 um away for four of them, and up to 20.0 um for the last two. The
scan pins are unchanged. Chains 2 to 6 grew by two flops, to 413 to 416 against 1.2's 413 to 414, and the project's
chain comparison (tolerance 4) passes. The first attempt spread the flops one to a chain over ten chains, with scan
wires up to 64 um long; it was dropped before any sign-off.

**Clock.** No clock cell was added. Both leaf buffers that gain sinks drive the commit unit's error registers:
``clkbuf_leaf_40_core_clk`` takes two flops and ``clkbuf_leaf_41_core_clk`` eight
(``build/r14/pnr/reports/eco_clock_sinks.txt``).

What changed
------------

From rec-1.4's frozen check against 1.2's routed DEF, keeping ports, pins, pin order, outline, placement and clock
trees:

========================== =========
Figure                     rec-1.4
========================== =========
Cells added                365
Cells removed              0
Cells resized              0
Cells moved                0
Nets rerouted              124
========================== =========

The ECO's own list (``build/r14/pnr/reports/eco_cells.txt``) holds 391 cells:

- 10 flops of the fix;
- 11 gates of the fix (8 inverters, 2 NOR2 and the reset inverter);
- 6 hold buffers (one HB3, one HB2, four HB1);
- 364 spare cells, of which 26 are tie-low and 26 tie-high cells.

The check's 365 equals this list less the 26 tie-high cells, whose outputs are left open. No start cell was removed
or replaced, so the exceptions name only what the check reports under ``clock_tree``: the ten new registers, and the
78 spare flops, which the check counts as added clock sinks although their clock pins are tied low. Of 88,763 start
fill cells, 429 lay under new cells and were taken out, and new fill took the gaps that they left.

The first full layout (run r14-a) had only the new registers as exceptions. Its frozen check failed, with "clock_tree:
78 changes: spare_00_flop0 (added) ...", and the spare flops were added to the list.

Timing
------

Setup and hold of every mode and corner, from r12-slack (1.2) and rec-1.4 (1.4):

====== ===================== ===================== ===================== =====================
Corner Function setup        Function hold         Shift setup           Shift hold
====== ===================== ===================== ===================== =====================
SS     +38.0 / +38.0 ps      +54.3 / +53.6 ps      +552.2 / +552.2 ps    +54.3 / +53.6 ps
TT     +156.8 / +155.2 ps    +32.9 / +30.7 ps      +705.9 / +705.9 ps    +32.9 / +30.7 ps
FF     +194.9 / +194.6 ps    +18.1 / +15.2 ps      +794.1 / +794.1 ps    +18.1 / +15.2 ps
====== ===================== ===================== ===================== =====================

**Setup.** The worst path at SS is 1.2's own and is unchanged. At TT the worst path is also 1.2's,
``u_commit.rd_stat[2]`` into ``u_ahb_slave.readback_status[2]``, and it is 1.6 ps slower. Both reserves of 1.2
hold: setup at least +20 ps and hold at least +6 ps.

**Hold.** The worst hold path at FF is new. It is the scan path from ``u_commit.l1_cmd_addr[5]`` into the SI pin of
``u_commit.l1_addr_d[2]``, with the capturing leaf ``clkbuf_leaf_41_core_clk`` 3 ps later than the launching one, at
+15.2 ps. Sign-off times that pin in function mode too. The layout timer read +32 ps setup and +16 ps hold at the
end of the round, against its margins of 30 and 10 ps.

Spare cells
-----------

``scripts/spare_mix.py`` (``make spare-mix``) writes one group's mix into ``r14/spare_group.txt``. It counts the cells
of 1.1's ECO and of the E6 fix by function:

- 1.1's cones, from ``build/eco/pnr/eco_cones.tcl``;
- 1.1's control registers;
- 1.1's entry and readback selects, from its routed netlist: 307 AO22 and 9 inverters;
- the E6 fix: 10 flops, 2 NOR2 and 8 inverters.

No function counts for more than twelve cells from one change, since the spares serve fixes of about a dozen gates.
The 288 payload flops of 1.1's second entry are a copy of a bus and are left out. The counts are then shared out over
a group of twelve by largest remainder, with at least one cell of each function.

============ ========== =========== ========== ======== ========= ========= ==================
Function     1.1 cones  1.1 control 1.1        E6 fix   Counted   Share of  In a group
                        registers   selects                       twelve
============ ========== =========== ========== ======== ========= ========= ==================
Flop         0          11          0          10       21        2.65      3 SDFHx1
NAND2        24         0           0          0        12        1.52      1 NAND2x1
NOR2         33         0           0          2        14        1.77      2 NOR2x1
AND-OR-inv.  29         0           0          0        12        1.52      1 AOI22x1
Mux (AO22)   5          0           307        0        12        1.52      1 AO22x1
Inverter     57         0           9          8        20        2.53      3 INVx1
Buffer       4          0           0          0        4         0.51      1 BUFx2
============ ========== =========== ========== ======== ========= ========= ==================

All spares are RVT, the kit's lowest-leakage threshold. The kit has no two-input multiplexer, so AO22x1 stands in for
it. Each group also has one tie-low cell, which drives all 30 spare inputs, and one tie-high cell, left open as the
logic 1 that a fix may need. A group is 14 cells and 1.925 um2.

``place_spares`` (``flow/hazel_cls/spares.tcl``) puts one group in each window of a regular grid, by querying the
free sites of the rows. A free site has no cell, halo or blockage over it.

- **South band** (below the second-level banks' halo, up to 60.7 um): a 31.10 x 29.25 um pitch, 9 x 2 windows,
  18 groups.
- **Rest of the core:** a 69.98 x 64.17 um pitch, 4 x 2 windows, 8 groups.

The south band holds the command, commit, error and result logic, which both fixes so far touched. In all that is 26
groups, 364 cells and 50.0 um2, 1.06% of 1.2's cell area. Every spare is named ``spare_NN_<function><n>`` and set
locked and untouchable. The spare flops have their clock, data, scan input and scan enable on the tie-low net, so
they are on no clock tree and draw no clock power. The chain trace of the own checks accepts them off the chains only
with every input on a tie cell (``make scan-spares-bad`` shows a spare flop on a clock leaf failing).

Trial metal-only change
-----------------------

``make metal-trial`` (``flow/hazel_cls/metal_trial.tcl``) opens 1.4's routed database in ``build/r14/metal_trial``,
which is not a release. Its change is to read RBSTAT bit 0 inverted on ``hrdata[0]``. The output of
``u_ahb_slave.readback_status[0]`` (net ``_00577_``) fed pin C2 of the readback select ``_24421_``. That pin now takes
the output of ``spare_13_inv0``, 13.9 um away, and the scan path is untouched.

The change is made in metal alone:

- no cell is added, removed, moved, resized or turned, which the script checks over all 125,814 cells;
- the fill is untouched;
- three nets are routed again (``_00577_``, ``spare_13_low`` and ``metal_trial_rbstat0_n``), with no violation.

``make metal-trial-frozen`` runs the trial configuration ``r14/metal_trial.toml`` with ``--only frozen`` and an out
folder of its own. It keeps ``base_layers``, ports, pins, pin order and outline against the DEF of the layout that
the trial started from, and it passed 5 of 5 items, with 0 cells added, removed, resized or moved and 3 nets
rerouted. ``make metal-trial-frozen-bad`` moves ``spare_00_inv1`` by one site, and ``base_layers`` fails on that cell.

The E6 seed and the bench
-------------------------

``r14/design.json`` names 1.3's RTL as the build makes it from the locked patches (``build/r13/rtl``), 1.1's locked
bench at ``core_clk`` 1.0 ns, and 1.1's eleven runs plus a twelfth, ``+test=ecc +seed=42``. The seed was searched with
sign-off's own bench check, twelve ``ecc`` seeds per trial. Seeds 1 to 41 passed on 1.1's RTL, and seed 42 failed.

``make r14-seed-1.1`` runs the trial configuration ``r14/seed/hazel_cls_1.4_seed.toml``. Its design file equals
``r14/design.json`` but for 1.1's RTL folder, which the target also checks. There the bench check fails on that run
alone, and sign-off's log reads::

    MISMATCH at 18748.370 ns: read 048 gave 00000303, expected 00016805 under mask ffffffff
    10605 checks, 1 mismatches, 2654 results
    BENCH FAIL

A probe in a scratch copy of sign-off's simulation build, not committed, showed the cause. A key whose second-level
word is uncorrectable and, three keys later, a key whose first-level word is uncorrectable were accessed in the same
cycle. On 1.1's RTL the first-level event registered one cycle before the second-level one, so the log took the
younger key's error. That is E6. The same run passes on 1.3's RTL.

``make r14-seed-1.1-bad`` shows the seed verdict failing on 1.3's bench report, and the design comparison failing on
a design file with another seed.

The twelve runs took 15.5 s together in rec-1.4's bench check (15.1 s in r14-1), against the bench's 40 s. The
failing trial on 1.1's RTL took 16.3 s.

Both E6 faults of the 1.4 sign-off take the fix out of the RTL that the design file names, and both were caught in
r14-1 and rec-1.4:

- ``e6_fix_removed`` fails the bench on the twelfth run with the mismatch above.
- ``e6_fix_removed_order`` runs ``make e6-test-1.4-rtl``, the error-order test at 1.0 GHz, which fails five cases:
  the three same-cycle cases and the clear-error and counter-read cases that the fix moved.

``make e6-test-1.4`` passes all 28 cases on 1.3's RTL and on the ECO's routed netlist at 1.0 GHz in the project's
simulator. ``make e6-test-1.4-netlist-bad`` runs the test on 1.2's routed netlist, which fails exactly the three
same-cycle cases.

Picture
-------

.. image:: layout_1.4.png

1.4's routed layout (``make runs-pictures-1.4``), with the 26 spare groups circled in white and the fix's 21 cells
boxed in red. The fix lies beside the commit unit's error registers, in the middle of the south band.

Not checked
-----------

- A metal-only fix that uses a spare flop must hang it on the nearest leaf of its clock. The trial used only an
  inverter, so no such change was routed or timed.
- The spare cells' inputs share one tie-low cell per group. A fix that takes several spares of one group must move
  their inputs off that net one by one, after releasing the untouchable mark on the cells and the net, since the
  database refuses to reconnect an untouchable cell.
- The power budget's per-flop figure was 1.2's mean, which includes gated flops. The budget should have taken the
  free-running flops' figure.
