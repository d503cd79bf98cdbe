Errata E1 and E2, and R6, on 1.0's RTL and on 1.1's
===================================================

Run errata-dfbe916 made the targets below on the checkout and build of run main-7 (commit ``dfbe916``). Each
1.0 target passes only if 1.0's RTL fails with the bench's own message, and each 1.1 target only if 1.1's RTL passes.
The E1 case holds a rule read over a fabric reset of the minimum length and reads at the first edge after it. The E2
case asserts the fabric reset in each cycle around completed commands, a clear and a clear-error included, with a
model of each synchronizer that adds a random extra cycle and up to 1.0 ns on every change.

``make eco-sim-e1-1.0``::

    eco-sim: PASS e1-1.0 fails as it must:
      MISMATCH at 5394.370 ns: read at the first edge after a fabric reset returned the words of the read held over it (leaf 0 for leaf 8)
      MISMATCH at 5544.370 ns: read at the first edge after a fabric reset returned the words of the read held over it (leaf 1 for leaf 9)
      13454 checks, 18 mismatches, 11492 results
      BENCH FAIL

``make eco-sim-e2-1.0``::

    eco-sim: PASS e2-1.0 fails as it must:
      MISMATCH at 50820.370 ns: error log lost after a fabric reset: a completed clear-error ran again
      MISMATCH at 52494.370 ns: error log lost after a fabric reset: a completed clear-error ran again
      MISMATCH at 52832.370 ns: error log lost after a fabric reset: a completed clear-error ran again
      32420 checks, 9 mismatches, 25589 results
      BENCH FAIL

``make eco-sim-e1-1.1`` and ``make eco-sim-e2-1.1``::

    eco-sim: PASS e1-1.1
      minimum lengths: core reset 14 core_clk edges, fabric reset 7 hclk edges (rated 16 and 8)
      13444 checks, 0 mismatches, 11479 results
    eco-sim: PASS e2-1.1
      minimum lengths: core reset 14 core_clk edges, fabric reset 7 hclk edges (rated 16 and 8)
      30928 checks, 0 mismatches, 24833 results

R6, the write rate of the idle tenth, shows the same way. The workload run of the 1.1 bench requires every node and
root-cut write to commit in the idle slot right after the previous command's. The simulator's run of it (``make
eco-sim``) printed on 1.1's RTL::

    node writes in the next idle slot: 330 of 330
    root-cut writes in the next idle slot: 118 of 118
    rule writes in the first idle slot after capture: 180 of 180, one every 18.0 ns offered and 18.0 ns committed

and ``make eco-sim-r6-1.0``, which passes only if 1.0's RTL misses, printed the lines below. That target was added
after ``dfbe916``, so it ran on a later checkout whose bench, 1.0 RTL and 1.1 patch are those of ``dfbe916``::

    eco-sim: PASS r6-1.0 fails as it must:
      node writes in the next idle slot: 134 of 330
      root-cut writes in the next idle slot: 46 of 118
      BENCH FAIL

The sign-off command runs the same bench in another simulator, which draws another sequence of writes. In run main-7
it printed 343 of 343 node writes and 104 of 104 root-cut writes.

The 1.1 runs use resets one core and one fabric edge shorter than the rated 16 and 8 edges, and 1.0's runs the rated
lengths of 1.0. A replayed node write is invisible on 1.0, which replays only its newest command, so the failing E2
run uses a clear-error. With a random extra cycle alone, 1.0 never replayed in 192 resets, because its capture filter
absorbs a spread of one cycle. The replay shows in 3 of 100 rounds at the seed that the target fixes, so the E2 result
is held to that seed. The same targets run in CI on every landing.
