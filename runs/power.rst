Workload power before power work
================================

This is the record of layout run 10 (releases 1.0 and 1.0.1). The work it
planned, and the figures of release 1.1, are in ``runs/power_recovery.rst``.

Sign-off puts the sustained workload at 154.7 mW at TT. This record breaks
that figure down by unit and by kind, counts how often each macro and each
clock gate is enabled, and lists the fixes worth making, largest first. No
design file changed.

Every figure comes from one sign-off folder, that of ``make signoff`` on a
clean checkout with layout run 10 (sign-off run 6, report written 23 December
2026, 23:17 UTC). Its power check ran ``test=workload`` (seed 1, clk at
0.709 ns, ring_clk at 5 ns, 135,415 clk cycles, 96.0 us) and annotated 100 %
of 360,053 pins. The script read these files of the folder and nothing else:

========================= ==================================================
file                      what it gives
========================= ==================================================
``power/instances.tsv``   internal, switching and leakage power per instance
``power/macro*.lib``      clock pin energy of each macro
``activity/activity.tcl`` toggle rate and share of time high of every pin
``activity/run.log``      the workload's cycle count
``layout/final.v``        connections, to follow hold buffers and clock trees
``report.json``           the totals to check against
========================= ==================================================

The fixed macro estimates come from the specification's limits in
``signoff/oxlip_rdp.limits.toml``. The commands were::

   make power-breakdown SIGNOFF_POWER_RUN=<clean checkout>/build/signoff/whole
   make power-breakdown-fault SIGNOFF_POWER_RUN=<clean checkout>/build/signoff/whole

The first took 10 s on one core and printed::

   power_breakdown: 154.74 mW in all, largest difference from the report 0.000001 mW

The second cuts the row of ``u_acc.u_set_0.u_bank_0.u_macro`` in a linked
copy of the folder down to four columns. The script refused it as it must::

   power_breakdown: instances.tsv line 144988: 'u_acc.u_set_0.u_bank_0.u_macro\tfakeram_256x128\t0.0037941213231533766\t2.0907618818455376e-5'

A folder without ``report.json`` failed too (``missing file``).

Where the power goes
--------------------

The sums over ``instances.tsv`` equal every total of the report to within
1 nW, and the 68.0 mW of fixed estimates close the gap to 154.7 mW. The
report's four groups are reproduced exactly: sequential is the 17,109 scan
registers, clock is the 1,158 clock buffers and the 51 clock gates, macro is
the 16 macros, and combinational is everything else.

================================================ ======= =====
kind                                             mW      %
================================================ ======= =====
fixed macro estimates of the specification       68.00   43.9
macro internal power (clock pins)                64.50   41.7
register clock pins                              7.36    4.8
clock network (buffers, gates, clock nets)       4.74    3.1
logic (gates, buffers, register and macro nets)  5.71    3.7
leakage (2.06 mW of it in the macros)            2.35    1.5
register internal power other than the clock     2.08    1.3
total                                            154.74  100.0
================================================ ======= =====

Only the second, third and fourth rows can move much. The fixed estimates
are 5 mW for each of the twelve 256x128 banks and 2 mW for each of the four
128x64 macros whatever the design does. The macros' Liberty charges
1.345 pJ on each edge of every clock pin, with no condition on ``ce_in``, so
each single-port macro takes 3.79 mW and the two-port spillover file twice
that, however often it is accessed. Those clock pins make up all but 3 uW
of the 64.5 mW of macro internal power.

The register clock pin figure rests on 492 registers whose D and QN never
toggle while their clock runs at full rate. Their internal power is their
clock pin's alone, 0.627 fJ per clock edge on average. A least-squares fit
over all 17,109 registers against clock, D and QN toggle rates gave
0.611 fJ, so the split is sound to a few per cent. Of the 7.36 mW,
3.03 mW is taken by the 1,714 registers on the ungated clock.

