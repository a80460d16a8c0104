Hand-off views against the final layout
=======================================

``views.txt`` below holds the figures of layout run 16 (release 1.2), on the
build of sign-off run 9 (``runs/signoff_run9.rst``), with the block's timing
runs counting from sign-off's reference registers (cause 3 below). Every
model lies within 2.8 ps of the block without the common-path credit and at
most 2.8 ps above it with the credit (``scan_in[5]`` hold at SS in shift).
The block's runs read at most 0.2 ps more slack than sign-off's report. The
check passes with no fault. The tables and figures in the sections on causes
1 and 2 were made on layout run 10 (release 1.0.1, commit ba1abff, sign-off
run 7), where those two causes were traced and fixed.

Until release 1.0 the check stood open, for two causes. Both were traced
and fixed at their cause.

======================================================= =========== ===========================
command (layout run 10, 2026-12-24)                     time        result
======================================================= =========== ===========================
``make views``                                          about 5 min all views
``make views-check``                                    about 3 min PASS, 0 faults
``make spef-check``                                     2 s         both SPEFs equal sign-off's
``make views-model-fault``                              1 min       both bad inputs refused
``make spef-check-fault``                               70 s        refused, as it must be
``make views-check-fault``, ``make pins-check-fault``   5 s         refused, as they must be
``make strip``                                          12 s        every joint met
======================================================= =========== ===========================

The timing runs used two threads on their own two cores (``VIEWS_CPUS``).

Cause 1: the model writer leaves the derates off its output arcs
-----------------------------------------------------------------

Against the timing run that wrote them, the models' clock-to-output arcs
read 9 to 15 ps (SS) and 8 to 11 ps (FF) more slack than the block, for
setup and hold alike, while every input check agreed to 0.2 ps. The earlier
record read this as the writer taking the launch clock midway between its
early and late arrivals. Four runs of the writer on the same layout and SPEF
(SS, functional mode, two threads each) show the real cause:

============================================== =================================== =====================================
derates in the writing run                     block's ``rp_tvalid`` arrival, late  model's ``rp_tvalid`` late arc, first
                                                                                    entry
============================================== =================================== =====================================
the mode's own (0.95 early, 1.05 late)         497.6 ps                            440.67 ps
clock paths 1.05 early and late                497.6 ps                            440.67 ps
clock paths 0.95 early and late                467.8 ps                            440.67 ps
all paths 0.90 early, 1.10 late                521.3 ps                            440.67 ps
============================================== =================================== =====================================

The arcs did not move to the last digit, while the setup and hold checks,
pulse widths and clock tree paths of the same models did. The writer
derates those, and writes each clock-to-output arc with no derate at all,
on the launch clock and the data alike. The block's late arrival at a
registered output is the sum of its stage delays, each times 1.05, so the
model's late arc was 1/1.05 of it (486.3 against 510.5 ps at ``rp_tvalid``
with drivers), and its early arc 1/0.95 of the early arrival (449.9 against
427.5 ps). Clock paths behind a clock gate or buffer and the data paths to
the ports hold only standard cells and wires, which carry one derate each
way, so no macro's 10 % derate enters these arcs.

No option of the writer changes this, and a second timing run with other
clock derates cannot either. ``scripts/derate_model.py`` therefore takes the
writer's model and scales each output's late arc (``cell_rise``,
``cell_fall``) by the mode's late derate and its early arc by the early
derate, both read from the mode's SDC. It leaves the transition tables,
checks and clock tree paths as written. It tells the two arcs of an output
apart by their delays at every index point that both tables cover, and
refuses a model where they do not order, an output with other than two arcs
from its clock, and an SDC whose cells and wires take different derates.
``make views-model-fault`` shows the last refusal on an SDC with a 1.10 wire
derate.

A model is one cell with no clock tree, so it cannot carry the credit for
the clock path that the launch register and the reference register share
(9 to 21 ps here). The check now times each block run twice, with and
without that credit (``sta_crpr_enabled``), holds a model within 5 ps of the
block's slack without the credit, and fails a model that reads more than
5 ps above the block's slack with it. ``make views-model-fault`` shows the
check refusing the writer's own SS model on two counts: 348 port checks lie
more than 5 ps from the block without the credit (the widest 23.8 ps at
``rp_tdata[30]`` setup), and 17 read more than 5 ps above the block with it
(the most 8.9 ps at ``ring_out_data[5]`` setup). After the fix every model
agrees with the run that wrote it within 0.5 ps at every port.

