Oxlip-RDP integration notes
===========================

Oxlip-RDP is one slice of the radar processor. The chip places eight copies
of the flat macro ``oxlip_rdp`` side by side in a strip, each serving two
receivers. The front end lies to the south of the strip and the cube memory
controller to the north. The register ring runs from slice to slice along the
strip, entering each slice on its west edge and leaving on its east edge.

These notes are for the chip integrator. They give the outline and pins, the
clocks, resets, scan chains and supplies, and the views we hand over. What
the ports do is specified in the interface specification, and the inside of
the block in the specification.

These notes are for release 1.4, commit 6c05de589ac8463f60c117bbb192c589a2b22295 (``doc/release.rst``).
Release 1.4 is a new base: every layer of its layout is new, closed
against the 1.5 GHz grade's constraints, and the one layout is signed off
at two grades, 1.41 GHz (709 ps) and 1.5 GHz (666 ps). Its function, ports,
port budgets, outline, pins, pin order files and LEF abstract are those of
release 1.3. Release 1.3 (1.41 GHz only) builds from commit
57a3268fd0504ea721fe0d7c8c138e4068758cc0, releases 1.2 and 1.2.1 from commit 1c24fcd.

Measured figures come from the final layout of release 1.4 (layout run 25
in ``runs/layout.rst``), built from a clean checkout in sign-off run 15. It
holds 94,115 cells, 1,480 spare cells and the 16 memory macros, built from
the netlist of 83,322 synthesized cells. ``make views``, ``make
views-check``, ``make views-check-1500``, ``make strip``, ``make
strip-1500`` and ``make scan-flush`` read the figures from it. The power
and static drop figures come from sign-off run 15 and are estimates (see
Supplies).

Release 1.4
-----------

Speed grades:

* One layout, two grades. The 1.41 GHz grade is timed with
  ``constraints/func.sdc`` (``clk`` 709 ps) and the 1.5 GHz grade with
  ``constraints/func_1500.sdc``, which sets ``clk_period`` to 666 ps and
  reads ``func.sdc``. Every bound of one core period follows the period;
  the port budgets are the same absolute figures at both grades (Streams).
  Scan shift runs at 200 MHz at both, with ``constraints/shift.sdc``.
* The hand-off views carry a functional timing model and SDC for each
  grade (Hand-off views). Time the top at the grade it runs at, with that
  grade's files.

What changed for software:

* ``ID`` reads 0x4F58_0300: version 0x03, metal revision 0x00. A new base
  is a new version, so that a metal change on release 1.3's base (0x4F58_0201)
  and one on release 1.4's base (0x4F58_0301) never read the same ID. The
  interface specification lists the ID of every release.
* Stream results, latency (151 sample periods) and the register map are
  those of release 1.3.

What changed in the layout: everything below M8 is new, and so are the
positions of the cells, the spare groups (74) and the tap and fill cells.
Four clock gates with large loads are split into copies near their
flops (146 gates in place of 4), which the netlist shows as instances named
``..._cloneN`` beside the gate. A metal change made for release 1.3's base
does not apply to release 1.4's base, since its nets and spares stand
elsewhere. The pins and their order, the outline, the M9 straps and the
LEF abstract are unchanged, so the top's pins, straps and placement
blockages over the block stand as before. The netlist, SPEF, timing models
and GDS are new and replace those of release 1.3.

Outline
-------

The outline is a rectangle of about 4:1 with its long edges east-west. The
core size was fixed at RTL freeze from the frozen netlist at 62 %
utilization (specification, RTL freeze and Outline), and a margin of
2.16 um surrounds the core on every side. Positions below count from the
die's south-west corner.

=========================== ==========================
figure                      final layout
=========================== ==========================
die                         445.824 x 114.480 um
die area                    51,038 um2
core                        441.504 x 110.160 um
core origin                 (2.16, 2.16) um
signal layers               M1 to M7
supply pins                 M9
=========================== ==========================