By unit, ``u_acc`` takes 109.2 mW (107.3 of it in its twelve banks),
``u_corr`` 21.6, ``u_xfe`` 14.5 and ``u_rfft`` 4.9. The ungated clock
tree from the port to the leaves and the macros is 2.77 mW. SLVT is 27.2 %
of cells over the block, 55.9 % in ``u_corr`` and 67.9 % among the repair
buffers and remapped gates, and near 15 to 19 % in the other large units. A
clock buffer is counted with the unit whose gated clock it carries, as its
name tells, and with the clock root when it carries clk or ring_clk itself.

Cells added by the layout, found by their names:

================================= =========================================== =====
group                             instance names                              cells
================================= =========================================== =====
hold buffers                      ``holdN``                                   4,962
repair buffers and remapped gates ``rebufferN``, ``remapN``, ``load_slewN``   5,673
clock buffers                     ``clkbuf_*``, ``clock_macro_buffer_N``      1,158
scan enable and scan out drivers  ``scan_en_buffer_*``, ``scan_out_buffer_N`` 828
port buffers                      ``inputN``, ``outputN``                     290
================================= =========================================== =====

Macro and clock gate activity
-----------------------------

Sign-off's activity file holds, for every pin, its toggle rate and its share
of time high over the whole workload run. The enables of the macros and the
``ENA`` pins of the clock gates are among those pins, so no further
simulation was needed and no monitor was written. The bench's signals change
just after a clock edge and the run has no cell delays, so the share of time
high is the share of cycles in which the enable is asserted, to within one
cycle at each edge.

The accumulator banks are enabled in 5.5 to 11.9 % of cycles, the three
spectrum macros in 19.7 % and the spillover file in under 0.7 % on each
port. Every clock gate of the range FFT and the correlation lanes is enabled
18.3 % of the time, the share of cycles that carry a sample, and those of the
transform engine about 7.7 %. Three gates are never disabled
(``u_xfe.u_pack.u_pack_gate``, ``u_xfe.u_sched.u_feed_gate`` and
``u_xfe.u_spill.u_stage_gate``), because their enable is the engine's
``advance``, which falls only on a stall. The full tables follow at the end.

Plan
----

The fixes below are ordered by the saving each could give on the sign-off
figure. Each saving is worked out from the tables of this record. None was
built, timed or simulated.

==== ======================================================== =============== ==========================================
item fix                                                      saving (mW)     basis
==== ======================================================== =============== ==========================================
a    gate each macro clock with its enables                   58.0            Liberty clock pin power times idle share
e1   gate the registers that run on the ungated clock         up to 2.5       their clock pins, at the FFTs' enable share
b    circular buffers for the two first-stage delay lines     1.4 to 1.7      register and clock power of the lines
e2   qualify the three always-on clock gates by valid data    0.8             their clock pins and leaves at 7.7 %
c    remove hold buffers by scan order and macro clock skew   0.2 to 0.3      the hold buffers' own power
d    swap SLVT cells to LVT where setup slack allows          up to 0.17      SLVT leakage less the LVT figure
==== ======================================================== =============== ==========================================

The fixed estimates, 68.0 mW, do not depend on the design, so no fix
touches them. Items a to e together would bring the figure from 154.7 mW
to between about 91 and 95 mW.

a. Macro clock gating
~~~~~~~~~~~~~~~~~~~~~

Each macro's clock pin takes 3.79 mW whether or not the macro is accessed.
A clock gate in each SRAM wrapper, enabled by ``ce_in`` (by ``ren_in`` and
``wen_in`` for the two clocks of the spillover file) and forced on by
``scan_en``, would leave the energy of the accessed cycles only. With the
enabled shares of the macro table, that saves 57.63 mW across the 16 macros,
12 of them 3.34 to 3.59 mW each and the spillover file 7.54 mW. A further
0.39 mW comes off the 17 macro clock buffers (0.43 mW now) if the gates sit
ahead of them. Seventeen gates add about 17 uW, judging by the present ones.

This saving is in the terms of the macros' Liberty, which charges the clock
edge without regard to the enable. A real SRAM with its enable low draws much
less than an access, so on silicon the gain would be smaller. The sign-off
figure and the IR-drop check both use this Liberty, so both would follow it.
The gate's enable must settle before the clock edge at the gate, which sits
earlier than the macro pin. The chip enables come from logic, not straight
from registers (``u_acc.u_set_0.u_bank_0._009_`` for example), so their
setup slack to the gate has to be timed before the change is made. The gate
also moves the macro clock, and the clock tree must balance it to keep the
hold margin at the macro inputs.

