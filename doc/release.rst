Oxlip-RDP releases
==================

Each release is named by the commit that chip integration checks out; a tag
of the same name stands on that commit in the repository where the release
was made, but a clone need not carry tags. The tags ``v1.2`` and
``v1.2.1`` stand on the first cuts; the releases that replace them carry
the tags ``v1.2-cut2`` and ``v1.2.1-cut2``, release 1.3 the tag
``v1.3`` and release 1.4 the tag ``v1.4``.

================ ========================================== ==========================================
release          commit                                     design files as at commit
================ ========================================== ==========================================
1.4              6c05de589ac8463f60c117bbb192c589a2b22295   3c2973bf6d3ce8ed250b6e9752d55d60fdd79e08
1.3              57a3268fd0504ea721fe0d7c8c138e4068758cc0   42d6876e018f15cc488da6f71ad4f9a225d908e1
1.2.1            1c24fcdc0f35933642e1cdc299c50bcbecaf1c39   dd01b896edf9e5af0649965ccf26993b9cbc4817
1.2              1c24fcdc0f35933642e1cdc299c50bcbecaf1c39   dd01b896edf9e5af0649965ccf26993b9cbc4817
1.2.1 first cut  70e729980e0cbd93436d9d59fb44f89ba64c91b3   33cbb45c3db814375183f278dc7f6d1d663e7de7
1.2 first cut    85da1b5eb7e009130cfcbda36ba3e2c89ba4d1d5   85da1b5eb7e009130cfcbda36ba3e2c89ba4d1d5
1.1              8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c   8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c
1.0.1            ba1abff6716411dfbbced52de65140fffc940ec8   ba1abff6716411dfbbced52de65140fffc940ec8
1.0              2e82029ad5a7c83fb811570ff8e0175ec960f801   e060e2ca52bbff4a276ffca4d4edd1d10efaab6c
================ ========================================== ==========================================

The first cuts of releases 1.2 and 1.2.1 are replaced. Their base layers
held 2,773 hold buffers against the 2,481 that release 1.2 allowed, which a
metal-only change cannot remove. Release 1.2 was laid out again with the
scan chains taken leaf by leaf after the clock tree (1,625 hold buffers),
and release 1.2.1 is the same metal-only change made again on that base.
Function, RTL, synthesis, spare groups, pins and outline are those of the
first cuts, and so are the views' ports and pin order. Chip integration
takes the base layers, netlist, SPEF, timing models and GDS of this cut.
The first cuts stay buildable from their commits, and their notes follow
below those of this cut.

Release 1.4
-----------

Release 1.4 is the block ``oxlip_rdp`` at commit 6c05de589ac8463f60c117bbb192c589a2b22295, with the design
files of commit 3c2973b (the 1.5 GHz configuration as at b9e236b), from which sign-off run 15 built everything. It
is a new base, laid out anew from the sources and closed against the 1.5
GHz grade's constraints (666 ps) in every stage, and the one layout is
signed off at both grades: ``signoff/oxlip_rdp.toml`` (1.41 GHz, 709 ps)
and ``signoff/oxlip_rdp_1500.toml`` (1.5 GHz, 666 ps). Function, register
map, latency (151 sample periods), outline, pins and pin order, LEF
abstract, ports, port budgets, macros and the spare plan are release 1.3's.

What changed
~~~~~~~~~~~~

For software:

* ``ID`` reads 0x4F58_0300 (version 0x03, metal revision 0x00). A new base
  is a new version, so that a metal change on release 1.3's base and one on
  release 1.4's base never read the same ID (0x4F58_0201 and 0x4F58_0301).
  Stream results and the register map are release 1.3's.
* A metal change made for release 1.3's base does not apply to this base.

For chip integration:

* Two grades on one layout. The 1.41 GHz grade keeps release 1.3's
  constraints (``constraints/func.sdc``) and views. The 1.5 GHz grade has
  its own functional constraints (``constraints/func_1500.sdc``, which sets
  ``clk_period`` to 666 ps and reads ``func.sdc``) and its own functional
  timing models and SDC (``oxlip_rdp_{ss,ff}_1500.lib``,
  ``oxlip_rdp_func_1500.sdc``). Port budgets are the same absolute figures
  at both grades. Scan shift runs at 200 MHz at both.

In the sources and the flow:

* ``oxlip_pkg`` VERSION 0x03; the bench package, ``regs_tb`` and the
  interface specification follow.
* ``tb/unit/xfe_vectors.py`` passes the frame number to the model's
  ``Drain.frame``; the engine's model run is one of ``make unit``'s 22 runs,
  and it passes (design review case K3).
* The clone stage no longer counts a scan link through an inverter or a
  dont_touch link buffer as a load. That was the cause of the chain break
  of release 1.3's trial layout run 20, placed again and seen to pass with
  the fix (case K2). ``make floorplan-check-fault`` breaks one link the same
  way and needs the chain check to fail.
* Every layout stage closes against ``func_1500.sdc`` (``PNR_SDC``), Vt
  recovery included.
* ``u_smp_in`` is held by its pins in the west end during placement; it had
  stood 260 um from its pins and from the stage 1 clock gates of ``u_rfft``.
* The clock gates of ``u_rfft`` stage 1 and of ``u_xfe``'s first and second
  delay lines are split into copies of at most 32 sinks at the clone stage
  (146 gates in place of 4), so each hangs near the leaves and its enable
  has most of the period (case K1). ``scripts/merge_clones.py`` proves them
  back into their gate for ``make equiv-final``; sign-off's ``equiv`` and
  ``rtl`` checks pass on the split netlist.
* Scan chains are taken leaf by leaf with a split gate's copies as one gate.
* ``make signoff`` and ``make release-signoff`` run both configurations;
  the own checks add the 1.5 GHz views check and the strip at 666 ps.

``runs/layout.rst`` (runs 24 and 25) and ``runs/paths_1500.rst`` give the
causes and the figures before and after.

After the release commit, with the block unchanged:

* The interface specification and the specification on main correct what
  they said of release 1.4's behaviour on the column input during an output
  stall and the column wait in the drain (interface specification, Output
  stalls), the rise of ``idle`` (Registers), the refusals just after a ring
  reset (Ring reset alone), the result bytes of a cut fetch and the
  spectrum access time (Register ring), the moment of the late-drop choice
  (specification, Set rotation) and the length of the spillover clear
  (specification, Spillover). Chip integration reads these documents from
  main.
* The four-state reset test holds each reset for its minimum length from
  the interface specification, in place of 40 ns for both, and passes on
  the RTL and both netlists (``runs/signoff_run15.rst``).

Sign-off
~~~~~~~~

