Release runs 1.4
================

The release runs of release 1.4, one configuration after the other, in a
clone of the release commit 6c05de5
(``6c05de589ac8463f60c117bbb192c589a2b22295``). Against 3c2973b, from which
sign-off run 15 built everything, it changes the 1.5 GHz configuration's
workload period, two make rules and two scripts that read finished runs
(``make drc-windows``, ``make paths-1500``, ``scripts/drc_windows.py``,
``scripts/power_breakdown.py``), documents, run records, and the figures
that ``--record`` had written to ``runs/signoff.csv``. The clone's ``build/`` is the build of
sign-off run 15's clean checkout; nothing was rebuilt::

   signoff run signoff/oxlip_rdp_1500.toml --release --out build/signoff/release_1500
   signoff run signoff/oxlip_rdp.toml --release --out build/signoff/release

The release bars leave nothing open, and the record check holds the main
figures within 2 % of the recorded ones (the rows ``oxlip_rdp`` and
``oxlip_rdp_1500`` of sign-off run 15).

1.5 GHz, 29.8 minutes alone on the machine::

   PASS  slack        36 of 36 items passed, 363 s
   PASS  power        4 of 4 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 1603 s
   PASS  ir           2 of 2 items passed, 1652 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=102.61 period_ns=0.666 setup_slack_ns=0.011778 hold_slack_ns=0.009991 ...
   SIGNOFF PASS oxlip_rdp_1500: 29 passed; not applicable: lock, frozen, antenna, levels, faults

1.41 GHz::

   PASS  slack        36 of 36 items passed, 359 s
   PASS  power        4 of 4 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  ir           2 of 2 items passed, 1610 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=97.511 period_ns=0.709 setup_slack_ns=0.054778 hold_slack_ns=0.009991 ...
   SIGNOFF PASS oxlip_rdp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

It took 29.5 minutes, after the 1.5 GHz run, alone on the machine.

Every check that ran passed, the record check included. The lock check was
not applicable in the clone, which has no locked tree beside it; ``signoff
lock`` passes in the working tree (70 files). Release 1.4 has no frozen
table, so ``frozen`` was not applicable. The figures equal sign-off run
15's.

A first 1.41 GHz release run, on the commit before the 1.5 GHz records
(521b0c6), ran beside the second 1.5 GHz whole run of sign-off run 15; the
kernel stopped both after about 7 minutes for lack of memory, and neither
is counted.
