# Oxlip-RDP

Oxlip-RDP is the code-correlation range and Doppler processor slice of a
77 GHz imaging radar SoC. Each slice serves two receivers: a 128-point range
FFT, eight complex multiply lanes against the conjugate spectra of eight
transmit codes, coherent accumulation over 32 code periods in twelve
256x128 banks, and one transform engine for the range IFFT with spillover
subtraction and the 64-point Doppler FFT. It is one flat ASAP7 macro,
`oxlip_rdp`, at 1.41 GHz (709 ps), with 16 SRAMs and about 95,000 cells.

<img src="runs/layout.png" alt="floorplan of the routed oxlip_rdp: macros, cells shaded by unit, pin groups">

**Status: release 1.0.1, signed off.** Release 1.0.1 is commit
ba1abff6716411dfbbced52de65140fffc940ec8 (tag `v1.0.1` where it was made); the commits after it on
`main` change only documents, run records and one line of the views'
fault target until release 1.1 (release
notes in `doc/release.rst`, which also names release 1.0 by its commit).
`make signoff` from a clean checkout of that commit with `build/` empty
(sign-off run 7, `runs/signoff_run7.rst`) gave SIGNOFF PASS, 30 checks
passed, with `signoff/pending` empty and the project's own checks passing,
the views check included. The release run,
`signoff run signoff/oxlip_rdp.toml --release` on that layout, gave SIGNOFF
PASS, 30 checks passed, the record check included
(`runs/signoff_release_101.rst`). The layout is layout run 10
(`runs/layout.rst`), the same as release 1.0's, byte for byte. The figures
below come from sign-off run 7 and from the project's own checks on that
layout. The RTL was frozen at commit 6e67a45 with a latency of 151 sample
periods; one change has been made since, for review case S5 (commit
052e6d5). The tools that the project needs are described in
`tools/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, OCV 5 %, both modes | 709 ps, setup slack >= 0 | +40.9 ps | sign-off run 7 |
| hold at SS, TT and FF | >= 0 | +6.1 ps at FF | sign-off run 7 |
| latency, last sample to last accumulator write | 151 sample periods (held at RTL freeze) | 151 | sign-off run 7, bench on RTL and gate simulation of the final netlist |
| throughput at 8 lanes | 1000 samples per kilocycle | 1000 | sign-off run 7, bench |
| static IR drop per rail | <= 3 % | 1.45 % (10.2 mV) | sign-off run 7 (estimate) |
| SLVT share | <= 32 % of cells | 27.2 % | `runs/vt_share.txt` |
| correlation-register fanout | <= 24 loads | 20 | `runs/register_fanout.txt` |
| port registers from mean clock arrival | <= 30 ps | 10.4 ps at SS | `runs/clock_SS.txt` |
| utilisation against the outline | 62 % at the start | 62.0 % start; 64.1 % final (12,963 um2 of cells and 18,218 um2 of macros on a 48,636 um2 core) | floorplan stage, sign-off run 7 |
| die area | <= 51,038 um2, set at RTL freeze | 445.824 x 114.480 um (51,038 um2) | sign-off run 7 |
| signals M1-M7, power M8-M9 | | met | sign-off routing, floorplan check |
| DRC | no marker beyond a stock block's | none, in 329 of the die's 540 windows (60.9 %) | sign-off run 6 and six seed runs, `runs/drc_seeds.rst` |
| LVS, routing, equivalence, RTL match, gate simulation | pass | pass | sign-off run 7 |
| equivalence of the final netlist (own proof) | EQUIVALENT | EQUIVALENT | `make equiv-final`, CI |
| hand-off views against the layout | models within 5 ps of the block | within 3 ps, at most 2.9 ps above it; SPEF equal to sign-off's | `make views-check`, `make spef-check` after sign-off run 7 |
| coverage | 90 % lines and branches | 99.7 %, 99.4 % | sign-off run 7 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | sign-off run 7 |
| power at TT on the workload | | 154.7 mW (estimate) | sign-off run 7 |
| instances | about 85,000 | 83,965 synthesized cells and 16 macros | `make synth` |
| instances after layout | | 95,563 cells and 16 macros (below) | layout run 10 |

The layout adds the clock tree, repair and hold buffers to the synthesized
netlist. Of the 95,563 placed cells, 82,652 come from synthesis (some were
resized or merged by repair), 4,962 are hold buffers, 5,673 are repair
buffers and remapped gates, 1,158 are clock tree buffers, 828 drive the
scan enable and 290 buffer the ports.

## What is closed and what is open

Closed: the whole sign-off of the block at its targets from a clean
checkout (run 7), with `signoff/pending` empty; the RTL freeze with its latency and outline; the review
cases R1-R4, L1-L9, B1-B4 and S1-S5 (`doc/design_review.rst`), each with its
test; the equivalence proof of the final netlist against the RTL in CI
(`make equiv-final`, `runs/equivalence.rst`), which reads a copy of the
netlist with the 21 register clones merged into their registers, after a
check that each clone takes its register's inputs; the hand-off views built
from the final layout (`make views`), checked against it with the 5 ps bar
(timing models derated on their output arcs, SPEF extracted as sign-off
extracts, `runs/views.rst`), and the pin order files held by sign-off; the project's own checks (scan flush, four-state reset test,
layout results, floorplan, SLVT share, register fanout, clock report).

Open:
- Two mutants survive (the bars are met). Both are equivalent at the
  ports: a write-finish qualifier in `u_acc` and the reset value of the
  first FFT stage's valid.
- Hold at FF has 6.1 ps in hand, at the accumulator banks' write-data
  pins.
- The layout holds 95,563 cells, 12 % over the 85,000 instances named; the
  synthesized netlist holds 83,965.
- DRC is judged on the 329 of 540 windows (60.9 %) that sign-off and six
  seed runs drew (`runs/drc_seeds.rst`), not on the whole die. Timing, power and drop of
  the memory macros rest on typical-only views and the specification's
  power estimates.
- The clock tree is the tree builder's own from the south-middle entry. A
  designed trunk to one tap a span was tried and not kept: its routed skew
  was 49.5 ps against 31.9 ps, with no shorter insertion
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
| `make views` | LEF, Liberty at SS and FF by mode, SPEF, SDC by mode, pin order files |
| `make pin-order` | copies the pin order files into `views/`, which sign-off holds equal to the built ones |
| `make views-check`, `make strip` | the views against the layout, and two abutted slices timed with the models |
| `make signoff` | the whole sign-off run |

## Continuous integration

`.ci/run` installs make and NumPy, then runs `make ci` with an empty home.
The steps run in two lanes side by side: the flow and the steps that read
its results on cores 0-7, and the function checks and the model on the
cores above. Each step counts as one test. On a clean checkout of commit
e060e2c with `build/` empty, on this 15-core machine with nothing else
running, the whole of `.ci/run` took 15.5 minutes:

| lane | step | what it runs | minutes | ended at |
|---|---|---|---|---|
| 2 | `ci-signoff` | sign-off's lock, design, bench, coverage and mutants checks | 9.1 | 9.1 |
| 1 | `ci-flow` | synthesis and the layout flow to the final netlist | 9.5 | 9.5 |
| 1 | `ci-flow-results` | the layout's wiring, supply, router and slack results | 0.0 | 9.5 |
| 2 | `ci-model` | the model's unit tests and the test vectors | 0.9 | 10.1 |
| 1 | `ci-early` | sign-off's early check of the placed design | 4.5 | 14.0 |
| 1 | `ci-floorplan` | the floorplan check | 0.1 | 14.1 |
| 1 | `ci-equiv` | the clone check and its bad case, and the equivalence proof of the final netlist | 1.2 | 15.4 |

## Documents

- `doc/plan.rst`: the specification (units, number formats, pipeline and
  latency, memories, clocks, resets, scan, power grid).
- `doc/interface.rst`: ports, streams, ring packets, registers and resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/release.rst`: the release notes of releases 1.0 and 1.0.1, each named by its commit.
- `runs/`: layout runs (`layout.rst`), sign-off records and own checks.
