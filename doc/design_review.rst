Design review
=============

The plan was held against the requirements by reviewers who had no part in writing it. Each finding below was worked as a
concrete case, and the plan was changed as its fix says. A finding stays open until the test or run named with it passes.
The test names are runs of the testbench (``+test=NAME``) or flow runs recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A halfword write to STAGE3 followed at once by a word write to CMD. With a one-cycle ERROR the command's address
       phase is taken in the error cycle and the command runs with the old STAGE3.
     - high
     - OKAY with zero wait states, ERROR always in the two-cycle form from registers, and an errored transfer has no
       effect.
     - ``ahb`` run, with the bench's protocol assertions
   * - R2
     - CMD write followed at once by a STATUS read returns BUSY 0, and a STAGE0 write at once after a CMD write changes
       the pending command.
     - high
     - The command copies the staging words into a held payload, and BUSY is set from the data phase of the command
       write.
     - ``ahb`` run (CMD then STATUS, CMD then STAGE0, CMD then CMD)
   * - R3
     - A fabric reset during a clear lets a stale acknowledge complete the next command, which never reached the core.
     - high
     - Toggle request and acknowledge with a payload that is never reset. The core realigns its acknowledge when it sees
       the fabric in reset (see C4 for the replay that the plan's version allowed).
     - ``resets`` run
   * - R4
     - With two-flop reset synchronizers an AHB transfer or a key in the first cycle after its reset ends is dropped.
     - high
     - Both resets are deasserted synchronously and timed as inputs, so release acts at the first edge. The windows
       around a core reset are stated in the interface specification.
     - ``resets`` run (key and AHB command in the first cycle after each reset)
   * - R5
     - A read slot after a lookup of another leaf returns the previous leaf's words from gated lane registers, and the
       readback has no qualified path to the fabric clock.
     - medium
     - Registers on the slot's path load on a lookup or a read slot. The core holds a readback register and toggles
       read-done through a synchronizer, and the fabric copies on that toggle.
     - ``readback`` run, and the sign-off crossing check
   * - R6
     - One rule write costs 45 to 55 ns with a four-phase handshake, so the idle tenth is mostly unused.
     - medium
     - Toggle handshake with acknowledge on capture, and staging separate from the payload. Rule writes then run at the
       rate at which the bus delivers their nine transfers. In release 1.0, node writes issued back to back by polling
       BUSY are bound by the request and acknowledge round trip (about 6 ``hclk`` cycles) and commit in every first or
       second idle slot under nine keys in ten cycles, not in every consecutive one. Release 1.1 adds a second payload
       entry, and the core captures the next entry as soon as its command register is free. The round trip of a
       second-level node write then takes about 16 to 21 ns against 25 ns of room, so two entries are enough for a
       master that polls BUSY.
     - Release 1.0, ``workload`` run: 622 of 1,519 idle slots carried a command, every command committed in the first
       or second idle slot after its acceptance (70 and 129 of 199), and 29 of 199 followed the previous command in the
       very next idle slot (runs main-2 and main-5, with the same bench lines). Release 1.1, ``workload`` run of the 1.1
       bench, which polls BUSY with two idle cycles between the STATUS read and the CMD write: 343 of 343 node writes
       and 104 of 104 root-cut writes committed in the idle slot right after the previous command's, and 180 of 180
       rule writes at one every 18.0 ns, the rate at which the bus delivers their nine transfers (sign-off's run in
       main-7). The simulator's run of the same bench draws another sequence and gives 330 of 330 and 118 of 118, and on
       1.0's RTL 134 of 330 and 46 of 118 (``make eco-sim-r6-1.0``, run errata-dfbe916). Met in release 1.1.
   * - R7
     - The sizing rule (synthesized cells nearest 50,000) can pick a RULE_SLOTS that the floorplan cannot hold.
     - high
     - The floorplan is derived from RULE_SLOTS, the macro sizes and the outline by script, and is derived again for the
       chosen value.
     - First synthesis counts and the trial placements (run record "Sizing and trial placement"), and the
       signed-off layout at six slots (run main-5)
   * - R8
     - First-level correction followed by cut extraction in one cycle sums to about 1.0 ns at SS, and the leaf address
       pins at the far end of the leaf macros lengthen rank 7.
     - medium
     - Correction moves into rank 3, leaving rank 4 to the extraction. Leaf macros are flipped so their address pins face
       south.
     - Placed timing report of the trial run, worst paths of ranks 3, 4 and 7, and sign-off's slack into every rank
       (run main-5: +166.9, +180.3 and +91.5 ps)
   * - C1
     - Request and acknowledge at 1. A rule write is captured and acknowledged, a node write waits in the payload, and
       ``core_rst_n`` pulses. The rule is lost with the core's command register, and the node write alone runs, so the
       node points at a leaf with old rules.
     - high
     - When the fabric sees the core in reset it sets its request to 0 and sets the sticky CMD_LOST status, and command
       writes get ERROR until software clears it. Every command held by either side at the reset is dropped, and
       software reissues them.
     - ``resets`` run; the sign-off fault ``request_kept_over_core_reset`` shows that it fails without the fix
   * - C2
     - A reset asserted at any time meets no setup or hold time at the flops, so one leaf macro's write enable can clear
       while the other's survives, leaving a rule with halves of two rules and valid check bits.
     - high
     - Each internal reset is the pin ORed with its own two-flop synchronized copy, so assertion acts at a clock edge two
       cycles later and release stays immediate. The minimum reset lengths include the two cycles.
     - ``resets`` run (reset asserted in each cycle of a rule write, halves read back as one rule)
   * - C3
     - A second read can be accepted before the fabric has copied the first one's result, so it reads the second word as
       the first, and two toggles within one ``hclk`` period can cancel.
     - medium
     - BUSY stays 1 after a read command until the fabric has copied its result. A read pending at a core reset is
       dropped and CMD_LOST is set.
     - ``readback`` run (reads issued back to back by polling BUSY); the sign-off fault ``busy_before_readback``
       shows that it fails without the fix
   * - C4
     - Request and acknowledge at 1 after a clear-error. An uncorrectable error is logged, then ``hresetn`` alone
       pulses. The request resets to 0, the core sees a new command and replays clear-error, which erases the log.
     - high
     - While the core sees the fabric in reset it holds its acknowledge and read-done toggles at 0 and captures
       nothing, so no held payload is replayed. A command that the core had not captured is dropped.
     - ``ecc`` run (clear-error as the last command, an error logged after it, then a fabric reset alone at both toggle
       parities); the sign-off fault ``replay_after_fabric_reset`` shows that it fails without the fix

Review of the 1.1 change
------------------------

Release 1.1 puts two commands in flight across the crossing from the fabric to the core, as the RTL patch of the
release and as a functional ECO of the 1.0 layout (Hazel-CLS interface, section Commands). The review of the 1.1
change worked each finding below as a concrete case. E1 and E2 are faults of release 1.0 as well, and are listed in
Hazel-CLS release notes, section Errata of release 1.0. Each finding stays open until the test or run named with it
passes in run main-7, the sign-off of release 1.1 from a clean checkout (run record "Functional ECO of release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A read held over a fabric reset answers the next read. The core captures a rule read R1 just before it sees a
       fabric reset of the minimum length. R1 waits for its slot and completes about 20 ns after the reset took
       effect, when the fabric has already left the reset and accepted a read R2. R1's read-done toggle then arrives
       while R2 is pending, and the fabric copies R1's words as R2's. Reads polled back to back stay one behind until
       the next reset. Release 1.0 has the same fault.
     - high
     - A read that the core completes after it has seen the fabric in reset does not toggle read-done. One flop is set
       on that event and cleared at the next capture.
     - ``resets`` run of the 1.1 bench (``+case=e1``): a rule read held over a fabric reset of the minimum length, a
       read issued at the first edge after it, and its readback checked. ``make eco-sim-e1-1.0`` runs the same case on
       release 1.0's RTL and passes only if it fails there with the bench's message ("read at the first edge after a
       fabric reset returned the words of the read held over it"). ``make eco-sim-e1-1.1`` passes on 1.1.
   * - E2
     - A request change can beat the fabric's reset state and replay an older command. Two commands to node A have
       completed, so both toggle pairs are equal and the read pointer is 0. At the fabric reset both requests clear and
       the reset state rises at the same ``hclk`` edge. Entry 0's request reaches its synchronizer just before a core
       edge and the reset state just after it, and the reset state's first stage resolves late. The request then
       differs for two cycles before the reset is seen, the older command is captured again, and node A reverts. A
       clear run again would erase every table. The 1.0 ns bound on each crossing allows this spread. Release 1.0 has
       the same fault.
     - high
     - The fabric shows its reset state one ``hclk`` edge before its requests clear, taken from the first stage of its
       reset synchronizer. The two-cycle capture filter stays.
     - Random-latency synchronizer runs (``make eco-sim-random`` and ``make eco-sim-e2-1.1``), in which a model of each
       synchronizer adds a random extra cycle and a random delay of up to 1.0 ns, the crossing's bound, on every
       change, and the ``resets`` run (``+case=e2``) asserts the fabric reset in each cycle around completed commands,
       a clear and a clear-error included, and checks that nothing runs twice. ``make eco-sim-e2-1.0`` passes only if
       1.0's RTL fails with the bench's message ("a completed clear-error ran again"). A random extra cycle alone
       never made 1.0 replay in 192 resets, because its capture filter absorbs a spread of one cycle; the replay needs
       the delay as well, and it shows in 3 of 100 rounds at the seed that the target fixes.
   * - E3
     - A CMD read that selects its entry by the write pointer returns the wrong entry after a reset, because both
       resets set the write pointer to 0 whichever entry holds the last command.
     - medium
     - The index of the entry that holds the last command is a flop with no reset, loaded at every acceptance.
     - ``resets`` run: a CMD read after each reset, with the last command in either entry.
   * - E4
     - The frozen check of the ECO's sign-off fails on cells that the ECO neither adds nor removes. New flops are placed
       on existing clock leaves, fill is removed, legalization moves cells of the 1.0 layout, and a new clock gate
       driving 288 flops directly makes 32 ``hwdata`` port registers late against release 1.0's port-register skew of
       10.5 ps on ``hclk``.
     - high
     - Every 1.0 instance is fixed before placement. Only the fill under new cells is removed, only new cells are
       legalized, and the fill is then restored. The second entry gets a copy of release 1.0's payload gate and buffer
       stage on the same parent net. The frozen exceptions list the cells that the ECO adds and the 1.0 cells that it
       sweeps, with the reason. The check counts neither removed fill nor a clock cell that gains sinks against the
       start, so those are named in the exceptions' reason and in the ECO's reports instead.
     - Frozen check of the 1.1 sign-off, with its exception list (run main-7: 0 cells moved or resized). Clock slew
       and port-register skew measured again on the ECO's layout by sign-off and by the project's clock report
       (run record "Functional ECO of release 1.1").
   * - E5
     - The ECO's sign-off would lose the fault check of release 1.0. Three 1.0 faults delete exactly the lines that the
       1.1 patch rewrites, so they cannot be planted in the patched RTL.
     - high
     - The three faults (``replay_after_fabric_reset``, ``request_kept_over_core_reset`` and ``busy_before_readback``)
       are planted again in their two-entry form after the release patch. Two faults are added, for the entry select
       and for BUSY with both entries occupied. Each is given the bench's own failure message.
     - The five faults of the 1.1 sign-off, each caught by its named message.

The review of the 1.1 change also checked the following cases and found them sound. Back-to-back node and rule writes,
a read after a write, a clear, a clear-error, and keys against command slots all keep their order with two entries in
flight. Two entries are enough for a master that polls BUSY (see R6).

Review of the 1.2 plan
----------------------

Release 1.2 lays out release 1.1's RTL again to give back cells and power, with the function, bench, sign-off
constraints, pins, pin order and outline of 1.1 (Hazel-CLS architecture, section Release 1.2). The review of the plan
worked each finding below as a concrete case. Each finding stays open until the run named with it passes; main-9 is
the sign-off of release 1.2 from a clean checkout (run record "Power and area recovery of release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A hold target of 0 gives away the reserve that the chip relies on. The integration guide tells the chip team
       that hold inside the block reads 4 to 6 ps worse in flat timing. A 1.2 layout at +1 ps at FF, reached by
       lowering the hold repair margin along with the setup margin, would meet every other target and read -3 to
       -5 ps at the chip.
     - high
     - Worst hold slack of at least +6 ps over every mode and corner is a locked goal of 1.2, and the 10 ps hold
       repair margin stays out of the margin lever.
     - The goals check of the 1.2 sign-off (runs rec-1.2 and main-9, ``hold_slack_ns`` at least 0.006). The 1.2
       settings leave ``hold_margin`` at 10 ps.
   * - P2
     - An earlier macro clock spends the tightest internal rank and buys little hold. Pulling the leaf macros' clocks
       to their drivers' mean takes about 59 ps from rank 7, close to the setup reserve.
     - medium
     - Each macro's clock is bounded from both sides: no later than its drivers' mean, and no earlier than the setup
       slack at its inputs allows at the reserve plus the gap between the layout timer and sign-off.
     - The rank table of the 1.2 layout beside 1.1's, and each macro's clock arrival against its drivers' mean (run
       record, sections Macro clocks and Final figures, runs rec-1.2 and attr-1.2).
   * - P3
     - No lever could meet the Liberty-view target, because the views of two different layouts missed sign-off's
       timing on the same arcs.
     - medium
     - The view writer times each gate input on its own, as the open timer does, and the late arc of
       ``res_tag[10]``, which the writer cannot express exactly, is scaled to the safe side. The comparison accepts a
       listed arc only on the safe side and within its allowance (Hazel-CLS integration guide, section Timing views).
     - The Liberty comparison of the 1.2 views at SS, TT and FF (run rel-1.2), with its largest difference on each
       side, and the same comparison of the 1.0 and 1.1 views (runs viewsfix-1.0 and viewsfix-1.1).
   * - P4
     - An unlocked bench patch can move the locked power goal, because the power check simulates the 1.0 bench with
       the 1.1 bench patch applied.
     - medium
     - The bench and its patch, the model, the RTL patch, both design files and the sign-off constraints of both
       modes are locked.
     - The lock check of every sign-off configuration (runs main-9, main-10 and main-11: none of the 32 locked files missing or changed).

Review of the S4 plan
---------------------

Derivative S4 lays out release 1.1's function at four rule slots and 17 macros with release 1.2's implementation,
on an outline of its own and with 1.0's ports, pin edges and pin order (Hazel-CLS architecture, section Derivative
S4). The review of the plan worked each finding below as a concrete case. Each finding stays open until the run named
with it passes; main-12 is the sign-off of S4 from a clean checkout, and main-13 to main-15 sign off releases 1.0 to
1.2 from the same checkout (run record "Sign-off of derivative S4 from a clean checkout").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The locked mode constraints time chain 13 on the wrong clock. They group ``scan_in[0..13]`` and
       ``scan_out[0..13]`` on ``core_clk``, so with chain 13 moved to ``hclk`` its ports keep a 5 ns ``core_clk``
       budget on paths that start or end at ``hclk`` flops, and miss the 1.0 ns crossing bound by about 4 ns in shift
       mode. The chain scripts also hard-code 14 core chains.
     - high
     - S4 has its own mode constraints (``constraints/s4``), which differ from the locked ones only in the scan port
       groups, and the scan trace and floorplan check read the split from the settings.
     - The slack, sdc and constrained checks of main-12 in both modes; ``make check-sdc-s4``, which shows the four
       differing statements of each file and fails on a copy with the key budget cut from 650 to 600 ps
       (``check-sdc-s4-bad``); the scan shift of all 16 chains on S4's final netlist with chains 13 to 15 on
       ``hclk``.
   * - S2
     - The slot count and the S4 RTL are not kept apart from releases 1.0 to 1.2. The 1.1 design file names
       ``build/eco/rtl`` at six slots, synthesis shares one stamp, so ``make RULE_SLOTS=4 signoff-s4`` would rebuild
       1.0's layout (the frozen start) at four slots, and the 1.1 fault patches never reach S4's RTL.
     - medium
     - S4 has its own design file naming ``build/s4/rtl`` and its bench copy, its own synthesis at four slots with
       its own stamp in ``build/s4``, and fault patches rewritten to name its RTL. RULE_SLOTS stays 6 for 1.0 to 1.2.
     - From one clean checkout, ``make signoff-s4`` (main-12) followed by ``make signoff``, ``make signoff-1.1`` and
       ``make signoff-1.2`` (main-13 to main-15), with the routed DEFs of 1.0, 1.1 and 1.2 byte for byte those of
       runs main-6, main-7 and main-9; the six faults of main-12, each caught on S4's RTL.
   * - S3
     - The S4 targets do not hold the layout to release 1.2's implementation. With placed cells, cell area, power and
       hold buffers only recorded and SLVT allowed to 25%, a layout with 1.1's settings (about 29,000 cells, 4,800
       hold buffers, 11.6 mW) would pass.
     - medium
     - Locked goals of at most 26,100 placed cells, 4,050 um2 of cell area and 11.2 mW of standard-cell power, and
       own targets of at most 2,400 hold buffers and 17.2% SLVT.
     - The goals check of main-12 and rel-s4 (22,347 cells, 3,732.1 um2, 9.980 mW), and the own checks of main-12
       (1,523 hold buffers, 2.96% SLVT).

Review of the 1.3 plan
----------------------

Release 1.3 lays out release 1.1's function at a ``core_clk`` of 1.1 GHz with release 1.2's implementation, on
release 1.0's outline and pins (Hazel-CLS architecture, section Release 1.3). The review of the plan worked each
finding below as a concrete case by reading, without running anything. Each finding stays open until the run named
with it passes. Run main-16 is the sign-off of 1.3 from a clean checkout, and main-17 to main-20 sign off releases
1.0, 1.1, 1.2 and S4 from the same checkout (run record "Sign-off of release 1.3 from a clean checkout"). The trials
r13-t1 to r13-t10 are in the run record of 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Rank 1 has no logic and a fixed 650 ps budget, so it starts at -14 to -35 ps at 909 ps. Port registers under
       their pins remove wire, but release 1.0's worst key path spent 159.4 ps in the port buffer and three hold
       buffers and 2.2 ps in wire, and the key inputs kept +23.8 to +30.6 ps of hold at FF against a 10 ps margin.
     - high
     - Rank 1 is estimated from the path breakdown of a first trial. Its levers are the port registers under their
       pins, hold padding that stops near the margin with cells of a small SS to FF ratio, and a narrower spread of
       the port registers' clocks. A shortfall after three attempts is stated with its figure.
     - Trial r13-t1 (rank 1 at +0.1 ps after the tree: port buffer 33.0 ps, two hold buffers 79.6 and 83.4 ps,
       wire 0.1 ps), the padding trial r13-t2 and the clock branch r13-t5, both dropped, and main-16, where rank 1
       closes at +25.6 ps with one hold buffer. The key inputs keep +20.8 ps of hold at FF, above the aim of about
       15 ps, which is stated in the run record.
   * - G2
     - Release 1.2's bound on the memory clocks (no later than the drivers' mean) took about 59 ps from rank 7, so
       ranks 2 and 7 would be about -22 and -32 ps at 909 ps.
     - high
     - Each memory's clock is placed for setup between the ranks that end at its pins and those that start there,
       with its input hold buffers counted against the target.
     - The memory table of r13-t1 beside its rank slacks, trial r13-t3, and the routed table of main-16's layout
       (``make attribution-1.3``): ranks 2, 5 and 7 at +45.4, +49.2 and +36.9 ps, 2,036 hold buffers of at most
       2,900, 1,028 of them at memory inputs.
   * - G3
     - The specification's rule gives a minimum ``core_rst_n`` of 17 ``core_clk`` cycles at 1.1 GHz with 0.9 ns
       crossings, and the locked bench's shortest and rated core resets (14 and 16 cycles) test below it and never
       at it.
     - medium
     - The interface specification and the integration guide state 17 cycles for 1.3 and 8 ``hclk`` cycles for
       ``hresetn``. ``r13/tb.patch`` derives the four lengths from the periods and changes nothing else.
     - The ``resets`` runs at 0.909 ns, which print ``core reset 15 core_clk edges, fabric reset 7 hclk edges (rated
       17 and 8)`` and pass; ``make r13-fault-reset``, which catches ``request_kept_over_core_reset``; and
       ``make check-bench-1.3``, which fails on a copy with one workload line changed (``check-bench-1.3-bad``).
   * - G4
     - Synthesis and layout would still aim at 1.0 GHz through the shared constraints, and editing those would change
       every layout's stamp. A configuration copied from 1.2 would keep 0.5 ns scan port budgets against 450 ps in
       the SDC.
     - medium
     - 1.3 has its own function, shift and layout constraints, its own synthesis in ``build/r13``, scan port budgets
       of 0.45 ns in its configuration, and a constraint comparison that accepts exactly its changed statements.
     - One make call from a clean checkout building and signing off 1.3 and releases 1.0 to S4, the four older
       routed DEFs byte for byte those of their release runs (main-16 to main-20); the sdc and constrained checks of
       main-16; ``make check-sdc-1.3``, which fails on a copy with the key budget cut to 600 ps.
   * - G5
     - With a design file naming 1.1's RTL, a patch of 1.3's RTL would not reach the bench, coverage or mutants, and
       the fault patches would edit 1.1's RTL.
     - medium
     - The build writes ``build/r13/rtl`` and ``build/r13/tb`` from committed files, ``r13/design.json`` names
       them, and the fault patches are rewritten for 1.3's RTL. 1.3 needed no RTL patch.
     - The faults check of main-16, which caught all six faults on 1.3's RTL.

