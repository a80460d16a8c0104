Scan chain order and hold buffers
=================================

Layout run 10 holds 4,962 hold buffers among its 95,563 cells. Two thirds of
them sit on scan links, the wire from one flop's QN to the next flop's SI.
The cause was the chain order: the chains were stitched in seven bands
across the whole strip, so a chain passed from one clock gate to the next
every few flops, and a link between two gates loses most of the common clock
path that the timer credits back. The chains are now stitched gate by gate.
Layout run B, with the new order, holds 3,301 hold buffers and 94,211 cells.
The buffers on scan links fell from 3,371 to 1,432. Release 1.1 asks for at
most 2,481 hold buffers and 92,696 cells, and neither is met. Most of the buffers
left on scan links are at leaf crossings inside the large delay-line gates,
which an order chosen before the tree cannot follow (see What is left).

How the links were read
-----------------------

Each scan flop's SI pin was followed back through buffers and inverters to
the flop that drives it, and each hold buffer (the repair names them
``holdN``) on the way was counted. Each link was then classed by the clock
gate and the leaf clock net of its two flops. The reading ran in OpenROAD on
the final DEF and SPEF with the kit's FF Liberty and the func constraints,
one-off scripts that are not kept. The func mode times the SI checks too,
on the same tree. With the kit's Liberty the timer finds no clock past a
clock gate in shift mode (``report_checks`` on a gated SI gives no path),
while sign-off's own shift report clocks these flops through the gates, so
the arrivals were taken in func mode. A buffer that ends at a scan link is
counted as a scan buffer, all others by the pin they reach.

Cause
-----

Layout run 10, final DEF, 17,101 links between scan flops:

========================== ====== ============ ==================== ==============
link                       links  hold buffers links with a buffer  mean length
========================== ====== ============ ==================== ==============
both flops on one leaf     10,718 0            0                    1.3 um
one gate, two leaves       4,596  1,400        1,354                3.7 um
two clock gates            1,787  1,949        1,385                4.9 um
========================== ====== ============ ==================== ==============

Eight more links start at a ``scan_in`` port and carry 22 buffers. The 1,787
links between gates join 273 pairs of gates. The most frequent pairs were
the first and second delay lines of the range FFT (121 links, 200 buffers),
the ungated flops and the Doppler FFT's first delay line (52 links), and
lane 1 and bank group 0 of the accumulator (47 links).

The hold paths show why. At FF the clock reaches the flops at 170 to 198 ps,
and the early and late derates of 5 % part the launch and capture edges by
about 24 ps. The timer gives back the part of that spread that lies on the
common clock path (clock reconvergence pessimism). ``report_checks -path_delay
min`` on links of run 10 read:

=================================== ============== ===================== ==============
link                                common path    pessimism given back  buffers, slack
=================================== ============== ===================== ==============
finishing_frame[3] to [0]           one leaf       23.3 ps               0, +21.7 ps
handover_set[1] to finishing_frame  one leaf       22.9 ps               0, +16.5 ps
queue_cfg[24] to [25]               one gate       17.4 ps               1 HB1, +23.7 ps
write_data[140] (group 2) to        two gates      6.7 ps                1 HB1, +19.3 ps
handover_set[0]
captured_q[3] (scale) to            two gates      3.7 ps                2 HB2, +39.6 ps
drain_data_q[10]
=================================== ============== ===================== ==============

A scan link is QN straight to SI, about 31 to 36 ps after the clock pin at FF
with a light load, against an SI hold time of 4 to 6 ps and 8 ps of
uncertainty. On one leaf it meets hold by 16 to 22 ps. Between leaves of one
gate it loses about 6 ps of the credit, and between gates 10 to 20 ps, so
the repair, which keeps 10 ps in hand up to routing, put a buffer on three
in ten leaf crossings and on three in four links between gates. The capture
clock was not late on the whole: across all links the mean arrivals of the
two flops differed by less than 10 ps in nearly every case, and the loss of
the common path did the damage.

The old stitching made many such links. It cut the flops into seven bands by
height and ran each band west to east in 2 um columns, so every chain
crossed the strip through every gate in its band.

Fix
---

``flow/scan.tcl`` now orders the chains by clock gate. The strip is taken in
its three spans (west end, macro groups, east end, from the floorplan's own
figures). In each span the flops are grouped by the clock gate whose output
reaches their clock pin, with the ungated flops as one group. The groups
follow one another in the order of their mean x, and each group is crossed
along a Hilbert curve over squares as tall as the group, which keeps
neighbours in a chain close (median 1.2 um in run B). Each group starts at
the end nearer to where the last one stopped. Each span is cut into seven pieces of equal
flop count, and core chain k is piece k of each span in turn, so every chain
still starts beside its ``scan_in`` pin in the west and ends beside its
``scan_out`` pin in the east. A synchroniser stays one unit, first stage
first, and no chain ends on a first stage. The ring chain is ordered the
same way.