b. First-stage delay lines
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_rfft.u_stage1.u_delay`` and ``u_xfe.u_fft.u_first.u_delay`` are 64 words
of 32 bits, shifted on every sample. Every register's clock pin fires on
every sample, and the data move through all 64 words. Their power now, in mW:

=============================== ========== ===== ========== =====
line                            clock pins data  clock tree total
=============================== ========== ===== ========== =====
``u_rfft.u_stage1.u_delay``     0.663      0.394 0.264      1.322
``u_xfe.u_fft.u_first.u_delay`` 0.285      0.215 0.114      0.614
=============================== ========== ===== ========== =====

Clock pins are 2,048 registers times 0.627 fJ times the line's clock rate
(18.3 % and 7.9 % of the edges of clk). Data is the rest of the registers'
power. A circular buffer writes one word per sample through one of 64 row
gates and reads the word about to be overwritten through a 64-to-1
multiplexer, with one 6-bit counter as both addresses. The delay stays 64
samples, so the latency doesn't change. Clock pins and data drop to 1/64 of
now (0.017 and 0.008 mW). The 64 row gates and their feed cost about
0.06 mW (0.03 mW in the engine), and the multiplexer, about 2,000
two-input equivalents per line, 0.1 to 0.3 mW at two to six times the
logic's mean of 0.05 uW per cell. The saving is 0.95 to 1.15 mW in the
range FFT and 0.45 to 0.54 mW in the engine. The same change to the 32-word
lines of ``u_rfft.u_stage2`` and ``u_xfe.u_fft.u_core1`` (0.68 and
0.31 mW) would give about 0.5 to 0.7 mW more. Each 64-word line gains
about 2,000 cells, so the cell count moves toward the planned 85,000, not
away.

c. Hold buffers
~~~~~~~~~~~~~~~

The 4,962 hold buffers take 0.31 mW and leak next to nothing, since all but
9 are LVT. The script followed each chain of buffers to the pins it ends at:

- 3,335 end at a register's scan input and start at another register's
  output, 1,375 of them in ``u_xfe`` and 1,178 in ``u_rfft``.
- 681 end at macro inputs, 542 of them at the write data of the accumulator
  banks and 79 at their addresses.
- 610 end at other gate inputs and 336 at register D pins.

The scan chains join registers on different clock gates and even in
different units. The worst hold path at SS in func mode runs from a product
register of ``u_rfft.u_twiddle3``, whose gated clock arrives at 290.6 ps, to
the scan input of ``u_acc.u_set_0.bank_address[1]``, whose ungated leaf
arrives at 360.3 ps. The capture clock is 70 ps late. Shift mode runs on the
same clock tree with the gates forced on, so the buffers are needed in both
modes. At the banks,
the macro's Liberty hold time is 50 ps, and its clock, through
``clock_macro_buffer_10``, arrives 27.6 ps after that of the launching
``write_data`` register at FF. The path needs at least 76 ps from the
launching clock pin against a clock to output of 31 ps, so it carries two
HB1 buffers and meets with 6.1 ps, the block's worst hold slack. Ordering each chain by clock gate and placement,
and launching the banks' inputs from registers on an earlier leaf, could
remove most of them. The power gained is small (0.136 mW after register
outputs, 0.179 mW after gates). The area gained is 3 to 4 % of the cells.

d. SLVT to LVT
~~~~~~~~~~~~~~

The 25,947 SLVT cells leak 0.204 mW at TT, 7.9 nW each against 1.2 nW for an
LVT cell. Swapping every one would save at most 0.17 mW, plus a little
internal power. At SS, 34,653 of the 36,522 func endpoints have more than
100 ps of setup slack, and 28 have less than 50 ps, so many swaps should fit.
Which SLVT cells lie only on paths with room was not checked. Leakage counts
for more at 100 C, but the workload figure is taken at TT.

e. Other findings
~~~~~~~~~~~~~~~~~

