Release run of release 1.0.1
============================

``signoff run signoff/oxlip_rdp.toml --release --out build/signoff/release``
ran in the clean checkout of commit ba1abff
(``ba1abff6716411dfbbced52de65140fffc940ec8``), on the layout that ``make
signoff`` had built there for sign-off run 7 (layout run 10, final DEF
SHA-256 ``cb9ea7499f0e4b96...``), with ``signoff/pending`` empty. It took
38 minutes 35 seconds and at most 9.7 GB, while a sign-off slack and power
run of another layout shared the machine.

The verdict is SIGNOFF PASS::

   SIGNOFF PASS oxlip_rdp: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed, 20 of 20 items; the figures equal those of
sign-off runs 6 and 7::

   figures: bench_samples_per_kcycle=1000 bench_lanes=8 bench_latency_sample_periods=151
     synth_cells=83949 die_area_um2=51038 core_area_um2=48636 cell_area_um2=12963
     power_mw=154.74 period_ns=0.709 setup_slack_ns=0.040934 hold_slack_ns=0.006146

The figures did not move, so ``runs/signoff.csv`` was not recorded again.
What this run did not check is as for run 7: DRC outside the windows of its
draw (``runs/drc_seeds.rst``), the memory macros' own layouts, and their
timing, power and drop beyond typical-only views and the specification's
estimates.
