Release 1.2.1 function
======================

Release 1.2.1 adds two sticky bits to STATUS and sets the metal revision in
ID to 0x01, so that ID reads 0x4F58_0101. It is made as a metal-only change
on the layout of release 1.2 (layout run 17), so ``rtl/``, ``tb/``,
``tests/cases/`` and ``model/`` stay as release 1.2 has them and make can
still rebuild that database. Every change to the RTL, the model, the
vectors, the testbenches and the interface specification is kept here as a
patch instead, and make applies the patches to a copy of the sources under
``build/eco/src``.

=========== =============== =================================================
bit         name            set when
=========== =============== =================================================
STATUS[3]   ``acc_sat``     a sum written to an accumulator bank was clipped
                            to 24 bits, in the I or Q part of any code
STATUS[4]   ``xfe_sat``     the engine's input scaling clipped the I or Q
                            part of a point to 16 bits before the range IFFT
=========== =============== =================================================

Both bits reset to 0 and clear when written with 1. An event that meets the
clearing write leaves the bit set. Returned columns enter the Doppler FFT
as they arrive, 16 bits wide, so nothing clips there and ``xfe_sat`` covers
the range IFFT input alone. The patched ``doc/interface.rst`` gives the
edge at which each bit rises. The stream results and the latency of 151
sample periods are unchanged.

Contents
--------

``patches/`` holds one patch for each kind of source. Each starts with a
line that says what it changes, and applies with ``patch -p1`` from the top
of the repository, in name order. The patches are made with ``git diff`` from
``main`` to a branch that carries the whole change, limited to the paths of
each patch, and apply exactly to the files of release 1.2.

======================= ======================================================
patch                   changes
======================= ======================================================
``10-rtl.patch``        the flag registers beside the three bank groups and in
                        the engine's scaling, the two sticky bits in
                        ``oxlip_regs``, and ``REVISION = 8'h01`` in
                        ``oxlip_pkg``, which makes ``u_revision[0]`` a TIEHI
                        cell
``20-model.patch``      the reference model counts clipped sums and clipped
                        transform inputs, with unit tests
``30-cases.patch``      ``meta.hex`` of each case ends with the expected
                        ``acc_sat`` and ``xfe_sat``
``40-bench.patch``      the top-level testbench checks both bits at the end of
                        each case, clears each alone, and expects ID
                        0x4F58_0101
``50-unit.patch``       ``regs_tb``, ``acc_tb`` and ``xfe_tb`` (below)
``60-interface.patch``  ``doc/interface.rst``: the two bits, the edge at which
                        each rises, and the ID fields
======================= ======================================================

``design.json`` is ``design.json`` with the RTL, bench files, vectors,
specification and model moved under ``build/eco/src``, and with
``+cases=build/eco/src/tests/cases`` on every run of the bench: sign-off runs
the bench from the repository's root, where ``tests/cases`` holds release
1.2's vectors, and the patched bench reads its vectors from the folder that
``+cases`` names (``tests/cases`` without it). It is written by
``scripts/eco_design_json.py`` and must not be edited by hand. JSON takes no
comment, so the note stands here. Make writes it again when
``design.json`` or the script changes.

``src.mk`` holds the targets below. The top-level Makefile includes it.

Targets
-------

