Sign-off run 15 (release 1.4, both grades)
==========================================

The whole runs of release 1.4's base, from a clean checkout of commit
3c2973b (the design files of release 1.4). The commit was cloned beside
the repository, ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_ARGS=--record`` built synthesis, the layout (layout run 25, final
DEF SHA-256 ``137a2f49f56c739b...``) and the pin order files on cores 0 to
7 with eight threads. It then ran ``signoff/oxlip_rdp.toml`` and
``signoff/oxlip_rdp_1500.toml`` one after the other, each with
``--record``, and every own check, in one make of 131 minutes, beside the
five DRC seed runs of ``runs/drc_seeds.rst``.

1.41 GHz (``signoff/oxlip_rdp.toml``)::

   PASS  slack        36 of 36 items passed, 758 s
   PASS  clocks       16 of 16 items passed, 2018 s
   PASS  power        4 of 4 items passed, 2790 s
   PASS  drc          3 of 3 items passed, 3301 s
   PASS  ir           2 of 2 items passed, 3482 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=97.511 period_ns=0.709 setup_slack_ns=0.054778 hold_slack_ns=0.009991 ...
   SIGNOFF PASS oxlip_rdp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

1.5 GHz (``signoff/oxlip_rdp_1500.toml``), first run in the make::

   ERROR ir           0 of 1 items passed, 1616 s
         error run: the workload's power is not known (period/clk: the workload test=workload runs clk at 0.709 ns, and the mode func signs it off at 0.666 ns; pass the bench that period in power.workload)
   FAIL  power        3 of 4 items passed, 1616 s
         fail period/clk: the workload test=workload runs clk at 0.709 ns, and the mode func signs it off at 0.666 ns; pass the bench that period in power.workload
   figures: ... period_ns=0.666 setup_slack_ns=0.011778 hold_slack_ns=0.009991 ...
   SIGNOFF FAIL oxlip_rdp_1500 (not signed off): 26 passed; failed: power, ir; not applicable: lock, frozen, antenna, levels, faults, record

The configuration gave the power workload no period, and sign-off runs
the bench at design.json's 0.709 ns. ``signoff/oxlip_rdp_1500.toml`` now
gives ``workload = "test=workload +period_ns=0.666"`` (commit b9e236b);
the bench takes the first ``+period_ns`` it is given. The 1.5 GHz
configuration was then run again with ``--record`` in the same checkout,
on the same build, with that file alone changed::

   PASS  slack        36 of 36 items passed, 439 s
   PASS  clocks       16 of 16 items passed, 1113 s
   PASS  power        4 of 4 items passed, 1292 s
   PASS  ir           2 of 2 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 1840 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=102.61 period_ns=0.666 setup_slack_ns=0.011778 hold_slack_ns=0.009991 ...
   SIGNOFF PASS oxlip_rdp_1500: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The make's two whole runs took 131 minutes with the own checks; the second
1.5 GHz run took 33 minutes alone. A first attempt at the second 1.5 GHz
run beside the 1.41 GHz release run ran out of memory: the kernel stopped
both after about 7 minutes (two whole runs need more than the machine's 47
GB), and both were started again one at a time.

The lock check was not applicable in the clone, which has no locked tree
beside it; ``signoff lock`` passes in the working tree. ``--record`` wrote
the figures of both configurations to ``runs/signoff.csv`` (names
``oxlip_rdp`` and ``oxlip_rdp_1500``). ``signoff/pending`` is empty.

