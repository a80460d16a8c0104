Release 1.2.1 function
======================

Release 1.2.1 adds two sticky bits to STATUS and sets the metal revision in
ID to 0x01, so that ID reads 0x4F58_0101. It is made as a metal-only change
on the layout of release 1.2 (commit 85da1b5), so ``rtl/``, ``tb/``,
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
specification and model moved under ``build/eco/src``. It is written by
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