The first trial (run A) had one fault. After placement one link of chain 0
ran 350 um, from the range FFT's third delay line at x = 70 um to the
Doppler FFT's first stage at x = 374 um, and the placement stage's repair
took it off the launching flop's QN behind a ``CKINVDCx20`` clock inverter,
which the floorplan check and the scan test do not follow:

::

   FAIL scan/chain0/stitched 2425 flops, broken at ['u_xfe.u_fft.u_first.out_i[15]$_DFF_P_']

Since run B, a link longer than 40 um gets a BUFx2 beside its launching flop
and one more every 40 um, and these buffers are kept out of later repairs.
Run B has 139 of them.

Runs
----

Every run went from the synthesised netlist of 83,965 cells through
``make gds`` with ``PNR_CPUS=4-7 PNR_THREADS=4``. Run A was stopped in the
ECO stage, because its chain 0 was broken. Run C is the unchanged flow of
commit 115a0f4 at the same 4 threads, as a reference for runs A and B. It
placed the design exactly as run 10 did (2_clone: 89,275 cells, 10 hold
buffers, setup +35.0 ps and hold -12.1 ps at placement).

=============================== ========== ========== ========== ==========
figure                          run 10     run C      run A      run B
=============================== ========== ========== ========== ==========
chain order                     bands      bands      by gate    by gate
hold buffers, tree stage        2,895      2,895      1,699      1,764
cells, tree stage               93,632     93,632     91,900     92,821
hold buffers, routing stage     4,605      4,605      3,069      3,112
cells, routing stage            95,206     95,206     93,308     94,022
hold buffers, final             4,962      4,962      stopped    3,301
cells, final                    95,563     95,563                94,211
flow's setup, final             +35.0 ps   +35.0 ps              +30.4 ps
flow's hold, final              +7.5 ps    +7.5 ps               +9.6 ps
=============================== ========== ========== ========== ==========

Cells leave out the 16 macros and the tap, filler and decoupling cells. The
routing stage figures are those after its repair on global-route wires, as
saved in ``4_route``. Run C's final DEF is identical to that of run 10
(SHA-256 ``cb9ea749...``), so the flow gives the same layout at 4 threads
as at 8 and runs A and B compare directly with run 10. Run B used the
stitching of commit b2e0f45. Run A used an earlier form of it, with one
square Hilbert curve over each gate, no choice of direction between gates
and no link buffers.

The hold buffers at each stage, by where they end:

============== ======= ======= ======= ======= ======= =======
buffers end at tree            routing         final
-------------- --------------- --------------- ---------------
\              run 10  run B   run 10  run B   run 10  run B
============== ======= ======= ======= ======= ======= =======
scan links     2,214   1,004   3,090   1,342   3,371   1,432
macro inputs   531     601     566     712     584     747
gate inputs    32      50      797     927     837     977
register D     118     108     152     130     170     145
all            2,895   1,764   4,605   3,112   4,962   3,301
============== ======= ======= ======= ======= ======= =======

The power record counts 3,335 buffers at scan inputs for run 10, taking only
chains that start at a register output; the count here takes every buffer
that reaches an SI pin through buffers and inverters.

Run B's final links by class:

========================== ====== ============
link                       links  hold buffers
========================== ====== ============
both flops on one leaf     11,729 0
one gate, two leaves       5,290  1,400
two clock gates            70     19
========================== ====== ============

Sign-off's slack and electrical checks on the final DEF of run B
(``signoff run signoff/oxlip_rdp.toml --only slack,electrical``):

====== ====== =============== =============== =============== ===============
mode   corner setup, run 10   setup, run B    hold, run 10    hold, run B
====== ====== =============== =============== =============== ===============
func   SS     +40.9 ps        +30.5 ps        +27.8 ps        +28.5 ps
func   TT     +115.2 ps       +108.9 ps       +16.0 ps        +16.0 ps
func   FF     +155.6 ps       +147.6 ps       +6.1 ps         +8.8 ps
shift  SS     +1,886.4 ps     +1,880.9 ps     +27.8 ps        +28.5 ps
shift  TT     +1,921.6 ps     +1,918.8 ps     +16.0 ps        +16.0 ps
shift  FF     +1,940.1 ps     +1,938.9 ps     +6.1 ps         +8.8 ps
====== ====== =============== =============== =============== ===============

