# Hazel-CLS

Hazel-CLS is one multi-match flow classifier slice of a packet broker. In every core cycle it takes a 128-bit key with a
16-bit tag, walks a two-level cut tree held in SRAM, compares the key against the six rules of one leaf (four in derivative
S4) in parallel lanes, and returns the OR of the matching rules' 64-bit tool bitmaps with the tag and a miss flag, 11 core cycles later.
Tables are loaded through an AHB-Lite slave on a 500 MHz fabric clock and committed into the idle slot that the ingress
pipeline leaves in every ten cycles. The block is flat, on ASAP7 at 1.0 GHz (1.1 GHz in release 1.3), and uses a memory release that has no
2048x39 macro: 21 macros of 256x64 and 256x128 (17 in S4).

![Routed layout of release 1.3](runs/layout_1.3.png)

## Status

**Release 1.3**, the 1.1 GHz grade, is the commit that adds its release notes. It is release 1.1's function laid out
with release 1.2's implementation at a `core_clk` period of 909 ps, on release 1.0's outline with its ports, pins and
pin order, and it fixes erratum E6 of the error log (`r13/rtl.patch`). Its sign-off runs were made on a clean checkout
of commit `03b005c`, which differs only in documents, run records and the single-entry fault targets of the bench. There `make signoff-1.3` gave SIGNOFF PASS with
every own check passing (run main-21), `signoff run signoff/hazel_cls_1.3.toml --release` passed with nothing pending
(run rel-1.3b), and the same make call signed off releases 1.0, 1.1, 1.2 and S4 again with routed DEFs byte for byte
those of their release runs (runs main-22 to main-25, `runs/release_1.3.rst`). Setup at SS is +3.9 ps at 909 ps, and
standard-cell power is 14.778 mW at the workload against its goal of 15.1 mW. Polled table writes fill every idle
slot at 1.1 GHz only if the fabric offers one at most every 9.09 ns (`doc/integration.rst`). The run record is
`runs/speed_1.3.rst` and the routed layout is the picture above. Build it with `make signoff-1.3`, and its views with
`make views-1.3 VIEWS_RUN=NAME`, which stops on the project's view-slack comparison at TT (2.14 ps against 2 ps, a
listed miss in the release notes); the Liberty comparison passes when run alone.

**Derivative S4 release 1.0** is release 1.1's function at four rule slots and 17 macros, laid out with release
1.2's implementation on an outline of its own (43,155 um2) with release 1.0's ports, pin edges and pin order, for
brokers that keep at most four rules per leaf. It is the commit that adds its release notes; its sign-off runs were
made on a clean checkout of commit `e033b18`, which differs only in documents and run records. There `make signoff-s4`
gave SIGNOFF PASS with every own check passing (run main-12), `signoff run signoff/hazel_cls_s4.toml --release` passed
with nothing pending (run rel-s4), and `make signoff`, `make signoff-1.1` and `make signoff-1.2` still signed off
releases 1.0 to 1.2 with their routed DEFs byte for byte those of main-6, main-7 and main-9 (runs main-13 to main-15,
`runs/release_s4.rst`). The run record is `runs/s4.rst`, and the routed layout `runs/layout_s4.png`. Build it with
`make signoff-s4`, and its views with `make views-s4 VIEWS_RUN=NAME`.

**Release 1.2** is commit `2ec30d4`. It lays out release 1.1's RTL again, with 1.1's function, bench, sign-off
constraints, pins, pin order and outline, and gives back cells and power: chains stitched again along the built clock
trees, memory clocks set between their drivers' mean and their input ranks, placement without its own kept buffers and
with flops held at synthesis drive, and a threshold recovery stage (`runs/power_1.2.rst`). `make signoff-1.2` from a
clean checkout of commit `f9d994a` gave `SIGNOFF PASS hazel_cls_1.2: 31 passed` with every own check passing (run
main-9), `signoff run signoff/hazel_cls_1.2.toml --release` on the same build passed the release bars with nothing
pending (run rel-1.2), and `make signoff` and `make signoff-1.1` from the same checkout still sign off releases 1.0
and 1.1 with their routed DEFs unchanged byte for byte (runs main-10 and main-11). Commit `2ec30d4` changes only the
comparison of the timing views, whose 1.2 views it wrote and checked from a clean checkout of its own
(`runs/release_1.2.rst`). The release notes are in `doc/release.rst`.

