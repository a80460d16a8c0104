Release 1.3's base at 666 ps
============================

The 1.5 GHz grade will use release 1.3's layout, so that layout was timed
with the 666 ps constraints (``constraints/func_1500.sdc``) before any work
on the grade. This record gives the failing endpoints by class, the two
``tready`` paths that design review case G1 named, the clock figures of the
base and the OCV on unshared clock latency in each worst path. No fix was
made; the specification's Timing section proposes one for each class.

Runs
----

Both ran in the clean checkout of sign-off run 14 on its build of layout
run 23, release 1.3's base (final DEF SHA-256 ``b1c352ba2471a3c1...``):

* ``make slack-1500``: ``signoff run signoff/oxlip_rdp_1500.toml --only
  slack,electrical --out build/signoff/grade_1500``, 9.6 minutes beside
  sign-off run 14.
* ``make paths-1500``: ``scripts/endpoint_slack.tcl`` in one run for each
  mode and corner (four side by side, 2.0 minutes), on sign-off's
  parasitics from the run above, and ``scripts/path_classes.py`` on each
  table (``runs/paths_1500/``). ``make paths-1500-fault`` showed the class
  script refusing an empty table and a table with one row cut short.

Sign-off's verdict was SIGNOFF FAIL on slack alone, as expected at a
period the layout was not made for::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed, 578 s
         fail setup/func/SS: -0.013622 ns (at least 0), u_smp_in.sample_valid$_DFF_P_/QN
         to u_rfft.u_stage1.u_delay.u_icg.u_cell/ENA; 11 of 36429 endpoints miss, by 0.0404 ns in all
   figures: period_ns=0.666 setup_slack_ns=-0.013622 hold_slack_ns=0.007829

Hold does not depend on the period (+7.8 ps). At FF, and in shift mode at
SS and FF, no endpoint fails. The project's script found the same 11
endpoints, the same worst path and the same total, 40.4 ps.

The same reading was first made on layout run 21 (sign-off run 13's
layout), where 31 endpoints failed by 18.2 ps at worst and 141.8 ps in all,
three of them ``dop_tready`` paths (-3.6 ps) and eleven in the stage 7
delay line of ``u_rfft`` (-7.4 ps). On that layout the script was first run
on the flow's own ``final.spef`` and found 326 failing endpoints: sign-off
extracts the layout afresh, its parasitics read up to 4 ps better on the
worst paths, and a few ps moved hundreds of endpoints across zero. ``make
paths-1500`` therefore reads sign-off's parasitics.

Failing endpoints by class, func at SS
--------------------------------------

Each endpoint falls in the first class whose rule matches its worst path:
a ``tready`` port as startpoint, any other port, a macro pin, then the unit
of the endpoint, and control for the rest.

=================================== ===== ======== ========
class                               count worst ps total ps
=================================== ===== ======== ========
tready inputs into the skid buffers 0
other port paths                    0
macro reads and writes              0
datapath u_rfft                     5     -13.62   -34.16
datapath u_corr                     5     -2.14    -5.59
datapath u_acc                      0
datapath u_xfe                      0
control                             1     -0.66    -0.66
all                                 11    -13.62   -40.40
=================================== ===== ======== ========

The five ``u_rfft`` endpoints are all in stage 1: its two clock gate
enables, its position counter and two delay line or output bits, reached
from ``u_smp_in.sample_valid`` and ``u_smp_in.padding`` through a chain of
about 15 repair buffers, inverters and gates. The worst of them ends at a
clock gate's enable, captured by the gate's own clock at 174 ps, high in
the tree. The five ``u_corr`` endpoints are lane products from ``s_q[2]``
in lanes 1 and 6, and the control endpoint is the top bit of the column
error counter in ``u_regs``.

The tready paths
----------------