1,714 registers run on the ungated clock, with 3.03 mW at their clock pins
and most of the 2.34 mW of the ungated tree's 257 buffers. The largest
groups are ``u_xfe.u_points`` (266 registers, 0.47 mW), ``u_xfe.u_col`` and
``u_corr`` (187 each, 0.33 mW), the two output skid buffers (164 each,
0.29 mW), ``u_regs`` (129, 0.23 mW) and ``u_acc`` (104, 0.18 mW). If they
hold their values as often as the FFTs do (82 to 92 % of cycles), gates
would save up to about 2.5 mW. How often each actually holds was not
measured. The activity file has their D and QN pins, so it can be.

The gates of ``u_xfe.u_spill``, ``u_xfe.u_sched`` and ``u_xfe.u_pack`` take
``advance || rst`` as their enable, and ``advance`` stays high unless the
outputs are full, so they never gate in the workload. Their 327 registers
take 0.58 mW at the clock pins and their leaves 0.27 mW. An enable that also
needs valid data in the stage would, at the engine's 7.7 %, save about
0.78 mW, provided those stages hold no state that must advance without data.
That was not checked in the RTL.

The repair buffers and remapped gates take 0.97 mW and are 68 % SLVT. They
are the largest SLVT group after ``u_corr`` and fall under item d.

What was not checked
--------------------

- No simulation ran. The activity is sign-off's, from a run without cell
  delays, so glitch power is left out, as the report notes.
- Power is at TT only. The macros' views are typical only and their power is
  the abstract Liberty plus the specification's fixed estimates, so every
  macro figure here is an estimate.
- The register clock pin energy is one mean, 0.627 fJ, for every register.
  502 of the 17,109 registers are x2 or x3 cells, and the clock slew varies.
- The enabled shares equal the share of time high and can differ by one
  cycle at each edge of an enable.
- No saving in the plan was built, timed or simulated. The multiplexer cost
  in item b and the idle shares in item e are assumptions stated above.
- The hold diagnosis rests on the endpoint tally and on the worst hold paths
  in the FF and SS reports of the folder (10 paths each), not on every path.

Tables
------

The tables below are the output of ``make power-breakdown`` on the folder
named above, unchanged.


Sums against the report
~~~~~~~~~~~~~~~~~~~~~~~

============================== ===================== ================ ===============
figure                         sum of instances (mW) report.json (mW) difference (mW)
============================== ===================== ================ ===============
cells and macros (Liberty)     86.7384               86.7384          -0.000001
internal                       77.3194               77.3194          +0.000000
switching                      7.0702                7.0702           +0.000000
leakage                        2.3488                2.3488           +0.000000
macro (Liberty plus estimates) 134.9170              134.9170         -0.000000
sequential                     10.2230               10.2230          +0.000000
clock                          4.7476                4.7476           +0.000000
combinational                  4.8508                4.8508           +0.000000
total                          154.7384              154.7384         -0.000001
============================== ===================== ================ ===============

Power by kind
~~~~~~~~~~~~~

========================================== ====== =====
kind                                       mW     %
========================================== ====== =====
macro fixed estimates                      68.00  43.9
macro internal (Liberty, clock pins)       64.50  41.7
register clock pins                        7.36   4.8
clock network (buffers, gates, clock nets) 4.74   3.1
logic: synthesized gates                   3.38   2.2
leakage                                    2.35   1.5
register data (internal)                   2.08   1.3
logic: repair buffers and remapped gates   0.93   0.6
register output switching                  0.73   0.5
macro output switching                     0.35   0.2
logic: hold buffers                        0.31   0.2
logic: port buffers                        0.01   0.0
logic: scan enable and scan out drivers    0.00   0.0
total                                      154.74 100.0
========================================== ====== =====

Power by unit
~~~~~~~~~~~~~

