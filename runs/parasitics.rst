Parasitics of the hand-off views against sign-off's
===================================================

The views' SPEF (``build/views/oxlip_rdp_{ss,ff}.spef``) was written by the
router's own extraction in ``flow/views.tcl``. Sign-off times the block on a
SPEF of its own, written by OpenROAD's extractor. Between the timing run that
wrote the models (views' SPEF, no drivers at the ports) and the block on
sign-off's parasitics (with the neighbours' drivers), the block's port slacks
move by up to 18.2 ps at the stream ports and 23.3 ps at the ring ports at SS
(``runs/views.rst`` quotes 14 and 28 ps, from the models' side of the check).
The difference was traced net by net and along the worst paths, and the
flow now extracts the views' SPEF as sign-off does. The new SPEF equals sign-off's at
both corners except for its date line.

All runs were made on 2026-12-24 on layout run 10, the layout of the last
sign-off run: ``build/pnr/5_eco.odb`` and ``final.def`` of the clean build,
and that sign-off run's ``parasitics/`` folder. They ran on four cores
(``taskset -c 8-11``).

Inputs
------

The two extractions read the same layout, the same rules and the same via
resistances. They differ only in the extractor.

=================== =========================================== ===========================================
item                views (router, ``flow/views.tcl``)          sign-off (``parasitics/SS.tcl``)
=================== =========================================== ===========================================
layout              ``5_eco.odb``                               ``final.def``, read into OpenROAD
rules               ``$PLATFORM_DIR/rcx_patterns.rules``        the same file
corner              the rules' one model                        ``define_process_corner -ext_model_index 0``
cut resistance      from the database: V1-V3 17.2, V4-V5 11.8,  set per layer: V1-V3 17.2, V4-V5 11.8,
                    V6-V7 8.2, V8 6.3 ohm, V9 guessed           V6-V7 8.2, V8-V9 6.3 ohm
coupling threshold  the router's default                        0.1 fF (the extractor's default)
extractor           the router's own                            OpenROAD's
=================== =========================================== ===========================================

The layouts are the same: ``5_eco.odb`` written out as DEF by the router has
the same COMPONENTS, PINS, SPECIALNETS and NETS sections as ``final.def``
(equal MD5 of each section). The technology LEF gives the cuts no
resistance. Sign-off's values for V1 to V8 are the platform's ``setRC.tcl``
values (``set_layer_rc -via``, in the libraries' kohm) times 1000. V9, which
``setRC.tcl`` leaves out, gets V8's value. That was read from the values in
``SS.tcl`` and from ``signoff help timing``, which says that via resistance is
the kit's. Sign-off's code was not read. The router's database holds the
same V1 to V8 values, which the flow sets from ``setRC.tcl``. Signal nets use
V1 to V6 only (``final.def``: 300,015 VIA12 up to 15,638 VIA67, none higher),
so V7 to V9 do not reach the SPEF.

Sign-off's ``SS.spef``, ``FF.spef`` and ``TT.spef`` are byte for byte the same
(MD5 ``ca8ba25b60d63aa3b87a0c8f5c205b44``). The kit has one set of rules, so
sign-off's corners differ only in their Liberty files. No difference between
SS and FF parasitics is inherent.

Net by net
----------

Each SPEF was read into a table per net: total capacitance, its ground and
coupling parts, the sum of resistors, and the largest resistance from the
driver to a pin along the RC tree. The reader is a short Python script that
is not part of the repository. Of 102,307 nets in the views' SPEF, 102,299
are in sign-off's. The other eight are the unread inputs
``smp_tdata[12..15]`` and ``smp_tdata[28..31]``, which have no wires. The
router writes them with 0.017 fF of pin capacitance, and OpenROAD leaves them
out.

Sign-off's extraction against the views', over the 102,299 common nets
(sign-off minus views):

================= ============ ============ ======== ========= ========================
figure            views        sign-off     sum      median    nets apart by more
                                                     per net   than 1 % (10 %)
================= ============ ============ ======== ========= ========================
total capacitance 99,400 fF    91,286 fF    -8.2 %   -14.2 %   101,488 (75,783)
ground part       69,445 fF    45,435 fF    -34.6 %  -42.0 %   102,166 (100,410)
coupling part     29,955 fF    45,851 fF    +53.1 %  +57.3 %   30,678 by over 0.1 fF
resistance        26.29 Mohm   26.78 Mohm   +1.9 %   +2.2 %    97,687 (0)
driver-to-pin R   19.04 Mohm   19.37 Mohm   +1.7 %   +2.2 %
================= ============ ============ ======== ========= ========================

The coupling part differs by more than 0.01 fF on 81,135 nets. Many nets
have none in the router's SPEF, so the coupling row is counted in fF. The
router keeps about half as many couplings (451,400 against 973,489) and
grounds more. The largest single differences are -6.3 fF of total
capacitance (``net8728``, 29.0 to 22.7 fF) and +116 ohm of resistance
(``net1943``). On the 907 nets that reach a clock pin, the total
capacitance is 14 % lower in sign-off's extraction (2,830 to 2,425 fF) and
the resistance 2.3 % higher.

Near the ports the picture is the same. The port nets, and the nets
from each port through its buffers up to the port register's D (inputs) or
from the register's Q (outputs), three cells deep:

=========================== ====== ================= ========== ==========
nets                        count  total capacitance coupling   resistance
=========================== ====== ================= ========== ==========
stream ports, port nets     277    -7.2 %            +65 %      +0.9 %
stream ports, buffer nets   639    -5.7 %            +53 %      +1.3 %
stream ports, register nets 731    -11.9 %           +113 %     +2.1 %
ring ports, port nets       18     -0.4 %            +18 %      +0.3 %
ring ports, buffer nets     36     -4.9 %            +31 %      +0.7 %
ring ports, register nets   9      -10.1 %           +45 %      +0.9 %
=========================== ====== ================= ========== ==========

To split the resistance, both extractors ran again with the cut resistance
taken out (OpenROAD with all cuts at 0 ohm, the router with 1e-6 ohm, since
at 0 it guesses values from the cut sizes). The wires alone come to
13.30 Mohm in OpenROAD and 12.27 Mohm in the router (+8.4 % in OpenROAD). The
vias come to 13.48 and 14.02 Mohm (-3.8 % in OpenROAD). The vias are half of
sign-off's resistance, and leaving them out changes no capacitance (the
OpenROAD run without them matches sign-off's capacitance on every net to
0.001 fF). So the router and OpenROAD take the same cut values but model
wires and via stacks differently. The capacitance gap, 8 % in sum and 14 % at
the median net, comes from the extractor alone, because the rules file and
the corner are the same.

