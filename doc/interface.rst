Hazel-CLS interface
===================

Hazel-CLS takes one 128-bit key with a 16-bit tag in any core cycle and returns, exactly 11 core cycles later, the OR of the
64-bit tool bitmaps of every rule in the selected leaf that matches the key. Tables are loaded and read through an AHB-Lite
slave on the fabric clock. This document describes release 1.1. It gives everything that is visible at the ports and in
the registers, and is the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - south
     - core reset, active low, deasserted synchronously
   * - ``key_valid``
     - in
     - 1
     - core_clk
     - south
     - a key is presented in this cycle
   * - ``key_data``
     - in
     - 128
     - core_clk
     - south
     - lookup key
   * - ``key_tag``
     - in
     - 16
     - core_clk
     - south
     - tag returned with the result
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - south
     - result valid
   * - ``res_bitmap``
     - out
     - 64
     - core_clk
     - south
     - OR of the bitmaps of matching rules, zero on a miss
   * - ``res_tag``
     - out
     - 16
     - core_clk
     - south
     - the key's tag
   * - ``res_miss``
     - out
     - 1
     - core_clk
     - south
     - no rule matched
   * - ``hclk``
     - in
     - 1
     - 
     - west
     - fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - west
     - fabric reset, active low, deasserted synchronously
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - hclk
     - west
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - hclk
     - west
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - west
     - uncorrectable error seen and interrupt enabled
   * - ``scan_en``
     - in
     - 1
     - 
     - east
     - scan shift enable, also the clock gates' test enable; held 0 in function
   * - ``scan_in[15:0]``
     - in
     - 16
     - 
     - east
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - 
     - east
     - scan chain outputs, tied low in the RTL and connected when the chains are stitched

All inputs are sampled on the rising edge of their clock. All outputs come straight from registers, except ``hrdata``,
which is selected from registers by the registered address of the data phase.

Scan enable
-----------

``scan_en`` is held at 0 in function mode. It changes only in scan test, in which ``core_clk`` and ``hclk`` run in
phase at the 10 ns test period for shift and for capture alike, so capture is not at speed. Each change must reach the
pin no earlier than 0.5 ns and no later than 5.0 ns after a rising edge of the test clocks, counted from the mean
clock arrival at the block's registers like every other port budget. ``scan_en`` is therefore stable from 5.0 ns
before each rising edge until 0.5 ns after it, and it never changes while the clocks are low, when the clock gates'
latches are open. As an input budget this is an input delay of 0.5 ns minimum and 5.0 ns maximum on both clocks at
the 10 ns test period.

Lookup
------

A key is taken in every cycle in which ``key_valid`` is high at a rising edge of ``core_clk``. There is no backpressure.
If ``key_valid`` is sampled high at edge *n*, ``res_valid`` goes high after edge *n* + 10, so that the receiver samples
it at edge *n* + 11, together with that key's ``res_tag``, ``res_bitmap`` and ``res_miss``. The latency is therefore 11
core cycles, port registers included. ``res_valid`` is low in every cycle that carries no such result. ``res_bitmap`` is zero when ``res_miss``
is high, and ``res_tag``, ``res_bitmap`` and ``res_miss`` are zero while ``res_valid`` is low.

The key fields are ``src_ip[127:96]``, ``dst_ip[95:64]``, ``src_port[63:48]``, ``dst_port[47:32]``, ``proto[31:24]``,
``vlan[23:12]``, ``in_port[11:6]`` and six reserved bits, which only a cut can read.

A cut at position *p* and width *w* gives the index ``(key >> p) & ((1 << w) - 1)``, where key bits above 127 read as zero.
A lookup goes as follows.

1. If the root cut's lookup enable is 0, the result is a miss and no table is read.
2. The root cut gives the first-level index (0 to 255).
3. If the first-level node is empty or uncorrectable, the result is a miss. Otherwise its cut gives an index *i*, and the
   second-level address is ``(base + i) mod 2048``.