================================= ===== ====== ======== ====== ========= ===== ===== ======= ======
unit or group                     cells SLVT % estimate macros registers clock logic leakage total
================================= ===== ====== ======== ====== ========= ===== ===== ======= ======
u_acc                             6655  15.2   60.00    45.76  1.18      0.21  0.49  1.56    109.20
u_corr                            20509 55.9   6.00     11.51  1.65      0.33  1.64  0.49    21.61
u_xfe                             29763 15.4   2.00     7.59   3.69      0.63  0.38  0.19    14.47
u_rfft                            25220 18.9   0.00     0.00   3.13      0.81  0.86  0.05    4.86
clock root                        274   0.0    0.00     0.00   0.00      2.77  0.00  0.00    2.77
repair buffers and remapped gates 5673  67.9   0.00     0.00   0.00      0.00  0.93  0.05    0.97
hold buffers                      4962  0.2    0.00     0.00   0.00      0.00  0.31  0.00    0.31
u_regs                            530   18.7   0.00     0.00   0.23      0.00  0.00  0.00    0.23
u_ring                            509   0.4    0.00     0.00   0.17      0.00  0.00  0.00    0.17
u_smp_in                          149   7.4    0.00     0.00   0.12      0.00  0.00  0.00    0.12
port buffers                      290   39.3   0.00     0.00   0.00      0.00  0.01  0.00    0.01
u_rst_sync                        5     0.0    0.00     0.00   0.01      0.00  0.00  0.00    0.01
scan enable and scan out drivers  828   0.0    0.00     0.00   0.00      0.00  0.00  0.00    0.00
top-level synthesized gates       191   18.3   0.00     0.00   0.00      0.00  0.00  0.00    0.00
u_ring_rst_sync                   5     0.0    0.00     0.00   0.00      0.00  0.00  0.00    0.00
total                             95563 27.2   68.00    64.85  10.17     4.74  4.62  2.35    154.74
================================= ===== ====== ======== ====== ========= ===== ===== ======= ======

Power columns are in mW.

Macro accesses
~~~~~~~~~~~~~~

=============================== ================== ===== ====== ========= ====== ======= ============ ===============
macro                           cell               clock enable enabled % cycles write % clock pin mW gated saving mW
=============================== ================== ===== ====== ========= ====== ======= ============ ===============
u_acc.u_set_0.u_bank_0.u_macro  fakeram_256x128    clk   ce_in  11.91     16128  5.96    3.794        3.342
u_acc.u_set_0.u_bank_1.u_macro  fakeram_256x128    clk   ce_in  11.91     16128  5.96    3.794        3.342
u_acc.u_set_0.u_bank_2.u_macro  fakeram_256x128    clk   ce_in  11.91     16128  5.96    3.794        3.342
u_acc.u_set_1.u_bank_0.u_macro  fakeram_256x128    clk   ce_in  11.91     16128  5.96    3.794        3.342
u_acc.u_set_1.u_bank_1.u_macro  fakeram_256x128    clk   ce_in  11.91     16128  5.96    3.794        3.342
u_acc.u_set_1.u_bank_2.u_macro  fakeram_256x128    clk   ce_in  11.91     16128  5.96    3.794        3.342
u_acc.u_set_2.u_bank_0.u_macro  fakeram_256x128    clk   ce_in  10.96     14848  4.16    3.794        3.378
u_acc.u_set_2.u_bank_1.u_macro  fakeram_256x128    clk   ce_in  10.96     14848  4.16    3.794        3.378
u_acc.u_set_2.u_bank_2.u_macro  fakeram_256x128    clk   ce_in  10.96     14848  4.16    3.794        3.378
u_acc.u_set_3.u_bank_0.u_macro  fakeram_256x128    clk   ce_in  5.48      7424   2.08    3.794        3.586
u_acc.u_set_3.u_bank_1.u_macro  fakeram_256x128    clk   ce_in  5.48      7424   2.08    3.794        3.586
u_acc.u_set_3.u_bank_2.u_macro  fakeram_256x128    clk   ce_in  5.48      7424   2.08    3.794        3.586
u_corr.u_spec[0].u_sram.u_macro fakeram7_128x64    clk   ce_in  19.66     26624  0.76    3.794        3.048
u_corr.u_spec[1].u_sram.u_macro fakeram7_128x64    clk   ce_in  19.66     26624  0.76    3.794        3.048
u_corr.u_spec[2].u_sram.u_macro fakeram7_128x64    clk   ce_in  19.66     26624  0.76    3.794        3.048
u_xfe.u_spill.u_rf.u_macro      fakeregfile_128x64 rclk  ren_in 0.57      768    -       3.794        3.773
u_xfe.u_spill.u_rf.u_macro      fakeregfile_128x64 wclk  wen_in 0.66      896    -       3.794        3.769
=============================== ================== ===== ====== ========= ====== ======= ============ ===============

