Layout runs
===========

Each run goes from the synthesised netlist (84,120 cells and 17,067
registers up to run 6; 83,965 and 17,088 from run 7, after the frame-number
change) through ``make eco`` to the final DEF, on 8 pinned threads. Slack is the
router's own reading at the end of each stage, and sign-off's where a
sign-off run followed (``signoff run signoff/oxlip_rdp.toml --only
slack,electrical,clocks,...``). Overflow counts gcell edges over their real
capacity at global route. DRC is the router's count after detailed routing.
Cell area leaves out the 18,218 um2 of macros. All timing that touches a
macro rests on its typical-only view and is an estimate.

=== ================================ ========== ========= ========= ========== ======== ==== ============
run what changed                     stage      WNS ps    TNS ps    hold ps    overflow DRC  cell area um2
=== ================================ ========== ========= ========= ========== ======== ==== ============
1   first pass of the real netlist   routed     -30.5 (a) -60.5 (a) -61.2 (a)  0        0    12,764
2   macro clock buffers, both modes, routed     +10.9 (a) 0         +7.5 (a)   0        0    12,872
    port buffers, margins
3   router's sign-off aim tried      routed     -213.7    n/a       +0.6       0        0    n/a
4   scan_en tree built by location   routed     +34.9 (a) 0         +6.8 (a)   0        0    12,908
5   stack pads, empty macro cells    GDS        +22.1 (a) 0         +1.8 (a)   0        0    12,878
6   M8 and M9 at 10.8 um             GDS        +29.6 (a) 0         +7.2 (a)   0        0    12,938
7   frame number RTL (S5)            GDS        +6.1 (a)  0         +6.8 (a)   0        0    12,910
8   scan_en pins re-hung in the ECO  GDS        see below 0         see below  0        0    see below
9   clk trunk to five taps (not      routed     +43.5 (a) 0         +5.9 (a)   0        0    see below
    kept)
10  ECO repairs on extracted wires   GDS        +40.9 (a) 0         +6.1 (a)   0        0    13,194
11  gated macro clocks, scan order   GDS        +38.2 (a) 0         +8.2 (a)   0        0    see below
    by clock gate, Vt recovery
12  macro clock gates at their tap   GDS        +37.8 (a) 0         +5.4 (a)   0        0    12,701
13  spare cells, revision tie cells  GDS        +34.8 (a) 0         +9.4 (a)   0        0    13,045 (b)
14  spare flops' scan enable behind  routed     +30.2     0         +9.4       0        0    13,038 (b)
    the port buffer
15  spare flops off the tree, three  routed     +31.0     0         +9.4       0        0    12,984 (b)
    groups by the register unit
16  synthesis best of eight draws    GDS        see below 0         see below  0        0    12,889 (b)
17  scan chains by clock leaf,       GDS        +28.4 (a) 0         +8.7 (a)   0        0    12,864 (b)
    router markers given room
18  release 1.3 netlist (83,548      GDS        +30.8     0         +10.2      0        0    12,860 (b)
    cells), spares by a register
19  port register clock buffers      GDS        +31.9     0         +7.0       0        0    12,850 (b)
20  spare cover of 18 um (not kept)  GDS        +32.8     0         +9.2       0        0    12,933 (b)
21  registers drawn into the spares' GDS        +24.8 (a) 0         +10.2 (a)  0        0    12,829 (b)
    reach
22  clock buffers of far spare flops GDS        +36.0     0         +8.1       0        0    12,902 (b)
23  wiring faults routed again       GDS        +29.4 (a) 0         +7.8 (a)   0        0    12,902 (b)
    (release 1.3)
24  closed at 666 ps, fence for      routed     +7.2 (c)  0         +9.3 (c)   0        0    see below
    u_smp_in, clock gates split
25  a split gate's flops chained     GDS        +11.8 (c) 0         +10.0 (c)  0        0    see below
    by leaf as one (release 1.4)
=== ================================ ========== ========= ========= ========== ======== ==== ============

(a) sign-off's figure, worst over the func and shift modes at SS, TT and FF.
(b) with the spare cells (150 um2 in runs 13 and 14, 156 um2 from run 15,
158 um2 in runs 18, 19 and 21 to 23, 221 um2 in run 20).
(c) sign-off's figure at 666 ps (``make slack-1500``: slack and electrical
checks of ``signoff/oxlip_rdp_1500.toml``), worst over func and shift at SS,
TT and FF. From run 24 on, every stage closes against ``func_1500.sdc``.

