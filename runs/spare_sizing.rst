Spare cell sizing against the saturation status bits
====================================================

Release 1.2.1 adds two sticky bits, ``STATUS.acc_sat`` and ``STATUS.xfe_sat``,
as a metal-only change on the layout of release 1.2. This record counts the
cells that the change needs, so that release 1.2 can carry enough spare cells
of the right kinds beside the places where the change connects.

The change was written and synthesised on the branch ``sat-rtl`` (RTL at
commit 72fb873, count script ``scripts/spare_count.py`` and this count at
commit 52b4bdb), which is not merged. Each accumulator
bank group registers the OR of its parts' ``sum_overflow`` flags, qualified
by the write that stores the sums, and the engine's input scaling registers
the OR of its I and Q clip conditions. The accumulator ORs the three group
flags, and the register unit takes that into ``acc_sat`` and the engine flag
into ``xfe_sat``, and returns both in bits 3 and 4 of STATUS.

How it was counted
------------------

Both netlists come from the same synthesis script and tool version:

========== =================================== ====== =========
netlist    source                              cells  registers
========== =================================== ====== =========
base       release 1.2 RTL (with the revision  84,441 17,088
           tie cells), ``make synth``
with bits  branch ``sat-rtl``, ``make synth``  83,899 17,094
========== =================================== ====== =========

The whole design differs by 542 cells, against six new registers, so a
plain difference of the two cell lists says nothing about the change.
``scripts/spare_count.py`` compares them by function instead. It simulates
both netlists with the same 16,384 random patterns on their registers, ports
and macro outputs, which keep their names from one synthesis run to the
next. It then starts at the D pin of every new register, and of every
register whose input logic reaches a new register or has another function,
and walks back through the cells. A net that depends on a new register is
new. Any other net whose patterns some base net also shows (or shows
inverted) is proved equal to that base net over every value of the
registers and ports it depends on, up to 33 of them. The walk stops at the
first nets that are proved to exist in the base, and counts the cells it has
passed. A tap that exists only inverted is charged one inverter.

In this run 70 nets were proved to exist in the base. Four nets in the read
path had the patterns of a base net, but the proof showed them different, so
the walk went on through them. No net was taken on patterns alone.

The commands, from the root of the branch, with ``BASE`` the synthesis
folder of release 1.2 (the count takes about 5 minutes on one core):

.. code-block:: sh

   make synth SYNTH_CPUS=8-13 SYNTH_THREADS=6
   L=/opt/orfs/flow/platforms/asap7/lib/NLDM
   taskset -c 8-13 python3 scripts/spare_count.py $BASE build/synth \
       $L/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,SLVT}_SS_nldm_211120.lib.gz \
       $L/asap7sc7p5t_INVBUF_{LVT,SLVT}_SS_nldm_220122.lib.gz \
       $L/asap7sc7p5t_SEQ_{LVT,SLVT}_SS_nldm_220123.lib \
       $L/{fakeram_256x128,fakeram7_128x64,fakeregfile_128x64}.lib

The base is release 1.2's ``build/synth/oxlip_rdp.v`` with its
``registers.tsv``. The new netlist is ``build/synth/oxlip_rdp.v`` of the
branch.

Registers
---------

===================================== ======= ===== =====
register                              state   clock loads
===================================== ======= ===== =====
u_acc.u_group[0].u_datapath.saturated new     clk   1
u_acc.u_group[1].u_datapath.saturated new     clk   1
u_acc.u_group[2].u_datapath.saturated new     clk   1
u_xfe.u_scale.saturated               new     clk   2
u_regs.acc_sat                        new     clk   2
u_regs.xfe_sat                        new     clk   2
u_regs.rsp_rdata[3]                   changed clk   2
u_regs.rsp_rdata[4]                   changed clk   2
===================================== ======= ===== =====

All six new registers are plain DFFHQNx1 on the core clock ``clk`` itself,
not behind a clock gate, because a flag on a gated clock would hold its last
value when the gate closes after the last sum or point. The spare flip-flops
for them must therefore hang on an ungated branch of the tree. None of them
has a reset in its logic except ``acc_sat`` and ``xfe_sat``, whose reset
comes from the existing reset net.

Cells by type
-------------

================= ======================= =====
cell              kind                    count
================= ======================= =====
DFFHQNx1          flip-flop               6
AOI31xp33         NAND/NOR/AOI/OAI/AO/OA  4
OAI22xp33         NAND/NOR/AOI/OAI/AO/OA  4
NOR2xp33          NAND/NOR/AOI/OAI/AO/OA  3
AOI321xp33        NAND/NOR/AOI/OAI/AO/OA  2
OAI21xp33         NAND/NOR/AOI/OAI/AO/OA  2
OAI221xp5         NAND/NOR/AOI/OAI/AO/OA  2
OAI31xp33         NAND/NOR/AOI/OAI/AO/OA  2
AND4x1            AND/OR                  3
AND3x1            AND/OR                  1
inverter at a tap inverter                5
total                                     34
================= ======================= =====