The workload runs 135415 cycles of clk at 0.709 ns. Gating each macro clock with its enable would save 57.63 mW of Liberty clock pin power.

Clock gate enables
~~~~~~~~~~~~~~~~~~

================================= ========= ============ =============
clock gate                        enabled % enable edges gate power uW
================================= ========= ============ =============
u_acc.u_drain.u_icg               4.64      8            0.75
u_acc.u_group[0].u_datapath.u_icg 18.25     4            1.11
u_acc.u_group[1].u_datapath.u_icg 18.25     4            1.02
u_acc.u_group[2].u_datapath.u_icg 18.25     4            1.06
u_corr.u_lane[0].u_lane.u_icg     18.25     4            1.09
u_corr.u_lane[1].u_lane.u_icg     18.25     4            1.00
u_corr.u_lane[2].u_lane.u_icg     18.25     4            0.98
u_corr.u_lane[3].u_lane.u_icg     18.25     4            1.02
u_corr.u_lane[4].u_lane.u_icg     18.25     4            1.12
u_corr.u_lane[5].u_lane.u_icg     18.25     4            1.08
u_corr.u_lane[6].u_lane.u_icg     18.25     4            0.97
u_corr.u_lane[7].u_lane.u_icg     18.25     4            1.07
u_rfft.u_stage1.u_delay.u_icg     18.30     4            1.06
u_rfft.u_stage1.u_icg             18.30     4            1.03
u_rfft.u_stage2.u_delay.u_icg     18.28     4            1.03
u_rfft.u_stage2.u_icg             18.28     4            1.06
u_rfft.u_stage3.u_delay.u_icg     18.27     4            1.02
u_rfft.u_stage3.u_icg             18.27     4            1.08
u_rfft.u_stage4.u_delay.u_icg     18.26     4            0.97
u_rfft.u_stage4.u_icg             18.26     4            1.05
u_rfft.u_stage5.u_delay.u_icg     18.26     4            1.02
u_rfft.u_stage5.u_icg             18.26     4            1.10
u_rfft.u_stage6.u_delay.u_icg     18.25     4            1.08
u_rfft.u_stage6.u_icg             18.25     4            1.08
u_rfft.u_stage7.u_delay.u_icg     18.25     4            1.01
u_rfft.u_stage7.u_icg             18.25     4            1.09
u_rfft.u_twiddle1.u_icg           18.26     4            1.02
u_rfft.u_twiddle2.u_icg           18.26     4            1.05
u_rfft.u_twiddle3.u_icg           18.26     4            1.04
u_xfe.u_fft.u_core1.u_delay.u_icg 7.76      10           0.75
u_xfe.u_fft.u_core1.u_icg         7.76      10           0.80
u_xfe.u_fft.u_core2.u_delay.u_icg 7.72      10           0.73
u_xfe.u_fft.u_core2.u_icg         7.72      10           0.79
u_xfe.u_fft.u_core3.u_delay.u_icg 7.69      10           0.72
u_xfe.u_fft.u_core3.u_icg         7.69      10           0.80
u_xfe.u_fft.u_core4.u_delay.u_icg 7.68      10           0.74
u_xfe.u_fft.u_core4.u_icg         7.68      10           0.80
u_xfe.u_fft.u_core5.u_delay.u_icg 7.67      10           0.81
u_xfe.u_fft.u_core5.u_icg         7.67      10           0.80
u_xfe.u_fft.u_core6.u_delay.u_icg 7.67      10           0.81
u_xfe.u_fft.u_core6.u_icg         7.67      10           0.81
u_xfe.u_fft.u_first.u_delay.u_icg 7.86      10           0.77
u_xfe.u_fft.u_first.u_icg         7.86      10           0.76
u_xfe.u_fft.u_twiddle0.u_icg      7.68      10           0.75
u_xfe.u_fft.u_twiddle1.u_icg      7.68      10           0.75
u_xfe.u_fft.u_twiddle2.u_icg      7.68      10           0.75
u_xfe.u_pack.u_pack_gate          100.00    0            2.43
u_xfe.u_scale.u_capture_gate      4.64      8            0.75
u_xfe.u_scale.u_shift_gate        4.64      8            0.74
u_xfe.u_sched.u_feed_gate         100.00    0            2.45
u_xfe.u_spill.u_stage_gate        100.00    0            2.86
================================= ========= ============ =============