4. If the second-level node is empty or uncorrectable, the result is a miss. Otherwise it names a leaf (0 to 255).
5. Each rule slot *s* of that leaf (0 to RULE_SLOTS - 1) matches when both of its halves decode without an uncorrectable
   error, its valid bit is 1 and every field matches the key. The result is the OR of the bitmaps of the matching slots,
   and a miss if none matches.

Every key sees each table either wholly before or wholly after any command, in the order of key and command slot
(see Command slots).

Table formats
-------------

Root cut, a core register.

=========  ===============================================================
Bits       Field
=========  ===============================================================
6:0        position
11:8       width; 9 to 15 act as 8
16         lookup enable
=========  ===============================================================

Other bits are not stored, and a read returns them as zero.

First-level node (256 words) and second-level node (2048 words) have 32 data bits each.

=================  ==========  =================================================================
Node               Bits        Field
=================  ==========  =================================================================
first level        0           type: 0 empty, 1 cut
first level        7:1         second-level cut position
first level        11:8        second-level cut width; 12 to 15 act as 11
first level        22:12       second-level base
second level       0           type: 0 empty, 1 leaf
second level       8:1         leaf index
=================  ==========  =================================================================

Data bits that no field names are stored and read back, and have no effect on a lookup.

A rule is two halves of 120 data bits. Its fields match as follows.

======  ========  ======================  ================================================================
Half    Bits      Field                   Match
======  ========  ======================  ================================================================
0       0         valid                   must be 1
0       32:1      source address          the top *len* bits equal those of ``src_ip``
0       38:33     source length           *len*, 0 to 32; 33 to 63 act as 32
0       70:39     destination address     the top *len* bits equal those of ``dst_ip``
0       76:71     destination length      as the source length
0       92:77     source port low         ``src_port`` >= low
0       108:93    source port high        ``src_port`` <= high
0       116:109   protocol                equals ``proto``, unless the wildcard is set
0       117       protocol wildcard
1       15:0      destination port low    ``dst_port`` >= low
1       31:16     destination port high   ``dst_port`` <= high
1       43:32     VLAN                    equals ``vlan``, unless the wildcard is set
1       44        VLAN wildcard
1       108:45    tool bitmap
======  ========  ======================  ================================================================

Bits 119:118 of half 0 and 119:109 of half 1 are stored and have no effect.

Error correction
----------------

Every stored word is an extended Hamming code: 32 data bits with 7 check bits, and 120 data bits with 8 check bits.
Data bit *j* has the Hamming position given by the (*j* + 1)-th positive integer that is not a power of two
(3, 5, 6, 7, 9, ...). Check bit *i*, for *i* below 6 (32 data bits) or 7 (120 data bits), is the XOR of the data bits
whose position has bit *i* set. The last check bit is the XOR of all data bits and all other check bits. The stored word
holds the data in its low bits and the check bits above them, so a node is bits 38:0 of a 64-bit macro word (bits 63:39
are written as zero and not read) and a rule half is a 128-bit macro word.

Decoding forms the syndrome *s* (bit *i* is check bit *i* XOR the recomputed one) and the parity *q* of the whole stored
word.

====================================  ==================  =================
Case                                  Data returned       Verdict
====================================  ==================  =================
*s* = 0, *q* = 0                      as stored           clean (0)
*q* = 1, *s* = 0 or a power of two    as stored           corrected (1)
*q* = 1, *s* names a data bit         that bit inverted   corrected (1)
*q* = 1, *s* names no bit             as stored           uncorrectable (2)
*q* = 0, *s* not 0                    as stored           uncorrectable (2)
====================================  ==================  =================

An all-zero word is a code word, and decodes as an empty node or an invalid rule, so a cleared table misses.

