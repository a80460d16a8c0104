# Oxlip-RDP

Oxlip-RDP is the code-correlation range and Doppler processor slice of a
77 GHz imaging radar SoC. Each slice serves two receivers: a 128-point range
FFT, eight complex multiply lanes against the conjugate spectra of eight
transmit codes, coherent accumulation over 32 code periods in twelve
256x128 banks, and one transform engine for the range IFFT with spillover
subtraction and the 64-point Doppler FFT. It is one flat ASAP7 macro,
`oxlip_rdp`, at 1.41 GHz (709 ps), with 16 SRAMs and about 92,000 cells, and about 1,500 spare cells in its base layers.

<img src="runs/layout.png" alt="floorplan of the routed oxlip_rdp: macros, cells shaded by unit, pin groups">

**Status: release 1.2, signed off, with two misses of its own targets.**
Release 1.2 is commit 85da1b5eb7e009130cfcbda36ba3e2c89ba4d1d5: the block of
release 1.1 with 77 groups of spare cells in its base layers and a
revision field that a metal change can move, at the same function,
latency, outline, pins and port budgets (`doc/plan.rst`, Spare cells;
`doc/release.rst`). `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of that commit with `build/` empty (sign-off run 9,
`runs/signoff_run9.rst`) gave SIGNOFF PASS, 29 checks passed and the
figures recorded, with `signoff/pending` empty. The release run, `signoff
run signoff/oxlip_rdp.toml --release` on that layout, gave SIGNOFF PASS, 30 checks passed, the record check included
(`runs/signoff_release_12.rst`). Of the project's own checks, all pass but
the views check, which fails one of its own bars by 0.1 ps (below). The
layout has 2,773 hold buffers, over the 2,481 that release 1.2 allows. The
layout is layout run 16 (`runs/layout.rst`). The commits after 85da1b5 on
`main` change only documents and run records. Earlier releases: 1.1 is
commit 8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c, 1.0.1 is commit
ba1abff6716411dfbbced52de65140fffc940ec8 and 1.0 is commit
2e82029ad5a7c83fb811570ff8e0175ec960f801 (`doc/release.rst`); each builds
from its own commit. The figures below come from sign-off run 9 and from the
project's own checks on layout run 16. The RTL was frozen at commit 6e67a45
with a latency of 151 sample periods; three changes have been made since,
for review cases S5 (commit 052e6d5) and M1 (gated memory clocks, commit
016a2e7) and for the revision tie cells (commit e230bf4). The tools that
the project needs are described in `tools/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, OCV 5 %, both modes | 709 ps, setup slack >= 0 | +24.9 ps | sign-off run 9 |
| hold at SS, TT and FF | >= 0 | +7.7 ps at FF | sign-off run 9 |
| latency, last sample to last accumulator write | 151 sample periods (held at RTL freeze) | 151 | sign-off run 9, bench on RTL and gate simulation of the final netlist |
| throughput at 8 lanes | 1000 samples per kilocycle | 1000 | sign-off run 9, bench |
| static IR drop per rail | <= 3 % | 0.67 % (4.70 mV) | sign-off run 9 (estimate) |
| SLVT share | <= 32 % of cells | 14.2 % | `runs/vt_share.txt` |
| correlation-register fanout | <= 24 loads | 21 | `runs/register_fanout.txt` |
| port registers from mean clock arrival | <= 30 ps | 28.5 ps at SS, 13.0 ps at FF | `runs/clock_SS.txt`, `runs/clock_FF.txt` |
| utilisation against the outline | 62 % at the start | 62.0 % start; 64.4 % final (12,889 um2 of cells with 156 um2 of spares, and 18,218 um2 of macros on a 48,636 um2 core) | floorplan stage, sign-off run 9 |
| die area | <= 51,038 um2, set at RTL freeze | 445.824 x 114.480 um (51,038 um2) | sign-off run 9 |
| signals M1-M7, power M8-M9 | | met | sign-off routing, floorplan check |
| DRC | no marker beyond a stock block's | none in the windows drawn (312 of 540) | sign-off run 9, release run and five seed runs on layout run 16 (`runs/drc_seeds.rst`) |
| LVS, routing, equivalence, RTL match, gate simulation | pass | pass | sign-off run 9 |
| equivalence of the final netlist (own proof) | EQUIVALENT | EQUIVALENT | `make equiv-final`, CI |
| hand-off views against the layout | models within 5 ps of the block | within 2 ps; the check fails its own 1.0 ps bar on the block run against sign-off (1.1 ps); SPEF equal to sign-off's | `make views-check`, `make spef-check` after sign-off run 9 |
| coverage | 90 % lines and branches | 99.7 %, 99.4 % | sign-off run 9 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | sign-off run 9 |
| power at TT on the workload | within 2 % of 96.0 mW (release 1.2) | 97.1 mW, +1.2 % (estimate) | sign-off run 9 |
| instances | about 85,000 | 82,787 synthesized cells and 16 macros | `make synth` |
| instances after layout | | 92,319 cells, 1,540 spare cells and 16 macros | layout run 16 |
| hold buffers | at most 2,481 (release 1.2) | 2,773, missed | layout run 16 |
| spare cells | about 1 to 2 % of cell area, a group within 30 um of every register | 1.2 % (156 um2, 77 groups), farthest register 29.4 um | `runs/spares.txt` |
| spares near each tap point of the 1.2.1 change | twice its need | met within 40 um (and 30 um) | `runs/spare_reach.txt`, `runs/spare_sizing.rst` |

