Clock trunk trial (not kept)
============================

We tried a designed top for the clk tree. A trunk runs from the clk pin at
the middle of the south edge to one tap in each span of the strip, and the
tree builder clusters only the leaves below each tap. The trial started from
the placed database of layout run 8 (``2_clone``) and was judged against
that run's own tree, first at the tree stage and then after route and ECO.
It was not kept. The tree it built was no shorter than the present one, and
its skew was larger. ``flow/cts.tcl`` is unchanged. The script of the trial
is in commits 01a3c47 and 421849b.

Sink map
--------

The map was printed by query from the placed database. A register on the
clk net counts at its own place, a clock gate with all its registers at their
mean place. Spans end at the west edge of each spectrum macro and at the
east edge of the last bank.

========== ============ ========== ============ ===== ========== =============
span       x, um        registers  behind gates gates SRAM pins  mean x, y, um
========== ============ ========== ============ ===== ========== =============
west       2.2-58.3     4,887      4,862        12    0          27.0, 50.2
group 0    58.3-165.8   2,003      1,881        8     5          104.1, 52.1
group 1    165.8-273.2  1,797      1,653        8     5          205.5, 47.0
group 2    273.2-376.4  3,312      2,823        4     5          322.4, 38.1
east       376.4-443.7  5,004      4,070        19    2          410.4, 53.8
========== ============ ========== ============ ===== ========== =============

Of the 17,003 clk registers, 15,289 are behind the 51 clock gates. The two
ends hold 58 % of them. The largest gated nets are the 2,048-register delay
lines of the range FFT's first stage (west) and of the Doppler FFT's first
stage, which the placer spread from x = 279 to 398 um. The pin is at
x = 222.9 um, so the west and east halves are nearly mirror images.

The structure
-------------

A BUFx16f root stands in the band under the banks above the pin. Each half
has a BUFx16f branch buffer halfway to its far tap, which drives the half's
two taps (the west end and group 0, group 2 and the east end). Group 1 has a
branch buffer of its own, so that every tap is three cells from the pin. Each
tap stands at the mean place of its span's registers, moved below a macro
where that place lies on one, and is sized by its registers (BUFx16f above
4,000, BUFx12 above 2,000, BUFx8 below). The trunk's nets were given M6 and
M7. Each SRAM clock pin hangs on its
own BUFx12 from the parent of the nearest ungated leaf below its span's tap.

Four trials were run at the tree stage, each fixing what the one before
showed:

1. One call of the tree builder with the five tap nets and the 51 gated nets.
   The gated trees were not balanced against the taps' trees: the builder
   read 259.8 ps of skew, and hold repair added 5,127 buffers.
2. Two calls: the gated nets first, then the taps, whose trees then saw each
   gate with its own tree's delay. Skew fell to 84 ps. The west and group 0
   taps ended about 40 ps after the others. Their latest registers sat
   behind gates that the placer had left near their enable logic, up to
   144 um from their registers (``u_acc.u_group[0]``), so the tree below
   such a gate needed a level more.
3. Every gate more than 30 um from the mean place of its registers moved
   there (22 of 51), and delay buffers went in ahead of early taps. The
   buffers were counted against a latest tap that moved with each round,
   so the taps ratcheted up to 382.5 ps.
4. The same, against a fixed target. A BUFx4 adds about 26 ps at SS, so a
   tap gets the count nearest to its lag, and one more if it is still over
   13 ps early. The five taps' mean arrivals then lay between 359 and 377 ps.

Clock figures are from ``scripts/clock_report.tcl``, each the midpoint of
early and late arrival. At the tree stage it reads placement estimates, so
those figures read about 60 ps over the routed ones.

=============================== ============ ======= ======= ======= =======
tree stage, figure              present      trial 2 trial 3 trial 4 unit
=============================== ============ ======= ======= ======= =======
clk insertion SS, least         367.3        329.7   353.1   346.2   ps
clk insertion SS, mean          376.7        364.5   382.5   367.2   ps
clk insertion SS, most          394.9        413.6   421.0   398.1   ps
clk skew SS                     27.5         83.9    67.9    51.9    ps
SRAM pins after registers, SS   13.5         17.6    18.9    19.5    ps
clk insertion FF, mean          223.6                        232.7   ps
clk skew FF                     25.7                         47.1    ps
port registers from mean, SS    10.4         34.5    29.2    18.1    ps
setup, func SS                  -29.0        +1.6    +4.6    -9.9    ps
hold, func FF                   +9.8         +9.5    +10.0   +9.9    ps
hold buffers of the tree stage  2,885        2,736   2,807   2,770
=============================== ============ ======= ======= ======= =======

The shift mode read +1,833 ps of setup in both trees, and the same worst
hold as func.

Routed
------