Errors are counted per table access of a lookup: the first-level node when the lookup enable is 1, the second-level node
when the first-level node is a cut and not uncorrectable, and the leaf (all halves of all slots together) when the
second-level node is a leaf and not uncorrectable. An access with an uncorrectable word adds 1 to the uncorrectable
count, and an access with a corrected word and no uncorrectable one adds 1 to the corrected count. Both counts are 16
bits and saturate at 65535. Reads by command are not counted.

The error log holds the first uncorrectable access since the core's reset or the last clear-error command. Accesses in
the same cycle belong to different keys, and the oldest key's is taken first: the leaf, then the second level, then the
first level. For a leaf the lowest slot with an uncorrectable half is logged. Logging sets the core's sticky error flag.

Registers
---------

Every register is 32 bits wide and is accessed with word transfers (``hsize`` = 2) only.

========  ===========  ======  ====================================================================
Offset    Name         Access  Content
========  ===========  ======  ====================================================================
0x000     STAGE0       RW      staging word 0; ... up to 0x01C STAGE7
0x020     CMD          RW      a write issues a command; a read returns the last accepted command word
0x024     STATUS       R/W1C   bit 0 BUSY, bit 1 CORE_RESET, bit 2 CMD_LOST (write 1 to clear), bit 3 ERROR
0x028     CTRL         RW      bit 0 IRQ_EN
0x040     READBACK0    R       readback word 0; ... up to 0x05C READBACK7
0x060     RBSTAT       R       bits 1:0 verdict of the node or of half 0, bits 3:2 verdict of half 1
0x07C     ID           R       bits 7:0 RULE_SLOTS
========  ===========  ======  ====================================================================

Other offsets read as zero and ignore writes. Bits that the table does not name read as zero, except in STAGE0 to
STAGE7, which hold all 32 bits, and CMD, which returns the last accepted command word whole. The fabric reset clears
STAGE0 to STAGE7, CTRL, READBACK0 to READBACK7, RBSTAT and CMD_LOST. It does not clear the two payload entries.

CMD fields:

======  ===========================================================================================
Bits    Field
======  ===========================================================================================
2:0     operation: 0 write, 1 read, 2 clear, 3 clear-error, 4 write raw; 5 to 7 do nothing
6:4     target: 0 root cut, 1 first-level node, 2 second-level node, 3 rule, 4 counters and error log;
        5 to 7 do nothing (clear and clear-error ignore the target)
18:8    address: first-level node in bits 15:8, second-level node in bits 18:8, leaf in bits 15:8; bits above
        the target's own are ignored
26:24   rule slot, 0 to RULE_SLOTS - 1; a higher slot does nothing
======  ===========================================================================================

Operations:

- Write: the root cut takes STAGE0 in its own format. A node takes STAGE0 as its 32 data bits, with check bits generated
  in the core. A rule takes half 0 from ``{STAGE3[23:0], STAGE2, STAGE1, STAGE0}`` and half 1 from
  ``{STAGE7[23:0], STAGE6, STAGE5, STAGE4}``. A write to the counters does nothing.
- Write raw: as write, but the stored word is given whole, check bits included. A node takes STAGE0 as its data and
  STAGE1[6:0] as its check bits. A rule half takes all 128 bits of its four staging words, check bits in the top byte.
  The root cut is written as by write. This is how software and the testbench plant errors.
- Read: the raw stored word and the decoder's verdict go to READBACK0 to READBACK7 and RBSTAT. Root cut: READBACK0 in
  its own format. Node: READBACK0 is the stored data and READBACK1[6:0] the stored check bits, with the verdict in
  RBSTAT[1:0]. Rule: READBACK0 to 3 hold half 0 as 128 bits and READBACK4 to 7 half 1, with the verdicts in RBSTAT.
  Counters: READBACK0 is the corrected count, READBACK1 the uncorrectable count and READBACK2 the error log. Every
  READBACK word and RBSTAT bit that the target does not use reads as zero.
- Clear: writes zero to every word of every table macro (all first-level, second-level and leaf words), over 256 command
  slots, address by address in an order that is free. Target, address and slot are ignored. The root cut is not
  changed.
