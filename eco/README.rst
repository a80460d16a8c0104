Metal-only changes
==================

A metal-only change fixes a released base with its spare cells, keeping
every base layer. We made release 1.2.1 this way on release 1.2's base, and
release 1.3 carries its function in the sources on a new base. The stage
and the spare-choice script stay here for the next change, which will be
made on release 1.3's base.

Releases 1.2 and 1.2.1 build from commit 1c24fcd (tags ``v1.2-cut2`` and
``v1.2.1-cut2``): check it out and run ``make signoff``, which rebuilds
release 1.2's base, checks its hash, makes the change and signs off both.
That commit holds release 1.2.1's change description, patches, patched-copy
targets and sign-off configuration (``eco/`` and
``signoff/oxlip_rdp_eco.toml`` there).

What a change needs
-------------------

``flow/eco_metal.mk`` holds the layout stage. A change brings:

* A description of its cells (``ECO_DESCRIPTION``, below).
* The SHA-256 of the base's final DEF (``ECO_BASE_HASH``), in the form that
  ``sha256sum -c`` reads, run from ``build/pnr``. A clean checkout of the
  base's commit rebuilds that DEF byte for byte, and ``make eco-base-check``
  stops if it doesn't.
* The changed RTL, model, vectors and benches. The base's sources stay as
  they are, so that make can still rebuild the base. Release 1.2.1 kept its
  changes as patches that make applied to a copy under ``build/eco/src``.
* A proof of the changed layout's netlist against the changed RTL, with the
  spare flops in use paired to their registers.
* Its own sign-off configuration with the same limits, a ``[frozen]`` table
  against the base's final DEF that keeps the base layers, and its own goals
  (no cell added, removed, resized or moved; a bound on rerouted nets).

=========================== ==================================================
target                      does
=========================== ==================================================
``eco-base-check``          the base's final DEF against ``ECO_BASE_HASH``
``eco-plan``                ``scripts/eco_plan.py``: chooses the spares and
                            writes the edits (``build/eco/pnr/eco_edits.tcl``)
                            and the plan (``eco_plan.txt``)
``eco-layout``              ``flow/eco_metal.tcl`` on the base's final
                            database, then the GDS
``eco-scan-flush``          the scan flush on the changed netlist
``eco-layout-checks``       SLVT share, correlation-register fanout and the
                            clock report on the changed layout
``eco-paths``               worst setup and hold through each spare in use
=========================== ==================================================

For example ``make eco-layout ECO_DESCRIPTION=eco/fix.toml
ECO_BASE_HASH=eco/base.sha256``.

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

A spare flip-flop keeps its clock (the nearest ungated leaf) and its scan
connections (SI, SE and its place in its chain). Only its D pin leaves the
tie net. A revision bit is flipped by moving the loads of its tie cell's net
behind a spare inverter whose input stays on that cell (``doc/plan.rst``,
Revision bits).

Net names that repair made (``netNNNN``) change from one layout to the
next. A description names the nets of the base it is made on, and
``scripts/eco_plan.py`` stops on a net or pin that the base does not hold.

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

``flow/eco_metal.tcl`` opens an incremental global route on the base's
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

Release 1.2.1 on release 1.2's base used 48 spares in 15 groups, touched 98
nets and rerouted 103, with no router violation, and passed sign-off's
``frozen`` check (``runs/eco_121.rst``, ``runs/signoff_run12.rst``).