========================================= ====================================== ========================================================
figure                                    value                                  run
========================================= ====================================== ========================================================
``make signoff``, clean, 1.41 GHz         SIGNOFF PASS, 28 passed                sign-off run 15 (``runs/signoff_run15.rst``)
``make signoff``, clean, 1.5 GHz          SIGNOFF PASS, 28 passed                sign-off run 15 (``runs/signoff_run15.rst``)
release run, 1.41 GHz                     SIGNOFF PASS, 29 passed, record 20/20  ``runs/signoff_release_14.rst``
release run, 1.5 GHz                      SIGNOFF PASS, 29 passed, record 20/20  ``runs/signoff_release_14.rst``
``signoff/pending``                       empty                                  run 15 and the release runs
setup slack at SS, 709 ps                 +54.8 ps                               sign-off run 15, ``oxlip_rdp.toml``
setup slack at SS, 666 ps                 +11.8 ps                               sign-off run 15, ``oxlip_rdp_1500.toml``
hold slack at FF, both grades             +10.0 ps                               sign-off run 15
power at TT on the workload, 1.41 GHz     97.51 mW (+0.9 % against 96.67 mW)     sign-off run 15 (estimate)
power at TT on the workload, 1.5 GHz      102.61 mW (+5.2 % over 1.41 GHz)       sign-off run 15 (estimate)
static IR drop, VDD, 1.41 and 1.5 GHz     0.78 % (5.47 mV), 0.83 % (5.82 mV)     sign-off run 15 (estimate)
SLVT share                                20.4 %                                 ``make layout-checks``, run 15
correlation-register fanout               21 (limit 24)                          ``make layout-checks``, run 15
port registers from the mean, SS and FF   17.7 ps, 14.1 ps (limit 30)            ``make layout-checks``, run 15
hold buffers                              2,084 (limit 2,481)                    layout run 25
cells, spares aside                       94,115                                 layout run 25
spare cells                               1,480 in 74 groups                     ``make spare-check``, run 15
farthest register from a spare group      27.2 um (bound 30)                     ``make spare-check``, run 15
latency                                   151                                    bench and gate simulation, run 15
coverage, lines and branches              99.7 %, 99.4 %                         sign-off run 15
mutants, all and control                  100 %, 90 %                            sign-off run 15
equivalence, synthesized and final        EQUIVALENT, both                       ``make equiv-synth``, ``equiv-final``, run 15
scan flush, eight chains                  pass (17,258 flops)                    ``make scan-flush``, run 15
four-state reset test, 100 and 10 ns      pass (RTL, synthesis, final)           ``make xprop`` on the rebuilt layout of run 15
views checks of both grades, SPEF check   pass; SPEF equal to sign-off's         own checks in run 15
strips at 709 and 666 ps                  every joint met                        ``make strip``, ``make strip-1500``, run 15
DRC markers judged                        0 in the windows drawn (312 of 540)     sign-off run 15 and the seed runs (``runs/drc_seeds.rst``)
========================================= ====================================== ========================================================

Power at 1.5 GHz, by unit and by kind, beside release 1.3's at 1.41 GHz
(``make power-breakdown`` on each run):

=============================== ============ ============ ============
kind                            1.3, 709 ps  1.4, 709 ps  1.4, 666 ps
=============================== ============ ============ ============
internal (cells and macro pins) 19.45        19.89        20.43
switching                       6.95         7.30         7.50
leakage                         2.26         2.33         2.33
of the above, clock network     4.38         5.00         5.23
macros, Liberty and estimates   77.23        77.22        81.67
total                           96.67        97.51        102.61
=============================== ============ ============ ============

``runs/power_grades.rst`` gives the same by unit.

Still open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~

* No case of the top-level bench clips an accumulator sum (design review
  case E1), so ``acc_sat`` is shown set only in the accumulator's unit
  bench.
* The spare TIEHIx1 cells have no net, so a revision bit of 1 is flipped
  through a spare inverter.
* Two mutants survive (the bars are met): a write-finish qualifier in
  ``u_acc`` and the reset value of the first FFT stage's valid.
