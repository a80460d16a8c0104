# Oxlip-RDP

Oxlip-RDP is the code-correlation range and Doppler processor slice of a
77 GHz imaging radar SoC. Each slice serves two receivers: a 128-point range
FFT, eight complex multiply lanes against the conjugate spectra of eight
transmit codes, coherent accumulation over 32 code periods in twelve
256x128 banks, and one transform engine for the range IFFT with spillover
subtraction and the 64-point Doppler FFT. It is one flat ASAP7 macro,
`oxlip_rdp`, at 1.41 GHz (709 ps), with 16 SRAMs and about 91,500 cells, and 1,540 spare cells in its base layers, 48 of them in use.

<img src="runs/layout.png" alt="floorplan of the routed oxlip_rdp: macros, cells shaded by unit, spare groups, pin groups">

**Status: release 1.3 in progress; the last signed-off releases are 1.2 and 1.2.1 (commit 1c24fcd)**

Main carries release 1.2.1's function in its sources: the two sticky
saturation bits in STATUS (`acc_sat`, `xfe_sat`) are in `rtl/`, the model,
the test cases and the benches. It is to be laid out as release 1.3, a new
base with ID 0x4F58_0200 (version 0x02, metal revision 0x00), and that
layout is not yet signed off. The figures below are those of releases 1.2
and 1.2.1 at commit 1c24fcdc0f35933642e1cdc299c50bcbecaf1c39 (sign-off run
12, `runs/signoff_run12.rst`), not of main's sources.

Release 1.2.1 was made as a metal-only change on release 1.2's base with
spare cells (ID 0x4F58_0101). Releases 1.2 and 1.2.1 both build from commit
1c24fcd (tags `v1.2-cut2` and `v1.2.1-cut2`): a clean checkout of it and
`make signoff` rebuild release 1.2's base byte for byte (checked by hash),
make the change on it, and run both sign-off configurations
(`eco/README.rst`). On that build `make signoff SIGNOFF_ARGS=--record` gave
SIGNOFF PASS for both (28 and 29 checks passed), and the release runs gave
SIGNOFF PASS for release 1.2 (29 passed) and release 1.2.1 (30 passed),
the record check included (`runs/signoff_release_12b.rst`). Earlier
releases: 1.1 is commit 8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c, 1.0.1 is
commit ba1abff6716411dfbbced52de65140fffc940ec8 and 1.0 is commit
2e82029ad5a7c83fb811570ff8e0175ec960f801 (`doc/release.rst`); each builds
from its own commit. The RTL was frozen at commit 6e67a45 with a latency of
151 sample periods. The tools that the project needs, the sign-off command
`signoff` among them, are described in `tools/README.rst`.

On main's sources: the model tests, the vector check, 21 of 22 unit bench
runs (`make unit`; the engine's model run is a known miss, below) and
sign-off's lock, design, bench, coverage and mutants checks are run by CI.

Figures of releases 1.2 and 1.2.1 (commit 1c24fcd; files and targets as named there):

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

Closed (files named below as at commit 1c24fcd): release 1.2 on its new base, with every figure of release 1.1 held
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
- Release 1.3's layout and sign-off.
- The engine's model run of the unit bench (`make unit-misses`) fails:
  `tb/unit/xfe_vectors.py` calls the model's `Drain.frame` without the
  frame number that the profile identity carries (review case S5), and
  stops before it writes its vectors. The engine's other unit runs and the
  top-level bench compare against the model.
- No case of the top-level bench clips an accumulator sum, so no case
  clips in both places as release 1.2.1 asked, and `acc_sat` is 0 at the
  end of every case: 32 periods of products reach at most 2^21 against the
  24-bit limit (design review case E1). The accumulator's unit bench shows
  each bank group's flag (`make unit`), and the equivalence proofs tie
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
| `make unit`, `make unit-misses`, `make unit-fault` | the unit benches (21 runs), the known miss, and a run with a flipped expected value that must fail |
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
| `make eco-base-check`, `eco-plan`, `eco-layout`, `eco-scan-flush`, `eco-layout-checks`, `eco-paths` | a metal-only change on a released base, with its GDS under `build/eco/pnr` (`eco/README.rst` says what a change brings) |
| `make signoff` | the whole sign-off run at 1.41 GHz and every own check |
| `make release-signoff` | the release run (`--release`) |
| `make slack-1500` | sign-off's slack and electrical checks of the same layout at 666 ps (`signoff/oxlip_rdp_1500.toml`) |

## Continuous integration

`.ci/run` installs make and NumPy, then runs `make ci` with an empty home.
The steps run in two lanes side by side: the flow and the steps that read
its results on cores 0-7, and the function checks, the model and the unit
benches on the cores above. Each step counts as one test. CI aims at 30
minutes.

| lane | step | what it runs |
|---|---|---|
| 1 | `ci-flow` | synthesis and the layout flow to the final netlist |
| 1 | `ci-flow-results` | the layout's wiring, supply, router and slack results |
| 1 | `ci-early` | sign-off's early check of the placed design |
| 1 | `ci-floorplan` | the floorplan check |
| 1 | `ci-equiv` | the clone check and its bad case, and the equivalence proof of the final netlist |
| 2 | `ci-signoff` | sign-off's lock, design, bench, coverage and mutants checks |
| 2 | `ci-model` | the model's unit tests and the test vectors |
| 2 | `ci-unit` | the unit benches (`make unit`) |

Time against the 30-minute aim, each on a clean checkout with `build/`
empty:

| commit | result | minutes |
|---|---|---|
| 1c24fcd (releases 1.2 and 1.2.1, with the change's two steps) | 9 passed, 0 failed | 32.1 |
| c347be0 (release 1.2.1's function in the sources) | 8 passed, 0 failed | 20.2 (steps 20.0; lane 1 ended at 20.0, lane 2 at 14.0) |

The run on c347be0 shared the machine with a layout run and a sign-off run
of the bench, coverage and mutants checks.

## Documents

- `doc/plan.rst`: the specification (units, number formats, pipeline and
  latency, memories, clocks, resets, scan, power grid).
- `doc/interface.rst`: ports, streams, ring packets, registers and resets, with the ID of every release.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/release.rst`: the release notes of releases 1.0, 1.0.1, 1.1, 1.2 and 1.2.1 (with the replaced first cuts of 1.2 and 1.2.1), each named by its commit.
- `eco/README.rst`: what a metal-only change needs, its description format and the spare rule.
- `runs/`: layout runs (`layout.rst`), sign-off records and own checks.
