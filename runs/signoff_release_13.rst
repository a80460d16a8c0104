Release run 1.3
===============

The release run of release 1.3, in the clean checkout of sign-off run 14
after it was moved to the release commit 57a3268
(``57a3268fd0504ea721fe0d7c8c138e4068758cc0``), which adds to 42d6876 only run records, documents and the
figures that ``--record`` had written to ``runs/signoff.csv``. The build
of sign-off run 14 stayed; make had nothing to redo::

   signoff run signoff/oxlip_rdp.toml --release --out build/signoff/release

The release bars leave nothing open, and the record check holds the main
figures within 2 % of the recorded ones. The verdict, after 41.5 minutes
beside DRC seed runs and the start of a CI run::

   PASS  rtl          7 of 7 items passed, 2466 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oxlip_rdp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every check that ran passed, the record check included (the rows of
sign-off run 14). The lock check was not applicable in the clone, which has
no locked tree beside it; ``signoff lock`` passes in the working tree.
Release 1.3 has no frozen table, so ``frozen`` was not applicable. Figures:
setup +29.4 ps at SS, hold +7.8 ps at FF, power 96.67 mW at TT on the
workload (estimate), drop 0.66 %, 83,532 synthesized cells as sign-off
counts them, wire length 614,733 um, the same as sign-off run 14.