The LEF abstract and the report of ``scripts/pins.py`` give the same die
size. The LEF abstract blocks every layer from M1 to M9 over
the whole outline, so the top reaches the block only at its pins. The top
routes nothing over a slice and joins its supply on M9.

Pins
----

Each pin is a 0.024 x 0.24 um shape on a routing track at the die edge. Pins
on the south and north edges are on M5, and pins on the west and east edges
on M4. The pin order files (see Hand-off views) give every pin with its layer
and its position in um, in order along its edge.

====== ==================================================== ==========================================
edge   pins, in order                                       placement in the final layout
====== ==================================================== ==========================================
south  ``smp_tvalid``, ``smp_tlast``, ``smp_tuser[1:0]``,   0.576 um pitch from 17.724 to 37.884 um,
       ``smp_tdata[31:0]``, low bit first                   under the range FFT at the west end
south  ``clk``, then ``rst_n``                              222.924 and 224.076 um, the middle of the
                                                            edge
north  ``rp_``, ``col_`` and ``dop_`` streams in turn,      0.192 um pitch from 377.340 to 424.956 um,
       each as ``tvalid``, ``tready``, ``tlast``,           between the last macro group and the
       ``tuser[15:0]``, ``tdata[63:0]``                     spillover macro
west   ``ring_in_valid``, ``ring_in_data[7:0]``,            2.016 um pitch from 8.172 to 40.428 um
       ``scan_in[7:0]``
west   ``ring_clk``, ``ring_rst_n``, ``scan_en``            44.412, 46.428 and 48.444 um
east   ``ring_out_valid``, ``ring_out_data[7:0]``,          each at the height of its west partner
       ``scan_out[7:0]``
====== ==================================================== ==========================================

The positions are pin centres, taken from the pin order files of the final
layout. Every west pin of the ring and the scan chains has its east partner
at the same height and on the same layer, and ``scripts/pins.py`` stops with
an error where one does not. Slices placed edge to edge therefore join
``ring_out`` to the next slice's ``ring_in`` and ``scan_out[k]`` to its
``scan_in[k]`` pin to pin. The two shapes of a pair touch at the abutment,
and their centres lie 0.24 um apart. ``ring_clk``, ``ring_rst_n`` and
``scan_en`` on the west edge have no partner on the east edge and come from
the top.

Streams
-------

The cube controller sees each slice's profiles on ``rp_`` with the frame
number in ``rp_tuser[8:5]``. Every frame that a slice takes gets a number,
also one that it drops later, so a dropped frame shows as a gap in the
numbers (interface specification, Range profiles). The numbers agree across
slices when all of them are started by one broadcast write of ``run``
while the front end is between frames.

The consumers of the three 64-bit streams must keep these rules
(interface specification, Output stalls and Returned columns):

* ``rp_tready`` and ``dop_tready`` may be low for any time, but a low
  ``tready`` on either output stops the transform engine once that
  output's next beat is ready, the other output and ``col_`` included
  (interface specification, Output stalls). The cube controller must never
  hold ``rp_tready`` or ``dop_tready`` low while it waits for progress on
  ``col_`` or on the other output.
* The controller must reserve the space for a frame's profiles before that
  frame's drain starts, not free it by sending columns while ``rp_`` waits.
* A stall of up to about 6,000 cycles in a frame loses no frame. A longer
  one makes a later frame drop (``STATUS.drop_late``, specification, Set rotation).
* Once a column has started, ``col_tvalid`` should stay high to its 32nd
  beat, because a gap inside a column stops the engine, range profiles
  included, until the next beat. ``col_tready`` may be low at any time.
* A packet on ``rp_`` or ``dop_`` can end without ``tlast`` when ``rst_n``
  acts (see Resets). Each stream's ``tuser`` marks the first beat, so the
  consumer discards a packet that a new first beat cuts short.

Clocks
------

