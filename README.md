# Oxlip-RDP

Oxlip-RDP is the code-correlation range and Doppler processor slice of a
77 GHz imaging radar SoC. Each slice serves two receivers: a 128-point range
FFT, eight complex multiply lanes against the conjugate spectra of eight
transmit codes, coherent accumulation over 32 code periods in twelve
256x128 banks, and one transform engine for the range IFFT with spillover
subtraction and the 64-point Doppler FFT. It is one flat ASAP7 macro,
`oxlip_rdp`, at 1.41 GHz (709 ps), with 16 SRAMs, about 91,500 cells and
1,560 spare cells in its base layers for metal-only fixes.

<img src="runs/layout.png" alt="floorplan of the routed oxlip_rdp: macros, cells shaded by unit, spare groups, pin groups">

**Status: release 1.3 signed off: `make signoff` from a clean checkout and the release run, both SIGNOFF PASS**

Release 1.3 is a new base at commit 57a3268fd0504ea721fe0d7c8c138e4068758cc0 (tag `v1.3` here): release 1.2.1's
function (the sticky saturation bits `acc_sat` and `xfe_sat` in STATUS) in
the sources, laid out anew with release 1.2's flow at 1.41 GHz, with ID
0x4F58_0200 (version 0x02, metal revision 0x00). Outline, pins and pin
order, ports, port budgets, macros, latency and the spare plan are those of
release 1.2. `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
42d6876 (the design files of this release) with `build/` empty (sign-off
run 14, `runs/signoff_run14.rst`) gave SIGNOFF PASS (28 checks passed),
with every own check passing. The release run (`signoff run
signoff/oxlip_rdp.toml --release`) on 57a3268 gave SIGNOFF PASS
(29 passed, record 20 of 20; `runs/signoff_release_13.rst`).
`signoff/pending` is empty. The figures below come from run 14 and from
the project's own checks named in the table, all on that build (layout run
23). A first whole run, sign-off run 13 on layout run 21, failed the clock
slew at TT on spare flops (`runs/signoff_run13.rst`).

The same layout was read at 666 ps for the 1.5 GHz grade that follows
(`make slack-1500`, `make paths-1500`, `runs/paths_1500.rst`): 11
endpoints miss at SS, by 13.6 ps at worst, both `tready` inputs pass, and
the specification's Timing section proposes a fix for each class. That grade is not signed off and
stays out of `make signoff`.

Earlier releases build from their own commits (`doc/release.rst`): 1.2 and
1.2.1 from 1c24fcdc0f35933642e1cdc299c50bcbecaf1c39 (`eco/README.rst` says
how), 1.1 from 8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c, 1.0.1 from
ba1abff6716411dfbbced52de65140fffc940ec8 and 1.0 from
2e82029ad5a7c83fb811570ff8e0175ec960f801. The RTL was frozen at commit
6e67a45 with a latency of 151 sample periods; the changes since are review
cases S5 and M1, the revision tie cells, and release 1.2.1's function with
the new version. The tools that the project needs, the sign-off command
`signoff` among them, are described in `tools/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, OCV 5 %, both modes | 709 ps, setup slack >= 0 | +29.4 ps | sign-off run 14 |
| hold at SS, TT and FF | >= 0 | +7.8 ps at FF | sign-off run 14 |
| latency, last sample to last accumulator write | 151 sample periods (held at RTL freeze) | 151 | sign-off run 14, bench on RTL and gate simulation of the final netlist |
| throughput at 8 lanes | 1000 samples per kilocycle | 1000 | sign-off run 14, bench |
| power at TT on the workload | within 2 % of 97.18 mW (release 1.2) | 96.67 mW, -0.5 % (estimate) | sign-off run 14 |
| static IR drop per rail | <= 3 % | 0.66 % (4.63 mV) | sign-off run 14 (estimate) |
| SLVT share | <= 32 % of cells | 12.2 % | `runs/vt_share.txt` |
| correlation-register fanout | <= 24 loads | 21 | `runs/register_fanout.txt` |
| port registers from mean clock arrival | <= 30 ps at SS and FF | 21.6 ps at SS, 15.3 ps at FF | `runs/clock_SS.txt`, `runs/clock_FF.txt` |
| hold buffers | at most 2,481 | 1,068 | layout run 23 |
| die area | <= 51,038 um2, set at RTL freeze | 445.824 x 114.480 um (51,038 um2) | sign-off run 14 |
| pins and pin order | unchanged since release 1.2 | unchanged (`views/pins_*.csv`) | sign-off rebuilt check, run 14 |
| signals M1-M7, power M8-M9 | | met | sign-off routing |
| DRC | no marker beyond a stock block's | none in the windows drawn | sign-off run 14 and the seed runs (`runs/drc_seeds.rst`) |
| LVS, routing, gate simulation | pass | pass | sign-off run 14 |
| equivalence of the synthesized and final netlists | pass | EQUIVALENT, both; sign-off equiv and rtl pass | `make equiv-synth`, `make equiv-final` in run 14 |
| hand-off views against the layout | models within 5 ps of the block; block within 1.0 ps of sign-off | pass; SPEF equal to sign-off's | `make views-check`, `make spef-check` in run 14 |
| scan flush | pass | eight chains pass | `make scan-flush` in run 14 |
| coverage | 90 % lines and branches | 99.7 %, 99.4 % | sign-off run 14 |
| mutants | 26 of 30, 14 of 20 control | 100 %, 90 % | sign-off run 14 |
| instances | about 85,000 | 83,548 synthesized cells and 16 macros | `make synth` |
| instances after layout | | 91,776 cells, 1,560 spare cells and 16 macros | layout run 23 |
| spare cells | about 1 to 2 % of cell area, a group within 30 um of every register | 1.2 % (158 um2, 78 groups), farthest register 27.0 um | `runs/spares.txt` |
| ID | 0x4F58_0200 | 0x4F58_0200 | bench, every run; `regs_tb` |