| Target | Specification or goal | Release 1.1 (main-7) | Release 1.2 (main-9) | S4 (rec-s4, main-12) | Release 1.3 (rec-1.3b, main-21) |
|---|---|---|---|---|---|
| Macros | 9 + 2 x RULE_SLOTS | 21 | 21 | 17 | 21 |
| Die area, fixed at RTL freeze | <= 55,567 um2; S4 <= 43,155 um2 | 55,566 um2 | 55,566 um2 | 43,155 um2 | 55,566 um2 |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz (1.1 GHz in 1.3); setup slack >= +20 ps in 1.2 and S4 | +0.077 ns | +0.038 ns | +0.048 ns | 1.1 GHz: +0.004 ns |
| Hold at FF | slack >= 0; >= +6 ps in 1.2, S4 and 1.3 | +0.012 ns | +0.018 ns | +0.014 ns | +0.012 ns |
| Scan shift at 100 MHz | slack >= 0 | +0.579 ns | +0.552 ns | +0.614 ns | +0.507 ns |
| Latency and sustained lookups | 11 cycles, >= 892.9 Mpps; >= 982.2 Mpps in 1.3 | 11 cycles, 900 Mpps | 11 cycles, 900 Mpps | 11 cycles, 900 Mpps | 11 cycles, 990.1 Mpps |
| Placed cells | <= 31,500 in 1.2; <= 26,100 in S4 | 35,038 | 28,703 | 22,347 | 31,016 (at most 35,000) |
| Cell area | <= 4,830 um2 in 1.2; <= 4,050 um2 in S4 | 5,083.0 um2 | 4,732.3 um2 | 3,732.1 um2 | 4,852.5 um2 (at most 5,100 um2) |
| Standard-cell power at the workload | <= 13.1 mW in 1.2; <= 11.2 mW in S4 | 13.757 mW | 13.065 mW | 9.980 mW | 14.778 mW at 1.1 GHz (at most 15.1 mW) |
| Clock network power, leakage | recorded | 2.820, 2.799 mW | 2.852, 2.753 mW | 2.341, 2.205 mW | 3.242, 2.789 mW |
| Hold buffers (own target) | <= 2,900 in 1.2; <= 2,400 in S4 | 5,831 | 1,568 | 1,523 | 2,556 (at most 2,900) |
| SLVT share | <= 25%; <= 17.2% in 1.2 and S4 (own target) | 17.20% | 13.06% | 2.96% | 23.55% (at most 25%) |
| Longest scan chain (own target in S4) | within 5% of the mean | 565 | 565 | 377 (3.6% over) | 565, each chain within 4 flops of 1.2 |
| Static IR drop | 3% per rail | 0.97% | 1.26% | 0.93% | 1.28% |
| Withdrawn 2048x39 shape | in no release or netlist | none | none | none | none |
| DRC and LVS | no class beyond a stock block's | clean | clean | clean | clean |
| Power at the workload | estimate only | 73.6 mW, 59.8 mW in the macros | 73.0 mW, 60.0 mW | 58.5 mW, 48.5 mW | 80.3 mW, 65.5 mW |

Every timing and power figure rests on the macros' typical-only Liberty with a 10% derate, so it is an estimate. DRC
ran on a drawn share of the die's windows (94 of 468 for S4), and the macros have no layout in the kit. The open items
of each release are in `doc/release.rst`.

