Functional ECO of derivative S4 1.1
===================================

Derivative S4 1.1 fixes erratum E6 at four rule slots. It is release 1.3's function at ``RULE_SLOTS = 4``, made as a
functional ECO on S4 1.0's routed layout with release 1.4's scripts, and it puts spare cells into its base layers.
``make layout-s4-1.1`` starts from S4 1.0's ``build/s4/pnr/final.odb`` as main rebuilds it (routed DEF ``cf0a7ecb``),
and writes S4 1.1 into ``build/s41/pnr``. The ECO stage is ``flow/hazel_cls/eco_1.4.tcl``, run with S4's settings
layers and ``settings_s41.tcl`` at 4 threads, and its routed DEF is ``356ab09a``.

The figures below are from these runs:

- s41-1: ``make signoff-s4-1.1`` on the content of commit ``4bd336c``.
- rec-s4-1.1: the whole sign-off with ``--record``, on the same layout.
- s41-trial: ``make metal-trial-s4-1.1-checks`` on the same build.
- s4-power and s4-slack: S4 1.0's power and slack checks alone, on S4 1.0's layout from the same build.

The clean-checkout runs of the release are in ``runs/release_s4_1.1.rst``. Every timing and power figure rests on
the macros' typical-only Liberty with a 10% derate, so each is an estimate.

Power budget
------------

S4 1.0 stands at 9.980 mW of standard-cell power at the workload, against the goal of 11.2 mW. The fix was budgeted
from release 1.4's measured split (Hazel-CLS plan, section Derivative S4 1.1). The measured column splits the
difference between the power checks of s4-power and s41-1 by instance (``make compare-power-s4-1.1``).

=================================== ====================================== ==============
Item                                Budget                                 s41-1
=================================== ====================================== ==============
Ten new flops                       15.3 uW (1.53 uW a free-running flop)  15.2 uW
Reset gate and inverters            0.5 uW                                 0.5 uW
Hold buffers of the new paths       1.5 uW (about ten)                     0.6 uW (8)
Leaf clock buffers that gain sinks  2.8 uW                                 2.9 uW
Other start cells                   0.6 uW                                 0.5 uW
Spare cells, leakage                0.05 uW                                0.03 uW
Total                               20.8 uW, about 10.001 mW               19.8 uW, 10.000 mW
=================================== ====================================== ==============

The budget held to within 1 uW, and S4 1.1 meets the goal with 1.2 mW to spare.

What the ECO does
-----------------

The script is the one that made release 1.4. It finds every object by query, so S4's registers, reset tree, clock
leaves and 13 core chains are found the same way as 1.2's:

1. Each new ``u_commit.l1_*_d`` flop takes the data net that drives S4 1.0's ``u_commit.l1_*_q``, with the same
   master, clock leaf and scan enable.
2. Each ``l1_*_q`` then takes its ``l1_*_d`` through an inverter, or through a NOR2 with the core reset asserted high
   for ``l1_corr_q`` and ``l1_unc_q``.
3. The reset root is the gate that takes only ``core_rst_n`` and the synchronizer's output, each through any chain of
   buffers and inverters (``_08351_``). In S4 the pin reaches that gate through an input buffer and a hold buffer,
   and synthesis merged the same join into an OA21 with a third input. The script first took that OA21 as the root
   and stopped, with "u_commit.l1_corr_q has 0 core reset nets in its data cone", so the root search now follows
   buffer chains of any length and passes by a gate with inputs of its own. 1.4 rebuilds its DEF ``dff2eb3b``.
4. Every start cell is locked, the new cells are legalized beside the error registers, the spares are placed, and
   one repair round on the touched nets follows, with fill restored and the touched nets routed again.

================ ================== =========================== ======================== =====
New flop         Data net (from S4) Clock leaf                  Feeds                    Chain
================ ================== =========================== ======================== =====
``l1_corr_d``    ``_19828_``        ``clknet_leaf_34_core_clk`` ``l1_corr_q`` via NOR2   3
``l1_unc_d``     ``_19833_``        ``clknet_leaf_35_core_clk`` ``l1_unc_q`` via NOR2    4
``l1_addr_d[0]`` ``_14337_``        ``clknet_leaf_22_core_clk`` ``l1_addr_q[0]`` via INV 5
``l1_addr_d[1]`` ``_14338_``        ``clknet_leaf_24_core_clk`` ``l1_addr_q[1]`` via INV 3
``l1_addr_d[2]`` ``_14339_``        ``clknet_leaf_26_core_clk`` ``l1_addr_q[2]`` via INV 2
``l1_addr_d[3]`` ``_14340_``        ``clknet_leaf_29_core_clk`` ``l1_addr_q[3]`` via INV 2
``l1_addr_d[4]`` ``net17534``       ``clknet_leaf_39_core_clk`` ``l1_addr_q[4]`` via INV 1
``l1_addr_d[5]`` ``_14342_``        ``clknet_leaf_24_core_clk`` ``l1_addr_q[5]`` via INV 1
``l1_addr_d[6]`` ``_14343_``        ``clknet_leaf_39_core_clk`` ``l1_addr_q[6]`` via INV 4
``l1_addr_d[7]`` ``_14344_``        ``clknet_leaf_33_core_clk`` ``l1_addr_q[7]`` via INV 5
================ ================== =========================== ======================== =====

