Whole sign-off, main-1
======================

The first whole sign-off ran on the routed layout at RULE_SLOTS = 6 (commit ``8808859``). Every check of the design
passed: slack in both modes at SS, TT and FF, electrical, clocks, routing, DRC, LVS, power, IR drop, bench, gate-level
simulation, coverage, mutants, equivalence and the RTL comparison. The verdict was still FAIL, on four items of the
configuration::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], htrans[0]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 542 crossings with no [[crossing]] entry: u_ahb_slave.cmd_payload[9] (hclk) to u_commit.command_q[9] ...
    FAIL  sdc          19 of 23 items passed
            fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
    SIGNOFF FAIL hazel_cls (not signed off): 25 passed; failed: structure, crossings, sdc, record

Fixes, all in ``signoff/hazel_cls.toml``, none in the design:

- The slave accepts word transfers only, so it never decodes ``haddr[1:0]``, and it treats SEQ and NONSEQ alike, so
  ``htrans[0]`` is unread. Both are listed as allowed unread inputs with that reason.
- Each crossing is listed with its scheme: the toggles and the error flag as synchronizers, the reset states as reset
  crossings, and the payload and readback words as data qualified by a synchronized toggle.
- The scan ports have no budget in the specification. They are timed on the clock of their chain with half the period
  on each side, and listed with those values.
- ``runs/signoff.csv`` did not exist yet, so ``record`` had nothing to compare.

A crossings and structure run on the same layout then passed (6 of 6 and 7 of 7).