- Clear-error: zeroes both counts and the error log, and clears the sticky error flag. Target, address and slot are
  ignored.

Error log (READBACK2 after a read of the counters):

======  ====================================================================
Bits    Field
======  ====================================================================
0       valid
2:1     table: 1 first level, 2 second level, 3 leaf
5:3     rule slot for a leaf, 0 otherwise
18:8    address: first-level index, second-level address or leaf index
======  ====================================================================

``irq`` is high while IRQ_EN is 1 and the fabric sees the sticky error flag (STATUS.ERROR), and it is registered.

Bus protocol
------------

The slave answers OKAY with zero wait states. A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high
at an edge. A write takes effect at the end of its data phase, and a read in the next transfer returns it. A register
read returns the state after every earlier write, including one in the transfer just before it.

ERROR is always given in the two-cycle form: ``hreadyout`` low with ``hresp`` high, then ``hreadyout`` high with
``hresp`` high. A transfer that gets ERROR has no effect. The causes are:

- ``hsize`` other than 2 (word), for any offset, read or write;
- a write to CMD while BUSY is 1, CORE_RESET is 1 or CMD_LOST is 1, judged in its address phase, so a CMD write right
  after the write that clears CMD_LOST still gets ERROR.

A transfer presented while ``hready`` is low is not taken, so the transfer that a master cancels in the first ERROR
cycle has no effect.

Commands
--------

The fabric holds two payload entries, 0 and 1, each with its own request toggle. A write to CMD that is accepted copies
STAGE0 to STAGE7 and the command word into the entry that the write pointer selects, toggles that entry's request and
moves the write pointer to the other entry. STAGE0 to STAGE7 can then be written at once for the next command, because
the entries are separate from them. An entry is occupied from its command's acceptance until the fabric sees the core's
acknowledge for it, and its payload does not change in that time.

The core takes the entries strictly in order of acceptance, with a one-bit read pointer. It captures the entry that the
read pointer selects into its own command register when that register is free and the entry's synchronized request has
differed from its acknowledge for two consecutive core cycles. It then toggles that entry's acknowledge and moves the
read pointer. The core holds the command until its command slot has passed the last table it uses (and, for clear, until
all 256 slots have passed), and captures the next entry as soon as the register is free again.

STATUS.BUSY is 1 in the following cases:

- while both entries are occupied
- from the acceptance of a read command until the fabric has copied its result into READBACK0 to READBACK7 and RBSTAT
- in the data phase of an accepted command write that is a read or that leaves both entries occupied, so that a
  STATUS read or a CMD write in the next transfer sees BUSY at 1.

A write to CMD while BUSY is 1 gets ERROR. At most two commands therefore wait in the entries, and no command is
accepted while a read is pending, so a second read cannot overwrite the first one's readback. Software polls BUSY before
the next command and before reading the readback registers. BUSY 0 after a command write means only that an entry is
free, not that the core has captured the command or that a table has changed.

A read of CMD returns the last accepted command word, from whichever entry holds it. The fabric keeps the index of that
entry in a flop without reset, loaded at every acceptance, because both resets set the write pointer to 0. A CMD read
therefore returns the last accepted command after either reset too. Before the first command after power-on it returns
an undefined word.

Command slots
-------------

The core turns a cycle with no key (``key_valid`` low at rank 1) into a command slot whenever its command register holds
a command whose write data are ready. The slot replaces the lookup of that cycle and passes the pipeline in its place.
The root cut and the first-level table are written or read when the slot is at rank 2, the second-level table at rank 5
and the leaves at rank 7. Every key taken before the slot is looked up wholly in the old tables and root cut, and every
key after it wholly in the new ones. A write changes exactly one word of one table (a rule is both halves of one slot).
Multi-word updates are ordered by software: leaves before the nodes that point at them.