============ =========== ================================================== ==========
input        slack, SS   endpoint                                           slack, FF
============ =========== ================================================== ==========
rp_tready    +0.10 ps    ``u_xfe.u_rp_skid.spare_data[68]``                 +149.9 ps
dop_tready   +8.79 ps    ``u_xfe.u_dop_skid.spare_data[60]``                +119.2 ps
============ =========== ================================================== ==========

Design review case G1 expected about -14.6 ps on the ``dop_tready`` path,
from release 1.2's +28.4 ps at 709 ps. On release 1.3's base both
``tready`` paths pass at 666 ps, ``rp_tready`` by 0.1 ps. The difference
was not traced path by path; the base's port registers stand 21.6 ps from
the mean clock arrival at SS, against 28.5 ps on release 1.2's base, and
the clock paths of the port registers and skid buffers share the tree down
to ``clkbuf_2_2__f_clk`` (163.6 ps), against ``clkbuf_0_clk`` (58 ps) on
layout run 21.

Clock figures of the base
-------------------------

From ``make clock-report`` in sign-off run 14 (``runs/clock_SS.txt``,
``runs/clock_FF.txt``), each corner in a run of its own:

=============================== ========= =========
figure                          SS        FF
=============================== ========= =========
clk mean insertion, registers   325.3 ps  188.6 ps
clk skew, registers             56.4 ps   35.0 ps
clk mean insertion, macros      258.7 ps  155.1 ps
port registers from the mean    21.6 ps   15.3 ps
ring_clk mean insertion         188.8 ps  110.8 ps
ring_clk skew                   9.3 ps    7.4 ps
=============================== ========= =========

OCV on clock latency in the worst paths
---------------------------------------

The derates add 5 % to the late (launch) clock path and take 5 % from the
early (capture) one. Up to the point that both paths share, the timer gives
that cost back as clock reconvergence pessimism (CRPR); after it, the cost
stays in the slack. The table gives, for the worst path of each failing
class and each ``tready`` input at SS, the launch and capture latency, the
latency of the shared part, the credit given, and the derates' cost after
and up to the common pin (ps).

============================ ====== ======= ======= ======= ====== ======== ======
path                         slack  launch  capture shared  CRPR   unshared shared
============================ ====== ======= ======= ======= ====== ======== ======
datapath u_rfft              -13.62 346.63  173.67  155.97  17.69  10.94    14.70
datapath u_corr              -2.14  349.93  300.60  304.94  39.93  4.02     28.47
control                      -0.66  347.41  304.98  57.68   6.48   27.15    5.44
rp_tready                    +0.10  349.04  299.02  163.61  0.00   17.02    15.34
dop_tready                   +8.79  349.04  306.24  163.61  0.00   17.40    15.34
============================ ====== ======= ======= ======= ====== ======== ======

On the ``tready`` paths all 32.4 to 32.7 ps of OCV stay in the slack: the
input delay counts from a register at the mean clock arrival
(``-reference_pin``), and the timer gives no CRPR credit on such a path,
though both clock paths share the tree down to ``clkbuf_2_2__f_clk``. The
``control`` path, between registers under different parts of the tree,
loses 27 ps to the unshared part. The ``u_corr`` paths lose only 4 ps,
since launch and capture share all but the last levels.

What the tool does not give directly, and how the script takes it: the
CRPR credit is read from the path report's line, the launch latency from the
report's clock rows (the path's own latency property is 0 for a propagated
clock), the common pin as the last pin that both clock paths pass, and the
derates' cost by timing the path again with the derates unset. Early and
late latencies differ even without derates, so CRPR can exceed the derates'
cost up to the common pin (``u_corr``).

Not run: the grade's other sign-off checks (power with the scaled macro
estimates, drop), which wait for the grade's own layout.

Release 1.4's base at 666 ps
----------------------------

