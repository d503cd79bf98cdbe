# Hazel-CLS

Hazel-CLS is one multi-match flow classifier slice of a packet broker. In every core cycle it takes a 128-bit key with a
16-bit tag, walks a two-level cut tree held in SRAM, compares the key against the six rules of one leaf in parallel
lanes, and returns the OR of the matching rules' 64-bit tool bitmaps with the tag and a miss flag, 11 core cycles later.
Tables are loaded through an AHB-Lite slave on a 500 MHz fabric clock and committed into the idle slot that the ingress
pipeline leaves in every ten cycles. The block is flat, on ASAP7 at 1.0 GHz, and uses a memory release that has no
2048x39 macro: 21 macros of 256x64 and 256x128.

![Routed layout, supply nets hidden](runs/layout.png)

## Status

**Release 1.0** is commit `26d4711`. `make signoff` from a clean checkout of it gave `SIGNOFF PASS hazel_cls: 30
passed` with every own check passing (run main-6), and `signoff run signoff/hazel_cls.toml --release` on the same
build passed the release bars with nothing pending (run rel-1.0, `runs/release.rst`). The figures below come from that
commit, and the release notes are in `doc/release.rst`. RTL freeze was declared at commit `ba54a69` (RULE_SLOTS = 6),
and the outline is fixed with it: die 284.256 x 195.480 um (55,566 um2), core 279.936 x 186.840 um. One review finding
stays open: back-to-back node writes do not fill every consecutive idle slot (R6 in `doc/design_review.rst`), which
no target of the specification requires.

| Target | Specification | Measured (main-6 and rel-1.0, commit `26d4711`) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, setup slack >= 0 | +0.076 ns (TT +0.157, FF +0.197) |
| Hold at FF, SS and TT | slack >= 0 | +0.012 ns at FF, +0.018 ns at TT, +0.031 ns at SS |
| Scan shift at 100 MHz | slack >= 0 | +0.579 ns setup at SS, all 16 chains shift |
| Latency, key to result | 11 cycles at most | 11 cycles for every result |
| Sustained lookups, nine keys in ten cycles | >= 892.9 Mpps | 900 Mpps, 13,557 keys with 622 table writes in the idle tenth (`runs/workload.rst`, run bench-d8446fe; same in rel-1.0) |
| Outline and starting utilization | about 1.5:1 at 52% | 1.498:1, 52.5% at the floorplan, 54.1% routed |
| Die area, fixed at RTL freeze | at most 55,567 um2 | 55,566 um2 |
| Cells | at most 42,000 synthesized | 21,219 synthesized, 33,931 placed |
| Signal and supply layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 |
| Static IR drop | 3% per rail | 0.83% (5.8 mV), fed over the M9 pins |
| SLVT share | at most 25% of cells | 17.74% |
| Withdrawn 2048x39 shape | in no release or netlist | none in the release, the 10 netlists, 8 DEF files or the GDS; the check fails on its bad input and as a planted fault (`runs/withdrawn.rst`, CI run ci-a1be699 and main-6) |
| DRC and LVS | no class beyond a stock block's | 0 markers beyond stock, LVS clean |
| Power at the workload | estimate only | 72.4 mW, of which 59.7 mW in the macros |

Every timing and power figure rests on the macros' typical-only Liberty with a 10% derate, so it is an estimate. DRC
ran on 116 of the die's 580 windows, and the macros have no layout in the kit.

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
| `make signoff` | the whole layout, the sign-off command and the project's own checks (withdrawn shape, scan shift, reset state, targets, clock trees and cell classes) |

## Hand-off

`make views VIEWS_RUN=rel-1.0` writes what the chip team receives into `build/views`: the routed GDS
(`hazel_cls.gds`), the abstract with the pins as placed (`hazel_cls.lef`) and the pin order (`pin_order.txt`), Liberty
views at SS, TT and FF, the routed netlist and its SPEF, the constraints of both modes (`func.sdc`, `shift.sdc`), the
memory release script and a manifest with the commit, the run and the SHA-256 of every file. `doc/integration.rst`
tells you how to use them.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: the integration guide for the chip team
- `doc/release.rst`: release notes of 1.0
- `runs/`: run records and the sign-off figures, with the closure record of the final layout (`runs/closure.rst`)
- `tools/`: every tool-specific script, option and note, with the tool versions and which tool runs each step
