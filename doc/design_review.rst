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
       rate at which the bus delivers their nine transfers. Node writes issued back to back by polling BUSY are bound by
       the request and acknowledge round trip (about 6 ``hclk`` cycles) and commit in every first or second idle slot
       under nine keys in ten cycles, not in every consecutive one. This part of the fix is not met, and a payload queue
       of two entries would be needed for it.
     - ``workload`` run: 622 of 1,519 idle slots carried a command, every command committed in the first or second
       idle slot after its acceptance (70 and 129 of 199), and 29 of 199 followed the previous command in the very
       next idle slot (runs main-2 and main-5, with the same bench lines). Open for the consecutive-slot part.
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
