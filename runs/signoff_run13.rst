Sign-off run 13 (release 1.3, first attempt)
============================================

The first whole run of release 1.3's base (layout run 21), from a clean
checkout of commit 2bcd22f with ``build/`` linked to an empty folder:
``make signoff SIGNOFF_ARGS=--record`` built synthesis, the layout and the
pin order files on cores 0 to 7 with eight threads, then ran sign-off and
every own check. The final DEF was byte-identical to layout run 21's in the
working tree (SHA-256 ``3c3d8d02509ae3f3...``). A start on commit 94ef50b
was stopped after 18 minutes, when sign-off's ``rebuilt`` check refused the
committed pin order files, whose header still named release 1.2.1's layout
(the pins themselves were unchanged); commit 4d2e3df wrote them again.

Verdict::

   FAIL  clocks       14 of 16 items passed, 1641 s
         fail slew/func/TT: 77.003 ps (at most 60), spare_40_sdfh_1/CLK; 20 of 17261 pins over
         fail slew/shift/TT: 77.003 ps (at most 60), spare_40_sdfh_1/CLK; 20 of 17261 pins over
   SIGNOFF FAIL oxlip_rdp (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed. The figures of this run: setup +24.8 ps at SS,
hold +10.2 ps at FF, power 96.40 mW at TT on the workload (-0.8 % against
97.18 mW), static drop 0.65 % (4.52 mV), coverage 99.7 % and 99.4 %,
mutants 100 % and 90 %, latency 151, 1000 samples per kilocycle. Of the own
checks, ``equiv-synth`` and ``equiv-final`` (EQUIVALENT), the layout checks,
``spef-check``, ``scan-flush`` and ``xprop`` passed. ``views-check`` stopped
on ``can't read "clk_period"``: the script that writes the model's port
budget SDC copies only some of ``func.sdc``'s commands, and left out the
period's default that the clock now reads.

Cause of the slew miss. Timing the layout at TT on sign-off's parasitics
showed the 20 pins on one net, ``clknet_leaf_92_clk``: the leaf of the
sample registers at the west end, which is the nearest ungated leaf for
most spare groups there. It clocked 24 sample registers and 24 spare flops
of 12 groups, the farthest 103 um from the leaf's sinks, and the spare
flops' pins reached 62 to 77 ps of slew. On release 1.2's layout the
farthest spare flop was 77 um from its leaf.

Fixes, in layout run 23 and sign-off run 14: spare flops more than 40 um
from their leaf's sinks take a BUFx12 of their own, driven from the net
that drives their leaf and placed at their mean place (``flow/cts.tcl``),
and the model SDC of the views check keeps the default of ``clk_period``
(``scripts/check_views.py``). ``--record`` wrote nothing that was kept,
since the run failed.