=========== =========== ======= ===========================================
clock       port        edge    period
=========== =========== ======= ===========================================
clk         clk         south   709 ps (1.41 GHz) or 666 ps (1.5 GHz) in function, 5.0 ns in shift
ring_clk    ring_clk    west    5.0 ns (200 MHz)
=========== =========== ======= ===========================================

The insertion delay is the rising-edge arrival at the block's registers,
midway between the early and the late arrival, with the layout's extracted
parasitics, the 5 % on-chip variation derates and the neighbours' driving
cell at the clock port. The memory macros' clock pins are counted apart
from the registers. ``make layout-checks`` measures these figures and writes
them to ``runs/clock_SS.txt`` and ``runs/clock_FF.txt``; the tree does not
depend on the grade, and ``runs/clock_*_1500.txt`` give the same figures
with the 666 ps constraints. The figures below are those of release 1.4's
final layout.

========= ====== ======================= ======================= ========= ==============
clock     corner registers, ps           memory clock pins, ps   skew      port registers
                 (least, mean, most)     (least, mean, most)               from the mean
========= ====== ======================= ======================= ========= ==============
clk       SS     309.4, 323.8, 369.6     140.3, 257.1, 307.2     60.2 ps   17.7 ps
clk       FF     180.9, 190.1, 222.3     83.8, 157.1, 181.8      41.4 ps   14.1 ps
ring_clk  SS     199.3, 202.9, 203.9     none                    4.5 ps    3.2 ps
ring_clk  FF     117.7, 123.4, 124.6     none                    6.9 ps    5.4 ps
========= ====== ======================= ======================= ========= ==============

The timing models carry the same tree as a clock tree path from the clock
pin (``min_clock_tree_path`` and ``max_clock_tree_path``), taken without a
driver at the pin. With the neighbours' BUFx4 driver the top sees the
arrival of the table above.

``clk`` reaches 17,152 registers (the spare flops included) and ``ring_clk`` 106. The memory clock
pins come 17 to 184 ps (SS) before the registers' mean on purpose: each
macro's clock gate hangs on the tree so that it clocks the macro at least
15 ps before the earliest register that launches its inputs, which saves
hold buffers at the macro inputs (``doc/plan.rst``, Clock tree). The port budgets
assume that the registers on port paths lie within 30 ps of their clock's
mean arrival (design review, B1), and ``make layout-checks`` fails beyond
that.

The two clocks are asynchronous. ``ring_clk`` clocks only the ring node at
the west end, and the only crossing is the ring node's bridge.

Port budgets count from the mean arrival of the clock at the block's own
registers, so the block's insertion delay cancels out of them. The Liberty
models hold the clock tree delay from the clock pin to the registers, so the
top times the slice correctly when it uses them. To time the block's budget
from the clock port, add the arrival at the reference register (the one
nearest the mean, which the constraint files name with ``-reference_pin``):
its late arrival to an input's ``-max`` delay and its early arrival to the
``-min``. ``make views`` writes these arrivals for each corner to
``build/views/work/reference_func_CORNER.tsv``. The top must deliver
``clk`` to each slice with the skew between slices that its own paths to the
sample and stream ports allow.

The ring ports carry a budget of 2.0 ns on each side. Note that these two
budgets do not close the path between neighbouring slices on their own: a
slice may take up to 3.0 ns from its register to ``ring_out``, and the next
slice may take up to 3.0 ns from ``ring_in`` to its register, which is more
than the 5.0 ns period. The real figures are far smaller, because
``ring_out`` leaves a register and ``ring_in`` enters one. The top times the
ring and any chained scan path with the slices' Liberty models, at both
corners, with the ``ring_clk`` skew between neighbours included. The same
holds for hold, where that skew counts against the short path across the
abutment. The integration case below does so for two slices on one clock
source.

Resets
------