Runs 18 to 20 and 22 give the flow's own slack on the extracted wires of
the ECO stage; sign-off's figures for run 21 are in
``runs/signoff_run13.rst`` and for run 23 in ``runs/signoff_run14.rst``.

Run 1: first pass of the real netlist
-------------------------------------

The outline came out at 442.4 x 110.2 um from 62 % utilisation (11,984
um2 of cells with scan, 18,218 um2 of macros). The first floorplan rule,
which sized each end for 55 % density, needed 39 um more width than the
outline had, so the ends now share the width left by the three groups in
proportion to their cell area (52.3 um west, 68.0 um east) and stop the run
above 75 %. Placement met setup at SS by 35.5 ps, and the flow routed with
no overflow and no router violation. Sign-off then failed these:

::

   fail setup/func/SS: -0.0305 ns, u_smp_in.padding$_DFF_P_/QN to u_smp_in.padding$_DFF_P_/D
   fail hold/func/FF: -0.002888 ns, ...write_data[54]$_DFF_P_/QN to u_acc.u_set_3.u_bank_0.u_macro/wd_in[54]
   fail hold/shift/SS: -0.061182 ns, scan_in[1] to u_rfft.u_stage1.u_delay.line[914]$_DFF_P_/SI
   fail port_buffers: 17 ports meet logic with no buffer or pad between

Our own clock report found 94 ps of skew at SS and ``u_smp_in.sample_valid``
59 ps from the mean. The cause was the macro clock pins: each had been hung
on the nearest leaf of the register tree, and the leaf that fed spectrum
macro 0 and bank 0 of set 0 (25 fF each) arrived 80 ps late with all its
registers. Each macro clock pin now has its own BUFx12 from the net that
drives the nearest leaf. The scan inputs' hold in shift mode was never seen
by the flow, which timed only the func constraints. The flow now loads both
modes at SS and FF, as sign-off does. Every port gets a buffer, and the
clock and route stages keep 30 ps of setup and 10 ps of hold in hand.

Run 2: macro clock buffers and both modes
-----------------------------------------

Sign-off's slack and clock checks passed (setup +10.9 ps, hold +7.5 ps).
The electrical check failed on 39 pins at up to 454 ps of slew against the
320 ps limit, all on the scan_en tree, which repair had built of HB1xp67
delay cells. The timer holds scan_en constant in both modes, so later
repairs never sized that net.

Run 3: sign-off aim (not kept)
------------------------------

The router's sign-off aim was turned on for all stages. The final stage read
-213.7 ps on ``u_acc.u_set_0.u_bank_0.u_macro/rd_out[114]`` to
``u_acc.u_drain.drain_data_i[18]``, through seven BUFx2 inserted for wire
length, and the run took 9 minutes instead of 1. The setting was taken out,
with the margins of run 2 in its place.

Run 4: scan_en tree by location
-------------------------------

The scan step now builds the scan_en tree itself: BUFx6f leaves of 24 enable
pins in columns, four levels of BUFx12 above them, and a BUFx16f beside the
port that drives the wire to the root. The tree is kept from later repairs.
A first version with 32 pins on BUFx4 leaves still left 4 pins at up to
418 ps. With this version sign-off passed placement, grid, macros,
electrical, slack, routing and clocks (antenna is not applicable on ASAP7):

=================================== ===========
figure                              value
=================================== ===========
setup slack, func SS                +34.9 ps
hold slack, func FF                 +6.8 ps
clock insertion, clk, SS            320 ps
clock skew, clk                     38 ps
registers on port paths from mean   27.7 ps
utilisation                         64.5 %
wire length                         595 mm
=================================== ===========

Global route found 159 gcell edges over the capacity left after the 25 %
layer adjustment, none over the real capacity. All of them lie in the band
under the banks and all but one are horizontal: the drain and write buses of
the accumulator run east-west there. Our own measurements on this run:

=================================== =========== ==========
measurement                         figure      limit
=================================== =========== ==========
SLVT share                          25.4 %      32 %
most loads on a correlation reg.    23          24
clones                              24 regs     cloned at 20
clk skew at registers, SS / FF      35.9 / 25.1 ps
SRAM clock pins, mean, SS           337.1 ps    (registers 320.6)
port registers from mean, SS        25.1 ps     30 ps
=================================== =========== ==========

The loads of cloned registers grew by up to 4 after the clone step, as later
repairs rebuilt logic, although the flow keeps logic from the clone step on.
Clones are therefore made at 20 loads. Not run on this layout: the sign-off
drop, DRC, LVS, power and equivalence checks.

Checks seen to fail
-------------------