Every own check passed: ``equiv-synth`` and ``equiv-final`` (EQUIVALENT,
158 clones and gate copies proved back), layout results, floorplan on the
placed and final layout, SLVT share, register fanout, clock reports at both
grades, spare check and spare reach, views checks of both grades (``VIEWS
CHECK PASS``, ``runs/views.txt`` and ``runs/views_1500.txt``), SPEF check
(both corners equal to sign-off's but the date), both strips
(``runs/strip.txt``, ``runs/strip_1500.txt``), scan flush (eight chains,
17,258 flops) and the four-state reset test (``XPROP PASS``, with both
resets held for 40 ns, see below). The 1.5 GHz
views check ran against the first 1.5 GHz run, whose parasitics and
timing are those of the second: run again against the second with ``make views-check-1500``, it passed with the same figures (``VIEWS CHECK PASS``).

========================== ======================= ======================= =======================
figure                     release 1.3 (run 14)    release 1.4, 709 ps     release 1.4, 666 ps
========================== ======================= ======================= =======================
setup slack, SS            +29.4 ps                +54.8 ps                +11.8 ps
hold slack, FF             +7.8 ps                 +10.0 ps                +10.0 ps
power (TT, workload)       96.67 mW                97.51 mW (+0.9 %)       102.61 mW (+5.2 % over 1.41 GHz)
static drop, VDD           0.66 % (4.63 mV)        0.78 % (5.47 mV)        0.83 % (5.82 mV)
clock latency, skew (SS)   325 ps, 56 ps           322.3 ps, 59.7 ps       same tree
cell area                  12,902 um2              13,124 um2              same layout
placed cells               93,336                  95,595                  same layout
synthesized cells          83,532                  83,322                  same netlist
hold buffers               1,068                   2,084                   same layout
wire length                614,733 um              613,962 um              same layout
coverage, lines, branches  99.7 %, 99.4 %          99.7 %, 99.4 %          99.7 %, 99.4 %
mutants, all and control   100 %, 90 %             100 %, 90 %             100 %, 90 %
latency                    151                     151                     151
throughput                 1000 per kilocycle      1000 per kilocycle      1000 per kilocycle
DRC markers judged         0                       0                       0
========================== ======================= ======================= =======================

The power at 1.41 GHz is 0.9 % over release 1.3's 96.67 mW, within the
2 % allowed; the clock network draws 5.00 mW against 4.38 mW, with the
split clock gates (``make power-breakdown``). All power and drop figures
are estimates, because the memory macros have typical-only views and the
specification's power (scaled by 709/666 at 1.5 GHz).

Four-state reset test at the specified lengths
----------------------------------------------

The four-state reset test of this run held both resets for 40 ns, which
its comment called the specification's minimum. The interface specification
gives 100 ns for ``rst_n`` and 10 ns for ``ring_rst_n`` (Resets, Minimum
reset lengths), so the core reset was held for 40 % of its minimum and the
ring reset for four times its minimum. Commit 6a8239e holds each reset for
its own minimum: both fall at the start from unknown state, ``ring_rst_n``
is released at 10.1 ns and ``rst_n`` at 100.1 ns, then ``rst_n`` alone for
100 ns and ``ring_rst_n`` alone for 10 ns. A 10 ns ring reset clears the
ring domain only at the fourth rising edge of ``ring_clk`` after the fall,
after its release, so each domain's outputs are now checked from the fifth
rising edge of its own clock.

``make xprop`` ran on a rebuild of this run's layout from commit 6a8239e
(final DEF SHA-256 ``137a2f49f56c739b...``, the same as above)::

   xprop: rst_n 100.0 ns, ring_rst_n 10.0 ns, clk 0.709 ns, ring_clk 5.0 ns
   xprop: both resets acted at 23.734 ns
   xprop: 4520 core and 638 ring samples, no control output unknown
   XPROP PASS

The same lines came from the RTL, the synthesized netlist and the final
netlist. The RTL run with ``XPROP_BREAK="rtl/oxlip_xfe_skid.sv 0"`` fails,
with ``rp_tvalid`` and ``dop_tvalid`` unknown from 3.55 ns.

What this run did not check: DRC outside the windows of its draws (the seed
runs of ``runs/drc_seeds.rst`` add more), the memory macros' own layouts,
and their timing, power and drop beyond typical-only views and the
specification's estimates.