Both resets are active low and asynchronous at the port. Each acts only
through the three-flop synchronizer of its own clock domain, for assertion
as well as release. The registers of a domain are cleared from the fourth
rising edge of its clock after the port falls, and run again from the
fourth rising edge after the port rises. Either count can be one edge more
when the port changes close to a clock edge. Both clocks must run while
either reset is low. The interface specification (Resets) gives the
behaviour of each reset alone and derives the minimum lengths.

=========== ========== ==================== ====================================
reset       domain     minimum length       what it clears
=========== ========== ==================== ====================================
rst_n       clk        100 ns (18           datapath, set rotation, settings,
                       ``ring_clk`` plus 14 status and counters, and the
                       ``clk`` periods)     engine, but not the spectrum
                                            memory
ring_rst_n  ring_clk   10 ns (2             hop register, the ring side of the
                       ``ring_clk``         bridge and its held result, while
                       periods)             the core keeps running
=========== ========== ==================== ====================================

The same minimum lengths hold when both resets are low together, in any
overlap.

While ``rst_n`` acts, ``rp_tvalid``, ``dop_tvalid`` and ``col_tready`` are 0
and samples are discarded. A core reset cuts a packet in flight on ``rp_``
or ``dop_`` without ``tlast``, and the cube controller must discard a packet
that a first beat follows before its ``tlast``. Requests from the ring to a
slice in core reset are refused, never lost, from shortly after ``rst_n``
falls until shortly after it rises (interface specification, Core reset
alone).

The resets of the eight slices may be driven together or apart. A slice
leaving ``ring_rst_n`` forwards nothing on the ring until it has seen an idle
cycle, so the ring master should send an idle cycle after releasing any
slice's ring reset. A request that reaches a slice just after its ring
reset can be refused (interface specification, Ring reset alone), and the
master sends it again.

In the first functional cycle after scan shift, a slice shows its shifted
state at the outputs and in its synchronizers. With the reset ports held
low, the resets act from the fourth rising edge of each clock. The chip must
hold the slices in test until then.

Scan
----

Every flop is a scan flop, and the chains are stitched by placement. There
are eight chains, each from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge.

======= ========== =============== ==========================
chain   clock      length (flops)  polarity
======= ========== =============== ==========================
0       clk        2,449           inverting
1       clk        2,448           not inverting
2       clk        2,454           not inverting
3       clk        2,451           inverting
4       clk        2,452           not inverting
5       clk        2,448           not inverting
6       clk        2,450           not inverting
7       ring_clk   106             not inverting
======= ========== =============== ==========================

These are the chains of release 1.4's final layout, 17,258 flops in all
(148 of them spare flops), as the scan flush test of sign-off run 15 read
them from its netlist. The clones that the layout made
of correlation-path registers each stand right behind their own register,
in the core chains (see ``build/scan/chains.txt``). On the final netlist the
test passed on all eight chains (``SCAN FLUSH PASS``).

Shift runs at 200 MHz on both clocks with ``scan_en`` high. ``scan_en`` is the
test enable of every clock gate, so all gated clocks run in shift. The kit's
scan flops have only an inverting output, and each flop feeds the next one's
scan input from it. A chain therefore inverts when it holds an odd number of
flops (and inverters), and the pattern generator must know each chain's
polarity; it changes from base to base. The scan flush test writes the length and polarity of every chain
to ``build/scan/chains.txt``, with the flops in shift order.

The scan flush test (``make scan-flush``) shifts a pattern through every
chain of the final netlist in the simulator and compares what leaves with
what went in. It also checks that every flop is on exactly one chain and
that each chain stays on its own clock. ``SCAN_BREAK`` runs it on a copy with
one chain cut or two scan connections swapped, where it must fail.

