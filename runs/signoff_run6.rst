Sign-off run 6
==============

The sixth whole run, and the first from a clean checkout. Commit 2a0f7c9 was
cloned, ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record`` built synthesis, layout run 10 (``runs/layout.rst``)
and the pin order files, ran ``signoff run signoff/oxlip_rdp.toml --record``
and then the project's own checks. It took 60 minutes, while a DRC seed run
shared the machine. The final DEF was byte-identical to the one built in the
working tree from the same commit.

The verdict is SIGNOFF PASS::

   SIGNOFF PASS oxlip_rdp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run 5 had passed 28 checks. The new one is ``rebuilt``, which holds the five
committed pin order files under ``views/`` equal to the ones just built. The
goals now include the latency held at 151 and the die area of at most
51,038 um2, both met.

=================== ==================== ====================
figure              run 5 (layout 8)     run 6 (layout 10)
=================== ==================== ====================
verdict             PASS, 28             PASS, 29
setup slack, SS     +6.1 ps              +40.9 ps
hold slack, FF      +6.8 ps              +6.1 ps
static drop         1.45 % (10.2 mV)     1.45 % (10.2 mV)
power (TT)          154.6 mW             154.7 mW
cell area           12,910 um2           12,963 um2
coverage            99.7 %, 99.4 %       99.7 %, 99.4 %
mutants             30/30, 18/20         30/30, 18/20
latency             151                  151
=================== ==================== ====================

Setup gained 34.8 ps because the ECO stage now repairs on the extracted
layout (``runs/paths.rst``). The worst hold path ends at a write-data pin of
an accumulator bank, as before.

Some lines of the report::

   PASS  gatesim      24 of 24 items passed, 2164 s
   PASS  drc          3 of 3 items passed, 2228 s
           note: the deck ran on 108 of the die's 540 windows; --seed draws others
           note: 47001 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 2507 s
           note: not a full proof: 1671 of 53671 compare points rest on 20000 random cycles
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The bench on RTL and the gate simulation of the final netlist both measured
the latency. The bench printed ``FIGURE latency_sample_periods 151``, and
each of the four gate-level runs of ``test=workload`` on the final netlist
(three random starts and all ones) reported 192 periods with latency 151.

The own checks that followed passed: layout results, floorplan, SLVT share
(27.2 % of 95,563 cells), register fanout (20 loads at most), clock report
(port registers within 10.4 ps of the mean at SS), scan flush on all eight
chains and the four-state reset test. The views check ended open, as listed
in ``signoff/pending`` (``runs/views.rst``).

What this run did not check: DRC on the other 432 windows of the die (the
seed runs are in ``runs/drc_seeds.rst``); the memory macros' own layouts
(black boxes taken as their LEF pins); timing, power and drop inside the
macros beyond their typical-only views and the specification's power
estimates, so those figures are estimates. The ``rtl`` check rests 1,671
compare points on random simulation; the own equivalence proof of the final
netlist (``runs/equivalence.rst``) is complete.