The layout adds the clock tree, repair and hold buffers to the synthesized
netlist, and the spare cells. Of the 93,859 placed cells, 1,540 are spare
cells (77 groups of 20), 2,773 are hold buffers, 5,243 are repair buffers
and remapped gates, 1,182 are clock tree buffers (with the 17 macro clock
buffers), 162 buffer long scan chain links, 836 drive the scan enable and
scan outputs, 293 buffer the ports, and the rest come from synthesis (some
resized or merged by repair). The 92,319 cells other than the spares are
the count of the release's function.

## What is closed and what is open

Closed: the whole sign-off of the block at its targets from a clean
checkout (run 9), with `signoff/pending` empty; the spare cell plan of
release 1.2 in the specification, with its sizing against the 1.2.1 change
(synthesised on the unmerged branch `sat-rtl`, `runs/spare_sizing.rst`) and
the spares near each tap point at twice its need; the power and area
recovery of release 1.1 (`runs/power_recovery.rst`); the RTL freeze with its
latency and outline; the review cases R1-R4, L1-L9, B1-B4, S1-S5 and M1
(`doc/design_review.rst`), each with its test; the equivalence proof of the
final netlist against the RTL in CI (`make equiv-final`,
`runs/equivalence.rst`), which reads a copy of the netlist with the 21
register clones merged into their registers, after a check that each clone
takes its register's inputs; the hand-off views built from the final layout
(`make views`, SPEF extracted as sign-off extracts, `runs/views.rst`) and the
pin order files held by sign-off; the project's own checks but the views
check (scan flush, four-state reset test, layout results, floorplan, SLVT
share, register fanout, clock report, spare check and spare reach, SPEF
check).

Open:
- Hold buffers: 2,773 against the 2,481 that release 1.2 allows (2,329 in
  release 1.1). Trials split the cause: the spares alone cost none, and the
  new synthesis draw and the spares together gave a later and wider clock
  tree (`runs/layout.rst`, runs 13 to 16).
- The views check fails one of its own bars: the block's timing run reads
  up to 1.1 ps more slack than sign-off at SS, against 1.0 ps allowed,
  because it counts the port budgets from another register at the mean
  clock arrival than sign-off does (`runs/signoff_run9.rst`). The models
  meet their 5 ps bars.
- The port registers are 28.5 ps from the mean clock arrival at SS, within
  the 30 ps allowed, and hold at FF has 7.7 ps in hand.
- Two mutants survive (the bars are met). Both are equivalent at the
  ports: a write-finish qualifier in `u_acc` and the reset value of the
  first FFT stage's valid.
- The layout holds 92,319 cells beside the spares, 8.6 % over the 85,000
  instances named; the synthesized netlist holds 82,787.
- Release 1.2.1 (the saturation bits as a metal-only change) is not made.
  Its RTL and count are on the branch `sat-rtl`, and its model, vectors and
  bench on the branch `sat-model`, neither merged nor signed off.
- Three smaller power fixes that the breakdown found were not made (free
  clock registers, the delay lines as circular buffers, always-on gates;
  up to 5 mW together, `runs/power_recovery.rst`). The macros' power rests on
  their Liberty clock pin energy, so a real SRAM may save less from a gated
  clock than its model charges.
- DRC is judged on the windows that the sign-off runs and the seed runs
  drew (`runs/drc_seeds.rst`). Timing, power and drop of the memory macros
  rest on typical-only views and the specification's power estimates.
- The register clock tree is the tree builder's own from the south-middle
  entry; the flow's script hangs the 17 memory clock gates and the 154 spare
  flops on it (`doc/plan.rst`, Clock tree and Spare cells), and the clk skew
  at SS is 47.2 ps. A designed trunk to one tap a span was tried in release
  1.0 and not kept (`runs/clock_trunk.rst`).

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
| `make signoff` | the whole sign-off run |

## Continuous integration

`.ci/run` installs make and NumPy, then runs `make ci` with an empty home.
The steps run in two lanes side by side: the flow and the steps that read
its results on cores 0-7, and the function checks and the model on the
cores above. Each step counts as one test. On a clean checkout of commit
85da1b5 (release 1.2) with `build/` empty, the whole of `.ci/run` took
13.9 minutes and printed `7 passed, 0 failed`. The table below is the run
on commit 4851924 (release 1.1's design), which shared the machine with
the release run of release 1.1 and took 19.5 minutes:

| lane | step | what it runs | minutes | ended at |
|---|---|---|---|---|
| 2 | `ci-signoff` | sign-off's lock, design, bench, coverage and mutants checks | 11.4 | 11.4 |
| 2 | `ci-model` | the model's unit tests and the test vectors | 0.6 | 12.1 |
| 1 | `ci-flow` | synthesis and the layout flow to the final netlist | 12.8 | 12.8 |
| 1 | `ci-flow-results` | the layout's wiring, supply, router and slack results | 0.0 | 12.8 |
| 1 | `ci-early` | sign-off's early check of the placed design | 5.0 | 17.8 |
| 1 | `ci-floorplan` | the floorplan check | 0.1 | 17.9 |
| 1 | `ci-equiv` | the clone check and its bad case, and the equivalence proof of the final netlist | 1.4 | 19.3 |

## Documents

- `doc/plan.rst`: the specification (units, number formats, pipeline and
  latency, memories, clocks, resets, scan, power grid).
- `doc/interface.rst`: ports, streams, ring packets, registers and resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/release.rst`: the release notes of releases 1.0, 1.0.1, 1.1 and 1.2, each named by its commit.
- `runs/`: layout runs (`layout.rst`), sign-off records and own checks.