Register clock pins
~~~~~~~~~~~~~~~~~~~

A register clock pin takes 0.627 fJ per clock edge, the mean of 492 registers whose D and QN never toggle on the full-rate clock.

============================= ========= ============
block and clock               registers clock pin mW
============================= ========= ============
u_xfe.u_fft (gated clk)       5791      0.795
u_rfft.u_stage1 (gated clk)   2103      0.681
u_xfe.u_points (clk)          266       0.470
u_xfe.u_spill (gated clk)     242       0.428
u_rfft.u_stage2 (gated clk)   1082      0.350
u_corr (clk)                  187       0.331
u_xfe.u_col (clk)             187       0.331
u_xfe.u_dop_skid (clk)        164       0.290
u_xfe.u_rp_skid (clk)         164       0.290
u_regs (clk)                  129       0.228
u_acc (clk)                   104       0.184
u_rfft.u_stage3 (gated clk)   567       0.183
u_acc.u_group[0] (gated clk)  480       0.155
u_acc.u_group[2] (gated clk)  480       0.155
u_ring.u_core (clk)           82        0.145
u_rfft.u_twiddle1 (gated clk) 438       0.141
u_rfft.u_twiddle2 (gated clk) 438       0.141
u_rfft.u_twiddle3 (gated clk) 438       0.141
u_xfe.u_fft (clk)             76        0.134
u_smp_in (clk)                63        0.111
u_acc.u_group[1] (gated clk)  320       0.103
u_rfft.u_stage4 (gated clk)   314       0.101
u_xfe.u_sched (gated clk)     52        0.092
u_xfe.u_drain (clk)           48        0.085
u_corr.u_lane[3] (gated clk)  250       0.081
u_corr.u_lane[1] (gated clk)  247       0.080
u_corr.u_lane[2] (gated clk)  247       0.080
u_corr.u_lane[4] (gated clk)  247       0.080
u_corr.u_lane[5] (gated clk)  247       0.080
u_corr.u_lane[7] (gated clk)  246       0.079
u_corr.u_lane[6] (gated clk)  245       0.079
u_corr.u_lane[0] (gated clk)  244       0.079
u_xfe.u_spill (clk)           44        0.078
u_rfft.u_stage5 (gated clk)   183       0.059
u_xfe.u_pack (gated clk)      33        0.058
u_acc.u_set_0 (clk)           30        0.053
u_acc.u_set_1 (clk)           30        0.053
u_acc.u_set_2 (clk)           30        0.053
u_acc.u_set_3 (clk)           30        0.053
u_xfe.u_sched (clk)           30        0.053
u_rfft (clk)                  24        0.042
u_rfft.u_stage6 (gated clk)   122       0.039
u_rfft.u_stage7 (gated clk)   87        0.028
u_ring.u_node (ring_clk)      103       0.026
u_acc.u_drain (clk)           13        0.023
u_xfe.u_drops (clk)           8         0.014
u_xfe.u_scale (gated clk)     98        0.008
u_rst_sync (clk)              3         0.005
u_acc.u_drain (gated clk)     48        0.004
u_xfe.u_scale (clk)           2         0.004
u_ring_rst_sync (ring_clk)    3         0.001
============================= ========= ============

Delay lines
~~~~~~~~~~~