* The layout holds 94,115 cells beside the spares, 10.7 % over the 85,000
  instances named; the clock gate copies, the repairs at 666 ps and 2,084
  hold buffers (1,068 on release 1.3's base) make most of the growth. The
  SLVT share rose from 12.2 % to 20.4 %.
* The closest paths at 666 ps are the ``tready`` and column inputs (+11.8
  ps at SS), which carry about 21 ps of OCV on unshared clock latency that
  a port path timed against a reference register does not get back. A
  designed top of the clock tree was not tried.
* The flow's constraints search for the port budgets' reference register
  before the parasitics exist, and found a spare flop on layout run 24
  where sign-off found a delay-line register; the flow's own port slacks
  then read up to 9 ps apart from sign-off's. ``make paths-1500`` reads the
  parasitics first; the flow does not.
* Power and drop of the memory macros rest on typical-only views and the
  specification's estimates (at 1.5 GHz scaled by 709/666). Three smaller
  power fixes found in release 1.1 are not made.
* DRC is judged on the windows that the sign-off and seed runs drew: 312 of
  540.

Release 1.3
-----------

Release 1.3 is the block ``oxlip_rdp`` at commit 57a3268fd0504ea721fe0d7c8c138e4068758cc0, the commit that
its release run checked out, with the design files of commit
42d6876, from which sign-off run 14 built everything. It is a new base:
release 1.2.1's function in the sources, laid out anew with release 1.2's
flow at 1.41 GHz, with ID 0x4F58_0200. Outline, pins, pin order files, LEF
abstract, ports, port budgets, macros, latency (151 sample periods) and the
spare plan are those of release 1.2.

What changed
~~~~~~~~~~~~

For software:

* ``ID`` reads 0x4F58_0200 (version 0x02, metal revision 0x00). A new base
  is a new version, so that a metal change on release 1.2's base and one on
  this base never read the same ID (design review case G2). The interface
  specification lists the ID of every release.
* ``STATUS[3] acc_sat`` and ``STATUS[4] xfe_sat`` of release 1.2.1 are in
  the base, with the same function. Stream results and the register map are
  those of release 1.2.1.
* A metal change made for release 1.2's base does not apply to this base.

In the sources and the flow:

* Release 1.2.1's patches are applied to ``rtl/``, ``model/``,
  ``tests/cases/``, ``tb/`` and ``doc/interface.rst``, and the locked bench
  files are copied in. What belonged to release 1.2.1 alone (its change
  description, base hash, patched-copy targets, sign-off configuration and
  CI steps) left main; releases 1.2 and 1.2.1 build from commit 1c24fcd
  (``eco/README.rst``). ``make unit`` runs 21 unit bench runs.
* The register unit's extra spare groups aim at its register nearest the
  mean of its registers, since that mean fell inside a bank on the new
  netlist and placement stopped.
* Registers on port paths more than 15 ps after the mean clock arrival get
  BUFx12 on their clock path below the first BUFx12 (``flow/cts.tcl``).
  ``u_smp_in.sample_valid`` had been 32.3 ps late at SS behind two BUFx4.
* Registers more than 27 um from every spare group after placement are
  drawn towards their nearest group (``flow/place.tcl``); three had ended
  beyond the 30 um bound.
* ``func.sdc`` takes the core period from ``clk_period``, and its bounds of
  one core period follow it; ``func_1500.sdc`` and
  ``signoff/oxlip_rdp_1500.toml`` time the same layout at 666 ps for the
  1.5 GHz grade, outside ``make signoff`` (design review case G3).
* ``make signoff`` also runs ``equiv-synth`` and ``equiv-final``.

``runs/layout.rst`` (runs 18 to 21) has the causes and the figures before
and after.

Sign-off
~~~~~~~~

======================================= ================================== ========================================================
figure                                  value                              run
======================================= ================================== ========================================================
verdict of ``make signoff``, clean      SIGNOFF PASS, 28 passed            sign-off run 14 (``runs/signoff_run14.rst``)
verdict of the release run              SIGNOFF PASS, 29 passed            release run (``runs/signoff_release_13.rst``)
``signoff/pending``                     empty                              run 14 and the release run
setup slack at SS, func and shift       +29.4 ps                           sign-off run 14
hold slack at FF                        +7.8 ps                            sign-off run 14
power at TT on the workload             96.67 mW (-0.5 % against 97.18 mW) sign-off run 14 (estimate)
static IR drop, VDD                     0.66 % (4.63 mV)                   sign-off run 14 (estimate)
SLVT share                              12.2 %                             ``make layout-checks``, run 14
correlation-register fanout             21 (limit 24)                      ``make layout-checks``, run 14
port registers from the mean, SS and FF 21.6 ps, 15.3 ps (limit 30)        ``make layout-checks``, run 14
hold buffers                            1,068 (limit 2,481)                layout run 23
cells, spares aside                     91,776                             layout run 23
spare cells                             1,560 in 78 groups                 ``make spare-check``, run 14
farthest register from a spare group    27.0 um (bound 30)                 ``make spare-check``, run 14
latency                                 151                                bench and gate simulation, run 14
coverage, lines and branches            99.7 %, 99.4 %                     sign-off run 14
mutants, all and control                100 %, 90 %                        sign-off run 14
equivalence, synthesized and final      EQUIVALENT, both                   ``make equiv-synth``, ``equiv-final``, run 14
scan flush, eight chains                pass                               ``make scan-flush``, run 14
views check, SPEF check                 pass; SPEF equal to sign-off's     own checks in run 14
DRC markers judged                      0 in the windows drawn             sign-off run 14 and the seed runs (``runs/drc_seeds.rst``)
======================================= ================================== ========================================================

The 1.5 GHz grade, read on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slack-1500`` (sign-off's slack and electrical checks with the 666 ps
constraints) gave SIGNOFF FAIL on slack alone: 11 of 36,429 endpoints miss
at SS, by 13.6 ps at worst and 40.4 ps in all; hold holds (+7.8 ps) and
nothing fails at FF or in shift mode. By class: five in ``u_rfft`` stage 1
(control from ``u_smp_in.sample_valid``, -13.6 ps at a clock gate enable),
five lane products in ``u_corr`` (-2.1 ps) and one ``u_regs`` counter
(-0.7 ps). Both ``tready`` inputs pass (``rp_tready`` +0.1 ps,
``dop_tready`` +8.8 ps), against the -14.6 ps that design review case G1
expected (``runs/paths_1500.rst``). The specification's Timing section
gives the 666 ps budgets and a fix for each class; none was made in this
release.

Still open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~

* The 1.5 GHz grade is not signed off: at 666 ps, 11 endpoints of this
  layout miss at SS, by 13.6 ps at worst (``runs/paths_1500.rst``). The
  fixes that the specification proposes are not made.
* The engine's model run of the unit bench (``make unit-misses``) fails,
  because the locked ``tb/unit/xfe_vectors.py`` calls the model without the
  frame number and writes no vectors.
* No case of the top-level bench clips an accumulator sum (design review
  case E1), so ``acc_sat`` is shown set only in the accumulator's unit
  bench; the edge at which each saturation bit rises is checked in the
  unit benches alone.
* The spare TIEHIx1 cells have no net.
* The layout holds 91,776 cells beside the spares, 8.0 % over the 85,000
  instances named.
* DRC outside the windows that sign-off run 14, the release run and the
  five seed runs drew (308 of 540 windows, ``runs/drc_seeds.rst``).
* The three smaller power fixes of release 1.1 remain undone, and the
  memory macros' figures remain estimates.

Release 1.2.1
-------------

Release 1.2.1 is the block ``oxlip_rdp`` at commit 1c24fcdc0f35933642e1cdc299c50bcbecaf1c39, the
commit that the release runs checked out. Its design files are those of
commit dd01b89, from which sign-off run 12 built everything; the commits
between add run records and documents. It is release 1.2 with two sticky
saturation bits in STATUS and the ID revision set to 0x01, made as a
metal-only change on release 1.2's layout: the base layers (every cell, its
master and place, the fill, the pins and the outline) are those of release
1.2, and only wires and vias of M1 to M7 changed. The released layout is the
changed one, ``build/eco/pnr/final.def`` (sign-off configuration
``signoff/oxlip_rdp_eco.toml``). Release 1.2 is built and signed off from
the same commit (``make gds``, ``signoff/oxlip_rdp.toml``); ``make
signoff`` builds and signs off both.

What changed
~~~~~~~~~~~~

For software, as in the first cut: ``STATUS[3] acc_sat`` and ``STATUS[4]
xfe_sat``, sticky saturation bits that clear when written with 1, and ID
0x4F58_0101. Stream results, latency (151 sample periods), ports, port
budgets and pin order are unchanged.

Against the first cut of release 1.2.1, the base layers are those of
release 1.2's new layout (layout run 17). The description of the change
(``eco/sat_121.toml``) keeps every cell, kind and aim; two taps that repair
had made on the first cut's base carry other names on the new one, and
were renamed (``eco/README.rst``, Taps). The same 48 spares in 15 groups
took the functions: 6 SDFHx1, 12 NOR2, 7 NAND2, 5 NAND3, 3 NOR3, 2 AOI21, 8
INVx2 and 5 BUFx2. The edits changed 98 nets, and 103 nets were
rerouted on M1 to M7 (``runs/eco_121.rst``, trial 6).

