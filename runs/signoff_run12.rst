Sign-off run 12 (releases 1.2 and 1.2.1, new base)
==================================================

The first whole run of the new base of release 1.2 (layout run 17) and of
release 1.2.1 on it, from a clean checkout of commit dd01b89
(``dd01b896edf9e5af0649965ccf26993b9cbc4817``). The commit was cloned
beside the repository, ``build/`` linked to an empty folder, and ``make
signoff SIGNOFF_ARGS=--record`` built synthesis, release 1.2's layout, the
patched copy and its synthesis, the metal-only change and the pin order
files on cores 0 to 7 with eight threads. It then ran both configurations
with ``--record``, and every own check, in one make. The whole make took
137 minutes, beside the DRC seed runs of ``runs/drc_seeds.rst``.

Release 1.2's final DEF was byte-identical to layout run 17's in the
working tree (SHA-256 ``296b35b5e19cb326...``, ``make eco-base-check``),
and the changed layout's too (SHA-256 ``080fefc01dc1bc7b...``).

Verdicts::

   SIGNOFF PASS oxlip_rdp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS oxlip_rdp-eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check was not applicable in the clone, which has no locked tree
beside it. ``--record`` wrote both configurations' figures to
``runs/signoff.csv``.

Every own check passed: layout results, floorplan on the placed and final
layout (with the chain order of ``scan_chains_leaf.txt``), SLVT share,
register fanout, clock reports, spare check and spare reach (release 1.2's
layout), views check on release 1.2.1's views against its sign-off
(``runs/views.txt``), SPEF check, scan flush and four-state reset test on
release 1.2, and ``eco-base-check``, ``eco-equiv-final`` (EQUIVALENT),
``eco-scan-flush`` (eight chains) and ``eco-xprop`` (RTL, synthesis and the
changed netlist) on release 1.2.1.

========================== ======================= ======================= =======================
figure                     1.2 first cut (run 10)  oxlip_rdp (1.2)         oxlip_rdp-eco (1.2.1)
========================== ======================= ======================= =======================
setup slack, SS            +24.9 ps                +28.4 ps                +28.4 ps
hold slack, FF             +7.7 ps                 +8.7 ps                 +8.8 ps
power (TT, workload)       97.11 mW                97.18 mW                97.02 mW
static drop, VDD           0.67 % (4.70 mV)        0.68 % (4.76 mV)        0.68 % (4.76 mV)
cell area                  12,889 um2              12,864 um2              12,864 um2
placed cells               93,859                  93,010                  93,010
hold buffers               2,773                   1,625                   1,625
wire length                596,794 um              608,323 um              610,264 um
cells added, removed,      (no frozen table)       (no frozen table)       0, 0, 0, 0
resized, moved
nets rerouted              (no frozen table)       (no frozen table)       103 (goal at most 120)
coverage, lines, branches  99.7 %, 99.4 %          99.7 %, 99.4 %          99.7 %, 99.4 %
mutants, all and control   100 %, 90 %             100 %, 90 %             100 %, 90 %
latency                    151                     151                     151
throughput                 1000 per kilocycle      1000 per kilocycle      1000 per kilocycle
DRC markers judged         0                       0                       0
========================== ======================= ======================= =======================

Release 1.2's power is 1.2 % over the 96.0 mW of release 1.1, within the
2 % allowed, and release 1.2.1's is 0.2 % under release 1.2's, within the
1 % allowed. The hold buffers went down by 1,148, but the repairs after
the tree put in 251 more buffers, and the wire grew by 2 %, so the power
barely moved. The two power figures are averages over different workload
runs: the patched run takes 136,515 cycles against 135,415, with the new
STATUS reads and clears at its end. All power and drop figures are
estimates, because the memory macros have typical-only views and the
specification's power.

The longest checks were DRC (44 and 45 minutes), drop (46 and 45) and power
(41 and 36), which ran side by side within each configuration.

What this run did not check: DRC outside the windows of its draw (the seed
runs add more on release 1.2's layout, none on release 1.2.1's), the memory
macros' own layouts, and their timing, power and drop beyond typical-only
views and the specification's estimates.