Each of the project's layout measurements failed once on a bad input before
its runs above:

* the floorplan check on a trial layout, made from the top level with
  temporary units before the RTL was written, whose spillover macro stood
  10 nm short of the east edge, and on chains that repair had joined through pairs
  of inverters (the check now follows buffers and inverter pairs);
* the fanout check on the placed design of run 1 before cloning (28 loads
  on ``u_corr.u_lane[3].u_lane.x_q[0]``);
* the SLVT check on that trial layout at 33.4 %;
* the clock report on run 1 (59 ps from the mean).

Run 5: DRC of the GDS
---------------------

``signoff run ... --only drc,lvs`` on run 4 passed LVS and failed DRC on 108
of the die's 540 windows:

::

   fail rule/M4.S.2: 430 of 'Min. horizontal spacing between M4 : 40nm' at (243.47, 28.38) ...
   fail rule/M6.W.2: 228 of 'Max. vertical width of M6 : 640nm' at (169.86, 68.96) ...
   fail rule/V7.M7.EN.1: 22 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The M4 markers lay inside the banks, 24 nm between each signal pin and the
supply stripe beside it: the GDS had taken the macros' LEF views as their
layout. The macros are now written as empty cells, as the kit's flow writes
them, and sign-off takes them as black boxes by their LEF pins. The M6 and
V7 markers were the pads of the M5 to M8 via stacks, 1.56 um tall with 20
rows of cuts under a 1.6 um M8 strap. The stacks now have at most seven
rows (0.55 um). Sign-off then passed placement, grid, macros, electrical,
slack, routing, clocks, DRC and LVS:

=================================== ===========
figure                              value
=================================== ===========
setup slack, func SS                +22.1 ps
hold slack, func FF                 +1.8 ps
clock insertion, clk, SS            324 ps
clock skew, clk                     29 ps
registers on port paths from mean   13.0 ps
utilisation                         64.4 %
placed cells                        95,026
=================================== ===========

Our own measurements on run 5: SLVT 22.1 %, at most 22 loads on a
correlation-path register (23 registers cloned), clk skew 29.4 ps at SS and
25.0 ps at FF, SRAM clock pins at 338.1 ps against 323.6 ps for the
registers at SS, port registers within 10.4 ps (SS) and 12.2 ps (FF) of the
mean. The hold margin of 1.8 ps at FF is thin: the flow's hold margin of
10 ps reads about 8 ps more than sign-off.

Run 6: static drop
------------------

``signoff run ... --only power,ir`` on run 5 measured 154.7 mW under the
sustained workload, 134.9 mW of it in the macros, and failed:

::

   fail drop/VDD: 4.3224 % (at most 3), 30.3 mV at u_xfe.u_spill.u_rf.u_macro (439.484, 95.664)

The grid had been sized for the specification's 2 mW on the spillover macro.
Sign-off adds that figure to the macro's Liberty power, 7.7 mW with its two
clocks, so the macro draws 9.7 mW on 281 um2. The M8 and M9 mesh went from
21.6 um to 10.8 um, which quarters the M5 straps' drop over every macro, and
the macro grids' halo from 0.54 to 0.27 um, so that the core straps reach the
last rail under each spectrum macro (the grid generator had warned that this
rail had no via up). The same check then passed: 1.45 %, 10.2 mV at worst.
The specification's power grid section derives the pitches from these figures.

On the rebuilt layout sign-off passed placement, grid, macros, electrical,
slack, routing, clocks, DRC (108 of 540 windows) and LVS as well:

=================================== ===========
figure                              value
=================================== ===========
setup slack, func SS                +29.6 ps
hold slack, func FF                 +7.2 ps
clock insertion, clk, SS            333 ps
clock skew, clk                     34 ps
registers on port paths from mean   10.6 ps
utilisation                         64.5 %
placed cells                        95,899
static drop, worst rail             1.45 %, 10.2 mV
=================================== ===========