## What is closed and what is open

Closed: release 1.3 as a new base with release 1.2.1's function in the
sources and ID 0x4F58_0200 (`doc/interface.rst`, `doc/release.rst`); the
patched sources' model tests, vector check, 21 unit bench runs, top bench,
gate simulation, coverage and mutants; the synthesized and final netlists
proved EQUIVALENT; the layout with every figure of release 1.2 held (table
above; `runs/layout.rst`, runs 18 to 23): port registers within 30 ps by
BUFx12 on their clock paths, registers within 30 um of a spare group, spare
flops far from their leaf on clock buffers of their own, wiring faults
routed again in the ECO stage; one `make signoff` from a clean checkout and
the release run, both SIGNOFF PASS; the hand-off views rebuilt; release
1.2.1's own files out of main, with the metal-only change stage kept
(`eco/README.rst`); constraints by grade (`func.sdc`, `func_1500.sdc`,
`signoff/oxlip_rdp_1500.toml`); the new base read at 666 ps with its
failing endpoints by class, clock figures and OCV share
(`runs/paths_1500.rst`) and the budgets and a fix per class in the
specification (Timing); and the review cases R1-R4, L1-L9, B1-B4, S1-S5,
M1, E1 and G1-G5 (`doc/design_review.rst`), each with its test or run.

Open:
- The 1.5 GHz grade is not signed off: at 666 ps, 11 endpoints of release 1.3's layout miss at SS, by 13.6 ps at worst and 40.4 ps in all (`runs/paths_1500.rst`). The fixes proposed in the
  specification (Timing, Speed grade at 666 ps) are not made.
- No case of the top-level bench clips an accumulator sum, so `acc_sat` is
  0 at the end of every case: 32 periods of products reach at most 2^21
  against the 24-bit limit (design review case E1). The accumulator's unit
  bench shows each bank group's flag (`make unit`). The edge at which each
  saturation bit rises is checked in the unit benches alone.
- The spare TIEHIx1 cells have no net, so sign-off's `frozen` check would
  count one taken into use as an added cell; a revision bit of 1 is flipped
  through a spare inverter instead.
- Two mutants survive (the bars are met): a write-finish qualifier in `u_acc` and the reset value of the first FFT stage's valid, both equivalent at the ports.
- The layout holds 91,776 cells beside the spares, 8.0 % over the
  85,000 instances named; the synthesized netlist holds 83,548.
- Three smaller power fixes that the release 1.1 breakdown found were not
  made (up to 5 mW together, `runs/power_recovery.rst`). Timing, power and
  drop of the memory macros rest on typical-only views and the
  specification's power estimates.