With keys in nine of every ten cycles, a command waits at most ten cycles for its slot. A command slot begins at the
first idle cycle after the command's write data are ready, which is two core cycles after capture. The request and
acknowledge round trip of one entry is about 6 ``hclk`` cycles, and the fabric fills the other entry in that time. Node
and root-cut writes issued back to back by polling BUSY therefore commit in consecutive idle slots under nine keys in
ten cycles, provided that the fabric offers one at least every ten core cycles (10.0 ns at 1.0 GHz, 9.09 ns at
1.1 GHz). A fabric that offers them more slowly leaves some idle slots without a write. Each write then commits in the
later of two idle slots: the first one after its write data are ready, and the one right after the previous write's.
Rule writes commit at the rate at which the bus delivers their nine transfers.

A clear uses 256 consecutive command slots. Keys between them see each macro word either old or zero, so each gets its
old result or a miss.

Ordering cases
--------------

Commands run in order of acceptance, one command slot each (a clear takes 256), including a command that does nothing. A
read of a target or rule slot that does nothing completes with zero readback words and verdicts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Command slot against keys in flight
     - Keys before the slot use the old tables, keys after it the new ones.
   * - Two command writes back to back
     - The second is accepted into the other entry if that entry is free and the first is not a read. Otherwise it gets
       ERROR, as does a third while both entries are occupied.
   * - Staging writes while commands are waiting
     - Allowed. Each waiting command uses the payload copied at its acceptance.
   * - Two writes to one word, both in flight
     - They commit in separate command slots in order of acceptance. Keys between the two slots see the first word, and
       the second word stays.
   * - A write and then a read of the same word, both in flight
     - The read's slot comes after the write's, so the read returns the new word.
   * - A read behind a write of another word
     - The read waits for the write's slot and returns its own word. BUSY stays 1 until its result has been copied.
   * - A command written while a read is pending
     - It gets ERROR until the read's result has been copied.
   * - A clear behind a write
     - The write commits first, and the clear then zeroes its word with the rest of the tables.
   * - A write behind a clear
     - The write waits in its entry until all 256 slots of the clear have passed, so its word survives the clear.
   * - A command behind a clear-error
     - Its slot comes after the clear-error's. A read of the counters returns only the errors registered after the
       clear-error's rank-2 cycle, and an error that a write raw behind it plants is counted and logged when a lookup
       meets it.
   * - Root cut write behind a node write
     - Keys between the two slots see the new node under the old root cut.
   * - Register read against a register write
     - The read returns the write, even in the next transfer.
   * - Clear against lookups
     - Each key gets its old result or a miss.
   * - Root cut or lookup enable change against keys
     - Keys before the slot use the old root cut, keys after it the new one.
   * - Read of a word against a lookup of the same word
     - Independent. The lookup is unaffected.
   * - Uncorrectable errors in the same cycle
     - The oldest key's access is logged first.
   * - Clear-error against errors of keys in flight
     - Clear-error acts in its slot's rank-2 cycle. The error that the counts and the log hold in that cycle is dropped,
       every earlier one is zeroed, and every later one is counted (see Errors of keys in flight).
   * - Counter read against errors of keys in flight
     - The read takes the counts and the log in its slot's rank-2 cycle, so it includes the errors registered before
       that cycle (see Errors of keys in flight).

Errors of keys in flight
~~~~~~~~~~~~~~~~~~~~~~~~

An access's error reaches the counts and the log a fixed number of cycles after its key is taken: 3 for the first level
(2 in releases 1.0 to 1.2 and S4), 6 for the second level and 8 for a leaf. A key that is *k* ahead of a command slot is
taken *k* cycles before the idle cycle that the slot uses. For a clear-error, the table gives the keys whose errors are
counted after it, the keys whose errors it drops, and the keys whose errors are counted before it and then zeroed. A
counter read includes the errors of the keys in its last column and none of the others, which are counted after the
read.