Sign-off
~~~~~~~~

========================================= ============================= ==============================================
figure                                    value                         run
========================================= ============================= ==============================================
verdict of release 1.2.1's configuration  SIGNOFF PASS, 29 passed       sign-off run 12 (``runs/signoff_run12.rst``)
verdict of the release run                SIGNOFF PASS, 30 passed       release runs (``runs/signoff_release_12b.rst``)
``signoff/pending``                       empty                         run 12 and the release runs
frozen against release 1.2's final DEF    pass: base layers, pins, pin  sign-off run 12
                                          order, outline, ports, clock
                                          tree; V7 to M9 unchanged
cells added, removed, resized, moved      0, 0, 0, 0                    sign-off run 12 (goals)
nets rerouted                             103 (goal at most 120)        sign-off run 12 (goals)
equivalence, RTL match                    pass                          sign-off run 12
own proof of the changed netlist          EQUIVALENT                    ``make eco-equiv-final``, run 12
setup slack at SS, func and shift         +28.4 ps (release 1.2 +28.4)  sign-off run 12
hold slack at FF                          +8.8 ps (release 1.2 +8.7)    sign-off run 12
new paths, setup at SS, both modes        +41.7 ps at least             ``make eco-paths`` (``runs/eco/``)
new paths, hold at FF, both modes         +16.8 ps at least             ``make eco-paths``
power at TT on the workload               97.02 mW (release 1.2         sign-off run 12 (estimate)
                                          97.18 mW, -0.2 %)
static IR drop, VDD                       0.68 % (4.76 mV)              sign-off run 12 (estimate)
SLVT share                                14.2 %                        ``make eco-layout-checks``
correlation-register fanout               24 (limit 24)                 ``make eco-layout-checks``
port registers from the mean, SS and FF   28.4 ps and 12.8 ps (limit    ``make eco-layout-checks``
                                          30)
latency                                   151                           bench and gate simulation, run 12
coverage, lines and branches              99.7 %, 99.4 %                sign-off run 12
mutants, all and control                  100 %, 90 %                   sign-off run 12
views check, SPEF check                   pass                          own checks in run 12
scan flush of the changed netlist         pass, eight chains            ``make eco-scan-flush``, run 12
four-state reset test                     pass (RTL, synthesis, final)  ``make eco-xprop``, run 12
DRC markers judged                        0 in the windows drawn        sign-off run 12
========================================= ============================= ==============================================

Still open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~

* No case of the top-level bench clips an accumulator sum, so ``acc_sat``
  is 0 at the end of every case, and no case clips in both places as the
  release asked: 32 periods of products reach at most 2^21 against the
  24-bit limit (design review case E1). The unit bench of the accumulator
  shows each bank group's flag; the top bench sees ``acc_sat`` set only
  through that logic's equivalence with the RTL.
* The top-level bench checks both bits at the end of each case and their
  clearing; the edge at which each rises is checked in the unit benches
  alone.
* No DRC seed run was made on the changed layout; its DRC rests on the
  draws of sign-off run 12 and the release run.
* The spare TIEHIx1 cells cannot be used without sign-off counting an
  added cell; a later base should tie their output to a net.
* Sign-off's ``frozen`` table has no ``except`` list: with the base layers
  kept, no kept item changes on the spares or the revision cell, and
  sign-off refuses an ``except`` name that matches no change.

Release 1.2
-----------

Release 1.2 is the block ``oxlip_rdp`` at commit 1c24fcdc0f35933642e1cdc299c50bcbecaf1c39, the commit
that its release run checked out, with the design files of commit dd01b89.
It is release 1.1's block with spare cells in its base layers and a
revision field that a metal change can move, at the same function, latency
(151 sample periods), outline, pin order files and port budgets, with the
testbench and its vectors as locked. It replaces the first cut (commit
85da1b5), whose layout held 2,773 hold buffers against the 2,481 allowed.

What changed
~~~~~~~~~~~~

Against release 1.1, the spare cells, the revision tie cells, the sizing
against the 1.2.1 change, the spare flops' place on the clock tree and the
best of eight synthesis draws are as in the first cut (see its notes
below). Against the first cut, the layout differs in two steps:

* Scan chains by clock leaf. Once the clock tree is built, each run of one
  gate's flops in a chain is taken again leaf by leaf (``flow/cts.tcl``;
  ``doc/plan.rst``, Scan). Links between leaves fell from 5,796 to 1,059,
  and the hold buffers from 2,773 to 1,625. Chain lengths, ends and pins
  are unchanged; the order is written to ``build/pnr/scan_chains_leaf.txt``.
* Router markers that outlast the router's repair give the cells under them
  room, and their nets are routed again, in the ECO stage (``flow/eco.tcl``).
  On layout run 17 the step made no round.

``runs/layout.rst`` (run 17) has the cause and the figures before and
after.

Sign-off
~~~~~~~~

========================================= ======================= ============================================
figure                                    value                   run
========================================= ======================= ============================================
verdict of ``make signoff``, clean        SIGNOFF PASS, 28 passed sign-off run 12 (``runs/signoff_run12.rst``)
verdict of the release run                SIGNOFF PASS, 29 passed                 release runs (``runs/signoff_release_12b.rst``)
``signoff/pending``                       empty                   run 12 and the release runs
setup slack at SS, func and shift         +28.4 ps                sign-off run 12
hold slack at FF                          +8.7 ps                 sign-off run 12
power at TT on the workload               97.18 mW (+1.2 %)       sign-off run 12 (estimate)
static IR drop, VDD                       0.68 % (4.76 mV)        sign-off run 12 (estimate)
SLVT share                                14.2 %                  ``make layout-checks``, run 12
correlation-register fanout               24 (limit 24)           ``make layout-checks``, run 12
port registers from the mean, SS and FF   28.5 ps, 12.8 ps        ``make layout-checks``, run 12
hold buffers                              1,625 (limit 2,481)     layout run 17
cells, spares aside                       91,470                  layout run 17
spare cells                               1,540 in 77 groups      ``make spare-check``, run 12
farthest register from a spare group      29.4 um (bound 30)      ``make spare-check``, run 12
spares near the 1.2.1 tap points          twice the need          ``make spare-reach``, run 12
DRC windows with five seed runs           312 of 540, no marker              ``runs/drc_seeds.rst``
latency                                   151                     bench and gate simulation, run 12
coverage, lines and branches              99.7 %, 99.4 %          sign-off run 12
mutants, all and control                  100 %, 90 %             sign-off run 12
equivalence of the final netlist          EQUIVALENT              ``make equiv-final`` on layout run 17
scan flush, eight chains                  pass                    ``make scan-flush``, run 12
========================================= ======================= ============================================