Effect on the port slacks
-------------------------

The block was timed with ``scripts/views_block.tcl`` in the router, on
``5_eco.odb``, in all four combinations of SPEF (views' or sign-off's) and
SDC (``constraints/func.sdc`` with drivers, or the model SDC without
``set_driving_cell``). The runs of the two combinations that ``make
views-check`` times gave its tables to the last digit. The table gives the worst move of any port's
slack in functional mode, in ps, with the port.

====== ========= ============================== ============================== ==============================
corner check     drivers alone                  extraction alone               both (views-check's two runs)
====== ========= ============================== ============================== ==============================
SS     stream    -8.8 (``col_tvalid``)          +18.2 (``rp_tdata[15]``)       +18.2 (``rp_tdata[15]``)
       setup
SS     stream    +2.4 (``col_tdata[19]``)       +11.9 (``rp_tdata[5]``)        +11.9 (``rp_tdata[5]``)
       hold
SS     ring      -7.6 (``ring_in_data[2]``)     +30.6 (``ring_in_data[7]``)    +23.3 (``ring_in_data[7]``)
       setup
SS     ring      +1.5 (``ring_in_data[2]``)     -20.0 (``ring_in_data[7]``)    -18.7 (``ring_in_data[7]``)
       hold
FF     stream    -4.2 (``col_tvalid``)          +10.2 (``rp_tdata[15]``)       -5.0 (``smp_tuser[1]``)
       setup
FF     stream    +1.6 (``col_tvalid``)          +8.0 (``rp_tdata[5]``)         -3.8 (``col_tuser[1]``)
       hold
FF     ring      -3.4 (``ring_in_data[1]``)     +15.9 (``ring_in_data[7]``)    +13.1 (``ring_in_data[7]``)
       setup
FF     ring      +1.0 (``ring_in_data[2]``)     -10.0 (``ring_in_data[2]``)    -9.0 (``ring_in_data[2]``)
       hold
====== ========= ============================== ============================== ==============================

"Drivers alone" is on the views' SPEF and "extraction alone" without
drivers. At SS the two shares add: a port's driver share on sign-off's SPEF
is within 0.6 ps of its share on the views'. At FF they do not add at the
stream ports (up to 6.7 ps apart), because each moves the mean clock arrival
and the budgets' reference register with it (see below). On sign-off's SPEF
the drivers alone move the ports by up to 8.8 ps at SS and 6.8 ps at FF. That
is the share that stays once the SPEFs agree, since the models are written
without ``set_driving_cell`` by design.

The worst ring input path runs from ``ring_in_data[7]`` to the
``ring_out_data[7]`` register through a chain of eleven buffers, inverters
and gates. At SS its data path is 30.3 ps
faster on sign-off's parasitics, most of it on four long nets::

   net        total capacitance, fF   stage delay, ps
   net730     19.01 -> 16.27          64.30 -> 58.74, next input 37.20 -> 33.05
   net5872     8.58 ->  7.97          86.83 -> 81.74
   net7277    16.66 -> 15.00          46.84 -> 44.70
   net3017     2.88 ->  2.72          66.06 -> 62.33

The stream outputs all move the same way at SS, by +8.6 to +18.2 ps for setup
and +5.0 to +11.9 ps for hold. The output budgets count from the clock
arrival at the register nearest the mean arrival (``at_mean_arrival``). The
mean moves by only 0.3 ps between the two SPEFs (293.1 to 292.8 ps), but
that is enough for the nearest register to change, from
``u_xfe.u_fft.u_first.u_delay.line[2013]`` to
``u_xfe.u_fft.u_twiddle1.u_mult.product_i_cosine[23]``. The common clock path
credit against the launch register then rises from 9.2 to 20.1 ps, and
that 10.9 ps moves every output on ``clk``. The rest is the data path. On
``rp_tdata[15]`` the port net falls from 9.63 to 8.74 fF, and the output
buffer is 6.0 ps faster (7.5 ps over the path). So about 11 ps of the stream
ports' move comes from which register the budget refers to, and at most
7.5 ps from the nets near the ports.

The fix
-------

``scripts/views_spef.tcl`` extracts one corner in OpenROAD as sign-off does.
It reads the technology, cell and macro LEFs and ``final.def``. It sets each
cut layer's resistance from the platform's ``setRC.tcl`` at run time,
converted to ohms with the resistance unit of that corner's Liberty, and
gives V9 V8's value. Then it defines one process corner on model 0 and runs
``extract_parasitics`` with ``rcx_patterns.rules``. ``flow/spef.mk`` makes
``build/views/oxlip_rdp_%.spef`` from ``$(VIEW_DEF)`` with it, on
``SPEF_CPUS`` (by default ``VIEWS_CPUS``), one thread. A corner takes
67 s.

``make spef-check`` compares each corner's SPEF with sign-off's of the same
corner, line by line, all but ``*DATE``. ``make spef-check-fault`` extracts
once with V1 to V3 at twice their resistance, from a copy of ``setRC.tcl``
in the build folder beside links to the rest of the platform, and must see
the comparison refuse it.

=============================================== ========= ==============================================
command                                         time      result
=============================================== ========= ==============================================
``make -j2 spef-check``, SPEFs not yet built    1 min 28  both written (102,329 nets extracted), SS and
                                                          FF equal sign-off's but the date
``make spef-check``, SPEFs built                3 s       the same
``make spef-check-fault``                       1 min 30  refused, first difference at line 323,843
=============================================== ========= ==============================================

The makes ran as ``make -f flow/spef.mk SHELL=/bin/bash`` with
``VIEW_DEF`` and ``SIGNOFF_TIMING`` pointed at the clean build and its
sign-off run, because ``flow/spef.mk`` is not yet included by the flow.
The check's lines::

   spef-check: build/views/oxlip_rdp_ss.spef equals .../signoff/whole/parasitics/SS.spef but the date
   spef-check: build/views/oxlip_rdp_ff.spef equals .../signoff/whole/parasitics/FF.spef but the date
   spef-check: build/views-check/spef_fault/oxlip_rdp_ss.spef differs from .../signoff/whole/parasitics/SS.spef, first at byte 11043810, line 323843

Net by net, the new SPEF differs from sign-off's on none of the 102,299
nets, in any figure. The faulty one differs in resistance on all 102,299
nets (+48.3 % in sum, up to +2,597 ohm on ``net2335``) and in capacitance on
none. Once ``flow/views.tcl`` reads the new SPEF, the models' own timing run
and sign-off's block timing share their parasitics. What remains between
them is the driver share above, up to 8.8 ps (SS) and 6.8 ps (FF).

What was not checked
--------------------

* ``flow/views.mk`` and ``flow/views.tcl`` still extract in the router, so
  the models have not been written or checked on the new SPEF. The
  figures after the fix are from the factorial runs above (views' own run on
  sign-off's SPEF), not from ``make views-check``.
* The shift mode was not timed in the factorial runs. Its parasitics are the
  functional run's, so the extraction share is the same SPEF difference.
* Where sign-off takes V9's 6.3 ohm from is inferred. No signal net uses V9.
* The net-by-net reader and the path comparison are not in the repository.
  The SPEF check in ``flow/spef.mk`` needs neither, because the files are
  equal.
* The router's SS and FF SPEFs were not equal to each other. Six nets'
  resistance differed (up to 58.7 ohm on
  ``u_xfe.u_fft.u_first.u_delay._0794_``), and so did the node numbering
  of a few couplings. OpenROAD gave the same file twice.