Layout run 25 (``runs/layout.rst``) was closed against the 666 ps
constraints. ``make slack-1500`` on it gave PASS on slack and electrical:
setup +11.8 ps at SS and hold +10.0 ps, with no failing endpoint in either
mode at any corner. ``make paths-1500`` then ran on that run's parasitics
with ``PATHS_1500_NEAR_PS`` at 40 ps, so that the endpoints that come
closest are classed and their worst paths give the clock figures even
though nothing fails. ``scripts/endpoint_slack.tcl`` now reads the
parasitics before the SDC, as sign-off does, so that the search for the
register at the mean clock arrival finds sign-off's; without them it chose
a spare flop and read the worst ``dop_tready`` path 9 ps worse than
sign-off on layout run 24. The tables are in ``runs/paths_1500/``; the four
worst figures equal sign-off's.

Setup at SS, endpoints below 40 ps (none fails):

=================================== ===== ======== ============================================
class                               count worst ps worst path
=================================== ===== ======== ============================================
tready inputs into the skid buffers 147   +11.78   ``dop_tready`` to ``u_dop_skid.out_data[77]``
other port paths                    86    +12.15   ``col_tlast`` to the column queue
macro reads and writes              0
datapath u_rfft                     1     +39.30   ``u_twiddle3`` product
datapath u_corr                     14    +35.95   lane 2 product
datapath u_acc                      0
datapath u_xfe                      2     +37.87   ``u_twiddle1`` product
control                             0
=================================== ===== ======== ============================================

The stage 1 enables of ``u_rfft``, which failed on release 1.3's base,
keep +45.8 ps (the delay line's 64 gate copies) and +74.4 ps (the stage's
two), with the copies clocked at 254 to 285 ps. At FF no setup endpoint
lies below 40 ps. Hold at FF has 29,566 endpoints below 40 ps, the worst
at +9.99 ps (``col_tdata[1]`` into the column queue); the flow repairs hold
to 5 to 10 ps, so most hold endpoints sit there.

Clock figures of the worst path of each class, setup at SS (ps):

=================================== ====== ====== ======= ====== ===== ======== ======
path                                slack  launch capture shared CRPR  unshared shared
=================================== ====== ====== ======= ====== ===== ======== ======
tready inputs (``dop_tready``)      +11.78 346.82 313.58  128.55 0.00  20.93    12.09
other port paths (``col_tlast``)    +12.15 346.82 310.73  128.55 0.00  20.78    12.09
datapath u_rfft                     +39.30 336.95 289.39  294.94 40.29 3.83     27.45
datapath u_corr                     +35.95 345.48 299.09  294.01 38.16 4.73     27.47
datapath u_xfe                      +37.87 342.41 295.85  182.31 21.50 14.73    17.14
=================================== ====== ====== ======= ====== ===== ======== ======

Against release 1.3's base, the port paths carry the same kind of cost:
about 21 ps of OCV on unshared clock latency (17 ps on release 1.3's
base) and 12 ps on the shared part, none of it given back, since their
budgets count from a reference register. The datapath paths share all but
the last levels of the tree and lose 4 to 15 ps to the unshared part. The
port paths are the closest class, at +11.8 ps; a designed top of the tree
was not tried, since no class fails.

Clock figures of the base, from ``make clock-report`` on the flow's
parasitics (``runs/clock_SS.txt``, ``runs/clock_FF.txt``; the 1.5 GHz
files ``runs/clock_*_1500.txt`` give the same figures):

=============================== ============ ============ ============ ============
figure                          1.3 SS       1.3 FF       1.4 SS       1.4 FF
=============================== ============ ============ ============ ============
clk mean insertion, registers   325.3 ps     188.6 ps     323.8 ps     190.1 ps
clk skew, registers             56.4 ps      35.0 ps      60.2 ps      41.4 ps
clk mean insertion, macros      258.7 ps     155.1 ps     257.1 ps     157.1 ps
port registers from the mean    21.6 ps      15.3 ps      17.7 ps      14.1 ps
ring_clk mean insertion         188.8 ps     110.8 ps     202.9 ps     123.4 ps
ring_clk skew                   9.3 ps       7.4 ps       4.5 ps       6.9 ps
=============================== ============ ============ ============ ============