The chains of neighbouring slices can be joined through the abutment,
``scan_out[k]`` of one slice to ``scan_in[k]`` of the next, to give eight
chains across the strip. Chain 7 then stays on ``ring_clk``. A strip chain
shifts through the slices from west to east, and within each slice in the
order that ``build/scan/chains.txt`` gives. Its polarity is the product of
the slices' polarities, so chains 0 and 3 invert once per slice. Each
joint is a path between two clock trees, timed as described under Clocks.

Supplies
--------

The block has one supply, ``VDD``, and ground, ``VSS``. Both have pins on M9
only, as straps that run north-south over the core height.

=========================== ================================
figure                      final layout
=========================== ================================
strap width                 1.6 um
pitch, same net             10.8 um
straps                      41 ``VDD``, 41 ``VSS``
``VSS`` strap centres       4.16 um plus multiples of 10.8 um
``VDD`` strap centres       2.6 um east of each ``VSS`` strap
strap extent, south-north   2.151 to 112.329 um
=========================== ================================

The figures come from ``pins_power.csv``, which lists every strap with its
position, and agree with the specification (Power grid). Under the M9
straps, an M8 mesh at the same pitch, straps on M5 and M6 and rails on M1
and M2 reach the cells, and M5 straps over each memory macro reach its M4
supply pins.

The specification allows a static IR drop of 3 % per rail under the
sustained workload (21 mV at the typical corner, 0.7 V). The drops of the
block and of the top's grid add, so we share the 3 % between them.

=================================================== ========= ======== ====================
part                                                share     at 0.7 V measured
=================================================== ========= ======== ====================
block, from its M9 pins to any cell or macro pin    2.0 %     14 mV    5.47 mV (0.78 %) at
                                                                       1.41 GHz, 5.82 mV
                                                                       (0.83 % (5.82 mV)) at 1.5 GHz,
                                                                       sign-off run 15
top, from the bumps to every M9 strap of a slice    1.0 %     7 mV
=================================================== ========= ======== ====================

The top's grid must hold its 1 % with all eight slices running the
sustained workload at once. Each slice draws the current of its sign-off
power figure:

=================================== ========== ==========
figure, estimate, sign-off run 15   1.41 GHz   1.5 GHz
=================================== ========== ==========
power of one slice, TT              97.5 mW    102.6 mW
of which the 16 memory macros       77.2 mW    81.7 mW
of which the logic                  20.3 mW    20.9 mW
current of one slice at 0.7 V       139 mA     147 mA
current of the strip (8 slices)     1.11 A     1.17 A
=================================== ========== ==========

Sign-off run 15 read the power under the sustained workload at the typical
corner. The memory macros have typical-only views and carry the
specification's estimated power, so the power and the currents are
estimates. Sign-off measures the block's own drop with the supplies fed at
its M9 pins and with the macros' estimated power, so that figure is an
estimate too.

Spare cells and metal-only changes
----------------------------------

From release 1.2 the base layers carry groups of spare cells (74 in
release 1.4), so that a
late fix of a few gates can be made in metal alone. Each group holds two
SDFHx1 scan flops, two NAND2, two NOR2, one each of NAND3, NOR3, AOI21,
OAI21, AOI22, OAI22, XOR2 and XNOR2, two INVx2, a BUFx2, an HB1 delay cell,
a TIELOx1 and a TIEHIx1, all LVT, in two rows 3.78 um wide. Every register
has a group within 30 um (27.2 um at most in release 1.4,
``runs/spares.txt``). The spares serve no
function of the release. Their inputs are tied to the group's TIELOx1 (net
``spare_N_tie_low``), and the outputs of the combinational spares are open.
The spare flops run on the free ``clk`` from their nearest ungated leaf and
stand on the scan chains with D tied low, so the chains are 148 flops longer
than the logic needs in release 1.4. Instances are named ``spare_N_KIND_I``.

