Release run
===========

``signoff run signoff/oxlip_rdp.toml --release`` ran on a clean checkout
of commit e060e2c, whose build folder held the layout that ``make
signoff`` had built there for sign-off run 6 (commit 2a0f7c9). Between the
two commits only documents, run records and the worst-path script changed,
and ``make final gds pins`` rebuilt nothing. The run took 58 minutes and at
most 9.6 GB, while DRC seed runs shared the machine.

The verdict is SIGNOFF PASS::

   SIGNOFF PASS oxlip_rdp: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of sign-off run 6, so the record check passed, 20 of
20 items::

   figures: bench_samples_per_kcycle=1000 bench_lanes=8 bench_latency_sample_periods=151
     synth_cells=83949 die_area_um2=51038 core_area_um2=48636 cell_area_um2=12963
     power_mw=154.74 period_ns=0.709 setup_slack_ns=0.040934 hold_slack_ns=0.006146

``signoff/pending`` held one row, the project's own ``views-check``
(``runs/views.rst``), which sign-off does not judge. Sign-off's gate
simulation ran the bench on the final netlist again, 24 of 24 runs passed,
and ``test=workload`` reported 192 periods with latency 151 from every
start state.

What this run did not check is as for run 6: DRC outside its 108 windows
(the same draw as run 6; the seed runs are in ``runs/drc_seeds.rst``), the
memory macros' own layouts, and the macros' timing, power and drop beyond
their typical-only views and the specification's estimates.
