# Oxlip-RDP

Oxlip-RDP is the code-correlation range and Doppler processor slice of a
77 GHz imaging radar SoC. Each slice serves two receivers: a 128-point range
FFT, eight complex multiply lanes against the conjugate spectra of eight
transmit codes, coherent accumulation over 32 code periods in twelve
256x128 banks, and one transform engine for the range IFFT with spillover
subtraction and the 64-point Doppler FFT. It is one flat ASAP7 macro,
`oxlip_rdp`, at 1.41 GHz (709 ps), with 16 SRAMs and about 91,500 cells, and 1,540 spare cells in its base layers, 48 of them in use.

<img src="runs/layout.png" alt="floorplan of the routed oxlip_rdp: macros, cells shaded by unit, spare groups, pin groups">

**Status: releases 1.2 (new base) and 1.2.1 (metal-only change on it) signed off; both release runs passed**
Release 1.2.1 is commit 1c24fcdc0f35933642e1cdc299c50bcbecaf1c39: release 1.2 with two sticky
saturation bits in STATUS (`acc_sat`, `xfe_sat`) and ID revision 0x01 (ID
0x4F58_0101), made as a metal-only change on release 1.2's layout with spare
cells (`doc/release.rst`, `eco/README.rst`, `runs/eco_121.rst`). The
released layout is that change, `build/eco/pnr/final.def`, signed off by
`signoff/oxlip_rdp_eco.toml`. Its base layers (every cell and place, fill,
pins, outline) are release 1.2's, which a clean checkout rebuilds byte for
byte (checked by hash) and which `signoff/oxlip_rdp.toml` signs off. Release
1.2 is the same commit. Its base was laid out again (layout run 17) to meet
its hold buffer limit: the scan chains are taken leaf by leaf once the clock
tree is built, and the hold buffers fell from 2,773 to 1,625. The first cuts
of both releases (85da1b5 and 70e7299) are replaced. The RTL, bench, model,
vectors and interface text of the change are patches in `eco/patches`,
applied to a copy under `build/eco/src`; `rtl/`, `tb/`, `tests/cases/` and
`model/` are release 1.2's.

