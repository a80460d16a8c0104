# Oxlip-RDP

Oxlip-RDP is the code-correlation range and Doppler processor slice of a
77 GHz imaging radar SoC. Each slice serves two receivers: a 128-point range
FFT, eight complex multiply lanes against the conjugate spectra of eight
transmit codes, coherent accumulation over 32 code periods in twelve
256x128 banks, and one transform engine for the range IFFT with spillover
subtraction and the 64-point Doppler FFT. It is one flat ASAP7 macro,
`oxlip_rdp`, at 1.41 GHz (709 ps), with 16 SRAMs and about 95,000 cells.

<img src="runs/layout.png" width="640" alt="routed layout of oxlip_rdp">

**Status: signed off.** Sign-off run 5 (`runs/signoff_run5.rst`) gave
SIGNOFF PASS, 28 checks passed, on the layout and bench of commit b3b8017,
with `signoff/pending` empty. The RTL was frozen at commit 6e67a45 with a
latency of 151 sample periods; one change has been made since, for review
case S5 (commit 052e6d5), and the latency is unchanged. The figures below
come from run 5 and from the project's own checks on the same layout
(`make layout-checks`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, OCV 5 %, both modes | 709 ps, setup slack >= 0 | +6.1 ps | sign-off run 5 |
| hold at SS, TT and FF | >= 0 | +6.8 ps at FF | sign-off run 5 |
| latency, last sample to last accumulator write | <= 160 sample periods | 151 (frozen) | sign-off run 5, bench and gate simulation |
| throughput at 8 lanes | 1000 samples per kilocycle | 1000 | sign-off run 5, bench |
| static IR drop per rail | <= 3 % | 1.45 % (10.2 mV) | sign-off run 5 (estimate) |
| SLVT share | <= 32 % of cells | 24.7 % | `runs/vt_share.txt` |
| correlation-register fanout | <= 24 loads | 20 | `runs/register_fanout.txt` |
| port registers from mean clock arrival | <= 30 ps | 10.4 ps at SS | `runs/clock_SS.txt` |
| utilisation against the outline | 62 % at the start | 62.0 % start, 64.5 % final | floorplan stage, sign-off run 5 |
| outline | 4:1, set at RTL freeze | die 445.824 x 114.480 um (51,038 um2) | `doc/plan.rst`, Outline |
| signals M1-M7, power M8-M9 | | met | sign-off routing, floorplan check |
| DRC | no marker beyond a stock block's | none (108 of 540 windows) | sign-off run 5 |
| LVS, routing, equivalence, RTL match, gate simulation | pass | pass | sign-off run 5 |
| coverage | 90 % lines and branches | 99.7 %, 99.4 % | sign-off run 5 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | sign-off run 5 |
| power at TT on the workload | | 154.6 mW (estimate) | sign-off run 5 |
| instances | about 85,000 | 95,391 cells and 16 macros | final layout, `doc/plan.rst` |

## What is closed and what is open

Closed: the whole sign-off of the block at its targets (run 5); the RTL
freeze with its latency and outline; the review cases R1-R4, L1-L9, B1-B4
and S1-S5 (`doc/design_review.rst`), each with its test; the hand-off views
built from the final layout (`make views`); the project's own checks (scan
flush, four-state reset test, layout results, floorplan, SLVT share,
register fanout, clock report); the equivalence proof of the final netlist
against the RTL in CI (`make equiv-final`, `runs/equivalence.rst`). That
proof reads a copy of the netlist with the 21 register clones merged into
their registers, after a check that each clone takes its register's inputs.

Open:
- Two mutants survive (the bars are met). Both are equivalent at the
  ports: a write-finish qualifier in `u_acc` and the reset value of the
  first FFT stage's valid.
- Setup at SS has 6.1 ps in hand, on the spectrum read path of the
  register access; hold at FF has 6.8 ps.
- The bench's bound of 4 cycles from an output stall to `col_tready` low
  is read from the RTL; the specification states no such bound.
- The final layout holds 95,391 cells, about 13 % over the 85,000
  instances named, at the planned eight lanes (`doc/plan.rst`, RTL freeze).
- DRC is judged on the 108 of 540 windows that sign-off samples. Timing,
  power and drop of the memory macros rest on typical-only views and the
  specification's power estimates.
- The clock tree is the tree builder's own from the south-middle entry,
  not a hand-placed trunk.
- The timing models' clock-to-output arcs read up to 18.5 ps (SS) and
  12.7 ps (FF) more slack than the block at the stream outputs, so the
  views check stands open (`runs/views.rst`); the integration notes give
  the margin that the cube controller keeps.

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

## Documents

- `doc/plan.rst`: the specification (units, number formats, pipeline and
  latency, memories, clocks, resets, scan, power grid).
- `doc/interface.rst`: ports, streams, ring packets, registers and resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the chip integrator.
- `runs/`: layout runs (`layout.rst`), sign-off records and own checks.