=========================== ========= ============ ========================= ========
delay line                  registers registers mW clock buffers and gate mW total mW
=========================== ========= ============ ========================= ========
u_rfft.u_stage1.u_delay     2048      1.057        0.264                     1.322
u_rfft.u_stage2.u_delay     1024      0.543        0.131                     0.675
u_xfe.u_fft.u_first.u_delay 2048      0.500        0.114                     0.614
u_rfft.u_stage3.u_delay     512       0.289        0.063                     0.352
u_xfe.u_fft.u_core1.u_delay 1024      0.247        0.061                     0.309
u_rfft.u_stage4.u_delay     256       0.147        0.033                     0.180
u_xfe.u_fft.u_core2.u_delay 512       0.124        0.027                     0.151
u_rfft.u_stage5.u_delay     128       0.075        0.018                     0.092
u_xfe.u_fft.u_core3.u_delay 256       0.062        0.014                     0.077
u_rfft.u_stage6.u_delay     64        0.038        0.012                     0.050
u_xfe.u_fft.u_core4.u_delay 128       0.032        0.008                     0.039
u_rfft.u_stage7.u_delay     32        0.020        0.007                     0.027
u_xfe.u_fft.u_core5.u_delay 64        0.016        0.006                     0.022
u_xfe.u_fft.u_core6.u_delay 32        0.008        0.003                     0.012
=========================== ========= ============ ========================= ========

Hold buffers
~~~~~~~~~~~~

================================= ============== =============== ========= =======
endpoint unit                     endpoint pin   chain starts at endpoints buffers
================================= ============== =============== ========= =======
u_xfe                             register SI    register output 1193      1375
u_rfft                            register SI    register output 990       1178
u_acc                             macro wd_in    gate output     809       542
u_acc                             gate input     register output 309       488
u_acc                             register SI    register output 225       348
u_corr                            register SI    register output 223       288
u_xfe                             register D     gate output     111       134
u_acc                             register D     gate output     74        105
u_acc                             macro addr_in  gate output     67        79
u_rfft                            register D     gate output     54        55
u_corr                            gate input     register output 52        23
u_xfe                             gate input     gate output     31        30
u_smp_in                          register D     gate output     27        38
u_xfe                             gate input     register output 27        23
u_smp_in                          register SI    register output 25        26
u_ring                            register SI    register output 25        26
u_corr                            register SI    gate output     24        31
u_regs                            register SI    register output 18        24
repair buffers and remapped gates gate input     gate output     16        20
u_acc                             macro we_in    gate output     10        11
u_acc                             register SI    gate output     10        12
u_acc                             macro ce_in    gate output     8         9
u_xfe                             macro wdata_in gate output     8         4
u_rfft                            gate input     register output 8         14
u_corr                            macro addr_in  gate output     7         7
u_xfe                             macro waddr_in gate output     7         14
u_rfft                            register SI    port            7         20
u_xfe                             macro raddr_in gate output     6         6
u_corr                            macro wd_in    gate output     5         5
u_rfft                            register SI    gate output     5         5
u_corr                            gate input     gate output     4         2
port buffers                      gate input     port            4         4
u_corr                            register D     gate output     3         3
repair buffers and remapped gates gate input     register output 2         3
u_acc                             gate input     gate output     2         3
u_xfe                             macro wen_in   gate output     1         1
u_corr                            macro we_in    gate output     1         1
u_corr                            macro ce_in    gate output     1         1
u_xfe                             macro ren_in   gate output     1         1
u_ring_rst_sync                   register SI    gate output     1         2
u_ring                            register D     gate output     1         1
================================= ============== =============== ========= =======

- 3335 buffers end at a register SI
- 681 buffers end at a macro input
- 610 buffers end at a gate input
- 336 buffers end at a register D
- 1122 buffers follow a gate output, 0.179 mW
- 24 buffers follow a port, 0.000 mW
- 3816 buffers follow a register output, 0.136 mW

Leakage by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

== ===== ========== ===========
Vt cells leakage mW per cell nW
== ===== ========== ===========
L  69616 0.083      1.2
SL 25947 0.204      7.9
== ===== ========== ===========

Cells by layout group
~~~~~~~~~~~~~~~~~~~~~

================================= =====
group                             cells
================================= =====
hold buffers                      4962
repair buffers and remapped gates 5673
clock buffers                     1158
scan enable and scan out drivers  828
port buffers                      290
top-level synthesized gates       191
================================= =====