`make signoff SIGNOFF_ARGS=--record` from a clean checkout of dd01b89 (the
design files of this release) with `build/` empty (sign-off run 12,
`runs/signoff_run12.rst`) rebuilt release 1.2's layout and the change on it,
and gave SIGNOFF PASS for both configurations (28 and 29 checks
passed), with every own check passing. The release runs (`signoff run ...
--release`) on 1c24fcdc0f35933642e1cdc299c50bcbecaf1c39 gave SIGNOFF PASS for release 1.2 (29 passed) and
release 1.2.1 (30 passed), the record check included
(`runs/signoff_release_12b.rst`). `signoff/pending` is empty. The figures
below come from run 12 and from the project's own checks named in the
table, all on that build. Earlier releases: 1.1 is commit
8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c, 1.0.1 is commit
ba1abff6716411dfbbced52de65140fffc940ec8 and 1.0 is commit
2e82029ad5a7c83fb811570ff8e0175ec960f801 (`doc/release.rst`); each builds
from its own commit, as do the replaced first cuts. The RTL was frozen at
commit 6e67a45 with a latency of 151 sample periods; three changes have been
made since, for review cases S5 (commit 052e6d5) and M1 (gated memory
clocks, commit 016a2e7) and for the revision tie cells (commit e230bf4),
and release 1.2.1's change stands as a patch. The tools that the project
needs, the sign-off command `signoff` among them, are described in
`tools/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, OCV 5 %, both modes | 709 ps, setup slack >= 0 | +28.4 ps (release 1.2: +28.4 ps) | sign-off run 12 |
| hold at SS, TT and FF | >= 0 | +8.8 ps at FF (release 1.2: +8.7 ps) | sign-off run 12 |
| the change's new paths, both modes | setup >= 0 at SS, hold >= 0 at FF, spares only | +41.7 ps setup, +16.8 ps hold | `make eco-paths` (`runs/eco/`) |
| metal only on release 1.2's base | `frozen`: base layers, pins, pin order, outline, ports, clock tree kept; V7 to M9 unchanged | pass | sign-off run 12 |
| cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | sign-off run 12 |
| nets rerouted | at most 120 (98 nets touched by the edits and up to a fifth as many neighbours) | 103 | sign-off run 12 |
| equivalence with the patched RTL | pass | sign-off equiv and rtl pass; own proof EQUIVALENT | sign-off run 12, `make eco-equiv-final` |
| latency, last sample to last accumulator write | 151 sample periods (held at RTL freeze) | 151 | sign-off run 12, bench on RTL and gate simulation of the final netlist |
| throughput at 8 lanes | 1000 samples per kilocycle | 1000 | sign-off run 12, bench |
| power at TT on the workload | release 1.2 within 2 % of 96.0 mW; release 1.2.1 within 1 % of release 1.2 | 97.02 mW, -0.2 % against release 1.2 (release 1.2: 97.18 mW, +1.2 % against 96.0 mW) (estimate) | sign-off run 12 |
| static IR drop per rail | <= 3 % | 0.68 % (4.76 mV) | sign-off run 12 (estimate) |
| SLVT share | <= 32 % of cells | 14.2 % | `runs/eco/vt_share.txt` |
| correlation-register fanout | <= 24 loads | 24 | `runs/eco/register_fanout.txt` |
| port registers from mean clock arrival | <= 30 ps | 28.4 ps at SS, 12.8 ps at FF | `runs/eco/clock_SS.txt`, `runs/eco/clock_FF.txt` |
| die area | <= 51,038 um2, set at RTL freeze | 445.824 x 114.480 um (51,038 um2) | sign-off run 12 |
| signals M1-M7, power M8-M9 | | met | sign-off routing |
| DRC | no marker beyond a stock block's | none in the windows drawn | sign-off run 12, the release runs and the seed runs (`runs/drc_seeds.rst`) |
| LVS, routing, gate simulation | pass | pass | sign-off run 12 |
| hand-off views against the layout | models within 5 ps of the block; block within 1.0 ps of sign-off | pass; SPEF equal to sign-off's | `make views-check`, `make spef-check` in sign-off run 12 |
| scan flush, release 1.2 and the changed netlist | pass | eight chains pass, each | `make scan-flush`, `make eco-scan-flush` |
| coverage | 90 % lines and branches | 99.7 %, 99.4 % | sign-off run 12 |
| mutants | 26 of 30, 14 of 20 control | 100 %, 90 % | sign-off run 12 |
| instances | about 85,000 | 82,787 synthesized cells and 16 macros | `make synth` |
| instances after layout | | 91,470 cells, 1,540 spare cells (48 in use) and 16 macros | layout run 17 |
| hold buffers | at most 2,481 (release 1.2) | 1,625 | layout run 17 |
| spare cells | about 1 to 2 % of cell area, a group within 30 um of every register | 1.2 % (156 um2, 77 groups), farthest register 29.4 um | `runs/spares.txt` |

The layout of release 1.2 adds the clock tree, repair and hold buffers to
the synthesized netlist, and the spare cells. Of its 93,010 placed cells,
1,540 are spare cells (77 groups of 20), 1,625 are hold buffers, 5,494 are
repair buffers and remapped gates, 1,182 are clock tree buffers (with the 17
macro clock buffers), 212 buffer long scan chain links, 836 drive the scan
enable and scan outputs, 293 buffer the ports, and the rest come from
synthesis (some resized or merged by repair). The 91,470 cells other than the
spares are the count of release 1.2's function. Release 1.2.1 adds no cell:
48 spares take its functions (6 flops, 37 gates and 5 buffers).

## What is closed and what is open

Closed: release 1.2 on its new base, with every figure of release 1.1 held
and 1,625 hold buffers against the 2,481 allowed (`runs/layout.rst`, run
17); release 1.2.1 as a metal-only change on that base: the change
described in spare kinds (`eco/sat_121.toml`), the spares chosen by a
stated rule (`scripts/eco_plan.py`), the edits and incremental routing as a
scripted stage with a database per step (`flow/eco_metal.tcl`); sign-off's
`frozen` check against release 1.2's final DEF (base layers, pins, pin
order, outline, ports and clock tree kept, V7 to M9 unchanged) and the
change's goals (no cell added, removed, resized or moved, 103 nets
rerouted against a bound of 120); equivalence of the changed netlist with
the patched RTL (sign-off's equiv and rtl checks, and `make
eco-equiv-final`); the patched bench, model, vectors and unit benches
(`eco/README.rst`); the spare flops on their scan chains (`make
eco-scan-flush`); the hand-off views rebuilt from the changed layout; one
`make signoff` from a clean checkout that signs off both releases; the
spare plan in the specification (`doc/plan.rst`, Spare cells); and the
review cases R1-R4, L1-L9, B1-B4, S1-S5, M1 and E1
(`doc/design_review.rst`), each with its test.

Open:
- No case of the top-level bench clips an accumulator sum, so no case
  clips in both places as release 1.2.1 asked, and `acc_sat` is 0 at the
  end of every case: 32 periods of products reach at most 2^21 against the
  24-bit limit (design review case E1). The accumulator's unit bench shows
  each bank group's flag (`make eco-unit`), and the equivalence proofs tie
  the layout's logic to the RTL.
- The edge at which each new bit rises is checked in the unit benches; the
  top-level bench checks the bits at the end of each case and their
  clearing.
- The spare TIEHIx1 cells have no net, so sign-off's `frozen` check counts
  one that is taken into use as an added cell. Release 1.2.1 flips its
  revision bit through a spare inverter instead (`runs/eco_121.rst`, trial
  4). Sign-off's `frozen` table has no `except` list: sign-off refuses an
  `except` name that matches no change, and with the base layers kept no
  change falls on the spares.
- Margins at the limits: the correlation-register fanout is 24
  against 24, the port registers are 28.4 ps from the mean clock arrival
  at SS against 30 ps, and hold at FF has +8.8 ps in hand.
- Two mutants of release 1.2's RTL survive (the bars are met). Both are
  equivalent at the ports: a write-finish qualifier in `u_acc` and the reset
  value of the first FFT stage's valid.
- The layout holds 91,470 cells beside the spares, 7.6 % over the 85,000
  instances named; the synthesized netlist holds 82,787.
- Three smaller power fixes that the breakdown found were not made (free
  clock registers, the delay lines as circular buffers, always-on gates; up
  to 5 mW together, `runs/power_recovery.rst`). The macros' power rests on
  their Liberty clock pin energy, so a real SRAM may save less from a gated
  clock than its model charges.
- DRC is judged on the windows that the sign-off runs and the seed runs
  drew (`runs/drc_seeds.rst`: five seed runs on release 1.2, 312 of 540 windows with sign-off's own draw, no judged marker). No seed run was made on release
  1.2.1's changed layout. Timing, power and drop of the memory macros rest
  on typical-only views and the specification's power estimates.
- The register clock tree is the tree builder's own from the south-middle
  entry (`doc/plan.rst`, Clock tree and Spare cells); the clk skew at SS is
  46.8 ps. A designed trunk was tried in release 1.0 and not kept
  (`runs/clock_trunk.rst`).

## Using the repository

The project needs the sign-off command `signoff` and four tools described
in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
with the ASAP7 kit of the flow installation. Everything builds from this
checkout; build results go under `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: `.ci/run` calls it and prints `N passed, N failed` |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the model's unit tests |
| `make synth` | synthesis to `build/synth/oxlip_rdp.v` |
| `make gds` | floorplan to GDS in `build/pnr/`, each stage rerun only when its inputs' content changes |
| `make layout-checks` | the project's own measurements into `runs/` |
| `make scan-flush`, `make xprop` | scan chain flush and four-state reset tests |
| `make equiv-synth`, `make equiv-final` | the synthesized and the final netlist proved equal to the RTL |
| `make clone-check-test` | the clone check on a netlist with one clone's D pin moved, where it must fail |
| `make spare-check`, `make spare-reach` | the spare groups and revision cells against the plan, and the spares near each tap point of the 1.2.1 change against twice its need |
| `make spare-check-fault`, `make spare-reach-fault` | the same on a group without its tie driver and on a need the pool cannot give, where each must fail |
| `make views` | LEF, Liberty at SS and FF by mode, SPEF, SDC by mode, pin order files |
| `make pin-order` | copies the pin order files into `views/`, which sign-off holds equal to the built ones |
| `make views-check`, `make strip` | the views against the layout, and two abutted slices timed with the models |
| `make spef-check`, `make views-model-fault`, `make spef-check-fault` | the SPEF against sign-off's, and the bad inputs that the model and SPEF checks must refuse |
| `make power-breakdown` | the workload power of a sign-off run by unit and by kind, with macro and clock gate activity |
| `make eco-src`, `eco-model-test`, `eco-vectors-check`, `eco-unit`, `eco-bench`, `eco-synth`, `eco-equiv-synth` | release 1.2.1's patched sources under `build/eco/src`, their tests, synthesis and proof (`eco/README.rst`) |
| `make eco-base-check`, `eco-plan`, `eco-layout` | release 1.2's final DEF against its hash, the spare plan, and the metal-only change with its GDS under `build/eco/pnr` |
| `make eco-equiv-final`, `eco-scan-flush`, `eco-xprop`, `eco-layout-checks` | the changed netlist against the patched RTL, its scan flush and four-state reset test, and its layout figures (`runs/eco/`) |
| `make signoff` | both whole sign-off runs (release 1.2 and release 1.2.1) and every own check |
| `make release-signoff` | the release run of release 1.2.1 (`--release`) |