**Release 1.1** is commit `dfbe916`. It puts two commands in flight across the crossing from the fabric to the core,
made as an RTL patch (`eco/rtl.patch`) that the build applies to a copy of release 1.0's RTL and a scripted functional
ECO on release 1.0's routed layout (`runs/eco_1.1.rst`). `make signoff-1.1` from a clean checkout of it gave
`SIGNOFF PASS hazel_cls_1.1: 31 passed` with every own check passing (run main-7), `signoff run
signoff/hazel_cls_1.1.toml --release` on the same build passed the release bars with nothing pending (run rel-1.1),
and `make signoff` from the same checkout still signs off release 1.0 (run main-8). The release notes, with the two
errata of 1.0 that 1.1 fixes, are in `doc/release.rst`.

The figures of release 1.1 are in `doc/release.rst`, and its layout is `runs/layout_1.1.png`.

**Release 1.0** is commit `26d4711` (runs main-6 and rel-1.0, `runs/release.rst`). Its RTL stays in `rtl/`, and
`make signoff` and `make views VIEWS_RUN=rel-1.0` still build and sign it off from this checkout. Its routed layout is
`runs/layout.png`.

## Using it

You need the installed `signoff` command (the project's sign-off, which judges every check), make, Tcl, Python 3, OpenROAD and OpenSTA,
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. Make `build/` a link to a folder of your own outside the checkout if
you want results to survive a new clone.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: memory release, withdrawn-shape check, bench, coverage and mutants, the 1.1 bench, errata and faults, the lock of the 1.2 configuration, flow through placement for 1.0, 1.2, S4 and 1.3, early sign-off, floorplan checks, equivalence, S4's function sign-off and constraint comparison, and 1.3's sources, bench and constraint comparisons, bench runs at 0.909 ns and at 1.0 GHz on 1.1's RTL, faults, error-order test, RTL equivalence and function sign-off |
| `make release` | `build/release`: the memory release derived from the kit |
| `make synth`, `make place`, `make layout` | synthesis, placement, and the routed layout with its GDS in `build/pnr` |
| `make views VIEWS_RUN=NAME` | hand-off views in `build/views`: GDS, LEF with the pin order, Liberty at SS, TT and FF, netlist, SPEF, constraints, the release script and a manifest, each checked |
| `make signoff` | release 1.0: the whole layout, the sign-off command and the project's own checks (withdrawn shape, scan shift, reset state, targets, clock trees and cell classes) |
| `make eco-rtl`, `make eco-synth` | release 1.1's RTL in `build/eco/rtl` (the patch applied to a copy of `rtl/`) and its synthesis |
| `make eco-layout` | release 1.1's layout in `build/eco/pnr`, by the functional ECO on 1.0's routed layout |
| `make signoff-1.1` | release 1.1: 1.0's layout, the ECO, the sign-off command on `signoff/hazel_cls_1.1.toml` and the own checks on the ECO layout |
| `make eco-sim`, `make eco-sim-random`, `make eco-faults` | the 1.1 bench runs, the runs with random-latency synchronizers, and the five command-path faults |
| `make eco-sim-e1-1.0`, `make eco-sim-e2-1.0` | the errata E1 and E2 shown failing on 1.0's RTL |
| `make views-1.1 VIEWS_RUN=NAME` | release 1.1's views in `build/eco/views`, after 1.0's |
| `make layout-1.2` | release 1.2's layout in `build/r12/pnr`, from the synthesis of 1.1's RTL with the settings of `flow/hazel_cls/settings_1.2.tcl` |
| `make signoff-1.2` | release 1.2: 1.0's layout (the frozen start), the 1.2 layout, the sign-off command on `signoff/hazel_cls_1.2.toml` and the own checks with the 1.2 targets (hold buffers, SLVT share, chain lengths) |
| `make views-1.2 VIEWS_RUN=NAME` | release 1.2's views in `build/r12/views`, after 1.0's |
| `make layout-s4` | S4's layout in `build/s4/pnr`, from its own RTL (`build/s4/rtl`) and synthesis at four slots, with the settings of 1.2 and `flow/hazel_cls/settings_s4.tcl` |
| `make signoff-s4` | S4: 1.0's layout (the frozen start), S4's layout, the sign-off command on `signoff/hazel_cls_s4.toml` and the own checks with S4's targets (constraints difference, floorplan and 17 macros, chain balance, hold buffers, SLVT share) |
| `make views-s4 VIEWS_RUN=NAME` | S4's views in `build/s4/views`, after 1.0's |
| `make layout-1.3` | release 1.3's layout in `build/r13/pnr`, from its own RTL (`build/r13/rtl`) and synthesis at 909 ps, with the settings of 1.2 and `flow/hazel_cls/settings_1.3.tcl` |
| `make signoff-1.3` | release 1.3: 1.0's and 1.2's layouts (the frozen start and the chain reference), 1.3's layout, the sign-off command on `signoff/hazel_cls_1.3.toml` and the own checks with 1.3's targets (bench and constraint differences, floorplan, hold buffers, SLVT share, clock-pin slew, port-register distance, chain lengths) |
| `make r13-sim`, `make r13-fault-reset`, `make r13-faults` | the twelve 1.3 bench runs at 0.909 ns, and the reset fault and the five command-path faults of 1.1 on 1.3's RTL |
| `make r13-bench-1.0`, `make r13-fault-ready-gap2`, `make r13-fault-ready-gap1` | the 1.3 bench on 1.1's RTL at 1.0 GHz against the 1.1 bench's counts, and the late `command_ready` fault at both poll gaps (the poll-gap-1 target fails and is a listed miss) |
| `make r13-fault-single-gap1`, `make r13-fault-single-gap2` | BUSY held for a single entry: caught by the poll-gap-1 run's 1.1 check, and shown passing the poll-gap-2 run's later-of-two check |
| `make e6-test-1.3`, `make e6-test-1.1`, `make e6-test-fault`, `make e6-fault-ecc` | the error-order test on 1.3's and 1.1's RTL and on the fault that takes the E6 fix out, and that fault in the `ecc` run |
| `make equiv-1.3`, `make equiv-1.3-bad` | 1.3's RTL against 1.1's in the equivalence checker, cut at the first-level error delay, and its bad input |
| `make views-1.3 VIEWS_RUN=NAME` | release 1.3's views in `build/r13/views`, after 1.0's |
| `make eco-sim-e6-1.0`, `make eco-sim-e6-1.1` | erratum E6 shown on the RTL of releases 1.0 and 1.1 at 1.0 GHz |
| `make attribution-1.1`, `make attribution-1.2`, `make attribution-s4`, `make attribution-1.3` | cells and power of a layout by class, the layout timer against sign-off and the macro clocks, in `build/attribution_*` |

## Hand-off

`make views-1.3 VIEWS_RUN=rel-1.3b` writes what the chip team receives for release 1.3 into `build/r13/views`,
`make views-s4 VIEWS_RUN=rel-s4` the same for S4 into `build/s4/views`,
`make views-1.2 VIEWS_RUN=rel-1.2` the same for release 1.2 into `build/r12/views`,
`make views-1.1 VIEWS_RUN=rel-1.1` the same for release 1.1 into `build/eco/views`, and `make views VIEWS_RUN=rel-1.0`
for release 1.0 into `build/views`: the routed GDS
(`hazel_cls.gds`), the abstract with the pins as placed (`hazel_cls.lef`) and the pin order (`pin_order.txt`), Liberty
views at SS, TT and FF, the routed netlist and its SPEF, the constraints of both modes (`func.sdc`, `shift.sdc`), the
memory release script and a manifest with the commit, the run and the SHA-256 of every file. `doc/integration.rst`
tells you how to use them.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: the integration guide for the chip team
- `doc/release.rst`: release notes of 1.3, S4, 1.2, 1.1 and 1.0
- `runs/`: run records and the sign-off figures, with the closure record of 1.0's layout (`runs/closure.rst`), the record of the 1.1 ECO (`runs/eco_1.1.rst`) the record of 1.2's power and area recovery (`runs/power_1.2.rst`) the record of S4 (`runs/s4.rst`) and the record of 1.3 (`runs/speed_1.3.rst`)
- `tools/`: every tool-specific script, option and note, with the tool versions and which tool runs each step
