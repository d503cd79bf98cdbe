Sizing and trial placement
==========================

The first synthesis of the whole RTL was run at every allowed RULE_SLOTS (``make synth-counts``, slow corner, LVT and
RVT cells).

========== =============== ======= ========
RULE_SLOTS Standard cells  Flops   Macros
========== =============== ======= ========
3          15,268          4,971   15
4          17,691          5,521   17
5          19,246          6,071   19
6          21,219          6,621   21
========== =============== ======= ========

Every count is far below the specification's 50,000, so the rule (nearest 50,000, nothing added or removed) gives
RULE_SLOTS = 6. The floorplan was derived again for six lane columns: the lane channels shrink from 20.5 um at 4 to
12.1 um at 6, and the first-level macro moves into the south band.

Worst paths by rank
-------------------

Slack in ps of the worst path into each rank, at SS with 5% derate and 30 ps uncertainty. *Synthesis* is synthesis's
own report at RULE_SLOTS = 6, with wide nets still unbuffered. *Placed* is the placement stage after repair, with scan
flops, clock gates and ideal clocks.

================================== ============ ================ ================
Path                               Synthesis    Placed, 4 slots  Placed, 6 slots
================================== ============ ================ ================
Key ports into rank 1              172          202              203
Rank 2, root cut to L1 address     -3           149              164
Rank 3, first-level correction     65           149              174
Rank 4, cut extraction             -34          187              212
Rank 5, add and bank enable        1            155              181
Rank 6, second-level read          218          388              358
Rank 7, leaf address               -223         196              187
Rank 8, leaf read                  218          634              527
Rank 9, rule correction            19           89               92
Rank 10, compare                   60           95               87
Result ports                       118          91               105
================================== ============ ================ ================

Synthesis misses at ranks 2, 4 and 7 because the position registers (fan-out 130) and the leaf index (12 leaf macros'
address pins from one gate) are left unbuffered. Placement buffers them and every rank meets, so no RTL change was made.
The rank 7 path is the syndrome, the correction and then the wire to the 12 leaf address pins. After placement the
tightest paths are the correction into rank 9, the compare and the result ports, at 90 to 105 ps.

The trial at RULE_SLOTS = 4 went to GDS with the flow's setup slack between +23 and +49 ps and hold at +13 ps. It was
not signed off.