No XOR, XNOR or buffer is needed in the netlist. In the layout the new nets
are long (see below), so the change may need buffers that synthesis did not
place.

Cells by tap point
------------------

=============================== ========= ====================== ====== ======== =====
tap point                       flip-flop NAND/NOR/AOI/OAI/AO/OA AND/OR inverter total
=============================== ========= ====================== ====== ======== =====
bank group 0 (u_acc.u_group[0]) 1         1                      1      0        3
bank group 1 (u_acc.u_group[1]) 1         1                      1      0        3
bank group 2 (u_acc.u_group[2]) 1         1                      1      0        3
write strobe (u_acc)            0         2                      0      0        2
engine scaling (u_xfe.u_scale)  1         2                      0      1        4
register unit, sticky bits      2         2                      1      2        7
register unit, read path        0         10                     0      2        12
total                           6         19                     4      5        34
=============================== ========= ====================== ====== ======== =====

Each bank group needs one flip-flop and two gates (AND4x1 and AOI31xp33 in
groups 0 and 2, which have six parts; AND4x1 and NOR2xp33 in group 1, which
has four). The write strobe, ``|write_hit``, is one AOI31xp33 and one
NOR2xp33 in the accumulator's control, and drives all three groups. The
engine's flag is one flip-flop, one NOR2xp33, one AOI31xp33 and an inverter
at one of the clip nets. In the register unit each sticky bit is one
flip-flop, one AOI321xp33 and an inverter on its write data bit, and
``acc_sat`` adds an AND3x1 for the OR of the three group flags. The read path
of bits 3 and 4 takes 12 cells, because synthesis rebuilt those two bits'
read multiplexer from the base's partial sums rather than adding one term to
it. A change made by hand might need fewer there; this count does not check
that.

Tapped nets
-----------

The names are those of the base netlist, which is the netlist that the
metal change starts from. "Loads after" is the load count of a tapped
register in the netlist with the change.

============================================ =============================================== ===== ===========
base net                                     driven by                                       loads loads after
============================================ =============================================== ===== ===========
u_acc.u_group[0].u_datapath._0001_ to _0011_ sum_overflow[0], [2], [4], [6], [8], [10] QN    13    14
                                             of u_acc.u_group[0].u_datapath (odd nets only)
u_acc.u_group[1].u_datapath._0001_ to _0007_ sum_overflow[0], [2], [4], [6] QN of            13    14
                                             u_acc.u_group[1].u_datapath (odd nets only)
u_acc.u_group[2].u_datapath._0001_ to _0011_ sum_overflow[0], [2], [4], [6], [8], [10] QN    13    14
                                             of u_acc.u_group[2].u_datapath (odd nets only)
u_acc._0459_                                 u_acc.sum_valid QN                              8     9
u_acc._0454_, u_acc._0456_                   u_acc.write_sets[1], [3] QN                     2     3
u_acc.u_set_0._031_                          u_acc.u_set_0._046_ NOR2xp33 (write hit, set 0) 7     -
u_acc.u_set_2._032_                          u_acc.u_set_2._047_ INVx1 (write hit, set 2)    11    -
u_xfe._0755_                                 u_xfe.u_scale.out_valid QN                      9     14
u_xfe.u_points._0025_                        u_xfe.u_points._0452_ OAI31xp33 (clip)          1     -
u_xfe.u_points._0029_                        u_xfe.u_points._0456_ AO21x1 (clip)             16    -
u_xfe.u_points._0081_                        u_xfe.u_points._0508_ INVx1 (clip)              18    -
u_xfe.u_points._0084_ (inverted)             u_xfe.u_points._0511_ AO21x1 (clip)             16    -
_0100_ (inverted), _0101_ (inverted)         u_ring.u_core.req_wdata[3], [4] QN              5     4, 5
u_regs._0456_                                u_regs._0880_ NOR3xp33 (STATUS write)           3     -
_0793_                                       _0850_ INVx4 (core reset)                       3     -
_0013_, _0014_                               u_regs.rsp_rdata[3], [4] QN (hold)              2     2
u_regs._0004_, _0020_, _0036_, _0052_        frames_done, frames_dropped, framing_errors,    2-3   3
                                             col_errors, bit 3, QN
u_regs._0021_, _0037_, _0053_                frames_dropped, framing_errors, col_errors,     3     2
                                             bit 4, QN
_0075_, _0070_, _0046_                       u_regs.rp_id[3], u_regs.xfe_leak[0],            2-4   2-4
                                             u_corr.spec_rdata[4] QN
