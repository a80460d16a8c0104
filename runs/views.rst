Hand-off views against the final layout
=======================================

The views and their check were built again on layout run 10, the layout of
sign-off run 6, by ``make signoff`` in its clean checkout; ``views.txt``
below holds those figures. There the models read up to 14.8 ps (SS) and
10.4 ps (FF) more slack than the timing run that wrote them, and up to
12.4 ps more than the block at the stream ports; the ring inputs differ by
up to 28.3 ps and keep over 2.2 ns. The text below was written for layout
run 8 and its sign-off slack run, and the causes are the same.

We built the views of the final layout of layout run 8 (``build/pnr``,
``final.def`` with SHA-256 ``9e0fcb738995f272...``) and checked each one
against that layout. The block's own timing comes from the sign-off run
``signoff run signoff/oxlip_rdp.toml --only slack,electrical`` on the same
DEF (setup +6.1 ps at SS, hold +6.8 ps at FF). Its report and parasitics
were read, not rerun, with ``SIGNOFF_TIMING`` pointing at that run.

======================================================= ========== ===========================
command                                                 time       result
======================================================= ========== ===========================
``make views``                                          1 min 40 s all views, shift models new
``make pins``, ``make pin-order``                       2 s        17 abutted pairs agree
``make views-check``                                    1 min 55 s OPEN (pending), see below
``make views-check-fault``                              2 s        refused, as it must be
``make pins-check-fault``                               3 s        refused, as it must be
``make strip``                                          12 s       every joint met
``signoff run ... --only rebuilt``                      0 s        PASS, 5 of 5 pin files
======================================================= ========== ===========================

The timing runs used two threads on their own two cores (``VIEWS_CPUS``).

Results
-------

The LEF matches the DEF exactly: the same 445.824 x 114.480 um outline, and
all 326 pins with the same direction, layer and shapes (324 signal pins, and
406 strap shapes on ``VDD`` and ``VSS``). The GDS and the netlist are equal
to the final layout's own files; the GDS has the one top cell
``oxlip_rdp`` on the LEF's outline, and the netlist's 324 port bits match the
LEF's signal pins and their directions. Both constraint files read back on
the final netlist with no warning and no unmatched object (1,001 lines in
func, 998 in shift). The figures of every check are below, as the check
wrote them.

.. include:: views.txt
   :literal:

The timing models do not meet the check's 5 ps, for two causes, which the
check separates by timing the block a second time as the models were
written (the views' own extraction, no drivers at the ports).

First, the models' clock-to-output arcs are optimistic. Against the timing run
that wrote them, every input check agrees to 0.2 ps in both modes, but the
outputs on ``clk`` (the streams and ``scan_out``) read 9 to 15 ps more slack
at SS and 8 to 11 ps at FF, for setup and hold alike. ``rp_tvalid`` at SS
shows why. In the block the launch register clocks at 312.6 ps late and
270.3 ps early, and the port sees the data at
510.5 ps late and 427.5 ps early, with 9.2 ps of common-path credit
against the reference register. The model gives 486.3 ps and 449.9 ps::

   block, setup:  312.55 ^ u_xfe.u_rp_skid.out_valid$_DFF_P_/CLK
                  510.50 ^ rp_tvalid (out)
                    9.18   clock reconvergence pessimism
                  138.98   slack (MET)
   model, setup:  486.26 ^ u_slice/rp_tvalid (oxlip_rdp)
                  154.05   slack (MET)

The model writer takes the launch clock at about the middle of its early
and late arrivals, 24 ps under the late data and 22 ps over the early, and a
model cannot carry the common-path credit. Both corners show it. The writer
has no option that changes this, so the models stay as written and the
integration notes give the cube controller a margin of 19 ps at SS and
13 ps at FF on these inputs, the widest differences against the block on
sign-off's parasitics (18.5 ps at ``rp_tdata[15]`` hold, 12.7 ps at FF).

Second, the views' extraction differs from sign-off's. Between the timing run
that wrote the models and the block on sign-off's parasitics, with the
neighbours' drivers, the slacks of the stream ports move by up to 14 ps and
those of the ring ports by up to 27 ps (``ring_in_data[7]`` setup at SS). We
have not traced which nets the two extractions part on. The ring ports meet their
2.0 ns budgets by more than 2.2 ns for setup and 150 ps for hold.

The block's timing run reproduces sign-off: it never reads more than 0.9 ps
more slack than sign-off's report at a port that the report lists. The
report keeps one path an endpoint, so it lists a port only where the port's
path is the worst at one of its endpoints, and elsewhere shows less slack
than the port has.

The miss stands in ``signoff/pending`` under ``views-check``, so ``make
signoff`` runs the check and reports it open.

The bad inputs
--------------

``make views-check-fault`` moves ``ring_in_data[3]`` by one track (0.144 um)
in a copy of the LEF. The check refuses it::

   FAULT pin ring_in_data[3]: shapes differ between LEF and DEF: M4 (0.0, 16.224) (0.24, 16.248), M4 (0.0, 16.368) (0.24, 16.392)

``make pins-check-fault`` moves ``ring_out_data[3]`` by the same step in a
copy of the DEF. The pin script refuses it::

   pins: FAULT ring_out_data[3] stands at 16.380 um on M4 on the east edge, ring_in_data[3] at 16.236 um on M4 on the west edge

Two slices across the abutment
------------------------------

``make strip`` times two slices joined ring to ring and scan to scan, with
the models and 0.24 um of M4 on each of the 17 joints, from one clock
source. The functional models time the functional mode and the shift
models the shift mode.

.. include:: strip.txt
   :literal:

The least slack is 75.8 ps of scan hold at FF in shift, which is what the
top has for the ``clk`` skew between neighbouring slices. The shift model
reads ``scan_out`` hold up to 9.7 ps optimistic at FF against the block, so
about 66 ps of it is certain. In functional
mode the scan joint has no hold check, because the block bounds its scan
inputs for setup only.

What was not checked
--------------------

* The ports bounded by ``set_max_delay`` (resets and scan ports in the
  functional mode) have no budget, and are not compared.
* The SPEF files are not compared with sign-off's extraction net by net;
  only their effect on the port slacks is measured.
* The GDS's contents beyond its top cell and outline are judged by
  sign-off's decks, not by this check.
* Every path through a memory macro rests on its typical-only view with a
  10 % derate, so those figures are estimates.