**Scan.** Chains 1 to 5 took two flops each, each ahead of the flop nearest its start register (0.0 to 4.1 um away).
They hold 363 flops against S4 1.0's 361, the longest chain is 15 at 377 flops (3.46% over the mean of 364.4), and
the chain comparison with S4 1.0 (tolerance 4) passes.

**Clock.** No clock cell was added. S4 places the ten error registers over eight leaves, and each new flop hangs on
the leaf of the register that it feeds: ``clkbuf_leaf_22``, ``24``, ``26``, ``29``, ``33``, ``34``, ``35`` and
``39_core_clk`` (``build/s41/pnr/reports/eco_clock_sinks.txt``). The sign-off configuration's frozen reason names
them.

What changed
------------

From s41-1's frozen check against S4 1.0's routed DEF, keeping ports, pins, pin order, outline, placement and clock
trees (7 of 7 items):

========================== =========
Figure                     s41-1
========================== =========
Cells added                315
Cells removed              0
Cells resized              0
Cells moved                0
Nets rerouted              148
========================== =========

The ECO's own list holds 337 cells: 10 flops, 11 gates (8 inverters, 2 NOR2 and the reset inverter), 8 hold buffers
and 308 spare cells. The check's 315 is that list less the 22 tie-high cells, whose outputs are open. The exceptions
are the ten new registers and the 66 spare flops, which the check counts as added clock sinks.

========================================== ===================== =====================
Figure                                     S4 1.0 (rec-s4)       S4 1.1 (s41-1)
========================================== ===================== =====================
Placed cells (goal at most 26,100)         22,347                22,684, 308 spares
Cell area (goal at most 4,050 um2)         3,732.1 um2           3,779.1 um2
Standard-cell power (goal at most 11.2 mW) 9.980 mW              10.000 mW
Hold buffers (own target at most 2,400)    1,523                 1,531
SLVT share (own target at most 17.2%)      2.96%                 2.92%
Static IR drop (3% a rail)                 0.93%                 0.93%
Bench time of the design file's runs       11 runs               12 runs, 12.1 s
========================================== ===================== =====================

Timing
------

Setup and hold of every mode and corner, from s4-slack (S4 1.0) and s41-1 (S4 1.1):

====== ===================== ===================== ===================== =====================
Corner Function setup        Function hold         Shift setup           Shift hold
====== ===================== ===================== ===================== =====================
SS     +48.4 / +48.3 ps      +39.9 / +39.9 ps      +614.2 / +614.2 ps    +39.9 / +39.9 ps
TT     +149.0 / +148.4 ps    +24.6 / +24.6 ps      +737.8 / +737.5 ps    +24.6 / +24.6 ps
FF     +195.3 / +195.2 ps    +13.9 / +13.9 ps      +805.6 / +805.2 ps    +13.9 / +13.9 ps
====== ===================== ===================== ===================== =====================

The worst paths of every mode and corner are S4 1.0's own, and none moved by more than 0.6 ps. Both reserves hold:
setup at least +20 ps and hold at least +6 ps.

Spare cells
-----------

The group is release 1.4's (``r14/spare_group.txt``): three SDFHx1 flops, a NAND2, two NOR2, an AOI22, an AO22,
three inverters and a buffer, all RVT, with a tie-low and a tie-high cell, 14 cells and 1.925 um2.

S4's command, commit and error logic lies in the centre channel above the first-level macro, and its south band
holds only the port registers. ``settings_s41.tcl`` names ``u_commit`` and ``u_ahb_slave``, and the spare script
takes the placed extent of their 2,163 cells as the dense region: 28.6 to 168.3 um in x and 40.2 to 164.7 um in y.
The AHB slave's port registers at the west edge widen it to the left.

- **Dense region:** a 27.94 x 31.12 um pitch, 5 x 4 windows, 20 groups.
- **Rest of the core:** a 61.45 x 81.94 um pitch, 2 of the 4 x 2 windows lie outside the dense region, 2 groups.

In all that is 22 groups, 308 cells and 42.3 um2, 1.13% of S4 1.0's cell area. The nearest group (``spare_01``) is
9.4 um from the centre of the ten error registers (``build/s41/pnr/reports/spares.txt`` and ``eco_summary.txt``).
Release 1.4 keeps its south band, and ``make layout-1.4`` on the same main gives its DEF ``dff2eb3b``.

Trial metal-only change with a spare flop
-----------------------------------------

``make metal-trial-s4-1.1`` runs ``flow/hazel_cls/metal_trial.tcl`` with ``METAL_TRIAL_KIND=flop`` on S4 1.1's
routed database, in ``build/s41/metal_trial``. It is not a release. The change registers RBSTAT bit 0 once more
before the fabric reads it:

- ``spare_01_flop1``, 19.5 um from ``u_ahb_slave.readback_status[0]``, takes that register's output (net
  ``_00577_``) on its D pin;
- its clock pin joins ``clknet_leaf_7_hclk``, the free-running ``hclk`` leaf whose buffer is nearest (2.1 um). The
  status register itself sits behind the readback clock gate, and leaves behind a gate are passed by;
- its scan input and enable are stitched ahead of ``u_ahb_slave.write_pointer``, the nearest flop of an ``hclk``
  chain (1.0 um away, chain 13);
- its output drives ``spare_01_inv0`` of the same group, whose output takes pin C2 of the read select ``_20280_``,
  so ``hrdata[0]`` reads the status bit one ``hclk`` cycle late.

No cell is added, removed, moved, resized or turned, which the script checks over all 97,873 cells, and seven nets
are routed again with no violation. The checks (``make metal-trial-s4-1.1-checks``):

- **Frozen:** ``s41/metal_trial.toml`` with ``--only frozen`` keeps ``base_layers``, ports, pins, pin order and
  outline against the trial's start, and passed 5 of 5 items, 0 cells changed and 7 nets rerouted.
- **Timing:** sign-off's slack and electrical checks on the trial, with S4 1.1's configuration and ``-D layout``,
  passed 36 of 36 and 13 of 13 items. ``scripts/timed_paths.py`` reads sign-off's own path tables and finds paths
  to the flop's D and SI pins and from the flop in both modes at every corner. The worst is a hold of +22.9 ps at FF
  from the flop into the next chain flop, and +34.0 ps into its D pin. An unused spare flop times no path and fails
  the same check (``metal-trial-s4-1.1-timing-bad``).
- **Scan:** the chain trace finds ``spare_01_flop1`` on chain 13, which grows to 377 flops, with the 65 other spare
  flops off the chains and every input tied. All 16 chains shift their patterns, and the longest chain is 3.45% over
  the mean.

The E6 seed and the bench
-------------------------

``s41/design.json`` names ``build/s41/rtl``, S4's bench at 1.0 ns, S4's eleven runs and a twelfth,
``+test=ecc +seed=12``. The seed was searched with the simulation build that sign-off's bench check makes, on the
``ecc`` run alone: of seeds 1 to 400, 18 fail on S4 1.0's RTL (the first is 12) and none on S4 1.1's. Each failure
is the same read of the log in the test's dense-error step, where the log holds a first-level node ahead of an older
key's second-level node or leaf.

``make s41-seed-s4`` runs sign-off's bench check on S4 1.0's RTL with a design file that differs only in the RTL
folder. The seed-12 run alone fails, with "read 048 gave 00000403, expected 00016805": the log holds first-level
node 004, where the specification logs second-level node 168 of an older key. The same run passes on S4 1.1's RTL,
and the two RTLs differ only in the fix. ``make s41-seed-s4-bad`` shows the verdict failing on S4 1.1's report and
the comparison failing on a design file with another seed. The twelve runs took 12.1 s together in s41-1, against
the bench's 40 s.

Both E6 faults take the fix out of ``build/s41/rtl`` and were caught in s41-1:

- ``e6_fix_removed`` fails the bench on the seed-12 run with the mismatch above;
- ``e6_fix_removed_order`` runs ``make e6-test-s4-1.1-rtl``, which fails five cases ("error order test failed: 5
  cases"). The target reads the files that ``s41/design.json`` names and has no build step, so it runs on the copy
  that the fault has patched.

``make s41-fault-files`` shows that both patches edit ``build/s41/rtl/cls_commit.sv``, a file of the design file,
and fails on 1.4's patch, which edits ``build/r13/rtl``. ``make e6-test-s4-1.1`` passes all 28 cases on S4 1.1's RTL
and routed netlist, and ``make e6-test-s4-1.1-netlist-bad`` shows S4 1.0's routed netlist failing exactly the three
same-cycle cases.

Picture
-------

.. image:: layout_s4_1.1.png

S4 1.1's routed layout (``make runs-pictures-s4-1.1``), with the 22 spare groups circled in white and the fix's 21
cells boxed in red. The fix lies left of the centre channel, where S4 placed the commit unit's error registers.

Not checked
-----------

- The seed meets E6 only in sign-off's simulator. The project's own simulator passes seed 12 on S4 1.0's RTL, and a
  change of the bench's draw or of the simulator version can move it, which ``make s41-seed-s4`` would show.
- The ``ecc`` test's same-cycle step never meets E6 at four slots, because its paths carry only single-bit errors.
  E6 is met through the random dense-error step alone. The error-order test stays the deterministic check.
- The trial's timing and scan checks ran on one spare flop of one group. The other 65 spare flops have not been
  used in a routed change.
- DRC ran on the sign-off command's sample of windows, the memories have no layout, the kit has no antenna rules,
  and the memories have typical-only Liberty, as for S4 1.0.