.. list-table::
   :header-rows: 1

   * - Table
     - Release
     - Counted after a clear-error
     - Dropped by it
     - Zeroed by it
     - In a counter read
   * - First level
     - 1.3
     - keys 2 or fewer ahead, and later keys
     - the key 3 ahead
     - keys 4 or more ahead
     - keys 4 or more ahead
   * - First level
     - 1.0 to 1.2, S4
     - keys 1 ahead, and later keys
     - the key 2 ahead
     - keys 3 or more ahead
     - keys 3 or more ahead
   * - Second level
     - all
     - keys 5 or fewer ahead, and later keys
     - the key 6 ahead
     - keys 7 or more ahead
     - keys 7 or more ahead
   * - Leaf
     - all
     - keys 7 or fewer ahead, and later keys
     - the key 8 ahead
     - keys 9 or more ahead
     - keys 9 or more ahead

Software that needs every error counted issues clear-error while no keys are in flight.

Resets
------

Both resets are asserted at any time and deasserted synchronously to their own clock. Each side forms its internal reset
as the pin ORed with a two-flop synchronized copy of the pin, so assertion takes effect at the third rising edge at which
the pin is low, and release takes effect at the first edge at which the pin is high. Every register with a reset is
reset synchronously. The synchronizers of both requests, both acknowledges, read-done and the two reset states have no
reset and follow the other side at all times.

Core reset alone
~~~~~~~~~~~~~~~~

If ``core_rst_n`` is low at edges *E1*, *E2*, *E3*, ..., the core runs normally at *E1* and *E2* (keys taken there enter
rank 1, and results due there are delivered) and is reset from *E3* on. ``res_valid`` is low after *E3* until the reset
ends, and every key whose result was not delivered by *E2* is dropped. The reset clears the root cut (so lookups miss
until software writes it), the pipeline, the command register, both counts, the error log and the sticky error flag. A
clear in progress stops: the words that it has reached stay zero and the others keep their contents. Table macros
otherwise keep their contents. Both acknowledges, the read pointer and read-done go to 0.

The fabric sees the core in reset (STATUS.CORE_RESET) within 3 ``hclk`` edges after *E3*. It then sets both requests and
its write pointer to 0, drops any read that was pending, and sets CMD_LOST. CMD_LOST is set only when the fabric sees
the core enter reset outside its own reset, so it stays 0 after a fabric reset that ends while CORE_RESET is 1. Every
command that the fabric accepted before that moment and that the core had not completed by *E3* is lost, whether it
waited in an entry or was held in the core's command register. A read pending at *E3* may end with undefined readback
words. While CORE_RESET or CMD_LOST is 1, command writes get ERROR. A write of 1 clears CMD_LOST at any time, and
command writes still get ERROR while CORE_RESET is 1. Once CORE_RESET is 0 and CMD_LOST is cleared, software reissues
the commands that it cannot show were completed, and writes the root cut.

If ``core_rst_n`` is high at edge *R*, a key taken at *R* is looked up (it misses until the root cut is written), and
CORE_RESET falls within 1 ``core_clk`` edge and 3 ``hclk`` edges after *R*.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

If ``hresetn`` is low at edges *H1*, *H2*, *H3*, ..., the slave runs normally at *H1* and *H2* and is reset from *H3*
on. ``hreadyout`` is 1 and ``hresp`` 0 from then until the reset ends. The reset clears the registers listed under
Registers, both requests, the write pointer, the fabric's copy of the read-done toggle, and ``irq``. The two payload
entries and the index of the last accepted command are kept.

The fabric shows its reset state to the core from *H2*, one ``hclk`` edge before its requests clear at *H3*. The state
is taken from the first stage of the fabric's reset synchronizer. Because each crossing is bounded to 1.0 ns, the core
samples the reset state no later than any request change that the reset causes, and the two-cycle capture filter covers
a first stage that resolves late. No request change caused by the reset is therefore captured. After the pin is released
at *R*, the reset state falls at *R* + 1, one edge later than in release 1.0.

