Sign-off run 8
==============

The eighth whole run, and the first of release 1.1, from a clean checkout
of commit 8e0c1b1 (``8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c``). The commit
was cloned, ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record`` built synthesis, layout run 12 (``runs/layout.rst``)
and the pin order files on cores 0 to 7 with eight threads, ran ``signoff
run signoff/oxlip_rdp.toml --record`` and then the project's own checks.
The final DEF is byte-identical to the one that layout run 12 built in the
working tree (SHA-256 ``a56404ca15acc59f...``).

The verdict is SIGNOFF PASS, with ``signoff/pending`` empty::

   SIGNOFF PASS oxlip_rdp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote the new figures to ``runs/signoff.csv``, so the record
check was not applicable in this run; the release run held the figures to
it (``runs/signoff_release_11.rst``).

=================== ==================== ====================
figure              run 7 (layout 10)    run 8 (layout 12)
=================== ==================== ====================
verdict             PASS, 30             PASS, 29 (recording)
setup slack, SS     +40.9 ps             +37.8 ps
hold slack, FF      +6.1 ps              +5.4 ps
static drop, VDD    1.45 % (10.2 mV)     0.65 % (4.58 mV)
power (TT)          154.7 mW             96.0 mW
of it, macros       134.9 mW             77.3 mW
cell area           12,963 um2           12,701 um2
synthesized cells   83,949               83,099
coverage            99.7 %, 99.4 %       99.7 %, 99.4 %
mutants             30/30, 18/20         30/30, 18/20
latency             151                  151
throughput          1000 per kilocycle   1000 per kilocycle
=================== ==================== ====================

Sign-off counts synthesized cells its own way (83,099 here, 83,949 for run
7); ``make synth`` reports 83,115 and 83,965. The bench on the RTL and the
gate simulation of the final netlist both gave a latency of 151 sample
periods; the two mutants that survive are the same two control mutants as
before, both equivalent at the ports. The drop fell with the macros' clock
power; the specification's fixed estimates (68.0 mW) are unchanged.

The project's own checks after it are listed in the README: layout results,
floorplan on the placed and the final layout, SLVT share (11.8 %), register
fanout (20), clock reports (port registers 25.0 ps at SS and 13.4 ps at FF
from the mean), views and SPEF checks, scan flush and the four-state reset
test. ``make equiv-final`` in the working tree proved the same final netlist
(byte-identical) EQUIVALENT to the RTL.

What this run did not check: DRC outside the windows of its draw
(``runs/drc_seeds.rst`` has the earlier seed runs, which were not repeated
on this layout), the memory macros' own layouts, and their timing, power and
drop beyond typical-only views and the specification's estimates.