The revision field ``ID[7:0]`` comes from eight TIELOx1 cells,
``u_revision[b].u_tie.u_low.u_cell``, and ``ID[15:8]`` holds the version,
which changes with each new base. Release 1.4 reads version 0x03 and
revision 0x00 (ID 0x4F58_0300). A metal change flips a bit by moving the loads of its net
behind a spare inverter whose input stays on that tie cell, so software can
tell a metal revision by reading ID. (The spare TIEHIx1 cells have no net,
so taking one would add a cell to the netlist; a bit of value 1 would be
flipped the same way.) Release 1.2.1 flipped bit 0 so on release 1.2's
base (ID 0x4F58_0101).

A metal-only change keeps the base layers: every cell, its master and its
place, the fill and decoupling cells, the tap cells, the pins and their
order, and the outline. It may change signal wires and vias on M1 to M7
(V1 to V6) only. M8, M9 and the power grid stay as they are, so the block's
supply pins and the top's straps over it are unchanged. A spare is taken
into use by lifting its inputs from the tie net and wiring its output;
revision bits are flipped as above. The pin order files and the LEF
abstract are unchanged by such a change. The netlist, SPEF, timing models
and GDS are handed over again.

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``. It runs after the layout stages and needs nothing else. The
pin order files are also committed under ``views/``, and sign-off holds
them equal to the ones just built (``[[rebuilt]]``).

======================== ==============================================================
file                     content
======================== ==============================================================
oxlip_rdp.gds            layout, cells and macros merged
oxlip_rdp.lef            abstract: outline, pins, supply straps, every layer blocked
oxlip_rdp_ss.lib         timing model at SS, 0.63 V, 100 C, functional mode
oxlip_rdp_ff.lib         timing model at FF, 0.77 V, 0 C, functional mode
oxlip_rdp_ss_shift.lib   timing model at SS, scan shift mode
oxlip_rdp_ff_shift.lib   timing model at FF, scan shift mode
oxlip_rdp_ss_1500.lib    timing model at SS, functional mode, 1.5 GHz grade
oxlip_rdp_ff_1500.lib    timing model at FF, functional mode, 1.5 GHz grade
oxlip_rdp.v              final netlist, without supply connections
oxlip_rdp_ss.spef        parasitics of the routed block, as sign-off extracts them
oxlip_rdp_ff.spef        parasitics of the routed block, as sign-off extracts them
oxlip_rdp_func.sdc       constraints of functional mode, as read on the routed block
oxlip_rdp_shift.sdc      constraints of scan shift mode, as read on the routed block
oxlip_rdp_func_1500.sdc  constraints of functional mode at the 1.5 GHz grade (666 ps)
pins_south.csv           pin order toward the front end
pins_north.csv           pin order toward the cube memory controller
pins_west.csv            ring and scan heights toward the previous slice
pins_east.csv            ring and scan heights toward the next slice
pins_power.csv           supply straps on M9
======================== ==============================================================

The files without a grade in their name are those of the 1.41 GHz grade
(709 ps). The 1.5 GHz grade has its own functional models and constraints,
made the same way from ``constraints/func_1500.sdc``. Scan shift runs at
200 MHz at both grades, so the shift models and constraints serve both.

Each pin order file opens with the edge, its neighbour and the command that
wrote it. A row gives the pin, its direction, layer, position along the
edge and depth into the die. On the west and east edges it also names the
pin of the neighbouring slice that it meets.

Each timing model is written in a run that loads only its own corner.
With both corners loaded, a model takes the slow clock-to-output at the fast
corner too and hides hold. The models come from each mode's constraints
without their ``set_driving_cell`` lines, because the driving cell would
otherwise be counted into every arc of the model, and the top brings its own
drivers. They carry the block's 5 % on-chip variation derates and the 10 %
derate of the typical-only memory views, so the top must not derate the
model cells again. The models leave out path exceptions that use
``-through`` or ``-to``, which here are only the bounds on the scan ports
and between the two clocks inside the block.

