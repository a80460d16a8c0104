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

Both ran on layout run 21 (final DEF SHA-256 ``3c3d8d02509ae3f3...``, the
same file that the clean build of sign-off run 13 gave):

* ``make slack-1500``: ``signoff run signoff/oxlip_rdp_1500.toml --only
  slack,electrical --out build/signoff/grade_1500``, 8.2 minutes.
* ``make paths-1500``: ``scripts/endpoint_slack.tcl`` in one run for each
  mode and corner, on sign-off's parasitics from the run above, and
  ``scripts/path_classes.py`` on each table (``runs/paths_1500/``).
  ``make paths-1500-fault`` showed the class script refusing an empty table
  and a table with one row cut short.

Sign-off's verdict was SIGNOFF FAIL on slack alone, as expected at a
period the layout was not made for::

   PASS  electrical   13 of 13 items passed, 479 s
   FAIL  slack        35 of 36 items passed, 483 s
         fail setup/func/SS: -0.018233 ns (at least 0), u_smp_in.sample_valid$_DFF_P_/QN
         to u_rfft.u_stage1.u_delay.u_icg.u_cell/ENA; 31 of 36429 endpoints miss, by 0.1418 ns in all
   figures: period_ns=0.666 setup_slack_ns=-0.018233 hold_slack_ns=0.01015

Hold is unchanged by the period (+10.2 ps). At FF, and in shift mode at
SS and FF, no endpoint fails. The project's script found the same 31
endpoints and the same worst path; its total is 137.4 ps against
sign-off's 141.8 ps.

A first reading of the script on the flow's own ``final.spef`` found 326
failing endpoints, 11.3 ps at worst. Sign-off extracts the layout afresh,
and its parasitics read up to 4 ps better on the worst paths, so a few ps
moved hundreds of endpoints across zero. ``make paths-1500`` therefore
reads sign-off's parasitics.

Failing endpoints by class, func at SS
--------------------------------------

Each endpoint falls in the first class whose rule matches its worst path:
a ``tready`` port as startpoint, any other port, a macro pin, then the unit
of the endpoint, and control for the rest.

=================================== ===== ======== ========
class                               count worst ps total ps
=================================== ===== ======== ========
tready inputs into the skid buffers 3     -3.57    -8.99
other port paths                    0
macro reads and writes              0
datapath u_rfft                     21    -18.23   -122.13
datapath u_corr                     1     -0.52    -0.52
datapath u_acc                      2     -1.05    -2.03
datapath u_xfe                      4     -1.11    -3.78
control                             0
all                                 31    -18.23   -137.44
=================================== ===== ======== ========

The ``u_rfft`` endpoints are of three kinds: eight in stage 1 (its two
clock gate enables, its position counter and three delay line or output
bits), reached from ``u_smp_in.sample_valid`` and ``u_smp_in.padding``
through a chain of about 15 repair buffers, inverters and gates (61.3 ps
in all); eleven
in the stage 7 delay line from ``u_twiddle3.u_mult.out_i[1]``, whose path
ends in three HB1 hold buffers (75 ps) shared with a short path (59.1 ps);
and two twiddle products in stage 2 (1.7 ps).

The tready paths
----------------

============ =========== ================================================== ==========
input        slack, SS   endpoint                                           slack, FF
============ =========== ================================================== ==========
rp_tready    +6.21 ps    ``u_xfe.u_rp_skid.out_data[41]``                   +153.3 ps
dop_tready   -3.57 ps    ``u_xfe.u_dop_skid.spare_data[78]``                +120.4 ps
============ =========== ================================================== ==========

Design review case G1 expected about -14.6 ps on the ``dop_tready`` path,
from release 1.2's +28.4 ps at 709 ps. On release 1.3's base it reads -3.6
ps. The difference was not traced path by path. The new base's port
registers stand 12.2 ps from the mean clock arrival at SS, against 28.5 ps
on release 1.2's base (layout run 19 gave their clock paths BUFx12).

Clock figures of the base
-------------------------

From ``make clock-report`` on layout run 21 (``runs/clock_SS.txt``,
``runs/clock_FF.txt``), each corner in a run of its own:

=============================== ========= =========
figure                          SS        FF
=============================== ========= =========
clk mean insertion, registers   323.6 ps  187.6 ps
clk skew, registers             42.6 ps   29.9 ps
clk mean insertion, macros      257.6 ps  154.3 ps
port registers from the mean    12.2 ps   8.5 ps
ring_clk mean insertion         188.9 ps  110.9 ps
ring_clk skew                   10.4 ps   7.4 ps
=============================== ========= =========

OCV on clock latency in the worst paths
---------------------------------------

The derates add 5 % to the late (launch) clock path and take 5 % from the
early (capture) one. Up to the point that both paths share, the timer gives
that cost back as clock reconvergence pessimism (CRPR); after it, the cost
stays in the slack. The table gives, for the worst path of each class at
SS, the launch and capture latency, the latency of the shared part, the
credit given, and the derates' cost after and up to the common pin (ps).

=================================== ====== ======= ======= ======= ====== ======== ======
class                               slack  launch  capture shared  CRPR   unshared shared
=================================== ====== ======= ======= ======= ====== ======== ======
tready into the skid buffers        -3.57  344.44  303.72  58.02   0.00   26.91    5.47
datapath u_rfft                     -18.23 347.76  173.21  155.69  17.72  11.00    14.68
datapath u_corr                     -0.52  346.65  300.18  306.30  39.02  3.65     28.65
datapath u_acc                      -1.05  348.23  296.71  162.67  19.33  16.91    15.29
datapath u_xfe                      -1.11  347.18  297.88  345.76  49.08  0.13     32.08
=================================== ====== ======= ======= ======= ====== ======== ======

On the ``tready`` path all 32.4 ps of OCV stay in the slack: the input delay
counts from a register at the mean clock arrival (``-reference_pin``), and
the timer gives no CRPR credit on such a path, though both clock paths
share the tree down to ``clkbuf_0_clk``. The ``u_rfft`` stage 1
path ends at a clock gate's enable, captured by the gate's own clock at
173 ps, high in the tree.

What the tool does not give directly, and how the script takes it: the
CRPR credit is read from the path report's line, the launch latency from the
report's clock rows (the path's own latency property is 0 for a propagated
clock), the common pin as the last pin that both clock paths pass, and the
derates' cost by timing the path again with the derates unset. Early and
late latencies differ even without derates, so CRPR can exceed the derates'
cost up to the common pin (``u_corr``, ``u_xfe``).

Not run: the grade's other sign-off checks (power with the scaled macro
estimates, drop), which wait for the grade's own layout.
