Release runs 1.2 and 1.2.1 (new base)
=====================================

The release runs of release 1.2 on its new base and of release 1.2.1 on
it, in the clean checkout of sign-off run 12 after it was moved to the
release commit 1c24fcd (``1c24fcdc0f35933642e1cdc299c50bcbecaf1c39``), which
adds to dd01b89 only run records and documents, and the figures that
``--record`` had written to ``runs/signoff.csv``. One run at a time::

   signoff run signoff/oxlip_rdp.toml --release --out build/signoff/release12
   make release-signoff    # signoff run signoff/oxlip_rdp_eco.toml --release --out build/signoff/release

The release bars leave nothing open, and the record check holds the main
figures within 2 % of the recorded ones.

Release 1.2
-----------

The verdict, after 51 minutes beside a CI run and a DRC seed run::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oxlip_rdp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every check that ran passed, the record check included (the rows of
sign-off run 12). Figures: setup +28.4 ps at SS, hold +8.7 ps at FF, power
97.18 mW at TT on the workload (estimate), 82,771 synthesized cells as
sign-off counts them, wire length 608,323 um. Release 1.2 has no frozen
table, so ``frozen`` was not applicable.

Release 1.2.1
-------------

The verdict, after 34 minutes alone on the machine::

   PASS  frozen       10 of 10 items passed, 586 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oxlip_rdp-eco: 30 passed; not applicable: lock, antenna, levels, faults

``frozen`` passed against release 1.2's final DEF (base layers, pins, pin
order, outline, ports, clock tree, and V7, M8, V8 and M9 unchanged), and
the goals too (latency 151, die area, lanes, throughput, and no cell added,
removed, resized or moved with 103 nets rerouted against 120). Figures:
setup +28.4 ps, hold +8.8 ps, power 97.02 mW (estimate), 82,768
synthesized cells as sign-off counts them, wire length 610,264 um. Before
the run, make copied the sources again for the patched copy, because the
documents that it copies had changed; the patched RTL and its synthesis
were unchanged and were not redone.

Both configurations
-------------------

The lock check was not applicable in the clone, which has no locked tree
beside it; in the working tree, ``--only lock`` passed for both
configurations (3 of 3 and 2 of 2 items). DRC ran on 108 of the die's 540
windows in each run, with sign-off's default draw; the seed runs of
``runs/drc_seeds.rst`` add more windows on release 1.2's layout, none on
release 1.2.1's.