The core sees the fabric in reset within 3 ``core_clk`` edges after *H2*. While it sees the reset, it captures nothing
and holds both acknowledges, its read pointer and read-done at 0. A command that it had not captured by then is dropped,
and the command that it holds is completed. A read that the core completes after it has seen the fabric in reset writes
the core's readback register but does not toggle read-done, so it cannot answer a read that the fabric accepts after the
reset. The next capture ends this. Lookups, tables, counts, the error log and the error flag are unaffected. If
``hresetn`` is high at edge *R*, a transfer taken at *R* is answered normally, a command included, and the command goes
into entry 0.

Commands in flight at a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command waits in its entry from its acceptance until the core captures it, and is then held by the core until it
completes. The table gives what happens to the commands in flight for each number of waiting entries. A command held by
the core is lost at a core reset and completed at a fabric reset, in every row.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Entries waiting
     - Core reset
     - Fabric reset
   * - None
     - CMD_LOST is set. The held command, if any, is lost.
     - The held command, if any, is completed. If it is a read and completes after the core has seen the reset, it
       does not toggle read-done.
   * - One
     - The waiting command is lost, and CMD_LOST is set.
     - The waiting command is dropped, unless the core captured it before it saw the reset, in which case it is
       completed.
   * - Two
     - Both waiting commands are lost, and CMD_LOST is set.
     - Each waiting command is dropped, unless the core captured it before it saw the reset. The core takes them in
       order, so the newer one can be completed only if the older one is.

After either reset, software reissues every command that it cannot show was completed. A read of CMD still returns the
last command accepted before the reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last until the other side has seen it through its two-flop synchronizer and realigned its toggles, and
until the realigned toggles have passed back through the synchronizers of the side in reset. Each step is counted at its
worst: up to the crossing bound (1.0 ns at 1.0 GHz) for the crossing, up to one period of the receiving clock to the
first edge that samples the change, one edge for the second stage and one more if the first stage resolves late. The
edge counts given above for seeing each reset leave out the crossing, and the count below includes it. *T*\ :sub:`core` and *T*\ :sub:`h` are the periods
of ``core_clk`` and ``hclk``.

- ``core_rst_n``. The core's reset state and acknowledges change at *E3*. The fabric sees the reset at most 1.0 ns + 3
  *T*\ :sub:`h` later and clears both requests and its write pointer one ``hclk`` edge after that. The cleared requests
  reach the outputs of the core's synchronizers at most 1.0 ns + 3 *T*\ :sub:`core` later. From *E3* this is 2.0 ns + 4
  *T*\ :sub:`h` + 3 *T*\ :sub:`core`, 13 ns at the rated periods, so the pin must be low at *E1* to *E16*.
- ``hresetn``. The fabric's reset state changes at *H2*. The core sees it at most 1.0 ns + 3 *T*\ :sub:`core` later and
  sets both acknowledges, its read pointer and read-done to 0 one core edge after that. These reach the outputs of the
  fabric's synchronizers at most 1.0 ns + 3 *T*\ :sub:`h` later. From *H2* this is 2.0 ns + 4 *T*\ :sub:`core` +
  3 *T*\ :sub:`h`, 12 ns at the rated periods, so the pin must be low at *H1* to *H8*.

.. list-table::
   :header-rows: 1

   * - Reset
     - At 1.0 GHz and 500 MHz
     - Release 1.3, at 1.1 GHz and 500 MHz
     - At any periods, in cycles of the reset's own clock
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - 17 ``core_clk`` cycles
     - 6 + (4 *T*\ :sub:`h` + 2 *B*) / *T*\ :sub:`core`, rounded up
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - 8 ``hclk`` cycles
     - 5 + (4 *T*\ :sub:`core` + 2 *B*) / *T*\ :sub:`h`, rounded up

*B* is the bound on each crossing: 1.0 ns in releases 1.0 to 1.2 and S4, and 0.9 ns in release 1.3, whose
``core_clk`` period is 0.909 ns. At 1.1 GHz the core reset needs 6 + (8.0 + 1.8) / 0.909 = 16.8, so 17 cycles
(15.5 ns), and the fabric reset 5 + (3.636 + 1.8) / 2.0 = 7.7, so 8 cycles.

