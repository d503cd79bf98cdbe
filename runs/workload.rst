Sustained workload
==================

The testbench's ``workload`` run (``+test=workload``, seed 1, core period 1.0 ns) offers a key in nine of every ten
core cycles and leaves the tenth idle. Under that traffic it loads a tree of 32 leaves, then streams random writes of
first-level nodes, second-level nodes and rules for 6,000 core cycles, and drains the pipeline. Every result is checked
against the reference model. Sign-off runs it in its bench check and takes its activity for the power figure.

The run was made at commit ``d8446fe`` as sign-off runs it (run bench-d8446fe)::

    signoff run signoff/hazel_cls.toml --only lock,design,bench --out build/signoff/bench_check -j 8

The bench printed these lines::

    test workload seed 1 core period 1.000 ns
    RULE_SLOTS 6
    loading tables under traffic
    streaming updates
      200 updates, 12161 results checked
    FIGURE lookup_mpps 900.0
    FIGURE latency_cycles 11
    keys offered 13557 in 15076 core cycles from edge 358, results 13557
    idle slots 1519, carrying a command 622
    commit slot known exactly for 199 commands, 29 of them in consecutive idle slots
    idle slots from acceptance to commit: first 70, second 129, third 0, later 0
    node writes committed in the first idle slot after capture: 148 of 194 exactly placed
    14235 checks, 0 mismatches, 13557 results
    BENCH PASS
    SIGNOFF clock core_clk 1.000000 15447
    SIGNOFF clock hclk 2.000000 7723

and sign-off ended with::

    PASS  bench        12 of 12 items passed, 55 s
    figures: bench_lookup_mpps=900 bench_latency_cycles=11

The ``keys offered`` line is new at this commit. Every other line equals that of the same run in main-4 and main-5,
because the stimulus of the workload run has not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Keys offered
     - 13,557 in 15,076 core cycles, from edge 358 to the end of the drain
     - ``keys offered 13557 in 15076 core cycles``
   * - Lookups checked against the model
     - 13,557, with no mismatch
     - ``14235 checks, 0 mismatches, 13557 results``
   * - Filled slots
     - 13,557 key cycles and 1,519 idle cycles, nine in ten while keys flow
     - ``keys offered`` and ``idle slots 1519``
   * - Table writes committed
     - 622, each in an idle slot, in 622 of the 1,519 idle slots
     - ``idle slots 1519, carrying a command 622``
   * - Latency
     - 11 cycles for every result
     - ``FIGURE latency_cycles 11``; the bench fails on any other latency
   * - Sustained lookups
     - 900.0 Mpps (the specification's floor is 892.9)
     - ``FIGURE lookup_mpps 900.0``
   * - Activity window for power
     - the whole run, 15,447 core cycles (15,448 ns)
     - ``SIGNOFF clock core_clk 1.000000 15447``

The 1,519 idle cycles include those of the drain at the end, which is why the key cycles are 89.9% of the 15,076
cycles. Of the 199 writes whose commit slot the bench knows exactly, 70 committed in the first idle slot after the fabric
accepted them and 129 in the second, and 29 followed the previous write in the very next idle slot (review finding R6).

Power window
------------

Sign-off's power check takes the activity of the whole run: in run main-5 it reported ``72.36 mW on the run
test=workload, mode func, corner TT`` over a workload of 15,448 ns. The first 358 cycles of that window hold the
power-up resets and the clear of the tables, with no keys, and its last cycles the drain, so a little over 2% of the
window is not sustained traffic.

Not checked
-----------

The power figure is an estimate, because the memories' Liberty is typical only and the activity comes from a run
without cell delays, which leaves out glitch power.