Still open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~

* The correlation-register fanout is 24, at the limit (21 on the first
  cut); the port registers stand 28.5 ps from the mean at SS, against the
  30 ps allowed.
* DRC outside the windows that sign-off run 12, its release run and the
  seed runs drew (``runs/drc_seeds.rst``).
* The layout holds 91,470 cells beside the spares, 7.6 % over the 85,000
  instances named.
* The three smaller power fixes of release 1.1 remain undone, and the
  memory macros' figures remain estimates. The models cannot carry the
  common-path credit, as in release 1.0.1.

Release 1.2.1, first cut (replaced)
-----------------------------------

The first cut of release 1.2.1 is the block ``oxlip_rdp`` at commit 70e729980e0cbd93436d9d59fb44f89ba64c91b3, the commit
that sign-off run 11 and the release run checked out. Its design files are
those of commit 33cbb45, from which sign-off run 10 built everything; the
commits between change only the sign-off configurations (the power
workload's name), own measurement targets, run records and documents. It is release 1.2
with two sticky saturation bits in STATUS and the ID revision set to 0x01,
made as a metal-only change on release 1.2's layout: the base layers
(every cell, its master and place, the fill, the pins and the outline) are
those of release 1.2, and only wires and vias of M1 to M7 changed. The
released layout is the changed one, ``build/eco/pnr/final.def``
(sign-off configuration ``signoff/oxlip_rdp_eco.toml``). Release 1.2 stays
buildable from its own commit, and from this one (``make gds``, sign-off
configuration ``signoff/oxlip_rdp.toml``); ``make signoff`` builds and signs
off both.

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``STATUS[3] acc_sat``: set when a sum written to an accumulator bank was
  clipped to 24 bits, in any lane. ``STATUS[4] xfe_sat``: set when the
  engine's input scaling clipped the I or Q part of a point to 16 bits
  before the range IFFT (the Doppler FFT's input never clips). Both are
  sticky, reset to 0 and clear when written with 1; an event that meets the
  clearing write leaves the bit set. The patched interface specification
  (``eco/patches/60-interface.patch``) gives the edge at which each rises.
* ``ID`` reads 0x4F58_0101: revision 0x01.
* Stream results, latency (151 sample periods), ports, port budgets and
  pin order are unchanged.

How it was made
~~~~~~~~~~~~~~~

* The RTL, model, vectors, bench, unit benches and interface specification
  of the change are patches in ``eco/patches``, applied to a copy under
  ``build/eco/src`` (``eco/README.rst``). ``rtl/``, ``tb/``,
  ``tests/cases/``, ``model/`` and the layout stages up to release 1.2's
  final layout are as released in 1.2. A clean checkout rebuilds release
  1.2's final DEF byte for byte (SHA-256 in ``eco/base_1.2.sha256``) before
  the change is made on it.
* ``eco/sat_121.toml`` describes the change in the spare cells' kinds;
  ``scripts/eco_plan.py`` chooses the nearest free spare of each kind by the
  rule in ``eco/README.rst``; ``flow/eco_metal.tcl`` lifts the ties,
  connects the spares, destroys the wires of the touched nets and routes
  them globally and in detail, with a database saved after each step.
* Spares used: 48 of 1,540, in 15 groups: 6 SDFHx1, 12 NOR2, 7 NAND2, 5
  NAND3, 3 NOR3, 2 AOI21, 8 INVx2 and 5 BUFx2 (``runs/eco_121.rst``). The six
  flops keep their clocks and their places on the scan chains.
* Revision bit 0 is flipped through a spare inverter whose input stays on
  the revision tie cell ``u_revision[0]``. The plan of release 1.2 named
  the group's TIEHIx1 for this, but those cells have no net in release 1.2,
  and sign-off's ``frozen`` check counted the one taken as an added cell.
* Nets: 97 nets changed their pins (41 new, 56 existing) and the router
  moved 6 more, 103 rerouted in all (sign-off's figure), on M1 to M7 only.
* Five trials of the change are recorded in ``runs/eco_121.rst``.

Sign-off
~~~~~~~~

========================================= ============================= ==============================================
figure                                    value                         run
========================================= ============================= ==============================================
verdict of release 1.2's configuration    SIGNOFF PASS, 28 passed       sign-off run 10 (``runs/signoff_run10.rst``)
verdict of release 1.2.1's configuration  27 passed; power and drop     sign-off run 10
                                          stopped on the workload's
                                          name
power and drop of release 1.2.1           both pass                     sign-off run 11 (``--only power,ir``)
verdict of the release run                SIGNOFF PASS, 30 passed       release run 1.2.1 (``runs/signoff_release_121.rst``)
``signoff/pending``                       empty                         runs 10 and 11, release run
frozen against release 1.2's final DEF    pass: base layers, pins, pin  sign-off run 10
                                          order, outline, ports, clock
                                          tree; V7 to M9 unchanged
cells added, removed, resized, moved      0, 0, 0, 0                    sign-off run 10 (goals)
nets rerouted                             103 (goal at most 120)        sign-off run 10 (goals)
equivalence, RTL match                    pass                          sign-off run 10
own proof of the changed netlist          EQUIVALENT                    ``make eco-equiv-final``, run 10
setup slack at SS, func and shift         +24.9 ps (release 1.2 +24.9)  sign-off run 10
hold slack at FF                          +7.8 ps (release 1.2 +7.7)    sign-off run 10
new paths, setup at SS, both modes        +23.8 ps at least             ``make eco-paths`` (``runs/eco/``)
new paths, hold at FF, both modes         +17.3 ps at least             ``make eco-paths``
power at TT on the workload               96.95 mW (release 1.2         sign-off run 11 (estimate)
                                          97.11 mW, -0.2 %)
static IR drop, VDD                       0.67 % (4.70 mV)              sign-off run 11 (estimate)
SLVT share                                14.2 %                        ``make eco-layout-checks``
correlation-register fanout               21                            ``make eco-layout-checks``
port registers from the mean, SS and FF   28.5 ps and 12.9 ps (limit    ``make eco-layout-checks``
                                          30)
latency                                   151                           bench and gate simulation, run 10
coverage, lines and branches              99.7 %, 99.4 %                sign-off run 10
mutants, all and control                  100 %, 90 %                   sign-off run 10
views check, SPEF check                   pass, equal but the date      own checks after run 10
scan flush of the changed netlist         pass, eight chains            ``make eco-scan-flush``, run 10
four-state reset test                     pass (RTL, synthesis, final)  ``make eco-xprop``, run 10
DRC markers judged                        0 in the windows drawn        sign-off run 10
========================================= ============================= ==============================================

Still open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~

* No case of the top-level bench clips an accumulator sum, so ``acc_sat``
  is 0 at the end of every case, and no case clips in both places as the
  release asked: 32 periods of products reach at most 2^21 against the
  24-bit limit (design review case E1). The unit bench of the accumulator
  shows each bank group's flag; the top bench sees ``acc_sat`` set only
  through that logic's equivalence with the RTL.
* The top-level bench checks both bits at the end of each case and their
  clearing; the edge at which each rises is checked in the unit benches
  alone.
* The hold buffers of release 1.2 (2,773 against 2,481) stay, since a
  metal-only change keeps the base.
* The spare TIEHIx1 cells of release 1.2 cannot be used without sign-off
  counting an added cell; a later base should tie their output to a net.
* ``sign-off``'s ``frozen`` table has no ``except`` list: with the base
  layers kept, no kept item changes on the spares or the revision cell, and
  sign-off refuses an ``except`` name that matches no change
  (``runs/eco_121.rst``, trial 4).

Release 1.2, first cut (replaced)
---------------------------------

The first cut of release 1.2 is the block ``oxlip_rdp`` at commit
85da1b5eb7e009130cfcbda36ba3e2c89ba4d1d5 (tag ``v1.2`` where the release was made), the commit that
sign-off run 9 and the release run checked out. The commits after it add
these notes, the README, run records and documents. It is release 1.1's
block with spare cells in its base layers and a revision field that a metal
change can move, at the same function, latency (151 sample periods),
outline, pin order files and port budgets, with the testbench and its
vectors as locked. Release 1.1 stays buildable from its own commit.

What changed
~~~~~~~~~~~~

* Spare cells. 77 groups of 20 cells (two scan flops, NAND2, NOR2, NAND3,
  NOR3, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, inverters, a buffer, a
  delay cell and two tie cells) stand over the whole standard-cell area,
  with a group within 30 um of every register and three more by the
  register unit: 1,540 cells, 156 um2, 1.2 % of the cell area. The plan
  and its reasons are in the specification (``doc/plan.rst``, Spare cells);
  ``flow/spares.tcl`` and ``scripts/spare_sites.py`` place them, and ``make
  spare-check`` holds the layout to the plan.
* Revision bits. ``ID[7:0]`` comes from eight kept tie cells
  (``rtl/oxlip_tie.sv``), so that a metal change can move the revision. ID
  still reads 0x4F58_0100.
* Sizing against a real change. The 1.2.1 change (two sticky saturation
  bits in STATUS) was written and synthesised on the branch ``sat-rtl``,
  which is not merged, and counted by tap point (``runs/spare_sizing.rst``).
  ``make spare-reach`` shows that the spares within 40 um of each tap point
  give twice its need, without counting a spare twice, and within 30 um as
  well on this layout.
* Clock tree. The spare flops are held off the tree while it is built and
  then hung on their nearest ungated leaf.
* Synthesis keeps the best of eight draws. The tie cells drew the netlist
  anew (84,441 cells against 83,115); the best of eight has 82,787.

``runs/layout.rst`` has layout runs 13 to 16 and the two trials that split
the cause of the extra hold buffers.

Sign-off
~~~~~~~~

========================================= ======================= ============================================
figure                                    value                   run
========================================= ======================= ============================================
verdict of ``make signoff``, clean        SIGNOFF PASS, 29 passed sign-off run 9 (``runs/signoff_run9.rst``)
verdict of the release run                SIGNOFF PASS, 30 passed release run 1.2 (``runs/signoff_release_12.rst``)
record check                              20 of 20                release run 1.2
``signoff/pending``                       empty                   commit 85da1b5, both runs
setup slack at SS, func and shift         +24.9 ps                sign-off run 9
hold slack at FF                          +7.7 ps                 sign-off run 9
power at TT on the workload               97.1 mW (+1.2 %)        sign-off run 9 (estimate)
of it, spare cells                        0.28 mW                 ``make power-breakdown`` after run 9
static IR drop, VDD                       0.67 % (4.70 mV)        sign-off run 9 (estimate)
SLVT share                                14.2 %                  ``make layout-checks``
correlation-register fanout               21                      ``make layout-checks``
port registers from the mean, SS          28.5 ps (limit 30)      ``make layout-checks``
hold buffers                              2,773 (limit 2,481)     layout run 16, missed
cells, spares aside                       92,319                  layout run 16
spare cells                               1,540 in 77 groups      ``make spare-check``
farthest register from a spare group      29.4 um (bound 30)      ``make spare-check``
spares near the 1.2.1 tap points          twice the need          ``make spare-reach``
DRC windows with five seed runs           312 of 540, no marker   ``runs/drc_seeds.rst``
latency                                   151                     bench and gate simulation, run 9
coverage, lines and branches              99.7 %, 99.4 %          sign-off run 9
mutants, all and control                  30 of 30, 18 of 20      sign-off run 9
SPEF against sign-off's                   equal but the date      ``make spef-check`` after run 9
views check                               fails by 0.1 ps         ``make views-check`` after run 9
scan flush, eight chains                  pass                    own check after run 9
========================================= ======================= ============================================

Still open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~

* Hold buffers: 2,773 against the 2,481 allowed for this release (2,329 in
  release 1.1). The spares alone cost none (trial on the 1.1 netlist:
  2,180), the new draw of the synthesis about 200, and the two together
  gave a later and wider clock tree (``runs/layout.rst``, runs 13 to 16).
* The views check fails one of its own bars: the block's timing run reads
  up to 1.1 ps more slack than sign-off at SS, against 1.0 ps allowed,
  because it counts the port budgets from another register at the mean
  clock arrival (``runs/signoff_run9.rst``). The models meet their bars.
  The check now times the block from sign-off's reference register, and on
  the build of sign-off run 9 it passes: the block reads at most 0.2 ps
  more slack than sign-off (``runs/views.rst``, cause 3). The release's
  files and views are unchanged by this.
* Hold at FF has 7.7 ps in hand; the port registers stand 28.5 ps from the
  mean at SS, against the 30 ps allowed.
* DRC outside the 312 of 540 windows that the sign-off runs and five seed
  runs drew; a sixth seed run was not made.
* The layout holds 92,319 cells beside the spares, 8.6 % over the 85,000
  instances named.
* The spare flops add their clock pins to the power (about 0.3 mW of the
  1.1 mW rise; ``runs/signoff_run9.rst``).
* The 1.2.1 change itself was not placed, routed or timed; its count rests
  on synthesised netlists of the branch. No case of the bench can clip an
  accumulator sum (32 periods of products reach at most 2^21 against the
  24-bit limit), which the 1.2.1 bench must take into account.
* The three smaller power fixes of release 1.1 remain undone, and the
  memory macros' figures remain estimates. The models cannot carry the
  common-path credit, as in release 1.0.1.

Release 1.1
-----------

Release 1.1 is the block ``oxlip_rdp`` at commit
8e0c1b1a2c3d8dc03c0aa56d2a0db2fa5658ec6c (tag ``v1.1`` where the release
was made), the commit that sign-off run 8 and the release run checked out.
The commits after it add these notes, the README, run records and the
scan link buffers' group in the power breakdown script. It is release
1.0.1's block with less power and fewer cells at the same function, latency
(151 sample periods), outline, pin order files and port budgets, with the
testbench and its vectors as locked. Release 1.0.1 stays buildable from its
own commit.

What changed
~~~~~~~~~~~~

* RTL (review case M1). Each SRAM wrapper gates its macro's clock with the
  macro's own enable for that cycle: 17 new clock gates, one for each bank
  and spectrum macro and one for each port of the spillover file. The
  bench passes all 12 runs with latency 151; the synthesized and final
  netlists are proved EQUIVALENT to the RTL.
* Clock tree. The 17 gates are held off the tree while it is built and
  evened out, then each hangs beside the tree net that clocks its macro at
  least 15 ps before the earliest register launching the macro's inputs,
  with a BUFx12 of its own driving the wire to the macro.
* Scan order. The chains are stitched clock gate by clock gate along
  Hilbert curves in each span, so that a link rarely joins two gates
  (1,787 such links before, 70 after); links over 40 um get a kept BUFx2.
  Chain count, lengths and ends are unchanged.
* ECO stage. SLVT cells go to LVT where setup slack on the extracted wires
  stays above 40 ps (13,979 cells).

``runs/power_recovery.rst`` has the breakdown that planned the work, the
fixes taken and left, and the before and after tables; ``runs/layout.rst``
has layout runs 11 and 12, ``runs/memclk.rst`` and ``runs/scan_hold.rst``
the trials of each change on its own.

Before and after
~~~~~~~~~~~~~~~~

========================================= ====================== ====================== ==================================
figure                                    1.0.1 (layout run 10)  1.1 (layout run 12)    run of the 1.1 figure
========================================= ====================== ====================== ==================================
verdict of ``make signoff``, clean        SIGNOFF PASS, 30       SIGNOFF PASS, 29       sign-off run 8 (recording)
verdict of the release run                SIGNOFF PASS, 30       SIGNOFF PASS, 30       release run 1.1
power at TT on the workload               154.7 mW               96.0 mW (-37.9 %)      sign-off run 8 (estimate)
macro clock pin power (Liberty)           64.5 mW                6.9 mW                 ``make power-breakdown``
fixed macro estimates                     68.0 mW                68.0 mW                specification
cells after layout                        95,563                 91,799 (-3.9 %)        layout run 12
hold buffers                              4,962                  2,329                  layout run 12
SLVT share                                27.2 %                 11.8 %                 ``make layout-checks``
setup slack at SS                         +40.9 ps               +37.8 ps               sign-off run 8
hold slack at FF                          +6.1 ps                +5.4 ps                sign-off run 8
static IR drop, VDD                       1.45 %                 0.65 % (4.58 mV)       sign-off run 8 (estimate)
clk skew at SS                            31.9 ps                38.2 ps                ``make layout-checks``
port registers from the mean, SS          10.4 ps                25.0 ps (limit 30)     ``make layout-checks``
latency                                   151                    151                    bench and gate simulation, run 8
coverage, lines and branches              99.7 %, 99.4 %         99.7 %, 99.4 %         sign-off run 8
mutants, all and control                  30 of 30, 18 of 20     30 of 30, 18 of 20     sign-off run 8
views against the layout                  pass                   pass, within 4.0 ps    ``make views-check`` after run 8
equivalence of the final netlist          EQUIVALENT             EQUIVALENT             ``make equiv-final``
========================================= ====================== ====================== ==================================

Still open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF has 5.4 ps in hand.
* The layout holds 91,799 cells, 8 % over the 85,000 instances named.
* Three smaller power fixes were left out (free clock registers, the delay
  lines as circular buffers, always-on gates; up to about 5 mW together).
* The macros' power rests on their Liberty clock pin energy and the
  specification's estimates; a real SRAM may save less from a gated clock.
* DRC outside the windows that sign-off run 8 and the release run drew; the
  six seed runs were made on layout run 10 and not repeated.
* The models cannot carry the common-path credit, as in release 1.0.1.

Release 1.0.1
-------------

Release 1.0.1 is the block ``oxlip_rdp`` at commit
ba1abff6716411dfbbced52de65140fffc940ec8 (tag ``v1.0.1`` where the release was made), the commit that sign-off
run 7 and the release run checked out. The commits after it add these
notes, the README, run records, and a second expected refusal in the
``views-model-fault`` target. The layout is
release 1.0's: the final DEF of layout run 10 came out byte-identical
(SHA-256 ``cb9ea7499f0e4b96...``), so the block, its GDS and its netlist are
unchanged. What changed is the hand-off and the flow's tool layer.

What changed
~~~~~~~~~~~~

* Timing models. The model writer writes the clock-to-output arcs with no
  derate, on the launch clock and the data alike (four writer runs with
  other derates left those arcs unchanged to the last digit).
  ``scripts/derate_model.py`` puts the mode's late and early derates on
  them. Against the timing run that wrote them, the models' outputs went
  from up to 14.8 ps (SS) and 10.4 ps (FF) optimistic to within 0.5 ps.
* Parasitics. The views' SPEF is extracted as sign-off extracts the block
  (``flow/spef.mk``, ``scripts/views_spef.tcl``), and ``make spef-check``
  holds it equal to sign-off's but for the date line. The router's own
  extraction, used before, read 8 % more capacitance and moved the ring
  ports' slacks by up to 31 ps (``runs/parasitics.rst``).
* Views check. A model is held within 5 ps of the block's slack without the
  common-path credit, which a model cannot carry, and may read no more than
  5 ps above the block's slack with it. Every model now lies within 3 ps,
  and at most 2.9 ps above (``runs/views.rst``); the check passes, and its
  row has left ``signoff/pending``, which is empty. The integration notes no
  longer ask the cube controller for a margin on these inputs.
* Tool layer. The router's own commands and options (the repair on
  extracted wires, the extraction handed to the timer, the route and wiring
  checks, the tree's skew bound) moved from ``flow/`` into
  ``tools/pnr_hooks.tcl``, behind ``router_step``. ``tools/README.rst``
  names them; the run records speak of the router's repair on extracted
  wires.
* Layout picture. ``runs/layout.png`` shows the floorplan: macros outlined
  and named, cells shaded by unit, pin groups on their edges, no wires
  (``scripts/layout_picture.py``).
* Two slices across the abutment, timed again with the new models: every
  joint meets, least 64.0 ps of scan hold at FF in shift (``runs/strip.txt``).

Sign-off
~~~~~~~~

========================================= ======================= ============================================
figure                                    value                   run
========================================= ======================= ============================================
verdict of ``make signoff``, clean        SIGNOFF PASS, 30 passed sign-off run 7 (``runs/signoff_run7.rst``)
verdict of the release run                SIGNOFF PASS, 30 passed release run 1.0.1 (``runs/signoff_release_101.rst``)
record check                              20 of 20                sign-off run 7
``signoff/pending``                       empty                   commit ba1abff, both runs
setup slack at SS, func and shift         +40.9 ps                sign-off run 7
hold slack at FF                          +6.1 ps                 sign-off run 7
power at TT on the workload               154.7 mW                sign-off run 7 (estimate)
views against the layout                  pass, within 3 ps       ``make views-check`` after sign-off run 7
SPEF against sign-off's                   equal but the date      ``make spef-check`` after sign-off run 7
scan flush, eight chains                  pass                    own check after sign-off run 7
========================================= ======================= ============================================

The other figures of release 1.0 stand, since the layout is the same.

Still open or unchecked
~~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF has 6.1 ps in hand, at the accumulator banks' write-data pins.
* The layout holds 95,563 cells, 12 % over the 85,000 instances named.
* DRC outside the 329 of 540 windows that sign-off and six seed runs drew.
* The memory macros' timing, power and drop rest on typical-only views and
  the specification's estimates.
* The models cannot carry the common-path credit: the ring outputs and the
  shift models' ``scan_out`` read 12 to 18 ps below the block; only flat
  timing gives that back.

Release 1.0
-----------

Release 1.0 is the block ``oxlip_rdp`` at commit
2e82029ad5a7c83fb811570ff8e0175ec960f801 (tag ``v1.0``). Its
RTL, constraints, flow and sign-off configuration are those of commit
e060e2c; the tagged commit adds only these notes, the README, the design
review table's wording, the wording of the views check's pending row, the
two-slice figures of the integration notes, run records and a line of the
DRC window script's report. Chip integration takes the views that ``make views`` builds from a
checkout of the tag, and the pin order files committed under ``views/``.

Release run (1.0)
~~~~~~~~~~~~~~~~~

``signoff run signoff/oxlip_rdp.toml --release`` ran on the final layout
(layout run 10) of a clean checkout of commit e060e2c, with the release
bars applied, and with ``signoff/pending`` holding only the project's own
row for the views check. It gave::

   SIGNOFF PASS oxlip_rdp: 30 passed; not applicable: frozen, antenna, levels, faults

It passed the record check too: every main figure lay within 2 % of
``runs/signoff.csv``, which sign-off run 6 wrote. The run is recorded in
``runs/signoff_release.rst``.

The same layout passed sign-off run 6, the whole run of ``make signoff``
from a clean checkout of commit 2a0f7c9 with ``build/`` empty
(``runs/signoff_run6.rst``). Between the two commits only documents, run
records and the worst-path script changed, and the clean checkout of
e060e2c rebuilt nothing.

Figures (1.0)
~~~~~~~~~~~~~

========================================= ======================= ============================================
figure                                    value                   run
========================================= ======================= ============================================
setup slack at SS, func and shift         +40.9 ps                release run, sign-off run 6
hold slack at FF                          +6.1 ps                 release run, sign-off run 6
latency on the RTL                        151 sample periods      bench of the release run and of run 6
latency on the final netlist              151 sample periods      gate simulation of run 6 (``gatesim``)
throughput at 8 lanes                     1000 per kilocycle      bench
static IR drop, worst rail                1.45 % (10.2 mV)        sign-off run 6 (estimate)
power at TT on the workload               154.7 mW                sign-off run 6 (estimate)
die                                       445.824 x 114.480 um    sign-off run 6
cells after layout                        95,563 and 16 macros    layout run 10 (``runs/vt_share.txt``)
SLVT share                                27.2 %                  layout run 10
coverage, lines and branches              99.7 %, 99.4 %          sign-off run 6
mutants, all and control                  30 of 30, 18 of 20      sign-off run 6
equivalence of the final netlist          EQUIVALENT              ``make equiv-final`` (``runs/equivalence.rst``)
scan flush, eight chains                  pass                    own check after sign-off run 6
views against the layout                  open (see below)        ``make views-check`` after sign-off run 6
========================================= ======================= ============================================

The latency is checked cycle-exact in two places. The bench on the RTL
prints ``FIGURE latency_sample_periods 151`` from its workload run, and
sign-off's goal holds it at exactly 151. Sign-off's gate simulation runs
the same bench on the final netlist from three random start states and from
all ones; each run of ``test=workload`` reported 192 periods with latency
151 and passed.

Open (1.0)
~~~~~~~~~~

* The views check (``signoff/pending``, ``views-check``). The timing
  models' clock-to-output arcs read up to 14.8 ps (SS) and 10.4 ps (FF) more
  slack than the timing run that wrote them, because the model writer takes
  the launch clock midway between its early and late arrival, and the
  models read up to 12.4 ps more than the block at the stream ports. The
  integration notes give the margin that the cube controller keeps.
* Hold at FF has 6.1 ps in hand, at the write-data pins of the accumulator
  banks.
* The layout holds 95,563 cells, 12 % over the 85,000 instances named; the
  synthesized netlist holds 83,965.
* The clock tree is the tree builder's own. A designed trunk was tried and
  not kept (``runs/clock_trunk.rst``).

Not checked (1.0)
~~~~~~~~~~~~~~~~~

* DRC outside the 329 of 540 windows (60.9 %) that sign-off run 6, the
  release run and six seed runs drew (``runs/drc_seeds.rst``). Those found
  markers only in the 13 rules that stock blocks break too.
* The insides of the 16 memory macros. They are black boxes taken as their
  LEF pins in DRC and LVS, and their timing, power and drop rest on
  typical-only views and the specification's power estimates.
* Gate-level simulation with delays. The gate simulation has no cell
  delays; timing rests on static timing.
* Equivalence in scan shift, since both proofs hold ``scan_en`` at 0. The
  scan flush test covers the chains.