Use the rule whenever a clock runs at another period, in particular when the other clock runs slower than rated. With
``hclk`` at 250 MHz, for example, ``core_rst_n`` must be low for 24 ``core_clk`` cycles. The ``hclk`` period must be at
least *B*. Both resets may overlap in any way.

Release 1.0 gave the same two figures. Nothing on the path of the core reset changed, and the count above gives 16 for
it as well. The fabric's reset state now changes one ``hclk`` edge earlier, at *H2*, which makes up for the two
crossings that the count of release 1.0 did not include. Counted in the way above, a fabric reset of release 1.0, whose
reset state changed at *H3*, needs 9 ``hclk`` cycles.

Note that a low pulse on ``hresetn`` of one or two edges, which release 1.0 ignored, is harmful in release 1.1. It does
not reset the slave, but it raises the reset state for one or two ``hclk`` cycles. The core then sets its acknowledges
to 0 against requests that were not cleared, and can run a waiting or completed command again.

Reset windows
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Window
     - Length
   * - Fabric accepts commands during a core reset that it has not seen
     - From *E1* to 3 ``hclk`` edges after *E3*. Those commands are lost and CMD_LOST is set.
   * - Commands get ERROR after a core reset
     - From CORE_RESET rising until CORE_RESET has fallen and CMD_LOST is cleared.
   * - Fabric shows its reset state to the core
     - From *H2* to *R* + 1, where *R* is the first edge at which ``hresetn`` is high.
   * - Core captures commands during a fabric reset that it has not seen
     - A command accepted at *H2* or earlier and not yet captured is either completed or dropped.
   * - Core suppresses read-done after a fabric reset
     - From the first cycle in which it sees the reset until its next capture.

Changes from release 1.0
------------------------

Ports, pins, latency, lookups, tables, formats and every register other than those below are unchanged. The review
findings named here are those of the Design review, section Review of the 1.1 change.

- The fabric holds two payload entries, and the core takes them in order of acceptance (see Commands). Node and root-cut
  writes issued back to back commit in consecutive idle slots while the fabric offers one at least every ten core
  cycles (see Command slots).
- STATUS.BUSY is 1 while both entries are occupied or a read is pending, instead of while one command is pending.
- A read of CMD returns the last accepted command through an index without reset, also after either reset (E3).
- Each reset loses or completes the commands in flight as given in Commands in flight at a reset, for zero, one or two
  waiting entries.
- The fabric shows its reset state one ``hclk`` edge before its requests clear, so a reset can no longer replay a
  completed command (E2). The reset state also falls one edge later after the pin is released.
- A read that the core completes after it has seen the fabric in reset does not toggle read-done, so it cannot answer a
  read accepted after the reset (E1).
- The minimum reset lengths are derived again for the new handshake and keep their figures of 16 ``core_clk`` and
  8 ``hclk`` cycles (see Minimum reset lengths).

Changes in release 1.3
----------------------

Release 1.3 runs at a ``core_clk`` of 1.1 GHz with the function of release 1.1 as this specification states it, and
differs from release 1.1's RTL in the error path alone.

- Uncorrectable errors of several tables in the same cycle are logged oldest key first, as Error correction states.
  Releases 1.0 to 1.2 and S4 log a first-level access ahead of an older key's second-level or leaf access in the same
  cycle (erratum E6 in the Hazel-CLS release notes).
- The first-level error reaches the counts and the log one cycle later, three cycles after its key. A clear-error
  therefore drops the first-level error of the key three ahead of its slot instead of two, and the key two ahead is
  counted and logged, sets STATUS.ERROR and raises ``irq`` where IRQ_EN is 1. A counter read includes first-level
  errors of keys four or more ahead instead of three (see Errors of keys in flight).
