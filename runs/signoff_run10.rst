Sign-off runs 10 and 11 (release 1.2.1)
========================================

Sign-off run 10
---------------

The first whole run of release 1.2.1, from a clean checkout of commit
33cbb45 (``33cbb45c3db814375183f278dc7f6d1d663e7de7``). The commit was cloned
beside the repository, ``build/`` linked to an empty folder, and ``make
signoff SIGNOFF_ARGS=--record`` built synthesis, release 1.2's layout (layout
run 16), the patched copy and its synthesis, the metal-only change and the
pin order files on cores 0 to 7 with eight threads. It then ran both
configurations with ``--record``, and every own check. The whole make took
108 minutes, beside a CI run.

Release 1.2's final DEF was byte-identical to layout run 16's (SHA-256
``6d2bf3395cb2ccc2...``, ``make eco-base-check``), and the changed layout's to
the one built in the working tree (SHA-256 ``3509bc819ca07c70...``).

Verdicts::

   SIGNOFF PASS oxlip_rdp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF FAIL oxlip_rdp-eco (not signed off): 27 passed; failed: power, ir; not applicable: lock, antenna, levels, faults, record

Both power and drop stopped before they ran: the shared configuration named
the workload ``test=workload``, while release 1.2.1's bench runs carry
``+cases`` and are named ``test=workload,cases=cases``::

   error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...

Commit 70e7299 moves the workload into each configuration and names release
1.2.1's by its plusargs; no build input changed. The lock check was not
applicable in the clone, which has no locked tree beside it; in the working
tree it passed on both configurations (72 locked files).

Every own check passed: layout results, floorplan on the placed and final
layout, SLVT share (14.2 %), register fanout (21), clock reports, spare
check and spare reach (release 1.2's layout), views check on release 1.2.1's
views against its sign-off (``runs/views.txt``), SPEF check, scan flush and
four-state reset test on release 1.2, and ``eco-base-check``,
``eco-equiv-final`` (EQUIVALENT), ``eco-scan-flush`` (eight chains) and
``eco-xprop`` (RTL, synthesis and the changed netlist) on release 1.2.1.

========================== ======================= =======================
figure                     oxlip_rdp (1.2)         oxlip_rdp-eco (1.2.1)
========================== ======================= =======================
setup slack, SS            +24.9 ps                +24.9 ps
hold slack, FF             +7.7 ps                 +7.8 ps
power (TT, workload)       97.11 mW                96.95 mW (run 11)
static drop, VDD           0.67 % (4.70 mV)        0.67 % (4.70 mV, run 11)
cell area                  12,889 um2              12,889 um2
placed cells               93,859                  93,859
wire length                596,794 um              598,757 um
cells added, removed,      (no frozen table)       0, 0, 0, 0
resized, moved
nets rerouted              (no frozen table)       103 (goal at most 120)
coverage, lines, branches  99.7 %, 99.4 %          99.7 %, 99.4 %
mutants, all and control   100 %, 90 %             100 %, 90 %
latency                    151                     151
throughput                 1000 per kilocycle      1000 per kilocycle
DRC markers judged         0                       0
========================== ======================= =======================

Sign-off run 11
---------------

On the same clean build, after ``git pull`` to commit 70e7299 (which changes
only the sign-off configurations, run records and documents):
``signoff run signoff/oxlip_rdp_eco.toml --only power,ir --record``.

Both checks passed (``SIGNOFF PARTIAL``, 2 passed, as ``--only`` gives)::

   PASS  power        4 of 4 items passed, 678 s
   PASS  ir           2 of 2 items passed, 1044 s

The workload's power is 96.95 mW at TT (release 1.2: 97.11 mW, -0.2 %), of
it 77.21 mW in the macros, and the static drop 0.67 % (4.70 mV) on VDD.
The two figures are averages over different runs: the patched workload run
takes 136,515 cycles against 135,415, with the new STATUS reads and clears
at its end. No breakdown by unit was made for release 1.2.1. ``--record`` wrote the power figure to
``runs/signoff.csv``. Both are estimates: the memory macros have
typical-only views and the specification's power.

What these runs did not check: DRC outside the windows of their draw (no
seed run was made on release 1.2.1's layout), the memory macros' own
layouts, and their timing, power and drop beyond typical-only views and the
specification's estimates.
