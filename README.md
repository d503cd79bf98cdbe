# Hazel-CLS

Hazel-CLS is one multi-match flow classifier slice of a packet broker. In every core cycle it takes a 128-bit key with a
16-bit tag, walks a two-level cut tree held in SRAM, compares the key against the six rules of one leaf (four in derivative
S4) in parallel lanes, and returns the OR of the matching rules' 64-bit tool bitmaps with the tag and a miss flag, 11 core
cycles later. Tables are loaded through an AHB-Lite slave on a 500 MHz fabric clock and committed into the idle slot that
the ingress pipeline leaves in every ten cycles. The block is flat, on ASAP7 at 1.0 GHz (1.1 GHz in releases 1.3 and 1.5), and
uses a memory release that has no 2048x39 macro: 21 macros of 256x64 and 256x128 (17 in S4). Derivative C lays out the
1.0 GHz function in an outline of its own, 12% smaller than 1.0's.

![Routed layout of release 1.5, spare groups circled in white](runs/layout_1.5.png)

## Targets and results

| Target | Specification or goal | 1.5 (rec-1.5, main-39) | 1.4 (rec-1.4, main-26) | S4 1.1 (rec-s4-1.1, main-32) | C 1.0 (rec-c, main-47) |
|---|---|---|---|---|---|
| Macros | 9 + 2 x RULE_SLOTS | 21 | 21 | 17 | 21 |
| Die area, fixed at RTL freeze | <= 55,567 um2; S4 <= 43,155 um2; C's own outline <= 48,800 um2 | 55,566 um2 | 55,566 um2 | 43,155 um2 | 48,642 um2 at 60.5% |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz (1.1 GHz in 1.5); setup slack >= +20 ps | 1.1 GHz: +0.021 ns | +0.038 ns | +0.048 ns | +0.035 ns |
| Hold at FF | slack >= +6 ps; >= +12 ps in C (own target) | +0.009 ns | +0.015 ns | +0.014 ns | +0.017 ns |
| Scan shift at 100 MHz | slack >= 0 | +0.502 ns | +0.552 ns | +0.614 ns | +0.506 ns |
| Latency and sustained lookups | 11 cycles, >= 892.9 Mpps; >= 982.2 Mpps in 1.5 | 11 cycles, 990.1 Mpps | 11 cycles, 900 Mpps | 11 cycles, 900 Mpps | 11 cycles, 900 Mpps |
| Erratum E6 (error log order) | oldest key first | fixed | fixed | fixed | fixed |
| Placed cells | <= 35,000 in 1.5; <= 31,500 in 1.4 and C; <= 26,100 in S4 1.1 | 30,970, 350 of them spares | 29,094, 364 of them spares | 22,684, 308 of them spares | 29,867, 322 of them spares |
| Cell area | <= 5,100 um2 in 1.5; <= 4,830 um2 in 1.4 and C; <= 4,050 um2 in S4 1.1 | 4,907.5 um2 | 4,786.9 um2 | 3,779.1 um2 | 4,773.9 um2 |
| Standard-cell power at the workload | <= 15.1 mW in 1.5; <= 13.1 mW in 1.4 and C; <= 11.2 mW in S4 1.1 | 14.691 mW at 1.1 GHz | 13.086 mW | 10.000 mW | 13.034 mW |
| Hold buffers (own target) | <= 2,900; <= 2,400 in S4 1.1; <= 1,600 in C | 984 | 1,574 | 1,531 | 1,117 |
| SLVT share (own target) | <= 20% in 1.5; <= 17.2% in 1.4 and S4 1.1; <= 10% in C | 5.94% | 12.88% | 2.92% | 3.40% |
| Static IR drop | 3% per rail | 1.24% | 1.26% | 0.93% | 1.06% |
| Withdrawn 2048x39 shape | in no release or netlist | none | none | none | none |
| DRC and LVS | no class beyond a stock block's | clean | clean | clean | clean |
| Power at the workload | estimate only | 80.2 mW, 65.5 mW in the macros | 73.1 mW, 60.0 mW in the macros | 58.5 mW, 48.5 mW | 73.0 mW, 60.0 mW in the macros |

Every timing and power figure rests on the macros' typical-only Liberty with a 10% derate, so it is an estimate. DRC
ran on a drawn share of the die's windows, and the macros have no layout in the kit. The release notes
(`doc/release.rst`) hold each release's figures, what changed and what is open.

## Releases

- **C 1.0**, the 1.0 GHz slice in an outline of its own, 12% smaller than 1.0's (48,642 um2 at 60.5% starting
  utilization), which the chip can take in place of 1.4: 1.4's function, pins and pin order laid out fresh with 1.5's
  flow, with 23 groups of spare cells (`runs/c.rst`). It is the commit that adds its clean-checkout record, signed off
  from a clean checkout of `b64ef82` (runs main-47 and rel-c, `runs/release_c.rst`).
