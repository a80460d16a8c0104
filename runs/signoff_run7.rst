Sign-off run 7
==============

The seventh whole run, from a clean checkout of commit ba1abff
(``ba1abff6716411dfbbced52de65140fffc940ec8``). The commit was cloned,
``build/`` linked to an empty folder, and ``make signoff PNR_CPUS=8-14
SYNTH_CPUS=8-14`` built synthesis, the layout, the pin order files, ran
``signoff run signoff/oxlip_rdp.toml`` and then the project's own checks. The
layout was built on cores 8 to 14 with the flow's eight threads, and its
final DEF is byte-identical to that of layout run 10 (SHA-256
``cb9ea7499f0e4b96...``): the router's own commands now stand behind the
hook file in ``tools/``, and moving them there changed nothing.

A first start of this run was ended by the machine's out-of-memory killer
during the ``crossings`` check, while two layout runs and a sign-off slack
run of other layouts shared the machine. The second start reused the
layout, which the stamps held as built, and ran sign-off and the own
checks again. It took 45 minutes 37 seconds and at most 9.8 GB.

The verdict is SIGNOFF PASS, with ``signoff/pending`` empty::

   SIGNOFF PASS oxlip_rdp: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed, 20 of 20 items: every figure equals sign-off run
6's, as the layout is the same::

   figures: bench_samples_per_kcycle=1000 bench_lanes=8 bench_latency_sample_periods=151
     synth_cells=83949 die_area_um2=51038 core_area_um2=48636 cell_area_um2=12963
     power_mw=154.74 period_ns=0.709 setup_slack_ns=0.040934 hold_slack_ns=0.006146

The project's own checks after it all passed: the layout results (7 of 7),
the floorplan check on the placed and the final layout, the SLVT share
(27.2 %), the register fanout (20 at most), the clock reports, the views
check (``runs/views.txt``, now passing with its 5 ps bar), the SPEF check
(both corners equal to sign-off's SPEF but the date line), the scan flush of
all eight chains and the four-state reset test.

What this run did not check is as for run 6: DRC outside the windows that
its draw took (``runs/drc_seeds.rst`` has the seed runs), the memory
macros' own layouts, and the macros' timing, power and drop beyond their
typical-only views and the specification's estimates.
