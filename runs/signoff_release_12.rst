Release run 1.2
===============

The release run of release 1.2, on the layout of sign-off run 9, in the
same clean checkout of commit 85da1b5
(``85da1b5eb7e009130cfcbda36ba3e2c89ba4d1d5``), after ``--record`` had
written that run's figures to ``runs/signoff.csv``::

   signoff run signoff/oxlip_rdp.toml --release --out build/signoff/release

The release bars leave nothing open, and the record check holds the main
figures within 2 % of the recorded ones. The verdict::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oxlip_rdp: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of sign-off run 9: setup +24.9 ps at SS, hold
+7.7 ps at FF, 97.1 mW on the workload at TT, a static drop of 0.67 %
(4.70 mV), 12,889 um2 of cells, latency 151 and 1000 samples per kilocycle.
The run shared the machine with five DRC seed runs (``runs/drc_seeds.rst``)
and took 43 minutes.

What this run did not check is what sign-off run 9 did not check, and the
project's own checks are those of that run: all pass but the views check,
which fails its own 1.0 ps bar on the block run against sign-off by 0.1 ps
(``runs/signoff_run9.rst``).
