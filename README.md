# Hazel-CLS

Hazel-CLS is one multi-match flow classifier slice of a packet broker. In every core cycle it takes a 128-bit key with a
16-bit tag, walks a two-level cut tree held in SRAM, compares the key against the six rules of one leaf in parallel
lanes, and returns the OR of the matching rules' 64-bit tool bitmaps with the tag and a miss flag, 11 core cycles later.
Tables are loaded through an AHB-Lite slave on a 500 MHz fabric clock and committed into the idle slot that the ingress
pipeline leaves in every ten cycles. The block is flat, on ASAP7 at 1.0 GHz, and uses a memory release that has no
2048x39 macro: 21 macros of 256x64 and 256x128.

![Routed layout of release 1.1, supply nets hidden](runs/layout_1.1.png)

## Status

**Release 1.1** is commit `dfbe916`. It puts two commands in flight across the crossing from the fabric to the core,
made as an RTL patch (`eco/rtl.patch`) that the build applies to a copy of release 1.0's RTL and a scripted functional
ECO on release 1.0's routed layout (`runs/eco_1.1.rst`). `make signoff-1.1` from a clean checkout of it gave
`SIGNOFF PASS hazel_cls_1.1: 31 passed` with every own check passing (run main-7), `signoff run
signoff/hazel_cls_1.1.toml --release` on the same build passed the release bars with nothing pending (run rel-1.1),
and `make signoff` from the same checkout still signs off release 1.0 (run main-8). The release notes, with the two
errata of 1.0 that 1.1 fixes, are in `doc/release.rst`.

| Target | Specification | Measured, release 1.1 (main-7, commit `dfbe916`) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +0.077 ns (TT +0.158, FF +0.197) |
| Hold at FF, SS and TT | slack >= 0 | +0.012 ns at FF, +0.018 ns at TT, +0.031 ns at SS |
| Scan shift at 100 MHz | slack >= 0 | +0.579 ns setup at SS, all 16 chains shift |
| Latency, key to result | 11 cycles at most | 11 cycles for every result |
| Sustained lookups, nine keys in ten cycles | >= 892.9 Mpps | 900 Mpps |
| Table writes in the idle tenth (review finding R6) | back-to-back writes in consecutive idle slots | 343 of 343 node and 104 of 104 root-cut writes in the idle slot right after the previous command's, rule writes at the bus's rate (1.0's RTL on the simulator's run of the same bench: 134 of 330 and 46 of 118, run errata-dfbe916 in `runs/errata.rst`) |
| ECO against release 1.0's layout | ports, pins, outline, placement and clock tree kept | 1,153 cells added, 46 removed, 0 resized, 0 moved, 2,208 nets rerouted |
| Outline and starting utilization | about 1.5:1 at 52% | 1.498:1, 54.5% routed |
| Die area, fixed at RTL freeze | at most 55,567 um2 | 55,566 um2 |
| Cells | at most 42,000 synthesized | 21,539 synthesized, 35,038 placed |
| Signal and supply layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 |
| Static IR drop | 3% per rail | 0.97% (6.8 mV), fed over the M9 pins |
| SLVT share | at most 25% of cells | 17.20% |
| Withdrawn 2048x39 shape | in no release or netlist | none in the release, the patched RTL, the netlists, the DEF files or the GDS |
| DRC and LVS | no class beyond a stock block's | 0 markers beyond stock, LVS clean |
| Power at the workload | estimate only | 73.6 mW, of which 59.8 mW in the macros |

Every timing and power figure rests on the macros' typical-only Liberty with a 10% derate, so it is an estimate. DRC
ran on 116 of the die's 580 windows, and the macros have no layout in the kit. The Liberty views of the release still
fail their comparison with a fresh timer at 2 ps (`doc/release.rst`, open items of 1.1).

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
| `bash .ci/run` | the test command: memory release, withdrawn-shape check, bench, coverage and mutants, flow through placement, early sign-off, floorplan check and equivalence |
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

## Hand-off

`make views-1.1 VIEWS_RUN=rel-1.1` writes what the chip team receives for release 1.1 into `build/eco/views`, and
`make views VIEWS_RUN=rel-1.0` the same for release 1.0 into `build/views`: the routed GDS
(`hazel_cls.gds`), the abstract with the pins as placed (`hazel_cls.lef`) and the pin order (`pin_order.txt`), Liberty
views at SS, TT and FF, the routed netlist and its SPEF, the constraints of both modes (`func.sdc`, `shift.sdc`), the
memory release script and a manifest with the commit, the run and the SHA-256 of every file. `doc/integration.rst`
tells you how to use them.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: the integration guide for the chip team
- `doc/release.rst`: release notes of 1.1 and 1.0
- `runs/`: run records and the sign-off figures, with the closure record of 1.0's layout (`runs/closure.rst`) and the record of the 1.1 ECO (`runs/eco_1.1.rst`)
- `tools/`: every tool-specific script, option and note, with the tool versions and which tool runs each step