## Continuous integration

`.ci/run` installs make and NumPy, then runs `make ci` with an empty home.
The steps run in two lanes side by side: the flow, release 1.2.1's change
on it and the steps that read their results on cores 0-7, and the function
checks and the model on the cores above. Each step counts as one test. On a
clean checkout of commit 1c24fcd (the release commit) with `build/` empty,
the whole of `.ci/run` took 32.1 minutes and printed `9 passed, 0 failed`;
it shared the machine with the release run of release 1.2 and a DRC seed
run:

| lane | step | what it runs | minutes | ended at |
|---|---|---|---|---|
| 2 | `ci-signoff` | sign-off's lock, design, bench, coverage and mutants checks of release 1.2 | 12.5 | 12.5 |
| 2 | `ci-model` | the model's unit tests and the test vectors | 0.7 | 13.2 |
| 1 | `ci-flow` | synthesis and the layout flow to release 1.2's final netlist | 16.1 | 16.1 |
| 1 | `ci-flow-results` | the layout's wiring, supply, router and slack results | 0.0 | 16.2 |
| 1 | `ci-early` | sign-off's early check of the placed design | 4.8 | 21.0 |
| 1 | `ci-floorplan` | the floorplan check | 0.1 | 21.1 |
| 1 | `ci-equiv` | the clone check and its bad case, and the equivalence proof of the final netlist | 1.1 | 22.2 |
| 1 | `ci-eco` | release 1.2.1's change on that layout (base hash checked), its proof against the patched RTL and its scan flush | 7.1 | 29.3 |
| 1 | `ci-eco-function` | the patched model tests and vectors, and the patched bench through sign-off's bench check | 2.6 | 31.9 |

## Documents

- `doc/plan.rst`: the specification (units, number formats, pipeline and
  latency, memories, clocks, resets, scan, power grid).
- `doc/interface.rst`: ports, streams, ring packets, registers and resets, as in release 1.2; release 1.2.1's is this file with `eco/patches/60-interface.patch` applied (`make eco-src` writes it to `build/eco/src/doc/interface.rst`).
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/release.rst`: the release notes of releases 1.0, 1.0.1, 1.1, 1.2 and 1.2.1 (with the replaced first cuts of 1.2 and 1.2.1), each named by its commit.
- `eco/README.rst`: release 1.2.1's patches, the change's description format, the spare rule and the taps.
- `runs/`: layout runs (`layout.rst`), sign-off records and own checks.