Cause 2: the views' extraction was not sign-off's
--------------------------------------------------

The views' SPEF came from the router's own extractor. It read 8 % more total
capacitance than sign-off's extraction of the same layout with the same
rules and via resistances, and moved the ring ports' slacks by up to 31 ps
and the stream ports' by up to 18 ps. ``runs/parasitics.rst`` holds the
trace. ``flow/spef.mk`` now extracts the views' SPEF as sign-off does
(``scripts/views_spef.tcl``: OpenROAD's extractor, the platform's rules, the
cut resistances of the platform's ``setRC.tcl``), the models are written on
it, and ``make spef-check`` holds each corner's SPEF equal to sign-off's but
for the date line. What is left between the run that writes a model and the
block as sign-off times it is the neighbours' driving cells, which the
models leave out on purpose (up to 8.8 ps at SS).

Model against the block, before and after
-----------------------------------------

Model slack less block slack, in ps, both timed with the neighbours'
drivers, by port group. Before: release 1.0's models against the block with
the common-path credit (the check's comparison then). After: the models of
this release against the block without the credit, and, in the last column,
the most that a model reads above the block with the credit (its optimism;
a negative figure is pessimism). Shift mode agrees with functional mode to
0.1 ps on every group that both have; its scan groups are listed once.

======= ==================== ====== ================= ================= =========
corner  group                check  before            after             after,
                                    least to most     least to most     optimism
======= ==================== ====== ================= ================= =========
SS      samples              setup  -3.5 to 3.4       2.8 to 2.8        2.8
SS      samples              hold   -2.2 to 4.2       -1.5 to -1.5      -1.5
SS      range profiles       setup  -7.3 to 2.0       -2.0 to 2.8       2.8
SS      range profiles       hold   -0.6 to 6.6       -1.4 to 2.8       -1.4
SS      returned columns     setup  -10.1 to 4.1      -2.0 to 2.9       2.9
SS      returned columns     hold   -1.7 to 9.1       -1.5 to 2.5       -1.4
SS      Doppler output       setup  -5.6 to -1.5      -1.9 to 2.9       2.9
SS      Doppler output       hold   -1.1 to 4.0       -1.5 to 2.8       -1.5
SS      ring in              setup  -28.3 to -6.4     2.4 to 2.4        2.4
SS      ring in              hold   -0.2 to 18.2      -1.1 to -1.1      -1.1
SS      ring out             setup  -3.2 to 2.8       -1.1 to -0.5      -17.2
SS      ring out             hold   7.4 to 12.8       1.9 to 2.3        -14.4
SS      scan in (shift)      setup  -0.1 to 2.6       1.2 to 2.8        2.8
SS      scan in (shift)      hold   -1.5 to 2.1       -1.4 to 1.2       1.2
SS      scan out (shift)     setup  -2.9 to 4.8       -1.8 to -0.8      -17.5
SS      scan out (shift)     hold   -2.0 to 9.4       2.1 to 2.8        -14.6
FF      samples              setup  -1.6 to 2.5       2.3 to 2.3        2.3
FF      samples              hold   -2.1 to 1.9       -1.8 to -1.8      -1.8
FF      range profiles       setup  -0.9 to 10.0      -2.3 to 2.3       2.3
FF      range profiles       hold   1.6 to 12.4       -1.8 to 2.3       -1.5
FF      returned columns     setup  -4.7 to 7.6       -2.1 to 2.3       2.3
FF      returned columns     hold   -1.1 to 10.0      -1.8 to 2.2       -1.6
FF      Doppler output       setup  -1.2 to 8.4       -2.3 to 2.3       2.3
FF      Doppler output       hold   0.9 to 10.7       -1.8 to 2.3       -1.5
FF      ring in              setup  -14.1 to -1.1     2.0 to 2.0        2.0
FF      ring in              hold   -1.5 to 9.2       -1.5 to -1.5      -1.5
FF      ring out             setup  -8.2 to -3.0      -1.7 to -1.5      -15.8
FF      ring out             hold   -4.4 to 1.6       1.7 to 1.9        -12.5
FF      scan in (shift)      setup  -0.2 to 1.7       0.3 to 2.2        2.2
FF      scan in (shift)      hold   -1.2 to 0.8       -1.7 to 0.3       0.3
FF      scan out (shift)     setup  -1.7 to 9.0       -2.3 to -1.7      -5.9
FF      scan out (shift)     hold   0.6 to 9.8        1.8 to 2.3        -1.5
======= ==================== ====== ================= ================= =========

Every model now lies within 3 ps of the block without the credit and no
more than 2.9 ps above it with the credit. The ring outputs and the shift
models' ``scan_out`` read 12 to 18 ps below the block with its credit: that
is the common-path credit, which the top gets back only from flat timing.

The block's timing runs reproduce sign-off: at no port that sign-off's
report lists do they read more than 0.2 ps more slack than the report.

Cause 3: the block's runs counted from another reference register
------------------------------------------------------------------

After sign-off run 9 (layout run 16) the check failed one of its own bars.
The block's timing on sign-off's parasitics must read no more than 1.0 ps
more slack than sign-off's report at any port that the report lists::

   FAULT func SS: the block's timing run reads up to 1.1 ps more slack than sign-off
   FAULT shift SS: the block's timing run reads up to 1.1 ps more slack than sign-off

The worst port was ``smp_tuser[1]`` hold (75.66 against 74.53 ps). In
functional mode 101 of the 470 port checks that the report lists read more
than 0.5 ps above it, every one at an input. At FF none read more slack
than the report.

Each mode's SDC counts the port budgets from the register nearest the mean
clock arrival (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). The
router has no OpenSTA inner commands, so in the block's runs that file
defines the procedure with public commands only. Sign-off runs OpenROAD's
timer and takes the other definition, which walks the timing graph. Both
take each register at the midpoint of its early and late arrival, but the
arrivals differ by about 0.1 ps between the two sessions (the mean at SS
is 350.82 ps in the block's run and 350.95 ps in sign-off's). At SS 154 of
sign-off's 17,146 ``clk`` sinks lie within 0.1 ps of its mean, so the two
searches ended on different registers:

=================================================== ========== ======== ======== ========
register (``clk``, SS, block's run)                  chosen by  early    late     midpoint
=================================================== ========== ======== ======== ========
``u_xfe.u_fft.u_first.u_delay.line[1237]``           block run  325.72   375.92   350.82
``u_rfft.u_twiddle2.u_mult.low_i_cosine[1]``         sign-off   324.83   376.87   350.85
=================================================== ========== ======== ======== ========

The midpoints agree, but sign-off's register has its early and late
arrivals 1.8 ps further apart. An input's launch counts from the
reference's late arrival for setup and from its early arrival for hold, so
with sign-off's register each stream input check at SS reads 0.95 ps less
setup slack and 0.89 ps less hold slack, with the same common-path credit.
The stream outputs lose the same without the credit, and 4.9 ps with it,
because the delay-line register shares more of the output registers' clock
path and gets 4.0 ps more common-path credit than sign-off's register. The
outputs still read less slack than sign-off's report, so only the inputs
crossed the bar. At FF the two
registers moved every port check by less than 0.1 ps. Neither search is
wrong. The check has to count from the same register as the report that it
is held to.

The check now times the block from sign-off's register.
``check_views.py reference`` writes a copy of the mode's SDC for each of
the check's block runs (``build/views-check/block_MODE_CORNER.sdc`` and
``own_MODE_CORNER.sdc``), in which each clock that sign-off's
``timing/MODE/CORNER/sta.tsv`` names on a ``reference`` line gets that
register in place of the search. Without a report, the copy equals the SDC
and the search stays. ``constraints/`` is unchanged, so synthesis, the layout
flow and sign-off read the same SDC as before. An edit there would have
changed every stage's stamp and redone the build from synthesis.
``scripts/views_block.tcl`` writes each run's register, its arrivals, the
mean, and the register that its own search picks, and the check lists them
beside sign-off's and fails a run whose register is not sign-off's. The
timing run on the views' own extraction takes the same register, so all
three comparisons count from one register.

Before is the check run again on the block's tables of the release build
(``runs/signoff_run9.rst``). After is ``make views-check VIEWS_CPUS=14``
on that build: eight block runs with two threads and eight model runs with
one, all on one core, in 2.4 to 2.9 minutes.

====== ====== ============================== ==============================
corner mode   before: most, port             after: most, port
====== ====== ============================== ==============================
SS     func   1.1 ps, ``smp_tuser[1]`` hold  0.2 ps, ``smp_tuser[1]`` hold
SS     shift  1.1 ps, ``smp_tuser[1]`` hold  0.2 ps, ``smp_tuser[1]`` hold
FF     func   0.0 ps                         0.0 ps
FF     shift  0.0 ps                         0.0 ps
====== ====== ============================== ==============================

After the change ``smp_tuser[1]`` hold reads 74.77 ps against sign-off's
74.53 ps. Against the block without the credit the models
moved by 0.1 ps at most, and they lie within 2.8 ps of it before and after,
at most 2.8 ps above it with the credit. Only the pessimism of the shift
models' ``scan_out`` at SS shrank with the block's smaller credit (setup
from -11.5 to -7.5 ps). The verdict went from VIEWS CHECK FAIL (two
faults) to VIEWS CHECK PASS (no fault). ``make views-check-fault`` still
refuses its moved pin, and ``make views-model-fault`` both of its bad
inputs.

The hand-off SDC files (``make views``) are unchanged. They name the
register that the router's own search picks on the routed block without
parasitics (``u_acc.u_group[1].u_datapath.old_sum[65]`` for ``clk`` in both
modes), and sign-off was not run again for this change.

Figures of the check
--------------------

.. include:: views.txt
   :literal:

The other views
---------------

The LEF matches the DEF exactly: the same 445.824 x 114.480 um outline, and
all 326 pins with the same direction, layer and shapes (324 signal pins, and
406 strap shapes on ``VDD`` and ``VSS``). The GDS and the netlist are equal to
the final layout's own files; the GDS has the one top cell ``oxlip_rdp`` on
the LEF's outline, and the netlist's 324 port bits match the LEF's signal
pins and their directions. Both constraint files read back on the final
netlist with no warning and no unmatched object (1,001 lines in func, 998 in
shift).

The bad inputs
--------------

``make views-check-fault`` moves ``ring_in_data[3]`` by one track (0.144 um)
in a copy of the LEF, and the check refuses it::

   FAULT pin ring_in_data[3]: shapes differ between LEF and DEF: M4 (0.0, 16.224) (0.24, 16.248), M4 (0.0, 16.368) (0.24, 16.392)

``make pins-check-fault`` moves ``ring_out_data[3]`` by the same step in a
copy of the DEF, and the pin script refuses it. ``make views-model-fault``
gives the model script an SDC with a 1.10 wire derate and the check the
writer's own SS model; both are refused::

   derate_model: FAULT build/views-check/fault/model_func.sdc: late derate 1.05 on cells, 1.1 on wires
   FAULT func SS model against the timing run that wrote it: 348 port checks differ by more than 5 ps, the widest 23.8 ps at rp_tdata[30] setup
   FAULT func SS model against the timing run that wrote it: 17 port checks read more than 5 ps more slack than the block, the most 8.9 ps at ring_out_data[5] setup

``make spef-check-fault`` extracts with the V1 to V3 cut resistance doubled,
and the SPEF comparison refuses it (``runs/parasitics.rst``).

Two slices across the abutment
------------------------------

``make strip`` times two slices joined ring to ring and scan to scan, with
the models and 0.24 um of M4 on each of the 17 joints, from one clock
source. The functional models time the functional mode and the shift
models the shift mode.

.. include:: strip.txt
   :literal:

The least slack is 65.2 ps of scan hold at FF in shift on layout run 12
(64.0 ps on layout run 10 with the derated models; 75.8 ps with release
1.0's underated models, of which the earlier record counted about 66 ps as
certain).
This is what the top has for the ``clk`` skew between neighbouring slices. In
functional mode the scan joint has no hold check, because the block bounds
its scan inputs for setup only.

What was not checked
--------------------

* The ports bounded by ``set_max_delay`` (resets and scan ports in the
  functional mode) have no budget, and are not compared.
* The GDS's contents beyond its top cell and outline are judged by
  sign-off's decks, not by this check.
* Every path through a memory macro rests on its typical-only view with a
  10 % derate, so those figures are estimates.
