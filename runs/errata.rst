Errata E1 and E2 on 1.0's RTL and on 1.1's
==========================================

Run errata-dfbe916 made the four targets below on the checkout and build of run main-7 (commit ``dfbe916``). Each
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

The 1.1 runs use resets one core and one fabric edge shorter than the rated 16 and 8 edges, and 1.0's runs the rated
lengths of 1.0. A replayed node write is invisible on 1.0, which replays only its newest command, so the failing E2
run uses a clear-error. With a random extra cycle alone, 1.0 never replayed in 192 resets, because its capture filter
absorbs a spread of one cycle. The replay shows in 3 of 100 rounds at the seed that the target fixes, so the E2 result
is held to that seed. The same targets run in CI on every landing.