Trial 4 was routed once (``make eco``, 4 minutes on 8 threads) and compared
with layout run 8. Slack is the router's own reading over all four scenes,
and sign-off's (``signoff run ... --only slack,clocks``) where given.

=============================== ============ ============ =======
routed, figure                  run 8        trial 4      unit
=============================== ============ ============ =======
clk insertion SS, least         306.8        304.4        ps
clk insertion SS, mean          317.3        319.0        ps
clk insertion SS, most          338.8        353.9        ps
clk skew SS                     31.9         49.5         ps
SRAM pins, SS mean              334.0        342.1        ps
clk insertion FF, least         174.6        179.5        ps
clk insertion FF, mean          183.9        197.2        ps
clk insertion FF, most          192.7        210.9        ps
clk skew FF                     18.1         31.4         ps
SRAM pins, FF mean              191.4        203.2        ps
port registers from mean, SS    10.4         17.3         ps
port registers from mean, FF    7.0          17.7         ps
ring_clk insertion SS, mean     230.4        194.2        ps
ring_clk insertion FF, mean     139.6        116.1        ps
setup after global route        +30.3        -20.8        ps
setup after detailed route      +56.8        +11.8        ps
setup, final                    +37.9        +38.9        ps
hold, final                     +10.0        +10.0        ps
sign-off setup, func SS         +6.1         +43.5        ps
sign-off hold, func FF          +6.8         +5.9         ps
router violations               0            0
hold buffers, route and ECO     1,892        2,689
cell area                       13,141       13,261       um2
=============================== ============ ============ =======

Cause
-----

The trunk does not shorten the tree because cells, not wires, set its delay.
At SS a clock buffer costs 30 to 35 ps and 100 um of wire 10 to 20 ps. Trial
2 reached its taps at 113 to 151 ps through three cells (root 33 ps, wire
15, branch 30 to 35, wire 3 to 22, tap 32 to 39). Below the taps the depth
is set by the gated nets: a 2,048-register delay line behind one ICGx1 takes
four levels below its gate (about 180 ps in trial 1). The builder's own tree
spends the same number of levels above the gates, so the two trees end at
the same depth, and neither comes much under 320 ps routed.

The skew rose because the taps split the tree into five parts that the
builder balances one by one and never against each other. The delay buffers
even the parts out to within half a step (13 ps) at SS, and they scale
differently at FF, where the skew rose from 18 to 31 ps. The SRAM pins and
the port registers move with their taps, so they drifted from the mean as
well. The setup gain of the tree stage (-9.9 against -29.0 ps) did not
survive routing: the router read 51 ps less setup after global route, and
the ECO then closed both layouts to the same slack.

Sign-off's slack and clocks checks both passed on trial 4, with its port
registers within 15.2 ps of the mean at SS (at most 35.5 ps allowed).
Sign-off read +43.5 ps of setup at SS on trial 4, against +6.1 ps on run 8.
Run 8's worst path runs from ``u_corr.access_code[0]`` to
``u_corr.spec_rdata[10]`` through a spectrum macro's typical-only view, and
trial 4's from the port ``dop_tready`` to ``u_xfe.u_dop_skid.spare_data[16]``.
The router read the two layouts within 1 ps of each other, so we take the
difference as the spread of repair and routing between two layouts, not as a
gain of the tree. Each layout was routed once.

Moving the clock gates to their registers was the one change that shortened
the trunk's tree (the west and group 0 taps came 17 and 49 ps earlier in
trial 3). With the tree builder's own tree it did not: moving the same 22
gates there gave a tree of 360.0 to 376.2 ps by the builder's estimate,
against 346.5 to 364.5 ps, and 3,139 hold buffers against 2,885, so that
change was not kept either.

A shorter clk tree would need fewer levels below the large clock gates (a
stronger gate, or one gate for each half of a delay line). That changes the
netlist, not the top of the tree, and was not tried.

Insertion for integration
-------------------------

The present tree stays, so the chip's top-level tree sees the figures of
layout run 8 (``runs/clock_SS.txt`` and ``runs/clock_FF.txt``):

========== ====== ======================= =======================
clock      corner registers, ps           SRAM pins, ps
========== ====== ======================= =======================
clk        SS     306.8 / 317.3 / 338.8   319.2 / 334.0 / 347.0
clk        FF     174.6 / 183.9 / 192.7   184.4 / 191.4 / 197.6
ring_clk   SS     224.2 / 230.4 / 231.1
ring_clk   FF     132.8 / 139.6 / 140.2
========== ====== ======================= =======================

Figures are least, mean and most.

Not checked
-----------

Trial 4 had only sign-off's slack and clocks checks, not its electrical,
routing, DRC or LVS checks. Timing at the SRAM pins rests on their
typical-only views and is an estimate. The trials ran once each with one
placement, so a difference of a few ps between them is within the noise of
repair. The tree stage figures of the present tree were read from layout run
8's own tree-stage database by the same script.