- **1.5**, the 1.1 GHz grade with the 1.0 GHz grade's reserves, replaces 1.3 in place: 1.3's function, pins and
  outline laid out again with +21.4 ps of setup, 5.94% SLVT cells and 25 groups of spare cells
  (`runs/speed_1.5.rst`). It is the commit that adds its clean-checkout record, signed off from a clean checkout of
  `5223ae6` (runs main-39 and rel-1.5, `runs/release_1.5.rst`).
- **1.4**, the 1.0 GHz slice without erratum E6, replaces 1.2 in place: 1.3's function as a functional ECO on 1.2's
  routed layout, with 26 groups of spare cells (`runs/eco_1.4.rst`). It is the commit that adds its clean-checkout
  record, signed off from a clean checkout of `2dbb82c` (runs main-26 and rel-1.4, `runs/release_1.4.rst`).
- **S4 1.1**, four rule slots without erratum E6, replaces S4 1.0 in place: 1.3's function as a functional ECO on S4
  1.0's routed layout, with 22 groups of spare cells (`runs/eco_s4_1.1.rst`). It is commit `37bd6e0`, which adds its
  clean-checkout record, signed off from a clean checkout of `9c3878c` (runs main-32 and rel-s4-1.1,
  `runs/release_s4_1.1.rst`).

Superseded releases, each still built and signed off from this checkout:

- **1.3**, the 1.1 GHz grade superseded by 1.5, is the commit that adds its release notes, signed off from a clean
  checkout of `03b005c` (runs main-21 and rel-1.3b, `runs/release_1.3.rst`, `runs/speed_1.3.rst`). It keeps +3.9 ps
  of setup on the key inputs and has no spare cells.
- **S4 1.0**, superseded by S4 1.1, is the commit that adds its release notes, signed off from a clean checkout of
  `e033b18` (runs main-12 and rel-s4, `runs/release_s4.rst`, `runs/s4.rst`). It keeps erratum E6.
- **1.2**, superseded by 1.4, is commit `2ec30d4`, signed off from a clean checkout of `f9d994a` (runs main-9 and
  rel-1.2, `runs/release_1.2.rst`, `runs/power_1.2.rst`). It keeps erratum E6.
- **1.1** is commit `dfbe916` (runs main-7 and rel-1.1, `runs/release_1.1.rst`, `runs/eco_1.1.rst`), and **1.0** is
  commit `26d4711` (runs main-6 and rel-1.0, `runs/release.rst`, `runs/closure.rst`). Both keep erratum E6.

Every release builds and signs off from this checkout, each with routed DEFs byte for byte those of its release runs.

## Using it

You need the installed `signoff` command (the project's sign-off, which judges every check), make, Tcl, Python 3,
OpenROAD and OpenSTA, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`. Make `build/` a link to a folder of your own
outside the checkout if you want results to survive a new clone.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: memory release, withdrawn-shape check, benches, coverage and mutants, errata and faults of each release, locks, flow through placement for 1.0, 1.2, S4, 1.3, 1.5 and C, early sign-off, floorplan and constraint checks, equivalence, the error-order tests of 1.3, 1.4 and S4 1.1, and the function sign-off of 1.1, S4, 1.3, 1.4 and S4 1.1 |
| `make signoff`, `make signoff-1.1`, `make signoff-1.2`, `make signoff-s4`, `make signoff-1.3`, `make signoff-1.4`, `make signoff-s4-1.1`, `make signoff-1.5`, `make signoff-c` | one release from the RTL: its layout (and those it starts from), the sign-off command and the project's own checks |
| `make views VIEWS_RUN=NAME`, `make views-1.1`, `views-1.2`, `views-s4`, `views-1.3`, `views-1.4`, `views-s4-1.1`, `views-1.5`, `views-c` | a release's hand-off views, each checked: GDS, LEF with the pin order, Liberty at SS, TT and FF, netlist, SPEF, constraints, the memory release script and a manifest |
| `make layout`, `make eco-layout`, `make layout-1.2`, `make layout-s4`, `make layout-1.3`, `make layout-1.4`, `make layout-s4-1.1`, `make layout-1.5`, `make layout-c` | a release's routed layout and GDS in `build/pnr`, `build/eco/pnr`, `build/r12/pnr`, `build/s4/pnr`, `build/r13/pnr`, `build/r14/pnr`, `build/s41/pnr`, `build/r15/pnr` and `build/c/pnr` |

The release notes list each release's own targets (benches, errata, faults, error-order tests, the spare-cell trial),
and `doc/integration.rst` tells the chip team how to use the views.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets, and C's outline
- `doc/interface.rst`: ports, registers, formats and behaviour, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: the integration guide for the chip team
- `doc/release.rst`: release notes of C 1.0, 1.5, S4 1.1, 1.4, 1.3, S4 1.0, 1.2, 1.1 and 1.0
- `runs/`: the run table (`runs/README.rst`), the sign-off figures (`runs/signoff.csv`) and a record of each run that
  decided something
- `tools/`: every tool-specific script, option and note, with the tool versions and which tool runs each step