- DRC is judged on the windows that the sign-off runs and the seed runs drew
  (`runs/drc_seeds.rst`): on release 1.3's base, sign-off run 14 and five
  seed runs cover 308 of 540 windows, with no judged marker.
- The register clock tree is the tree builder's own from the south-middle
  entry, with the port register and spare flop buffers above; the clk skew
  at SS is 56.4 ps.
- A trial layout (run 20, not kept) showed scan chain 2 broken at the clone
  stage in the floorplan check; the cause was not looked into.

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
| `make unit`, `make unit-fault` | the unit benches (22 runs, the engine's run against the block model's vectors among them), and a run with a flipped expected value that must fail |
| `make synth` | synthesis to `build/synth/oxlip_rdp.v` |
| `make gds` | floorplan to GDS in `build/pnr/`, each stage rerun only when its inputs' content changes |
| `make layout-checks` | the project's own measurements into `runs/` |
| `make scan-flush`, `make xprop` | scan chain flush and four-state reset tests |
| `make equiv-synth`, `make equiv-final` | the synthesized and the final netlist proved equal to the RTL |
| `make clone-check-test` | the clone check on a netlist with one clone's D pin moved, where it must fail |
| `make spare-check`, `make spare-reach` | the spare groups and revision cells against the plan, and the spares near each tap point of release 1.2.1's change against twice its need, as a sizing check of the pool |
| `make spare-check-fault`, `make spare-reach-fault` | the same on a group without its tie driver and on a need the pool cannot give, where each must fail |
| `make views` | LEF, Liberty at SS and FF by mode and grade, SPEF, SDC by mode and grade, pin order files |
| `make pin-order` | copies the pin order files into `views/`, which sign-off holds equal to the built ones |
| `make views-check`, `make strip` | the views against the layout, and two abutted slices timed with the models |
| `make views-check-1500`, `make strip-1500` | the same for the 1.5 GHz grade's models and constraints, against `make signoff`'s run of `signoff/oxlip_rdp_1500.toml` |
| `make spef-check`, `make views-model-fault`, `make views-model-fault-1500`, `make spef-check-fault` | the SPEF against sign-off's, and the bad inputs that the model and SPEF checks must refuse |
| `make power-breakdown` | the workload power of a sign-off run by unit and by kind, with macro and clock gate activity |
| `make eco-base-check`, `eco-plan`, `eco-layout`, `eco-scan-flush`, `eco-layout-checks`, `eco-paths` | a metal-only change on a released base, with its GDS under `build/eco/pnr` (`eco/README.rst` says what a change brings) |
| `make signoff` | the whole sign-off run at 1.41 GHz and every own check |
| `make release-signoff` | the release run (`--release`) |
| `make slack-1500` | sign-off's slack and electrical checks of the same layout at 666 ps (`signoff/oxlip_rdp_1500.toml`) |
| `make paths-1500`, `make paths-1500-fault` | the failing endpoints at 666 ps and those within `PATHS_1500_NEAR_PS` (20 ps) of failing, by class, on the parasitics of `make slack-1500` (`runs/paths_1500/`), and the bad tables that the class script must refuse |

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
| 57a3268 (release 1.3) | 8 passed, 0 failed | 14.0 (steps 13.8; lane 1 ended at 13.8, lane 2 at 9.8) |

The run on c347be0 shared the machine with a layout run and a sign-off run
of the bench, coverage and mutants checks, and the run on 57a3268
overlapped the last seven minutes of release 1.3's release run. Both are
within the 30-minute aim, which 1c24fcd missed by 2.1 minutes with the two
steps of release 1.2.1's change.

## Documents

- `doc/plan.rst`: the specification (units, number formats, pipeline and
  latency, memories, clocks, resets, scan, power grid).
- `doc/interface.rst`: ports, streams, ring packets, registers and resets, with the ID of every release.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/release.rst`: the release notes of releases 1.0 to 1.3 (with the replaced first cuts of 1.2 and 1.2.1), each named by its commit.
- `eco/README.rst`: what a metal-only change needs, its description format and the spare rule.
- `runs/`: layout runs (`layout.rst`), sign-off records and own checks.
