Sign-off run 14 (release 1.3)
=============================

The whole run of release 1.3's base, from a clean checkout of commit
42d6876 (``42d6876`` on main, the design files of release 1.3). The commit
was cloned beside the repository, ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_ARGS=--record`` built synthesis, the layout (layout
run 23, final DEF SHA-256 ``b1c352ba2471a3c1...``) and the pin order files
on cores 0 to 7 with eight threads. It then ran sign-off with ``--record``
and every own check in one make, in 53.6 minutes, beside two DRC seed runs
and ``make slack-1500``.

Verdict::

   PASS  clocks       16 of 16 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1894 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS oxlip_rdp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check was not applicable in the clone, which has no locked tree
beside it; ``signoff lock`` passes in the working tree (71 files).
``--record`` wrote the figures to ``runs/signoff.csv``. ``signoff/pending``
is empty.

Every own check passed: ``equiv-synth`` and ``equiv-final`` (EQUIVALENT),
layout results, floorplan on the placed and final layout, SLVT share,
register fanout, clock reports, spare check and spare reach, views check
(``VIEWS CHECK PASS``, ``runs/views.txt``), SPEF check (both corners equal
to sign-off's but the date), scan flush (eight chains, 17,261 flops) and the
four-state reset test on the RTL, the synthesized and the final netlist.

========================== ======================= =======================
figure                     release 1.2 (run 12)    release 1.3 (run 14)
========================== ======================= =======================
setup slack, SS            +28.4 ps                +29.4 ps
hold slack, FF             +8.7 ps                 +7.8 ps
power (TT, workload)       97.18 mW                96.67 mW (-0.5 %)
static drop, VDD           0.68 % (4.76 mV)        0.66 % (4.63 mV)
clock pin slew, TT         within 60 ps            42.0 ps
cell area                  12,864 um2              12,902 um2
placed cells               93,010                  93,336
synthesized cells          82,771                  83,532 (as sign-off counts)
hold buffers               1,625                   1,068
wire length                608,323 um              614,733 um
coverage, lines, branches  99.7 %, 99.4 %          99.7 %, 99.4 %
mutants, all and control   100 %, 90 %             100 %, 90 %
latency                    151                     151
throughput                 1000 per kilocycle      1000 per kilocycle
DRC markers judged         0                       0
========================== ======================= =======================

The power is 0.5 % under release 1.2's 97.18 mW, within the 2 % allowed.
The two surviving mutants are those of release 1.2: a write-finish
qualifier in ``u_acc`` (``prod_valid`` stuck at 1) and the reset value of
the first FFT stage's valid. All power and drop figures are estimates,
because the memory macros have typical-only views and the specification's
power.

What this run did not check: DRC outside the windows of its draw (the seed
runs of ``runs/drc_seeds.rst`` add more), the memory macros' own layouts,
and their timing, power and drop beyond typical-only views and the
specification's estimates.