How each view was checked
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` runs ``scripts/check_views.py`` on the views of the
final layout and writes its figures to ``runs/views.txt``; ``make
spef-check`` compares the SPEF files with sign-off's. ``make
views-check-fault`` and ``make pins-check-fault`` move one pin, ``make
views-model-fault`` gives the model script and the check an underated
model, and ``make spef-check-fault`` doubles three via resistances; each
expects its check to refuse the bad input. ``runs/views.rst`` records the run.

``make views-check-1500`` holds the 1.5 GHz grade's functional models and
constraints to the 1.5 GHz sign-off run of ``make signoff`` in the same way, and
writes ``runs/views_1500.txt``. That run must be of the same layout, so the
check first holds its SPEF equal to the views'. ``make
views-model-fault-1500`` gives the model script and the check that grade's
underated model. Both grades' checks passed on release 1.4's layout in
sign-off run 15 (``runs/views.txt``, ``runs/views_1500.txt``). The port
setup slacks of the 1.5 GHz grade are those of the 1.41 GHz grade less 43
ps, the difference of the periods, at every port timed to ``clk``.

=================== ====================================================== ==============================
view                check                                                  result on the final layout
=================== ====================================================== ==============================
LEF                 size, and every pin's name, direction, layer and       324 signal and 2 supply pins
                    shape against the final DEF                            agree, 406 supply shapes
pin order files     every signal pin on exactly one edge; east ring and    17 pairs at equal height and
                    scan pins at the height and layer of their west        layer
                    partners; committed copies equal to the built ones
Liberty, SS and FF, port slacks under each mode's budgets, against the      within 0.5 ps of the run that
both modes          timing run that wrote the model and against the block  wrote it; within 3 ps of the
                    on sign-off's parasitics, held within 5 ps of the      block, at most 2.9 ps above it
                    block without the common-path credit, and at most 5 ps
                    above it with the credit
SDC, both modes     read back on the final netlist                         no warning, no unmatched object
SPEF                equal to sign-off's extraction of the same layout,     equal at SS and FF
                    all lines but the date (``make spef-check``)
GDS, netlist        equal to the final layout's own files; GDS top cell    equal; one top cell on the LEF
                    and outline, netlist ports against the LEF pins        outline; 324 ports agree
=================== ====================================================== ==============================

The models need no margin of their own at the top. Against the block as
sign-off times it (sign-off's parasitics, the neighbours' drivers), every
port check of every model lies within 4.0 ps of the block's slack without
the common-path credit, and no model reads more than 4.0 ps above the
block's slack with it (``runs/views.rst``, ``runs/views.txt``). A model is one cell
and cannot carry the credit for the clock path that a port's launch register
and the block's reference register share. So the models read the ring
outputs and, in shift, ``scan_out`` 12 to 18 ps below the block: that much
pessimism is the credit, which only flat timing gives back.

The model writer leaves the derates off the clock-to-output arcs;
``scripts/derate_model.py`` puts the mode's 5 % on them (late arcs times
1.05, early arcs times 0.95), so that those arcs carry the derate like the
rest of the model.

The SPEF files are extracted the way sign-off extracts the block, by
``scripts/views_spef.tcl`` (``flow/spef.mk``): OpenROAD's extractor on the
final DEF, the platform's ``rcx_patterns.rules``, and the cut resistances of
the platform's ``setRC.tcl`` (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 8.2 ohm
on the signal nets). The kit has one set of rules, so ``oxlip_rdp_ss.spef``
and ``oxlip_rdp_ff.spef`` hold the same parasitics, and the corners differ
only in their Liberty files. ``make spef-check`` holds each one equal to
sign-off's SPEF of the same layout, all lines but the date. The timing
models are written on these parasitics, so the block's port slacks in the run
that writes them differ from sign-off's only by the neighbours' driving cells,
which that run leaves out: up to 8.8 ps (SS) and 6.8 ps (FF) at a port.
Before this change the router's own extraction was used. It read 8 % more
total capacitance than sign-off's and moved the ring ports' slacks by up
to 31 ps (``runs/parasitics.rst``).

Timing across the abutment
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make strip`` times two slices side by side (``tests/integration``), the
west slice's ``ring_out`` and ``scan_out`` joined to the east slice's
``ring_in`` and ``scan_in``, with the Liberty models and a wire of the
pin-to-pin length on each joint (0.24 um of M4, 0.045 fF, from the pin order
files). Both slices take ``clk`` and ``ring_clk`` from one BUFx4 driver with
no skew between them, so the top's own skew between neighbours comes off
these figures. The functional models time the functional mode and the shift
models the shift mode. ``runs/strip.txt`` (709 ps) and
``runs/strip_1500.txt`` (666 ps, ``make strip-1500``) have the figures,
from the models of release 1.4's layout, built in sign-off run 15's
checkout. Only the functional scan setup depends on the grade.

====== ====== ============= ============= ============= =============
mode   corner ring setup    ring hold     scan setup    scan hold
====== ====== ============= ============= ============= =============
func   SS     4051.8 ps     340.1 ps      327.1 ps      not timed
                                          (284.1 ps at
                                          666 ps)
func   FF     4464.2 ps     192.3 ps      488.4 ps      not timed
                                          (445.4 ps at
                                          666 ps)
shift  SS     4051.8 ps     340.1 ps      4618.1 ps     147.4 ps
shift  FF     4464.2 ps     192.3 ps      4779.4 ps     69.9 ps
====== ====== ============= ============= ============= =============

``make strip-1500`` times the 1.5 GHz grade's functional models at 666 ps
and writes ``runs/strip_1500.txt``, with the shift rows above. Only the scan
joint's setup in functional mode moves, by the 43 ps of the period: 145.1 ps
at SS and 387.0 ps at FF.

In functional mode the scan joint is a ``clk`` path into the scan input,
which the block bounds for setup only. The smallest figure, 69.0 ps of scan
hold at FF, is the margin for the ``clk`` skew between neighbouring slices
in shift.

Estimates
~~~~~~~~~

The memory macros have typical timing views only, which both corners use
with a 10 % derate. Every timing figure of a path through a macro, in the
block and in the models, is therefore an estimate. The power and current
figures under Supplies and the block's static drop rest on the
specification's estimated macro power (5 mW for a 256x128 bank, 2 mW for a
128x64 macro) and the typical corner, so they are estimates too, and so is
the top's share of the drop that follows from them.

The register ring across the strip
----------------------------------

The eight slices form one ring. The ring master on the chip drives
``ring_in`` of the first slice, each slice's ``ring_out`` drives the next
slice's ``ring_in``, and the last slice's ``ring_out`` returns to the master.
All slices share ``ring_clk``. A slice passes every byte on one ``ring_clk``
cycle later, so a byte returns to the master after 8 cycles (40 ns), and the
ring never stalls.

A packet is addressed by the hop count in its header. Every slice passes the
header on with the hop count one lower (modulo 8), and the slice that
receives a count of 0 takes the packet. A master therefore reaches slice
``i`` (0 for the first) with a count of ``i``, and after eight slices the
count comes back as it was sent. The slices are identical and need no strap.

For example, the master writes 1 to ``CTRL`` (address 0x0001) of slice 3
with the seven bytes 0x03, 0x00, 0x01, 0x00, 0x00, 0x00, 0x01. Slices 0 to 2
pass the header on as 0x02, 0x01 and 0x00. Slice 3 takes the write, sets
``done`` and passes 0x47. Slices 4 to 7 count down to 0x43, which the master
receives. Had slice 3 been busy with an earlier request, it would have set
``refused`` instead, and the master would see 0x83 and send the write again.
The master then collects the result with a fetch to the same slice.

A broadcast write (header bit 3) is taken by every slice that can take it,
for example to set ``CTRL.run`` in all eight slices at once. A broadcast read
or fetch is refused.
