Sign-off run 9
==============

The ninth whole run, and the first of release 1.2, from a clean checkout of
commit 85da1b5 (``85da1b5eb7e009130cfcbda36ba3e2c89ba4d1d5``). The commit was
checked out beside the repository, ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_ARGS=--record`` built synthesis, layout run 16
(``runs/layout.rst``) and the pin order files on cores 0 to 7 with eight
threads, ran ``signoff run signoff/oxlip_rdp.toml --record`` and then the
project's own checks. The final DEF is byte-identical to the one that layout
run 16 built in a working tree (SHA-256 ``6d2bf3395cb2ccc2...``). The whole
make took 65 minutes.

The verdict is SIGNOFF PASS, with ``signoff/pending`` empty::

   SIGNOFF PASS oxlip_rdp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` wrote the new figures to ``runs/signoff.csv``, because the cell
area moved by more than 2 % (12,889 against 12,701 um2, of which 156 um2 are
spare cells). The release run held the figures to it
(``runs/signoff_release_12.rst``).

=================== ==================== ====================
figure              run 8 (layout 12)    run 9 (layout 16)
=================== ==================== ====================
verdict             PASS, 29 (recording) PASS, 29 (recording)
setup slack, SS     +37.8 ps             +24.9 ps
hold slack, FF      +5.4 ps              +7.7 ps
static drop, VDD    0.65 % (4.58 mV)     0.67 % (4.70 mV)
power (TT)          96.0 mW              97.1 mW (+1.2 %)
of it, macros       77.3 mW              77.3 mW
cell area           12,701 um2           12,889 um2 (156 spare)
placed cells        91,799               93,859 (1,540 spare)
synthesized cells   83,099               82,771
utilisation         63.6 %               64.4 %
coverage            99.7 %, 99.4 %       99.7 %, 99.4 %
mutants             30/30, 18/20         30/30, 18/20
latency             151                  151
throughput          1000 per kilocycle   1000 per kilocycle
=================== ==================== ====================

Sign-off counts synthesized cells its own way (82,771 here); ``make synth``
reports 82,787. The structure, equivalence and RTL checks passed with the
spare cells and the revision tie cells in the final netlist, and needed no
entry for them. The power breakdown (``make power-breakdown``) gives the
spare cells 0.28 mW, all of it the clock pins of the 154 spare flops.

The project's own checks after it: layout results, floorplan on the placed
and the final layout, SLVT share (14.2 %), register fanout (21), clock
reports (port registers 28.5 ps at SS and 13.0 ps at FF from the mean, limit
30), spare check (77 groups, the farthest register 29.4 um from a group,
bound 30), spare reach (every tap point of the 1.2.1 change covered twice
within 40 um), SPEF check (both corners equal to sign-off's but the date),
scan flush (eight chains) and the four-state reset test all pass. The views
check fails on one of its own bars::

   FAULT func SS: the block's timing run reads up to 1.1 ps more slack than sign-off
   FAULT shift SS: the block's timing run reads up to 1.1 ps more slack than sign-off

The check times the block again on sign-off's parasitics and holds every
port to sign-off's report within 1.0 ps. Here the port budgets count from
different reference registers: the block run took
``u_xfe.u_fft.u_first.u_delay.line[1237]`` (mean arrival 350.82 ps at SS),
sign-off ``u_rfft.u_twiddle2.u_mult.low_i_cosine[1]`` (350.95 ps). Both lie
at the mean, but the common clock path of a port register with the
reference differs, and the block run reads up to 1.1 ps more slack
(``smp_tuser[1]`` hold 75.66 against 74.53 ps). The models themselves pass
their bars (within 5 ps of the block, at most 5 ps optimistic). The fault
stays open in the release notes. The check was later changed to time the
block from sign-off's reference register, and on this run's build it then
passed, at most 0.2 ps above sign-off (``runs/views.rst``, cause 3). After the views check had stopped ``make``,
the SPEF check, scan flush and reset test were run by hand (``make -k
spef-check scan-flush xprop``) and passed.

What this run did not check: DRC outside the windows of its draw (the seed
runs on this layout are in ``runs/drc_seeds.rst``), the memory macros' own
layouts, and their timing, power and drop beyond typical-only views and the
specification's estimates.