u_regs._0203_, _0232_, _0270_, _0272_        read decode and partial read values of bits     1-43  -
u_regs._0273_, _0275_, _0277_, _0278_        3 and 4 (NAND, OR and OAI cells)
u_regs._0280_, _0296_, _0300_                (_0296_ and _0300_ inverted)
============================================ =============================================== ===== ===========

The engine's clip conditions sit in cells named ``u_xfe.u_points``, because
synthesis moved the saturation of ``round_saturate`` into the write path of
the point queue. The sum_overflow flags that the change taps are the first
of the two copies of each part (``sum_overflow[k][0]``, which the register
record lists as ``sum_overflow[2k]``). Each of them goes from 13 to 14 loads,
and ``sum_valid`` from 8 to 9, within 20 loads (the specification's limit
for correlation-path registers is 24).

In the cell types of the spare groups
---------------------------------------

Each spare group of release 1.2 holds two
SDFHx1, two INVx2, two NAND2, two NOR2, one each of NAND3, NOR3, AOI21,
AOI22, OAI21, OAI22, XOR2, XNOR2, BUFx2 and HB1, and a TIEHI and a TIELO.
AND3, AND4, AOI31, AOI321, OAI31 and OAI221 of the count above are not among
them. To count the change in those types, the branch was synthesised once
more with every logic cell barred whose name does not begin with INV, BUF,
HB1, NAND2, NAND3, NOR2, NOR3, AOI21, AOI22, OAI21, OAI22, XOR2, XNOR2,
DFFHQN, TIE or ICG and its drive (a copy of the synthesis script with one
more list of barred cells, which was not kept). The same count was then run on that
netlist against the same base:

=============================== ========= ============== ======== =====
tap point                       flip-flop NAND/NOR/AOI21 inverter total
                                          /OAI21/OAI22
=============================== ========= ============== ======== =====
bank group 0 (u_acc.u_group[0]) 1         4              0        5
bank group 1 (u_acc.u_group[1]) 1         4              0        5
bank group 2 (u_acc.u_group[2]) 1         5              0        6
write strobe (u_acc)            0         2              0        2
engine scaling (u_xfe.u_scale)  1         2              2        5
register unit (u_regs)          2         16             5        23
total                           6         33             7        46
=============================== ========= ============== ======== =====

By type these are 6 DFFHQNx1, 8 NOR2, 7 NAND2, 6 OAI22, 4 NOR3, 3 NAND3,
3 AOI21, 2 OAI21 and 7 inverters (3 of them at taps that exist only
inverted). 63 nets were proved to exist in the base; six more had a base
net's patterns and were proved different. That netlist has 110,600 cells,
so it is a sizing aid only. Its taps are the same registers and read path
nets as above, except that the write strobe takes the four sets' write hits
(``u_acc.u_set_0._032_``, ``u_acc.u_set_1._032_``, ``u_acc.u_set_2._031_``,
``u_acc.u_set_3._031_``) and the engine takes five clip nets
(``u_xfe.u_points._0012_``, ``_0025_``, ``_0029_`` inverted, ``_0080_``,
``_0084_``).

Spares within reach
-------------------

``tests/cases/spare_need_121.tsv`` holds the count in the spare groups'
kinds above, by tap point, with the instances whose centre is the tap
point. ``make spare-reach`` (``scripts/spare_reach.py``) takes, for each tap
point in turn, the spares of the groups within 40 um of it, nearest first,
and fails unless they give twice the need of flops, gates and inverters. A
spare taken by one tap point is not counted again for another. A gate is any
spare NAND, NOR, AOI, OAI, XOR or XNOR, because the few gates of a tap point
can be mapped onto any of those forms, and the count above shows how. The
result on the final layout of release 1.2 is ``runs/spare_reach.txt``.

The reach is 40 um rather than the 30 um that bounds each register's
nearest group, because a tap point is the centre of several tapped
registers. On layout run 16 every tap point is covered twice over at 30 um
as well. On layout run 15 the engine's tap point, then in the north-east
corner, had one group within 30 um, and so two of the four inverters that
twice its need asks for.

The register unit holds the status, settings, counters and read path where
late fixes gather, so the placement gives it three groups beyond the cover,
about the centre of its registers. Without them (layout run 14) the unit had
two groups within 30 um, 24 gates and 4 inverters, against the 32 and 10
that twice its need asks for.

The new wires of the change are long: the write strobe runs about 250 um to
bank group 0, and the flags of groups 0 and 2 about 130 and 140 um to the
register unit (from the placement of layout run 14). These are the most
likely to need a spare buffer.

What was not checked
--------------------

The count is of the synthesised netlist. The layout replaces plain flops by
scan flops (the spare flops are SDFHx1) and adds buffers, neither of which
is counted here. The change was not placed, routed or timed, and no
equivalence proof was run on either netlist of the branch.