Two findings of the 1.3 runs were not foreseen by the review. The workload run of the 1.1 bench cannot pass at
1.1 GHz, because its polling master issues one node write every 10.0 ns while an idle slot comes every 9.09 ns,
and the ``ecc`` run at the design file's seed meets erratum E6 of the 1.1 RTL. Both were decided after run main-16,
and the next section reviews that decision.

Review of the 1.3 completion
----------------------------

After the first sign-off of 1.3, the plan decided its two open items: the workload's write check at 1.1 GHz and
erratum E6 (Hazel-CLS architecture, section After the first sign-off of 1.3). The review held that decision against
the requirements, the 1.0 bench, the 1.1 bench patch, the 1.3 design file, the interface specification, the release
notes, the 1.3 run record and the RTL of the error path, and worked each case below by reading. Run r13-t11 is the
layout of the fixed RTL with its sign-off checks, rec-1.3b the whole sign-off with ``--record`` on that layout, and
main-21 the sign-off of 1.3 from a clean checkout (run record of 1.3, section After the first sign-off).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A commit rule that took its ready time from the rule-write check (acceptance plus half an ``hclk`` period and
       seven core periods) names a slot 1.8 to 2.7 ns too late at 909 ps. An equality check would fail correct
       commits, and a no-later-than check would pass a commit one slot late in 20 to 30% of the stream's writes.
     - high
     - Ready is counted in core edges along the specification's command path: the first core edge after the
       accepting ``hclk`` edge and four more. A write must commit exactly in the later of its ready slot and the slot
       after the previous write's, and a write whose slot is unknown fails.
     - ``make r13-bench-1.0``: the 1.3 bench on 1.1's RTL at 1.0 GHz counts 330 of 330 node and 118 of 118 root-cut
       writes in the next idle slot, as the 1.1 bench does, and passes; ``make r13-fault-ready-gap2``: the late
       ``command_ready`` fails the poll-gap-2 run at 909 ps (39 of 333 node and 6 of 118 root-cut writes missed);
       the faults check of rec-1.3b and main-21, which catches the same fault in sign-off's simulator.
   * - H2
     - A rule anchored at acceptance cannot see write bandwidth lost in BUSY or the acknowledge path: release 1.0's
       single entry passes it at both poll gaps while the 1.1 check fails it.
     - high
     - Where the master offers writes at least as fast as idle slots come, the 1.1 check stands unchanged. The
       later-of-two rule applies only where the master is slower.
     - The poll-gap-1 workload run at 909 ps under the 1.1 check (330 of 330 and 118 of 118 in the simulator, 307 of
       307 and 140 of 140 in sign-off's bench of main-21); ``make r13-fault-single-gap1`` and
       ``make r13-fault-single-gap2``, where BUSY held for a single entry fails that run (216 of 330 node writes in
       the next idle slot) and passes the poll-gap-2 run. The late ``command_ready`` is not caught by that run:
       the second command entry hides one cycle at 8.0 ns a write, so ``make r13-fault-ready-gap1`` fails and stays
       a listed miss (Hazel-CLS release notes, section Release 1.3).
   * - H3
     - The poll-gap-1 run makes 12 runs and an E6 run would make 13, over sign-off's limit of twelve, and the time
       of the twelve at 909 ps was not recorded.
     - medium
     - Twelve runs. The existing ``ecc`` run is the E6 run, and a fault patch that takes the fix out must fail it.
       The time of the twelve runs is recorded against the budget.
     - The faults check of rec-1.3b and main-21, where the ``ecc`` run catches ``e6_fix_removed``; the twelve
       runs take 14.1 s together against the bench's 40 s.
   * - H4
     - The locked bench's directed same-cycle test plants only correctable errors, and the random ``ecc`` run checks
       one ordering per seed, so a fix that delays the first level by two cycles would pass it.
     - medium
     - A directed test of the project's own plants uncorrectable words by write raw and makes the three tables'
       accesses meet in one cycle, one cycle apart in both orders, and at the clear-error boundary. An equivalence
       run of 1.3's RTL against 1.1's with only the error path cut supports the claim that nothing else changed.
     - ``make e6-test-1.3`` (28 of 28 cases pass) and ``make e6-test-1.1`` (exactly the three same-cycle cases with
       a first-level access fail: leaf and first level, second and first level, and the triple; leaf and second
       level in one cycle are logged right by 1.1 too); ``make equiv-1.3`` (equivalent, cut at the three
       first-level error registers only) and ``make equiv-1.3-bad``.
   * - H5
     - Delaying the counts and the log together moves the first-level error that a clear-error drops from the key two
       ahead of its slot to the key three ahead, and nothing stated or tested the boundary.
     - medium
     - Counts and log are delayed together. The interface specification states for each table and release which
       keys' errors a clear-error counts, drops and zeroes and which a counter read includes, and the release notes
       give the change.
     - The clear-error and counter-read cases of ``make e6-test-1.3`` and ``make e6-test-1.1``, each judged by its
       release's boundaries, which pass on both RTLs; ``make e6-test-fault``, where 1.1's error path in the 1.3
       RTL fails the 1.3 boundaries at the keys two and three ahead.

Review of the 1.4 plan
----------------------

Release 1.4 fixes erratum E6 in the 1.0 GHz grade as a functional ECO on release 1.2's routed layout, with spare cells
in its base layers (Hazel-CLS architecture, section Release 1.4). The review read the requirements, the whole plan
and the limits of 1.2 and 1.4, and worked each case below by hand. Run r14-1 is ``make signoff-1.4`` at commit
``c767b70``, rec-1.4 the whole sign-off with ``--record`` on the same layout, and main-26 the sign-off of 1.4 from a
clean checkout (run record of the 1.4 ECO; release record of 1.4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - With release 1.1's design file, the ``rtl`` check compares the ECO netlist with 1.1's RTL register by
       register. There the ``l1_*_q`` registers take ``err_l1_*`` directly, and the ten new flops have no
       counterpart, so the check fails, and bench, coverage and mutants judge 1.1's RTL, not what 1.4 ships.
     - high
     - ``r14/design.json`` names 1.3's RTL as the build makes it from the locked patches, 1.1's locked bench and
       ``core_clk`` at 1.0 ns.
     - The ``rtl`` and ``equiv`` checks of r14-1, rec-1.4 and main-26 pass on the ECO netlist, ``equiv`` against the
       synthesis of 1.3's RTL at 1.0 ns (``make r14-synth``).
   * - J2
     - Copying the new registers' fan-in cones from 1.3's synthesis rebuilds the first-level SEC-DED decoder beside
       the commit unit, loads 39 memory read nets of rank 3, and costs about 0.1 mW, three times the 35 uW headroom.
     - high
     - Flops go onto the existing nets: each ``l1_*_d`` takes the data net of 1.2's ``l1_*_q``, and each ``l1_*_q``
       takes its ``l1_*_d`` behind the same reset gating, all found by register name.
     - The ECO's own cell list: 10 flops, 11 gates and 6 hold buffers, with no cone copied; the ``equiv`` check
       against 1.3's synthesis; rec-1.4's standard-cell power of 13.086 mW (run record of the 1.4 ECO).
   * - J3
     - The frozen check fails an exception that matches no change. Added logic, hold buffers, tie cells and spare
       gates are not changes of start cells, and a leaf buffer that gains sinks is not a change under
       ``clock_tree`` or ``placement``, so listing any of them fails sign-off.
     - medium
     - The exceptions list only the new registers and the spare flops, which the check reports as added clock sinks.
       The leaf buffers that gain sinks are named in the reason, and added cells are counted from ``cells_added``.
     - The ``frozen`` check of r14-1, rec-1.4 and main-26: 7 of 7 items, 365 cells added, none removed, resized or
       moved, 124 nets rerouted. The first full layout, with only the new registers listed, failed on the 78 spare
       flops (run r14-a).
   * - J4
     - 1.1's design file's ``ecc`` seed misses E6 in sign-off's simulator. Bench, gate-level runs and mutants never
       reach E6, and a fault that removes the fix passes both equivalence checks, which are built from the same
       inputs.
     - medium
     - A twelfth run, ``+test=ecc +seed=42``, meets E6 in sign-off's simulator at 1.0 GHz. It is shown by sign-off's
       bench check failing on 1.1's RTL with the E6 mismatch. The fix-removal fault then fails the bench, and the
       error-order test stays as the deterministic check.
     - ``make r14-seed-1.1``: on 1.1's RTL only the seed-42 run fails, with "read 048 gave 00000303, expected
       00016805"; ``make r14-seed-1.1-bad``; the faults check of r14-1, rec-1.4 and main-26, which catches
       ``e6_fix_removed`` on that run and ``e6_fix_removed_order`` with the error-order test.
   * - J5
     - 1.2's threshold recovery already raised every cell with setup slack above its 30 ps floor. Running it again
       finds almost nothing, going below the floor leaves no room for the layout timer's optimism of up to 9.7 ps,
       and any swap on 1.2's cells changes paths and views that the chip has closed against.
     - medium
     - Budget the fix's power before the ECO, take any saving from the ECO's own cells, and list a miss rather than
       touch 1.2's cells.
     - The budget of 11.7 uW beside rec-1.4's measured 20.2 uW by group (``make compare-power-1.4``). 13.086 mW
       meets the goal, so no saving was needed and no start cell was resized. The budget missed the free-running
       clock of the new flops (1.53 uW each, against 1.2's mean of 0.84) and the two leaf buffers (2.8 uW).

Review of the S4 1.1 plan
-------------------------

Derivative S4 1.1 fixes erratum E6 at four rule slots as a functional ECO on S4 1.0's routed layout, with the
scripts of release 1.4 and spare cells in its base layers (Hazel-CLS architecture, section Derivative S4 1.1). The
review read the requirements, the whole plan, the S4 and 1.4 records and scripts, and the locked limits. Run s41-1 is
``make signoff-s4-1.1`` on the content of commit ``4bd336c``, s41-trial the trial targets on the same build, and
main-32 to main-38 the sign-offs from a clean checkout (run record of the S4 1.1 ECO; release record of S4 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A south band taken from the port-register rows either moves 1.4's spare groups, so that its DEF is no longer
       ``dff2eb3b``, or makes S4's dense grid a strip about 1 um tall, since S4's four port-register rows are that
       tall and 1.0 to 1.2 have none.
     - high
     - 1.4 keeps its band below the second-level banks' halo. The spare script takes a dense region only from a
       settings layer that names modules, and S4 1.1's alone does.
     - ``make layout-1.4`` on the main that builds S4 1.1 gives DEF ``dff2eb3b`` (on this main's build and in the
       clean checkout, run main-35).
   * - K2
     - In S4 the AHB slave and the command logic lie in the centre channel above the first-level macro, and the south
       band holds only the port registers. The 1.4 windows give about 16 groups there and none in the channel, so a
       fix in the commit unit finds its nearest group 45 to 50 um away.
     - medium
     - The dense region is the placed extent of ``u_commit`` and ``u_ahb_slave``, found by query from the settings
       layer ``settings_s41.tcl``.
     - S4 1.1's spare report: a dense region of 28.6 to 168.3 um by 40.2 to 164.7 um over 2,163 cells, 20 groups at
       27.9 x 31.1 um and 2 in the rest of the core, 42.3 um2, and the nearest group 9.4 um from the error registers'
       centre (``build/s41/pnr/reports/spares.txt``, ``eco_summary.txt``); ``runs/layout_s4_1.1.png``.
   * - K3
     - A spare flop with its data and scan pins tied and its output open starts and ends no timed path, so the timing
       check passes without timing it. Clocked with tied scan pins it is a non-scan flop against the full-scan rule,
       and the project's chain trace rejects it.
     - medium
     - The trial's flop takes a live register net, drives a live endpoint through one spare gate, is clocked from
       the nearest free-running leaf of its clock and is stitched into the nearest chain of that clock. The release
       notes tell integrators that such a flop joins a chain.
     - Run s41-trial: the frozen check with ``base_layers`` (5 of 5), sign-off's slack and electrical checks with
       ``spare_01_flop1`` starting and ending timed paths in both modes at every corner (``scripts/timed_paths.py``,
       whose bad case is an unused spare), the chain trace with the spare on chain 13, the shift simulation and the
       chain balance.
   * - K4
     - 1.4's E6 faults patch ``build/r13/rtl``, its bench fault's message is seed 42's at six slots, its command
       fault reads ``r14/design.json``, and its ``equiv`` reference is six slots. Copied into S4 1.1, the bench fault
       patches a folder that S4 1.1's bench does not read, and the command fault tests 1.3's RTL.
     - medium
     - The build writes S4 1.1's faults into ``build/s41/faults`` on ``build/s41/rtl``, the bench fault says seed
       12's mismatch at four slots, the command fault runs ``make e6-test-s4-1.1-rtl``, which reads the files of
       ``s41/design.json`` with no build step, and the synthesis of ``build/s41/rtl`` at four slots is the ``equiv``
       reference.
     - The ``faults`` and ``equiv`` checks of s41-1 and main-32; ``make s41-fault-files``, in which both E6 patches
       edit ``build/s41/rtl/cls_commit.sv`` and the 1.4 patch fails; ``make s41-seed-s4``, in which only the
       seed-12 run fails on S4 1.0's RTL.

Review of the release 1.5 plan
------------------------------

Release 1.5 lays out release 1.3 again so that the 1.1 GHz grade keeps the 1.0 GHz grade's +20 ps setup reserve,
uses fewer SLVT cells and carries spare cells (Hazel-CLS architecture, section Release 1.5). The review read the
requirements, the whole plan, the 1.3, 1.4 and S4 1.1 records, the layout's scripts and constraints, and the locked
limits. Runs r15-t1 to r15-t8 are the layout trials, rec-1.5 the whole sign-off with ``--record`` on the final
layout, r15-trial the metal-only trial, and main-39 to main-46 the sign-offs from a clean checkout (run record of
release 1.5; release record of 1.5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan took 1.3's early port-register clock and its padding as two separate losses. They trade: an early
       clock buys hold at the clock tree's SS to FF ratio (1.7 to 1.8), RVT padding at 2.4 to 3.3, so clocking the
       port registers at the mean costs more hold than it gains setup.
     - high
     - No clock-at-the-mean lever. A key-path budget, term by term and calibrated on r13-t1, main-16 and r13-t11,
       chose LVT padding (ratio 1.7 to 1.85, which makes the offset worth nothing), padding on each key register's
       data pin to a hold aim in small steps behind one small port buffer, and a routed trim of padding over the aim.
     - The budget of ``runs/speed_1.5.rst`` beside 1.5's routed figures (``make key-budget-1.5`` on rec-1.5); rank 1
       at SS and the key inputs' hold at FF in rec-1.5 and main-39; the own check ``key-hold-1.5`` with its bad case.
   * - L2
     - Lane 4's memories clocked 85 ps before their drivers were main-16's. In r13-t11 every memory was clocked 32 to
       85 ps after its drivers, and 1,135 hold buffers stood at memory inputs.
     - high
     - Each memory's clock is moved up the tree to the earliest level that keeps 30 ps of setup into and out of it in
       the layout timer, and its input hold buffers are counted beside 1.3's.
     - The memory clock table of 1.3 and 1.5 with input hold buffers per memory (``make memory-clocks-1.5`` on the
       attributions of rec-1.3b and rec-1.5).
   * - L3
     - 1.3's layout constraints pick one reference pin for both corners in the layout's two-corner session, while
       sign-off picks one at each corner.
     - high
     - ``constraints/r15/flow.sdc`` takes the key and result budgets' maximum from the slow corner's pin and their
       minimum from the fast corner's; the constraint check accepts exactly those statements.
     - ``make check-sdc-1.5`` and ``check-sdc-1.5-bad`` (CI and main-39), and the gap between the layout timer and
       sign-off on the key inputs before (r13-t11) and after (rec-1.5) in ``runs/speed_1.5.rst``.
   * - L4
     - Spares placed before the clock step stop the scan restitch on a flop clocked from neither clock, and lose their
       tied scan inputs.
     - medium
     - The spare groups are placed at the start of the routing stage, after the clock step (restitch, port-register
       clock moves, hold repair) and before global routing; 1.4 and S4 1.1 keep their ECO path.
     - ``make layout-1.5`` with its spare report, the chain trace of rec-1.5's own checks with every spare flop off
       the chains and every input tied, and 1.4's and S4 1.1's DEFs ``dff2eb3b`` and ``356ab09a`` in main-42 and
       main-46.
   * - L5
     - The 5% chain balance compares the longest chain with the mean of all, and 1.3's split into 14 ``core_clk``
       and 2 ``hclk`` chains is 31% over; a new split would change the chip's scan table.
     - medium
     - Each chain within 4 flops of 1.3's length, on the layout and on the spare-flop trial.
     - ``make chain-lengths-1.5`` in main-39's own checks, and ``make metal-trial-1.5-scan`` in r15-trial.

Review of the derivative C plan
-------------------------------

Derivative C lays out release 1.4's function in an outline 12% smaller than release 1.0's, at 60% starting
utilization, with release 1.5's flow at 1.0 ns (Hazel-CLS architecture, section Derivative C 1.0). The review read
the requirements, the whole plan, C's locked limits, and the floorplan script, settings, constraints and run records
of releases 1.0 to 1.5 and S4. Runs fp-c0 and fp-c5 are the two placed floorplans, c-t1 to c-t6 the layout trials,
rec-c the whole sign-off with ``--record`` on the final layout, c-trial the metal-only trial, and main-47 to main-55
the sign-offs from a clean checkout (run record of derivative C; release record of C).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - At 60% and 1.6:1 the band under the banks is about 42.5 um and the first-level macro with its halos is 46 um, so
       it no longer fits the south band; keeping 1.0's topology with 10 um channels needs a die over 48,800 um2.
     - high
     - The first-level macro stands in the bank row of an outer column, which holds no banks at six slots
       (``first_level_column``, default empty), chosen by placed timing of ranks 2 to 5; the earlier releases'
       floorplans are unchanged.
     - fp-c0 and fp-c5 with their placed rank timing (column 0: least of ranks 2 to 5 +116.9 ps, column 5
       +110.2 ps), the floorplan check of ``make layout-c`` (first-level macro at R180 in column 0) in CI and
       main-47, and the DEFs of every earlier release byte for byte in main-48 to main-55.
   * - M2
     - At 1.5:1 and 60% a lane channel would be 9.0 um with 5.0 um placeable between two 2.0 um halos, less room than
       one lane's logic.
     - high
     - The core width comes from six columns with channels of at least 10 um (``outline_from_channels``) and the
       halo on each macro's pin side is 1.0 um (``macro_halo_channel``), so every channel keeps 8 um placeable; the
       floorplan check holds each channel to 8 um and fails a C floorplan with 2.0 um halos.
     - ``make check-floorplan-c`` and ``check-floorplan-c-bad`` (CI and main-47); the placed density of each channel
       beside 1.2's and the congestion by region at global route of c-t1 and C beside 1.2's and 1.5's
       (``make channels-c``, run record of derivative C).
   * - M3
     - 1.5's hold repair of the ends under a 10 ps margin signed off at +8.8 ps at FF, 6 ps under 1.4's +15.2 ps,
       which flat timing at the chip would cut to 2.8 ps.
     - medium
     - C's own target of +12 ps at FF within 1,600 hold buffers. After c-t1 (+11.6 ps, 1,669 buffers at a 15 ps margin
       for every end), the data and memory inputs are padded to 18 ps first and the scan inputs, which sign-off reads
       within 1.3 ps of the layout timer, to 14 ps.
     - The trials c-t1 to c-t5 with their hold and hold-buffer counts beside 1.4's (``runs/c.rst``); C signs off at
       +16.6 ps with 1,117 hold buffers (rec-c); the own checks ``hold-floor-c`` (with its bad case) and
       ``report-clocks`` at 1,600 buffers in rec-c's checks and main-47.
   * - M4
     - The specification fixes the outline at about 1.5:1 and 52%; C's content needs about 55,860 um2 at 52%, so C
       cannot follow it.
     - low
     - No target of the specification changes. The six-slot releases keep the specification's outline; C's documents
       state its own outline (48,642 um2, 60.5%, 1.570:1) as C's.
     - None to run; the plan's C section and C's release notes.

Surviving mutants
-----------------

The sign-off mutant check of run main-4 (commit ``f395b8a``) caught 27 of the 30 mutants drawn over all modules. The
three survivors are all in the data correction of a rule half 1 decoder, in the comparison ``syndrome == POSITION``
that decides whether one data bit is inverted. Each changes one data bit of one lane, and each of those bits is read
by a field of the rule format, so each is answered by a bench check and none needs a proof of equivalence.

.. list-table::
   :header-rows: 1
   :widths: 8 38 24 30

   * - Mutant
     - Change in the half 1 decoder
     - Data bit and field
     - Caught by
   * - 21
     - Lane 4, comparison inverted. Data bit 9 is inverted on every corrected error in another bit, and is not
       corrected when the error is in it.
     - Bit 9 (position 14), destination port low, bit 9
     - ``ecc`` run, lanes alone: with the error in bit 0, a key one below the destination port low bound matched
   * - 23
     - Lane 1, bit 3 of the constant inverted, so data bit 101 is compared with position 101 instead of 109. An error
       in bit 101 is not corrected, and an error in data bit 93 (position 101) inverts bit 101 as well.
     - Bit 101 (position 109), tool bitmap bit 56. Bit 93 is tool bitmap bit 48.
     - ``ecc`` run, lanes alone: bitmap bit 56 wrong with the error in bit 93, and again in bit 101
   * - 30
     - Lane 0, syndrome bit 5 inverted, so data bit 3 is compared with position 39 instead of 7. An error in bit 3 is
       not corrected, and an error in data bit 32 (position 39) inverts bit 3 as well.
     - Bit 3 (position 7), destination port low, bit 3. Bit 32 is VLAN bit 0.
     - ``ecc`` run, lanes alone: lane 0 missed its own key with the error in bit 3

The earlier step of the ``ecc`` run, which plants an error at every data position, writes all six slots of one leaf as
exact rules for the same key. A wrong bitmap bit in one slot was hidden by the same bit in another slot's bitmap, a slot
that missed was hidden by the others' matches, and a port bound was read only in the direction in which the key lay at
the bound.

The ``ecc`` run therefore has a second step, in which every rule slot stands alone in a leaf of its own. Each of the 128
stored bits of both halves is inverted in turn in every lane, and each lane gets its rule's key and, for every data bit
that a field reads, a key that the reference model shows to depend on that bit. A prefix length is set to 31 while its
own bits carry the error, because inverting one of the low five bits of 32 gives a length that acts as 32. The step
fails when a field bit finds no such key or a spare bit finds one, so its keys follow the rule format of the interface
specification. Every data bit that a field reads is reached in this way in every lane, not only the three survivors'
bits.

With this step, the function sign-off at commit ``f0a3890`` (lock, design, bench, coverage and mutants) caught all 30
mutants over all modules and all 20 in control logic, each survivor above in the ``ecc`` run. Line coverage stayed at
100% (468 of 468) and branch coverage at 98.7% (150 of 152, the same two branches of the commit logic as in main-4). The
``ecc`` run grew from 52 to 87 µs of simulated time, and the eight bench runs took 5.4 s together in Verilator. Run
main-6, the whole sign-off of the release candidate, repeated the check on the full configuration.

The draw follows the text of each expression and the check's default seed, so an unchanged RTL gives the same mutants
from run to run. The run at ``f0a3890`` drew exactly the list of main-4. An edit to the RTL can move the draw near the
edited expression, and the check's ``--seed`` option draws another set. You can repeat one mutant's run with the command
file that the check writes beside its log (``mutants/runs/NUMBER.log.cmd`` in the sign-off output folder).