Both checks passed (slack 36 of 36, electrical 13 of 13). Run 10's figures
are those of sign-off run 6. The worst setup path of run B runs from the
``dop_tready`` port into ``u_xfe.u_dop_skid.spare_data[22]`` (+30.5 ps), and
the worst hold path is again the bank write data,
``u_acc.u_group[0].u_datapath.write_data[24]`` into bank 0 of set 3
(+8.8 ps). The nearest scan paths hold by 9.5 ps, between delay-line flops.

Against the release's targets:

======================================= =============== =============== ====
target                                  run 10          run B           met
======================================= =============== =============== ====
hold buffers at most 2,481              4,962           3,301           no
cells at most 92,696 (3 % below)        95,563          94,211 (-1.4 %) no
hold at FF, func and shift              +6.1 ps         +8.8 ps         yes
setup at SS                             +40.9 ps        +30.5 ps        yes
eight chains, ring chain 7, ends        yes             yes             yes
floorplan and scan check                pass            pass            yes
======================================= =============== =============== ====

The chains of run B after the clone step (the clones sit behind their
registers):

===== ========== ========== ==========================================================
chain run 10     run B      run B ends on
===== ========== ========== ==========================================================
0     2,426      2,425      ``u_xfe.u_col.u_queue.entries[1][35]``
1     2,426      2,426      ``u_xfe.u_fft.u_twiddle2.u_mult.low_q_sine[12]``
2     2,431      2,432      ``u_xfe.u_fft.u_core4.butterfly_select[3]``
3     2,429      2,429      ``u_xfe.u_spill.c_difference_i[11]``
4     2,428      2,426      ``u_xfe.u_fft.u_core1.u_delay.line[30]``
5     2,431      2,425      ``u_xfe.u_fft.u_core2.u_delay.line[200]``
6     2,432      2,428      ``u_xfe.u_fft.u_twiddle1.u_mult.low_i_cosine[11]``
7     106        106        ``u_ring.u_node.result_data[13]``
===== ========== ========== ==========================================================

The links between gates went from 1,787 to 70 (4 to 17 a chain), and the
scan links grew from 39.8 to 44.0 mm in all (mean 2.3 to 2.6 um). The
router's total wire length stayed at 590.9 mm, and global route ended with
no overflow, as before.

The scan flush test (``make scan-flush``) passed on the final netlist of run
B: eight chains, 7,329 shift cycles, every chain of the right length and
polarity and every bit as shifted in. With ``SCAN_BREAK="cut 5 500"`` it
failed on chain 5, as it must. The test needed no change, because it reads
the order from the chain record. The floorplan check passed on run B's
placed and final DEF, and the flow's own results check passed 7 of 7 (no
router violation, no unconnected supply).

What is left
------------

Of the 1,432 buffers left on scan links in run B, 1,218 are at leaf
crossings inside the twelve delay-line gates (2,633 crossings), 182 at leaf
crossings in all other gates (2,657 crossings) and 19 on the 70 links
between gates. A delay-line flop drives one inverter and the next SI, so its
QN is fast, and its gate feeds up to 2,048 flops through a deep tree. Nearly
half of its leaf crossings need a buffer, against 7 % elsewhere.

The leaves are built after the stitching, and they do not follow any order
that can be chosen before the tree. In run B the 344 delay-line leaves hold
about 22 flops each, yet even a Hilbert curve laid over the final positions
would cross them 2,250 times, 6.5 times a leaf. Runs A and B placed the flops
within 1.5 um of each other (median), yet only 47 % of the pairs on one leaf
in run A share a leaf in run B, so a tree built during stitching would not
foretell the final leaves either. An order taken after the tree, leaf by
leaf within each gate, would bring the delay-line crossings near their 344
leaves. That needs a restitching step in the tree stage, which is not part
of this change. As an estimate only, from run B's tree and the buffer rates
above (nearly one in two delay-line crossings, 7 % of the others): ordered
leaf by leaf, run B would have 330 delay-line crossings and 472 others, and
about 200 buffers on scan links instead of 1,432. That would bring the
layout to about 2,070 hold buffers and 93,000 cells, under the buffer target
and still about 300 cells over the cell target.

The other hold buffers rose by 278 in run B (macro inputs +163, other gate
inputs +140, register D pins -25). Since the flow repeats itself exactly,
the rise comes from the new placement, as the chains now pull the flops of
one gate together where the bands pulled them along the strip. Which paths
moved was not traced. The buffers at the macro inputs belong to the macro
clock work.

Not run on these layouts: sign-off's other checks (clocks, drop, DRC, LVS,
power, CDC), equivalence, the views, and the project's own clock, fanout and VT
reports.