``make eco-src`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/``, ``doc/``
and ``design.json`` to ``build/eco/src`` and applies the patches there. It
is redone only when the content of those sources or of a patch changes
(``scripts/stamp.py``, as for the other stages). A patch that does not
apply exactly, without fuzz, stops make with the patch's name.

=========================== ==================================================
target                      runs
=========================== ==================================================
``eco-model-test``          the model's unit tests in the copy
``eco-vectors-check``       the patched model writes the vectors again and
                            compares them with the patched ``tests/cases``
``eco-unit``                the unit benches of the changed units on the
                            copy, through ``tools/unit.py``
                            (``ECO_UNIT_RUNS`` lists the runs)
``eco-bench``               the 12 runs of the top-level testbench that
                            ``design.json`` names, through ``tools/bench.py``
                            in the copy (``BENCH_RUN`` picks runs as for
                            ``make bench``)
``eco-synth``               synthesis of the patched RTL with the settings of
                            ``make synth`` into
                            ``build/eco/synth/oxlip_rdp.v``
``eco-equiv-synth``         the equivalence check of that netlist against the
                            patched RTL, as ``make equiv-synth`` does for
                            release 1.2
=========================== ==================================================

``eco-synth`` and ``eco-equiv-synth`` run the recipes of ``make synth`` and
``make equiv-synth`` again with the source list, output folders and stamps
handed down, so ``SYNTH_CPUS``, ``SYNTH_THREADS`` and ``EQ_THREADS`` can be
set on the command line as for those targets.

Clipped sums at the accumulator
-------------------------------

No traffic at the ports can set ``acc_sat``. A product is at most 2^16 in
magnitude, and the 32 periods of one receiver in a frame sum to at most
2^21, well inside the 24-bit limit of 2^23. Every test case therefore
expects ``acc_sat`` at 0 (design review case E1). The bit is shown set
below the top level instead. ``acc_tb`` drives the accumulator's products
directly and repeats periods of one frame until its sums clip. In every
cycle it checks each bank group's flag, and the accumulator's output,
against the writes that carry a clipped sum on the banks' pins. It runs
once for each group: codes 0 and 1 (the default), codes 3 and 4
(``+saturate_mask=18``) and codes 5 to 7 (``+saturate_mask=e0``).

``xfe_tb`` checks the scaling's flag in every cycle: it must show once for
each point whose I or Q part the scaling clips, three cycles after the
point's sums arrive on the drain port, and never otherwise. Full-scale
returned columns in the ``columns`` run leave it low. ``regs_tb`` covers
setting, clearing, an event that meets the clearing write, the first read
that shows each bit, and both resets of the two bits, with the reset values
and the unmapped addresses of the new map.

In the test cases, ``xfe_sat`` is expected set in ``workload``,
``settings`` and ``fullscale``, and clear in ``framing``, ``spill`` and
``drop_late``.

Results
-------

One run of every target on the patched copy, pinned to six cores
(``SYNTH_THREADS=6``, ``EQ_THREADS=6``):

=========================== ==================================================
target                      result
=========================== ==================================================
``eco-model-test``          56 tests pass
``eco-vectors-check``       the vectors match
``eco-unit``                12 of 12 runs pass; ``acc_tb`` 3,328 writes with
                            a clipped sum in each run; ``xfe_tb``
                            ``test=mixed`` 535 clipped points and 535 flags
``eco-bench``               12 of 12 runs pass; ``test=workload`` latency 151
                            sample periods, 1000 samples per 1000 cycles
``eco-synth``               82,784 cells, 17,094 of them registers (release
                            1.2: 82,787 and 17,088), area 28,438.6 um2, the
                            estimated clock met with 0 ps to spare
``eco-equiv-synth``         EQUIVALENT
=========================== ==================================================

The six new registers are the three group flags, the scaling's flag and
the two sticky bits. The unit benches of the units that the patches leave
alone (correlation, sample input, FFTs, ring) were not run on the copy.

The metal-only change
=====================

``sat_121.toml`` describes the change as it is made on release 1.2's final
layout: which function each spare cell takes, and what each of its inputs
connects to. ``flow/eco_metal.mk`` turns it into a layout:

=========================== ==================================================
target                      does
=========================== ==================================================
``eco-base-check``          release 1.2's final DEF against the SHA-256 in
                            ``eco/base_1.2.sha256``; a clean checkout
                            rebuilds it byte for byte
``eco-plan``                ``scripts/eco_plan.py``: chooses the spares and
                            writes the edits (``build/eco/pnr/eco_edits.tcl``)
                            and the plan (``eco_plan.txt``)
``eco-layout``              ``flow/eco_metal.tcl`` on release 1.2's final
                            database, then the GDS
``eco-equiv-final``         the project's own proof of the changed layout's
                            netlist against the patched RTL
``eco-scan-flush``          the scan flush on the changed netlist
``eco-xprop``               X propagation from reset on the patched RTL, its
                            synthesis and the changed netlist
=========================== ==================================================

The description
---------------

Each ``[[cell]]`` is one gate or flip-flop of the change:

- ``kind``: the spare kind, as the spare cells are named
  (``spare_N_KIND_I``): ``nand2``, ``nor2``, ``nand3``, ``nor3``,
  ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``inv``,
  ``buf``, ``hb1``, ``sdfh``, ``tiehi``, ``tielo``.
- ``inputs``: one entry for each input pin of the kind. ``net:NAME`` is a net
  of the base layout, ``pin:INST/PIN`` the net on a pin of the base layout,
  ``cell:NAME`` the output of another cell of the description (QN for a
  flip-flop, which holds the register's true value and gives its
  complement).
- ``drives``: pins of the base layout that leave their net and take this
  cell's output instead.
- ``moves_loads_of``: a net (``pin:`` or ``net:``) all of whose loads in the
  base move to this cell's output.
- ``aim``: what the cell is placed near, ``inst:NAME`` of the base or
  ``cell:NAME`` of a cell chosen before it. Without it the cell aims at the
  mean place of everything it connects to.
- ``register``: for a flip-flop, the RTL register whose function it takes
  (a label for the reader; equivalence finds the pairing by function).

A spare flip-flop keeps its clock (the nearest ungated leaf, from release
1.2) and its scan connections (SI, SE and its place in its chain). Only its
D pin leaves the tie net.

The spare rule
--------------

``scripts/eco_plan.py`` takes the cells in the order of the description. A
cell's target is the mean placement point of the instances it connects to
that are placed already (the drivers of its input nets, the pins it drives,
and the spares chosen before it for cells that it reads or that read it), or
the mean of its ``aim`` list. The free spare of its kind nearest to the
target takes it: least Manhattan distance between placement points, then the
lower name. The plan lists, for each cell, the spare, the target and the
distance, and every net whose pins change.

The edits
---------

``flow/eco_metal.tcl`` opens an incremental global route on release 1.2's
final database (``build/pnr/5_eco.odb``), lifts each used input off its tie
net, connects the spares, makes the new nets, and checks that no cell was
added, removed, resized or moved. It then destroys the wires of every net
whose pins changed, routes those nets globally and in detail, and saves a
database after each step (``eco_1_edit``, ``eco_2_global``,
``eco_3_detail``). The detailed router loads every other sound wire and
keeps it, but may move a few to make way. It writes ``final.def``,
``final.v``, ``final.spef``, ``final.sdc``, the router's rule check
(``final_drc.rpt``), the slack through each used spare
(``eco_paths.txt``) and ``final_results.txt``. The fill, the power grid and
M8 and M9 are not edited.

Taps
----

The description names nets of release 1.2's final netlist. Each was found
on the first cut's base by simulating that netlist with 4,096 random
patterns on its registers, and comparing each net with the RTL signal
computed from the same register values (a script outside the repository).
A net was taken only where its patterns equal the signal's, or their
complement. On the new base (layout run 17) each tap that repair had made
was followed back through buffers and inverters to a net that synthesis
named, and forward again to a net of the same sense in the new netlist
(also outside the repository); ``net8319`` became the synthesized net that
it buffered, and the reset tap became ``net8436``. The equivalence proofs
of the changed netlist against the patched RTL then check every tap, and
``scripts/eco_plan.py`` stops on a tap that the base does not hold.

================================= ==============================================
net                               RTL signal
================================= ==============================================
``net800``,                       ``!write_hit[s]``, s = 0 to 3
``u_acc.u_set_1._032_``,
``u_acc.u_set_2._032_``,
``u_acc.u_set_3._032_``
``u_xfe.u_points._0023_``,        positive clip of the scaled I and Q
``u_xfe.u_points._0069_``
``u_xfe.u_points._0026_``,        negative clip of the scaled I and Q,
``u_xfe.u_points._0072_``         inverted
``net6958``                       ``write_status`` of ``oxlip_regs``
``u_regs._0283_``                 ``!(STATUS address && !req_write &&
                                  !(spec_busy && spec_done))``
``net8436``                       the register unit's reset
``_0757_``                        ``req_valid``, inverted (the register's QN)
``_0828_``                        ``revision[0]``, the TIELO ``u_revision[0]``
================================= ==============================================

Results of the change
---------------------

On release 1.2's final layout (layout run 17), rebuilt byte for byte from a
clean checkout (sign-off run 12, ``runs/signoff_run12.rst``; trials in
``runs/eco_121.rst``): 48 spares in use, 98 nets touched by the edits and
103 rerouted, 0 router violations and 0 wiring faults; sign-off's
``frozen`` check passes with no cell added, removed, resized or moved; the
changed netlist is equivalent to the patched RTL (sign-off's equiv and rtl
checks, ``make eco-equiv-final``); setup +28.4 ps at SS and hold
+8.8 ps at FF over the whole block, and through the spares in use at
least +41.7 ps and +16.8 ps (``runs/eco/paths_*.txt``).