Our own measurements on this layout: SLVT 23.9 %, at most 22 loads on a
correlation-path register, clk skew 33.7 ps at SS and 21.5 ps at FF, SRAM
clock pins at 343.5 ps against 334.9 ps for the registers at SS (203.4 and
197.4 ps at FF), port registers within 11.8 ps (SS) and 7.1 ps (FF) of the
mean, ring_clk skew 6.6 ps. At placement, before the tree, setup slack at SS
was +32.8 ps with ideal clocks (the worst paths ended in the lanes' product
registers and the accumulator's sum registers), and the cells and macros
filled 63 % of the core. 27 registers were cloned (``runs/clones.tsv``).

Runs 7 and 8: the frame-number change and the scan_en pins
-----------------------------------------------------------

Run 7 took the RTL of commit 052e6d5 through the whole flow with the same
settings. The router read +37.9 ps of setup and +10.0 ps of hold. Sign-off
run 4 (``runs/signoff_run4.rst``) passed everything but one slew, on the
scan enable of the ring reset synchroniser, 256 um from its leaf buffer.
Run 8 adds the ECO step that re-hangs such pins on the nearest leaf (10
pins moved). Sign-off's slack and electrical checks on run 8 passed, 36 of
36 and 13 of 13; its whole-run figures are in the README and
``runs/signoff.csv``.

Run 9: clk trunk trial (not kept)
---------------------------------

Run 9 replaced the tree stage of run 8 with a designed trunk from the clk pin
to one tap in each span, on run 8's placed database, and went through
``make eco``. Its routed clk tree was no shorter (319.0 ps mean at SS against
317.3 ps) and had more skew (49.5 ps against 31.9 ps), so ``flow/cts.tcl``
stays as it was. Only sign-off's slack and clocks checks were run, and both
passed (+43.5 ps of setup at SS, +5.9 ps of hold at FF). The router put 120 um2 more cells than run 8.
The record of the trial is ``runs/clock_trunk.rst``.

Run 10: the ECO stage times the extracted layout
------------------------------------------------

The ECO stage of runs 1 to 9 extracted the routed layout, but the extraction
went only to the SPEF file and never reached the timer, and its repairs
were timed on the router's estimates. Those read the long select nets of the
register access and the drain 30 to 40 ps better than the extraction, and
the repair left weak repeaters on them (``runs/paths.rst``). Run 10 hands the
extraction to the timer and uses the router's repair on extracted wires,
which routes and extracts again after each round (the router's own
commands for both steps stand in ``tools/pnr_hooks.tcl``). It keeps 30 ps of setup and 5 ps
of hold; the extracted run 8 layout read within a few ps of sign-off, so
the earlier 10 ps of hold would only have added buffers (a trial at 10 ps
put in 2,443 and left sign-off's worst hold where it was).

Run 10 starts from run 8's tree and routing, and only the ECO stage changed.
The extraction read +35.3 ps of setup and +7.0 ps of hold before it, so the
stage made no setup repair and put 357 hold buffers on the accumulator
banks' write-data inputs. The router ended with no violation and the layout
holds 95,563 cells and 16 macros. Sign-off's slack and electrical checks
read +40.9 ps of setup and +6.1 ps of hold; the whole run is
``runs/signoff_run6.rst``. The same layout came out of the clean checkout of
sign-off run 6, with an identical final DEF (SHA-256 ``cb9ea749...``).


Runs 11 and 12: power and area recovery
---------------------------------------

Release 1.1 recovers power and cells at the same function, outline and pins
(``runs/power_recovery.rst`` has the before and after tables). Three changes
went in together, each tried on its own first at four threads
(``runs/memclk.rst``, ``runs/scan_hold.rst``):

* Each memory macro's clock passes a clock gate enabled by the macro's own
  enable (RTL, review case M1). The tree holds the 17 gates off while it is
  built and repaired, then hangs each on the path to the nearest ungated
  leaf, at the lowest level that clocks the macro at least 15 ps before the
  earliest register that launches its inputs.
* The scan chains are stitched gate by gate along Hilbert curves in each
  span, so that a chain link rarely joins two clock gates (1,787 links
  between gates in run 10, 70 after).
* The ECO stage swaps SLVT cells to LVT where setup slack on the extracted
  wires stays above 40 ps (``flow/vt_swap.tcl``).

Run 11 (eight threads, cores 0 to 7) had 92,031 cells, 2,477 hold buffers
and 11.7 % SLVT, and sign-off's slack and power checks (``--only
slack,electrical,power``) read +38.2 ps of setup, +8.2 ps of hold and
95.97 mW. But the clock report failed: ``u_smp_in.sample_valid`` was clocked
52.2 ps after the mean (limit 30) and the ``clk`` skew was 67.2 ps at SS.
The timing path showed the cause: the register's leaf hung below
``clkbuf_3_2__f_clk``, a BUFx6f whose net carried six macro clock gates,
43 fF and 101 ps of slew. Each gate stood at its macro's clock pin, so its
clock pin put the whole wire from the tree to the macro on that tree net.

Run 12 places each gate and its BUFx12 beside the driver of the tree net
that it hangs on, so the tree net carries only the gate's pin and a short
wire, and the buffer drives the long wire to the macro. The ``clk`` skew fell
to 38.2 ps at SS, and the port registers to 25.0 ps (SS) and 13.4 ps (FF)
from the mean. The macro clocks now lead the registers that launch their
inputs by 2 to 140 ps at the tree stage. Run 12 holds 91,799 cells (2,329
hold buffers, 5,100 repair buffers, 1,008 clock buffers, 160 scan link
buffers) and 11.8 % SLVT; the ECO stage swapped 13,979 cells to LVT.
Sign-off's slack and power checks read +37.8 ps of setup at SS, +5.4 ps of
hold at FF and 96.0 mW, and the final netlist was proved EQUIVALENT to the
RTL (``make equiv-final``, 3 minutes 40 seconds). The whole sign-off run on
this layout is ``runs/signoff_run8.rst``.


Runs 13 to 16: spare cells in the base layers
---------------------------------------------

Release 1.2 adds spare cell groups and the revision tie cells
(``doc/plan.rst``, Spare cells). The RTL change for the tie cells is eight
instances in the top and one port of the register unit, but it drew the
synthesis anew: 84,441 cells against 83,115, all the difference in the
lanes and the twiddle multipliers, with 7 ps of estimated slack against 15.

Run 13 had 74 groups placed by the registers after the first global
placement, the spare flops on the tree and the chains. Sign-off (a whole run
on the working tree) read +34.8 ps of setup, +9.4 ps of hold and 97.18 mW,
and failed two checks. The electrical check found 31 pins over the 320 ps
slew limit, the worst ``spare_13_sdfh_0/SE`` at 441 ps: the spare flops took
``scan_en`` from the port's own net, ahead of the port buffer, where the
scan_en tree does not reach. The record check failed on cell area (13,045
against 12,701 um2), which moves with the spares and the new synthesis.
The run also had 2,558 hold buffers, over the 2,481 allowed.

Run 14 took ``scan_en`` from the flops' own net. Its hold buffers rose to
3,755, and the tree clocked the registers about 50 ps later than run 12
(earliest launching registers of the banks at about 415 ps, against 360 to
372). The 148 spare flops, spread over the whole strip as sinks of the
ungated tree, had stretched that tree over every region. Run 15 held the
spare flops off the tree while it was built and hung each on its nearest
ungated leaf afterwards (80.6 um at most from the leaf's sinks), and gave
the register unit three more groups for the 1.2.1 change
(``runs/spare_sizing.rst``). It had 2,864 hold buffers, a mean ``clk``
insertion of 357.6 ps at SS and 60.1 ps of skew.

Two trials, each at eight threads, split the cause:

===================================== ============ =========== ============
trial                                 hold buffers clk mean SS clk skew SS
===================================== ============ =========== ============
1.1 netlist (83,115 cells), no spares 2,329        318.2 ps    38.2 ps
  (run 12)
1.2 netlist (84,441), no spares       2,527        331.1 ps    31.3 ps
1.1 netlist with spares               2,180        332.2 ps    45.1 ps
1.2 netlist with spares (run 15)      2,864        357.6 ps    60.1 ps
===================================== ============ =========== ============

The spares alone cost no hold buffers, and the new draw of the synthesis
alone cost about 200. Together the tree came out later and wider. The
synthesis tool states that its result hangs on the order in which it meets
the gates, by about 2 % either way, and that any change of the text draws
it anew. Run 16 therefore has synthesis keep the best of eight draws by its
own estimate (``-tries 8``): 82,787 cells, 3 ps of estimated slack, proved
EQUIVALENT to the RTL. Run 16 has 2,773 hold buffers, 92,319 cells without
the spares (93,859 with them) and 14.2 % SLVT; the port registers are 28.5
ps from the mean at SS (limit 30) and the ``clk`` skew is 47.2 ps. The
hold buffer count is 292 over the 2,481 allowed, and is recorded as open in
the release notes. Sign-off run 9 is on this layout, and the clean rebuild
gave the same final DEF (SHA-256 ``6d2bf3395cb2ccc2...``).



Run 17: scan chains by clock leaf
---------------------------------

Run 16 missed the hold buffer limit of release 1.2 (2,773 against 2,481).
Its final netlist showed where they sat: 1,333 drove a scan flop's SI pin,
765 a D pin (mostly in the FFT delay lines) and about 365 a macro input.
Of the SI buffers, 1,275 lay on links between two leaves of one clock gate in that netlist
(1,251 of the 5,257 such links had one), and none on the 10,997 links
within one leaf. The chains were stitched before the tree, so the
stitching could not know the leaves.

Run 17 takes each chain again once the tree is built (``flow/cts.tcl``,
``doc/plan.rst``, Scan): each run of one gate's flops leaf by leaf, the
leaves in the order of their flops' mean place on the chain. A
synchroniser and a register with its clones move as one unit. The first
try of this split clones from their registers, and the clone check of
``make equiv-final`` refused the netlist, because a clone must follow its
register in the chain; the units now keep them together. Links between
leaves fell from 5,796 to 1,059, and 5,692 links were made again with 148
new link buffers. The stages from the tree on ran again from run 16's
clone stage, at eight threads on cores 0 to 7.

The first routing of this layout left two end-of-line markers on M2 at a
flop pin in the bottom row, which six rounds of the router did not clear.
The ECO stage now gives the cells under a marker that outlasts the
router's repair two sites of room on each side, and routes the nets of
every cell that moved again (up to three rounds). On that layout one round
moved 3 cells and rerouted 13 nets, and the markers went to 0. Run 17, with
the clones kept in place, routed with no marker, and the step made no
round.

======================================== ================ ================
figure                                   run 16           run 17
======================================== ================ ================
scan links between two leaves (tree)     5,796            1,059
hold buffers after the tree stage        1,542            649
hold buffers, final                      2,773            1,625
cells, spares aside                      92,319           91,470
repair buffers and remapped gates        5,243            5,494
scan link buffers                        162              212
setup slack at SS (flow, extracted)      +30.8 ps         +30.9 ps
hold slack at FF (flow, extracted)       +7.6 ps          +8.8 ps
clk skew at SS                           47.2 ps          46.7 ps
port registers from the mean, SS and FF  28.5, 12.9 ps    28.5, 12.8 ps
SLVT share                               14.2 %           14.2 %
correlation-register fanout              21               24
router markers                           0                0
======================================== ================ ================

The run 17 figures are those of ``make layout-checks`` on the layout; the
final DEF has SHA-256 ``296b35b5e19cb326...``, which the clean rebuild of
sign-off run 12 must give again (``eco/base_1.2.sha256``). The fanout of
the correlation registers reached the limit of 24 on
``u_corr.u_lane[3].u_lane.x_i[0]`` (clones are made at 20 loads, and
repair moved four loads back); it stays within the limit, with no margin.

Runs 18 to 21: release 1.3's base
---------------------------------

Release 1.3 carries release 1.2.1's function in the sources, so its base
was laid out anew from synthesis with release 1.2's flow. Synthesis gave
83,548 cells, 17,094 of them registers, 28,490.8 um2, with the clock met
by 4 ps on its own estimate (release 1.2: 82,787 cells). ``make
equiv-synth`` proved it EQUIVALENT to the RTL. The runs went through ``make
gds`` at eight threads on cores 0 to 7.

The first placement stopped in the spare step: the register unit's three
extra groups aim at the mean place of its registers, and that mean fell
inside bank ``u_acc.u_set_0.u_bank_1`` at (191.8, 86.2) um, with no free
row segment within 10 um. The groups now aim at the unit's register
nearest that mean, (182.4, 86.1) um.

Run 18 then routed with no router marker and no overflow, but our own
checks failed twice. ``u_smp_in.sample_valid`` was clocked 32.3 ps after the
mean at SS (limit 30), and three registers stood more than 30 um from a
spare group (30.8 um at most, ``u_acc.u_group[1].u_datapath.write_data[15]``).
The clock path of the port register showed the first cause::

   clkbuf_leaf_15_clk/Y (BUFx12)    fanout 5    slew 38.4   944.8
   clkbuf_5_0__f_clk/Y  (BUFx4)     fanout 1    slew 28.5   984.4
   clkbuf_leaf_35_clk/Y (BUFx4)     fanout 14   slew 87.6  1039.4
   u_smp_in.sample_valid$_DFF_P_/CLK                       1041.3

The tree builder had given this leaf two BUFx4 in a row, 105 ps in the two.
Run 19 makes every buffer smaller than BUFx12 on the clock path of a port
register more than 15 ps after the mean, up to the first BUFx12, a BUFx12
once the tree and the macro gates stand (six buffers in run 19). The port
registers came to 13.4 ps (SS) and 11.8 ps (FF) from the mean, and the
``clk`` skew fell from 60.1 to 45.2 ps at SS.

The spare distance stayed at 30.8 um. The groups are placed by the
registers of the first global placement, and the timing-driven placement
after it moves some registers further. Run 20 tried a cover of 18 um
instead of 20. It gave 109 groups instead of 78, and the 218 spare flops on
the ungated tree made the tree later and wider (mean insertion 365.8 ps,
skew 73.2 ps at SS). Seven registers were still beyond 30 um (31.4 um), and
the floorplan check on the clone stage found chain 2 broken at
``u_corr.u_lane[3].u_lane.x_q[6]``. That break was not looked into, since
the run was not kept. Run 21 keeps the cover at 20 um and, once placement
ends, draws each register more than 27 um from every group straight towards
its nearest group until it stands 26 um from it. That moved 22 registers,
30.1 um away at most, and the legaliser placed them. The farthest register
of the final layout is 27.0 um from its group.

====================================== ========== ========== ========== ==========
figure                                 run 18     run 19     run 20     run 21
====================================== ========== ========== ========== ==========
cells, spares aside                    91,833     91,541     91,588     91,473
spare groups                           78         78         109        78
hold buffers, final                    1,459      1,101      1,179      1,126
scan links between two leaves (tree)   927        n/a        n/a        932
setup slack at SS (flow, extracted)    +30.8 ps   +31.9 ps   +32.8 ps   +31.0 ps
hold slack at FF (flow, extracted)     +10.2 ps   +7.0 ps    +9.2 ps    +10.2 ps
clk mean insertion at SS               323.2 ps   324.3 ps   365.8 ps   323.6 ps
clk skew at SS, FF                     60.1 ps    45.2, 30.4 73.2, 45.2 42.6, 29.9
port registers from the mean, SS, FF   32.3 ps    13.4, 11.8 25.0, 12.2 12.2, 8.5
farthest register from a spare group   30.8 um    30.8 um    31.4 um    27.0 um
SLVT share                             13.1 %     13.0 %     11.1 %     13.2 %
correlation-register fanout            21         21         20         21
router markers, overflow               0, 0       0, 0       0, 0       0, 0
====================================== ========== ========== ========== ==========

Run 21 is release 1.3's base: 93,033 placed cells, of which 1,560 are
spare cells (78 groups of 20), 1,126 hold buffers and 158 scan link
buffers; the ECO stage swapped 11,368 cells from SLVT to LVT. The figures
are those of ``make layout-checks`` on the layout (``runs/clock_*.txt``,
``runs/spares.txt``, ``runs/vt_share.txt``, ``runs/register_fanout.txt``).

Runs 22 and 23: clock buffers of far spare flops
------------------------------------------------

Sign-off run 13 on layout run 21 failed one check: the clock pins of 16
spare flops and two sample registers on ``clknet_leaf_92_clk`` had 62 to
77 ps of slew at TT, against sign-off's 60 ps (``runs/signoff_run13.rst``).
That leaf clocks the sample registers at the west end, and it was the
nearest ungated leaf for 12 spare groups spread over the range FFT, up to
103 um from its sinks. Run 22 gives the spare flops more than 40 um from
their leaf's sinks a BUFx12 of their own, driven from the net that drives
the leaf and placed at their mean place (49 spare flops on 10 buffers). The
clock pins of the registers then stayed under 60 ps at TT on the flow's
parasitics, the macros' own clock pins aside.

Run 22 left one wiring fault, a loop on an M2 wire of
``scan_en_buffer_net_0_673``, which the incremental route of the scan
enable pins had made in the ECO stage. The ECO stage now reads the nets of
such faults from the wiring check and routes them again from their guides,
up to two rounds. Run 23, the clean build of sign-off run 14, needed one
round for that net, and its final wiring check found no fault. Run 23 is
release 1.3's base (final DEF SHA-256 ``b1c352ba2471a3c1...``).

====================================== ========== ==========
figure                                 run 22     run 23
====================================== ========== ==========
cells, spares aside                    91,776     91,776
hold buffers, final                    1,068      1,068
setup slack at SS (flow, extracted)    +36.0 ps   +36.0 ps
hold slack at FF (flow, extracted)     +8.1 ps    +8.1 ps
clk skew at SS, FF                     56.4, 35.0 56.4, 35.0
port registers from the mean, SS, FF   21.6, 15.3 21.6, 15.3
farthest register from a spare group   27.0 um    27.0 um
SLVT share                             12.2 %     12.2 %
correlation-register fanout            21         21
wiring faults                          1          0
====================================== ========== ==========

The ten spare clock buffers are the only cells that the change adds
itself. The ECO stage's recovery then found more setup slack and swapped
18,644 cells from SLVT to LVT, against 11,368 in run 21. The clk skew rose
from 42.6 to 56.4 ps at SS, and the port registers stayed within 30 ps of
the mean.

Runs 24 and 25: closure at 666 ps (release 1.4)
-----------------------------------------------

Release 1.3's base read at 666 ps missed on 11 endpoints, by 13.6 ps at
worst (``runs/paths_1500.rst``). Three causes came out of its path reports:

* ``u_smp_in`` stood at x = 300 um beside ``u_regs``, 260 um from its
  pins and from the stage 1 clock gates of ``u_rfft`` that its outputs
  enable. The path from ``sample_valid`` to those gates crossed that
  distance through 15 repair cells, about 320 ps at SS. The floorplan puts
  the unit in the west end.
* The stage 1 clock gates each clocked a whole delay line (2,048 and 55
  flops). The tree builder hung them at 174 and 238 ps, high in the tree,
  so their enables, launched at the leaves at 347 ps, lost that much of the
  period. Timed from every startpoint, ``u_regs.run`` (-1.0 ps) and
  ``u_xfe.u_spill.clear_running`` (+5.8 ps) reached the same gates through
  ``frame_enable``, so cloning ``sample_valid`` and ``padding`` alone
  would have left them at the edge. ``u_xfe``'s first and second delay line
  gates had +10.1 and +14.0 ps.
* Vt recovery at 709 ps stopped at 40 ps of slack there, which left the
  ``u_corr`` lane products and one ``u_regs`` counter 2 ps short at 666 ps.

Run 24 put a fix for each into one run. Every stage closes against
``constraints/func_1500.sdc`` (``PNR_SDC`` in ``flow/flow.mk``), Vt recovery
included. ``u_smp_in`` (159 cells, 30 um2) is held in an exclusive fence of
12 x 8.64 um by its pins during placement (``PLACE_FENCES``). The clone
stage splits the four gates named above into copies of at most 32 sinks
each, one copy for each group found by halving the sinks along the longer
side of their box (``GATE_SPLIT``): 146 gates in place of 4. Each copy
hangs near the leaves, so its enable has most of the period. The copies are
proved back into their gate for the equivalence check
(``scripts/merge_clones.py``), and sign-off's own ``equiv`` check passed
on the split netlist.

Run 24 met 666 ps at sign-off (setup +7.2 ps, hold +9.3 ps), but held 3,268
hold buffers against the 2,481 allowed. The scan chains had been taken
again leaf by leaf in runs of one gate, and each copy counted as a gate of
its own, so the runs were short: 2,226 links ran between leaves, against
943 on release 1.3's base. Run 25 counts the copies of one gate as that
gate. It kept 1,051 links between leaves and 2,084 hold buffers, and met
666 ps with setup +11.8 ps and hold +10.0 ps.

The stage 1 gates of run 25 are clocked at 254 to 285 ps at SS, and their
enables keep +45.8 ps (the delay line's 64 copies) and +74.4 ps (the
stage's two) at 666 ps, on sign-off's parasitics. The closest endpoints
at 666 ps are now the ``dop_tready`` paths into the Doppler skid buffer
(``runs/paths_1500/``).

====================================== ============ ============ ============
figure                                 run 23 (1.3) run 24       run 25
====================================== ============ ============ ============
cells, spares aside                    91,776       95,093       94,115
hold buffers, final                    1,068        3,268        2,084
scan links between leaves (tree)       943          2,226        1,051
setup slack at SS, 666 ps (sign-off)   -13.6 ps     +7.2 ps      +11.8 ps
hold slack (sign-off)                  +7.8 ps      +9.3 ps      +10.0 ps
setup slack at SS (flow, extracted)    +36.0 (709)  +6.9 (666)   +11.0 (666)
clk mean insertion at SS, FF           325.3, 188.6 323.2, 189.8 323.8, 190.1
clk skew at SS, FF                     56.4, 35.0   59.3, 40.7   60.2, 41.4
port registers from the mean, SS, FF   21.6, 15.3   17.4, 13.6   17.7, 14.1
farthest register from a spare group   27.0 um      27.3 um      27.2 um
spare groups                           78           74           74
SLVT share                             12.2 %       20.1 %       20.4 %
correlation-register fanout            21           21           21
router markers, wiring faults          0, 0         0, 0         0, 0
====================================== ============ ============ ============

Run 24's 1.41 GHz power check (``signoff run signoff/oxlip_rdp.toml
--only power,ir``) passed; its cells drew 29.53 mW on the workload at TT
against 28.67 mW on release 1.3's base, the macros' estimates unchanged.
Run 25 is release 1.4's base; its sign-off figures are in
``runs/signoff_run15.rst``.
