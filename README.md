# Oxlip-RDP

Oxlip-RDP is the code-correlation range and Doppler processor slice of a
77 GHz imaging radar SoC. Each slice serves two receivers: a 128-point range
FFT, eight complex multiply lanes against the conjugate spectra of eight
transmit codes, coherent accumulation over 32 code periods in twelve
256x128 banks, and one transform engine for the range IFFT with spillover
subtraction and the 64-point Doppler FFT. It is one flat ASAP7 macro,
`oxlip_rdp`, signed off at two speed grades on one layout, 1.41 GHz (709 ps)
and 1.5 GHz (666 ps), with 16 SRAMs, about 94,100 cells and 1,480 spare
cells in its base layers for metal-only fixes.

<img src="runs/layout.png" alt="floorplan of the routed oxlip_rdp: macros, cells shaded by unit, spare groups, pin groups">

**Status: release 1.4 signed off at both grades: `make signoff` from a clean checkout, SIGNOFF PASS under both configurations; release runs of both, SIGNOFF PASS**

Release 1.4 is a new base at commit 6c05de589ac8463f60c117bbb192c589a2b22295 (tag `v1.4` here), with ID
0x4F58_0300 (version 0x03, metal revision 0x00). Its function, register
map, latency, outline, pins and pin order, ports, port budgets, macros and
spare plan are release 1.3's. Its layout was closed against the 1.5 GHz
grade's constraints (`constraints/func_1500.sdc`) in every stage, and is
signed off under both `signoff/oxlip_rdp.toml` (1.41 GHz) and
`signoff/oxlip_rdp_1500.toml` (1.5 GHz). `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of 3c2973b (the design files of this release) with
`build/` empty (sign-off run 15, `runs/signoff_run15.rst`) built the layout
and gave SIGNOFF PASS under `signoff/oxlip_rdp.toml` (28 passed), with
every own check passing at both grades. Its first run of
`signoff/oxlip_rdp_1500.toml` failed power and drop, because the workload
ran `clk` at 709 ps; once the configuration gave the workload 666 ps
(b9e236b), the 1.5 GHz run on the same build gave SIGNOFF PASS (28 passed).
The release runs (`signoff run ... --release`) of both configurations on 6c05de5 gave SIGNOFF PASS (29 passed each, record 20 of 20; `runs/signoff_release_14.rst`). `signoff/pending` is empty. The figures below come from
run 15 and from the project's own checks named in the table, all on that
build (layout run 25).

Release 1.3 (commit 57a3268fd0504ea721fe0d7c8c138e4068758cc0, 1.41 GHz
only) stays buildable from its commit: check it out and run `make signoff`
with `build/` empty. Earlier releases build from their own commits
(`doc/release.rst`): 1.2 and 1.2.1 from
1c24fcdc0f35933642e1cdc299c50bcbecaf1c39 (`eco/README.rst` says how), 1.1
from 8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c, 1.0.1 from
ba1abff6716411dfbbced52de65140fffc940ec8 and 1.0 from
2e82029ad5a7c83fb811570ff8e0175ec960f801. The RTL was frozen at commit
6e67a45 with a latency of 151 sample periods; the changes since are review
cases S5 and M1, the revision tie cells, release 1.2.1's function and the
versions of the new bases. The tools that the project needs, the sign-off
command `signoff` among them, are described in `tools/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, OCV 5 %, both modes, 1.41 GHz | 709 ps, setup slack >= 0 | +54.8 ps | sign-off run 15, `oxlip_rdp.toml` |
| core clock at SS, OCV 5 %, both modes, 1.5 GHz | 666 ps, setup slack >= 0 | +11.8 ps | sign-off run 15, `oxlip_rdp_1500.toml` |
| hold at SS, TT and FF, both grades | >= 0 | +10.0 ps at FF | sign-off run 15, both configurations |
| latency, last sample to last accumulator write | 151 sample periods (held at RTL freeze) | 151 | sign-off run 15, bench on RTL and gate simulation of the final netlist |
| throughput at 8 lanes | 1000 samples per kilocycle | 1000 | sign-off run 15, bench |
| power at TT on the workload, 1.41 GHz | within 2 % of 96.67 mW (release 1.3) | 97.51 mW, +0.9 % (estimate) | sign-off run 15, `oxlip_rdp.toml` |
| power at TT on the workload, 1.5 GHz | reported | 102.61 mW (+5.2 % over 1.41 GHz) (estimate; 1.3's layout not run at 666 ps) | sign-off run 15, `oxlip_rdp_1500.toml` |
| static IR drop per rail | <= 3 % at each grade | 0.78 % (5.47 mV) at 1.41 GHz, 0.83 % (5.82 mV) at 1.5 GHz | sign-off run 15 (estimates) |
| SLVT share | <= 32 % of cells | 20.4 % | `runs/vt_share.txt` |
| correlation-register fanout | <= 24 loads | 21 | `runs/register_fanout.txt` |
| port registers from mean clock arrival | <= 30 ps at SS and FF | 17.7 ps at SS, 14.1 ps at FF | `runs/clock_SS.txt`, `runs/clock_FF.txt` (same at both grades) |
| hold buffers | at most 2,481 | 2,084 | layout run 25 |
| die area | <= 51,038 um2, set at RTL freeze | 445.824 x 114.480 um (51,038 um2) | sign-off run 15 |
| pins and pin order | unchanged since release 1.2 | unchanged (`views/pins_*.csv`) | sign-off rebuilt check, run 15 |
| signals M1-M7, power M8-M9 | | met | sign-off routing |
| DRC | no marker beyond a stock block's | none in the windows drawn | sign-off run 15 and the seed runs (`runs/drc_seeds.rst`) |
| LVS, routing, gate simulation | pass | pass | sign-off run 15 |
| equivalence of the synthesized and final netlists | pass | EQUIVALENT, both; sign-off equiv and rtl pass | `make equiv-synth`, `make equiv-final` in run 15 |
| hand-off views against the layout, both grades | models within 5 ps of the block; block within 1.0 ps of sign-off | pass at both grades; SPEF equal to sign-off's | `make views-check`, `make views-check-1500`, `make spef-check` in run 15 |
| two abutted slices, both grades | every joint met | every joint met at 709 and 666 ps; least 69.9 ps (scan hold at FF) | `make strip`, `make strip-1500` in run 15 |
| scan flush | pass | eight chains pass (17,258 flops) | `make scan-flush` in run 15 |
| four-state reset test | no control output unknown after resets of the specified lengths (`rst_n` 100 ns, `ring_rst_n` 10 ns) | pass on the RTL, synthesized and final netlists | `make xprop` on the rebuilt layout of run 15 (`runs/signoff_run15.rst`) |
| coverage | 90 % lines and branches | 99.7 %, 99.4 % | sign-off run 15 |
| mutants | 26 of 30, 14 of 20 control | 100 %, 90 % | sign-off run 15 |
| instances | about 85,000 | 83,322 synthesized cells and 16 macros | `make synth` |
| instances after layout | | 94,115 cells, 1,480 spare cells and 16 macros | layout run 25 |
| spare cells | about 1 to 2 % of cell area, a group within 30 um of every register | 1.1 % (150 um2, 74 groups), farthest register 27.2 um | `runs/spares.txt` |
| ID | 0x4F58_0300 | 0x4F58_0300 | bench, every run; `regs_tb` |

## What is closed and what is open

Closed: release 1.4 as a new base with ID 0x4F58_0300
(`doc/interface.rst`, `doc/release.rst`); the engine's model run of the unit
bench, now one of `make unit`'s 22 runs (design review case K3); the chain
break of release 1.3's trial layout run 20, traced to a scan link through
an inverter counted as a load at the clone stage, fixed, and shown failing
on a copy broken the same way (`make floorplan-check-fault`, case K2); one
layout closed against the 666 ps constraints in every stage, with
`u_smp_in` held by its pins and the large clock gates split so that their
enables get most of the period (`runs/layout.rst`, runs 24 and 25; case
K1); the 1.5 GHz grade at 666 ps with no failing endpoint and the closest
paths by class with their clock and OCV figures beside release 1.3's
(`runs/paths_1500.rst`); `make signoff` from a clean checkout giving
SIGNOFF PASS under both configurations with every own check passing at
both grades (views, strips, clock reports, port registers); the release
runs of both configurations, SIGNOFF PASS; the four-state reset test
at the reset lengths of the interface specification, passing on the RTL
and both netlists; the interface specification and the specification
matched to the block on output stalls, `idle`, refusals after a ring
reset, cut fetches, spectrum access time, the late-drop choice and the
spillover clear (`doc/release.rst`, after release 1.4); the DRC seed runs on the new base (`runs/drc_seeds.rst`); and the review
cases R1-R4, L1-L9, B1-B4, S1-S5, M1, E1, G1-G5 and K1-K4
(`doc/design_review.rst`), each with its test or run.

Open:
- No case of the top-level bench clips an accumulator sum, so `acc_sat` is
  0 at the end of every case: 32 periods of products reach at most 2^21
  against the 24-bit limit (design review case E1). The accumulator's unit
  bench shows each bank group's flag (`make unit`). The edge at which each
  saturation bit rises is checked in the unit benches alone.
- The spare TIEHIx1 cells have no net, so sign-off's `frozen` check would
  count one taken into use as an added cell; a revision bit of 1 is flipped
  through a spare inverter instead.
- Two mutants survive (the bars are met): a write-finish qualifier in `u_acc` and the reset value of the first FFT stage's valid, both equivalent at the ports.
- The layout holds 94,115 cells beside the spares, 10.7 % over the
  85,000 instances named; the synthesized netlist holds 83,322. The clock
  gate copies, the repairs at 666 ps and 2,084 hold buffers (1,068 on
  release 1.3's base) make most of the growth, and the SLVT share rose from
  12.2 % to 20.4 %.
- The closest paths at 666 ps are the `tready` and column inputs (+11.8 ps
  at SS), with about 21 ps of OCV on unshared clock latency that a port
  path timed against a reference register does not get back. The register
  clock tree is the tree builder's own; a designed top was not tried.
- The flow's constraints search for the port budgets' reference register
  before the parasitics exist: on layout run 24 the flow chose a spare flop
  where sign-off chose a delay-line register, and the flow's own port slacks
  read up to 9 ps apart from sign-off's. `make paths-1500` reads the
  parasitics first; the flow does not.
- Three smaller power fixes that the release 1.1 breakdown found were not
  made (up to 5 mW together, `runs/power_recovery.rst`). Timing, power and
  drop of the memory macros rest on typical-only views and the
  specification's power estimates (scaled by 709/666 at 1.5 GHz).
- DRC is judged on the windows that the sign-off runs and the seed runs drew
  (`runs/drc_seeds.rst`): on release 1.4's base, sign-off run 15 and five
  seed runs cover 312 of 540 windows, with no judged marker.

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
| `make floorplan-check`, `make floorplan-check-fault` | the placed design against the floorplan and scan targets, and a copy with one scan link broken behind a clone, where the chain check must fail |
| `make drc-seeds`, `make drc-windows` | sign-off's DRC on further draws of its windows, and the windows and marker classes of those runs (`runs/drc_seeds.rst`) |
| `make scan-flush`, `make xprop` | scan chain flush and four-state reset tests |
| `make equiv-synth`, `make equiv-final` | the synthesized and the final netlist proved equal to the RTL |
| `make clone-check-test` | the clone check (register clones and clock gate copies) on a netlist with one clone's D pin moved, where it must fail |
| `make spare-check`, `make spare-reach` | the spare groups and revision cells against the plan, and the spares near each tap point of release 1.2.1's change against twice its need, as a sizing check of the pool |
| `make spare-check-fault`, `make spare-reach-fault` | the same on a group without its tie driver and on a need the pool cannot give, where each must fail |
| `make views` | LEF, Liberty at SS and FF by mode and grade, SPEF, SDC by mode and grade, pin order files |
| `make pin-order` | copies the pin order files into `views/`, which sign-off holds equal to the built ones |
| `make views-check`, `make strip` | the views against the layout, and two abutted slices timed with the models |
| `make views-check-1500`, `make strip-1500` | the same for the 1.5 GHz grade's models and constraints, against `make signoff`'s run of `signoff/oxlip_rdp_1500.toml` |
| `make spef-check`, `make views-model-fault`, `make views-model-fault-1500`, `make spef-check-fault` | the SPEF against sign-off's, and the bad inputs that the model and SPEF checks must refuse |
| `make power-breakdown` | the workload power of a sign-off run by unit and by kind, with macro and clock gate activity |
| `make eco-base-check`, `eco-plan`, `eco-layout`, `eco-scan-flush`, `eco-layout-checks`, `eco-paths` | a metal-only change on a released base, with its GDS under `build/eco/pnr` (`eco/README.rst` says what a change brings) |
| `make signoff` | the whole sign-off runs of both grades (`signoff/oxlip_rdp.toml`, `signoff/oxlip_rdp_1500.toml`) and every own check |
| `make release-signoff` | the release runs (`--release`) of both grades |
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
| 1 | `ci-floorplan` | the floorplan check and its broken-chain case |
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
| 64ac261 (ID 0x4F58_0300, engine vectors) | 3 passed, 5 failed | 10.4: the clone stage stopped on a dont_touch scan link buffer (ODB-0362), and the four steps that read the layout failed with it |
| 0987f66 (clone stage fixed) | 7 passed, 1 failed | 18.7: `ci-equiv` failed, a merged net written escaped (`_0770_`) |
| ee79754 (merged nets spelled as declared) | 8 passed, 0 failed | 21.2 (lane 1 ended at 21.1, lane 2 at 11.6) |
| fb2add8 (release 1.4's records, the landing's CI) | passed | 17.3 (1,039 s, as the landing reported it) |
| ed81dda (documents and the four-state test) | 8 passed, 0 failed | 8.6 (lane 1 ended at 8.6, lane 2 at 6.2) |
| 6ba8221 (the landing's CI) | passed | 8.8 (530 s, as the landing reported it) |
| 2bcfe07 (refusals after a ring reset) | 8 passed, 0 failed | 9.6 |

CI was not run on release 1.4's commit 6c05de5 before it landed: the whole
and release sign-off runs each needed the machine's memory alone, and two
of them side by side ran out of it. The landing's CI on fb2add8, which has
release 1.4's design files, passed in 17.3 minutes. The runs on ed81dda and
2bcfe07 were made with `.ci/run` on a clean clone, alone on the machine.
The runs on 64ac261, 0987f66 and ee79754 are the first step of release 1.4,
each on a clean checkout; ee79754 shared the machine with a layout run.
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
