Sustained workload
==================

The testbench's ``workload`` run (``+test=workload``, seed 1, core period 1.0 ns) offers a key in nine of every ten
core cycles and leaves the tenth idle. Under that traffic it loads a tree of 32 leaves, then streams random writes of
first-level nodes, second-level nodes and rules for 6,000 core cycles, and drains the pipeline. Every result is checked
against the reference model. Sign-off runs it in its bench check and takes its activity for the power figure.

The run was made at commit ``7d76ab8`` as sign-off runs it, after ``make release``::

    signoff run signoff/hazel_cls.toml --only lock,design,bench --out build/signoff/bench -j 4

The bench printed these lines (``build/signoff/bench/bench/run.test=workload.log``)::

    test workload seed 1 core period 1.000 ns
    RULE_SLOTS 6
    loading tables under traffic
    streaming updates
      200 updates, 12161 results checked
    FIGURE lookup_mpps 900.0
    FIGURE latency_cycles 11
    idle slots 1519, carrying a command 622
    commit slot known exactly for 199 commands, 29 of them in consecutive idle slots
    idle slots from acceptance to commit: first 70, second 129, third 0, later 0
    node writes committed in the first idle slot after capture: 148 of 194 exactly placed
    14235 checks, 0 mismatches, 13557 results
    BENCH PASS

and sign-off ended with::

    PASS  bench        12 of 12 items passed, 50 s
    figures: bench_lookup_mpps=900 bench_latency_cycles=11

These lines are identical to those of the bench log of run main-4 (commit ``f395b8a``), because the RTL, the bench and
the model have not changed since.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Keys offered
     - 13,557
     - no line of its own; equal to the results, because the bench fails on any key without a result
   * - Lookups checked against the model
     - 13,557, no mismatch
     - ``14235 checks, 0 mismatches, 13557 results``
   * - Filled slots
     - 13,557 key cycles and 1,519 idle cycles (89.9%), nine in ten by construction
     - the result count and ``idle slots 1519``
   * - Table writes committed
     - 622, in 622 of the 1,519 idle slots
     - ``idle slots 1519, carrying a command 622``
   * - Latency
     - 11 cycles for every result
     - ``FIGURE latency_cycles 11``; the bench fails on any other latency
   * - Sustained lookups
     - 900.0 Mpps (the specification's floor is 892.9)
     - ``FIGURE lookup_mpps 900.0``
   * - Activity window for power
     - the whole run, 0 to 15,448 ns (run main-4)
     - not printed by the bench (see below)

The 1,519 idle cycles include those of the drain at the end, which is why the share of key cycles is just under 90%.
Of the 199 writes whose commit slot the bench knows exactly, 70 committed in the first idle slot after the fabric
accepted them and 129 in the second, and 29 followed the previous write in the very next idle slot.

Power window
------------

The bench prints no window for the power figure. In run main-4 the power check reported
``72.66 mW on the run test=workload, mode func, corner TT`` over a workload of 15,448 ns (``workload_ns``), which is
the whole run. Sign-off prints the run's clock counts into the bench log::

    SIGNOFF clock core_clk 1.000000 15447
    SIGNOFF clock hclk 2.000000 7723

The window therefore also holds the power-up resets, the clear of every table (256 command slots with no keys) and the
drain. From the bench's own figures the results span about 15,062 of the 15,447 core cycles ((13,557 - 1) / 0.9), so
about 2.5% of the window is not sustained traffic.

The same run under the simulator
--------------------------------

``make build/sim/test-workload.log`` runs the same test under the simulator. Its random stream differs from sign-off's,
so its counts differ slightly, while the figures are the same::

    FIGURE lookup_mpps 900.0
    FIGURE latency_cycles 11
    idle slots 1517, carrying a command 620
    14213 checks, 0 mismatches, 13537 results
    BENCH PASS

Not checked
-----------

The count of keys offered and the power window are derived above, not printed by the bench. The power figure is an
estimate, because the memories' Liberty is typical only and the activity comes from a run without cell delays.
