Release run 1.2.1
=================

``make release-signoff`` (``signoff run signoff/oxlip_rdp_eco.toml
--release``) on the clean build of sign-off runs 10 and 11, checked out at
commit 70e7299 (``70e729980e0cbd93436d9d59fb44f89ba64c91b3``), with
``signoff/pending`` empty. It took 43 minutes::

   SIGNOFF PASS oxlip_rdp-eco: 30 passed; not applicable: lock, antenna, levels, faults

Every check of sign-off ran, power and drop included, and the record check
held the figures to ``runs/signoff.csv`` (20 of 20 items, the rows that runs
10 and 11 recorded). ``frozen`` passed (10 of 10 items: base layers, pins,
pin order, outline, ports, clock tree, and V7, M8, V8 and M9 unchanged),
and the goals (11 of 11: latency 151, die area, lanes, throughput, and no
cell added, removed, resized or moved with 103 nets rerouted against 120).
Figures: setup +24.9 ps, hold +7.8 ps, power 96.95 mW, 82,768 synthesized
cells as sign-off counts them, wire length 598,757 um. The lock check was
not applicable in the clone, which has no locked tree beside it; in the
working tree it passed (72 locked files). DRC ran on 108 of the die's 540
windows, as in every run; no seed run was made on this layout.
