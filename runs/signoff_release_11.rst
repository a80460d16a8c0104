Release run of release 1.1
==========================

``signoff run signoff/oxlip_rdp.toml --release --out build/signoff/release``
ran in the clean checkout of commit 8e0c1b1
(``8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c``), on the layout that ``make
signoff SIGNOFF_ARGS=--record`` had built there for sign-off run 8 (layout
run 12, final DEF SHA-256 ``a56404ca15acc59f...``), with ``signoff/pending``
empty and ``runs/signoff.csv`` as run 8 recorded it. It took 46 minutes 33
seconds and at most 10.2 GB, while the project's own checks of run 8 and a
run of ``.ci/run`` shared the machine.

The verdict is SIGNOFF PASS::

   SIGNOFF PASS oxlip_rdp: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed, 20 of 20 items: every main figure lay within the
record's bounds of sign-off run 8's::

   figures: bench_samples_per_kcycle=1000 bench_lanes=8 bench_latency_sample_periods=151
     synth_cells=83099 die_area_um2=51038 core_area_um2=48636 cell_area_um2=12701
     power_mw=95.996 period_ns=0.709 setup_slack_ns=0.037791 hold_slack_ns=0.005428

Sign-off's gate simulation ran the bench on the final netlist again (24 of
24 runs passed), and its mutants check passed with the same two control
survivors as before. What this run did not check: DRC outside the windows of
its draw, the memory macros' own layouts, and their timing, power and drop
beyond typical-only views and the specification's estimates.
