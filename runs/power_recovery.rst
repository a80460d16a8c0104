Power and area recovery (release 1.1)
=====================================

Release 1.1 is the block of release 1.0.1 with less power and fewer cells,
at the same function, latency (151 sample periods), outline, pins and port
budgets, with the testbench and its vectors as locked. ``runs/power.rst``
broke the workload's 154.7 mW down on layout run 10 before any change, and
planned the work from it, largest share first. This record gives what was
done, what was left, and the figures before and after.

Before is layout run 10 (release 1.0 and 1.0.1; sign-off run 7). After is
layout run 12: its figures come from sign-off's slack, electrical and power
checks on it (``signoff run signoff/oxlip_rdp.toml --only
slack,electrical,power``, 24 December 2026), ``make power-breakdown`` on
that run, ``make layout-checks`` and ``make equiv-final``; sign-off run 8
(``runs/signoff_run8.rst``) rebuilt the same layout from a clean checkout
and confirms them.

Fixes, largest first
--------------------

================================================ ============ ============== =======================================
candidate (``runs/power.rst``)                   estimate     taken          what it gave
================================================ ============ ============== =======================================
(a) gate each macro clock with its enables       58.0 mW      yes (RTL, M1)  macro clock pin power 64.50 to 6.87 mW
(e) gate the 1,714 registers on the free clock   up to 2.5 mW no             see below
(b) circular buffers for the two delay lines     1.4-1.7 mW   no             see below
(e) valid-data term on three always-on gates     0.8 mW       no             see below
(c) hold buffers, at their cause                 0.2-0.3 mW,  yes (flow)     4,962 to 2,329 hold buffers
                                                 3-4 % cells
(d) SLVT to LVT where setup slack allows         <= 0.17 mW   yes (flow)     27.2 % to 11.8 % SLVT
================================================ ============ ============== =======================================

(a) Memory clocks. Each SRAM wrapper puts a clock gate in front of its
macro, enabled by the macro's own enable for that cycle; the spillover file
has one for each of its two clock pins (17 gates). The macro never sees an
idle edge, and every reader takes the output only in the cycle after an
enabled edge, so no read is lost (doc/plan.rst, Memory clocks; review case
M1 in ``doc/design_review.rst``). The bench passes all 12 runs with latency
151 and throughput 1000 per kilocycle, and the synthesized and final
netlists are proved EQUIVALENT to the RTL. The clock tree hangs each gate on
the path to the nearest ungated leaf, at the lowest level that clocks the
macro at least 15 ps before the earliest register launching its inputs, with
gate and buffer beside the tree net's driver (``runs/layout.rst``, runs 11
and 12). The fixed estimates of the specification (68.0 mW) are unchanged.

(c) Hold buffers. In run 10, 3,335 of the 4,962 hold buffers sat on scan
links between registers under different clock gates or leaves, where the
shared clock path, and so the common-path credit, is short; 681 sat at macro
inputs, whose clocks came about 17 ps after their launching registers. The
scan chains are now stitched gate by gate (``runs/scan_hold.rst``), and the
macro clocks lead their launching registers. The hold margin is unchanged
(10 ps to routing, 5 ps in the ECO stage).

(d) Threshold voltage. The ECO stage swaps SLVT cells to LVT, from the most
setup slack down, and takes back any whose path falls under 40 ps on the
extracted wires (``flow/vt_swap.tcl``); 13,979 cells went to LVT. The swap
needs no placement or routing, since the two flavours share their
outlines and pins.

Not taken. With (a) the power target was met four times over, so the three
RTL changes with small savings were left out of this release: each would
need its own review entry and bench evidence for at most 2.5 mW. (b) would
replace each 2,048-register shift line with a circular buffer and a clock
gate per row, adding a 2,048-to-16 read multiplexer; the breakdown puts its
saving at 1.4 to 1.7 mW before the multiplexer's cost, which was not
measured. (e) would gate the 1,714 registers that run on the free clock and
add a valid-data term to the enables of the three gates in ``u_xfe`` that
only a stall turns off; their idle shares were estimated, not measured.

Before and after
----------------

=========================================== ==================== ====================
figure                                      run 10               run 12
=========================================== ==================== ====================
power on the workload at TT                 154.7 mW             96.0 mW (-37.9 %)
of it: fixed macro estimates                68.0 mW              68.0 mW
macro clock pins (Liberty)                  64.50 mW             6.87 mW
register clock pins                         7.36 mW              7.36 mW
clock network (buffers, gates, clock nets)  4.74 mW              4.07 mW
logic                                       4.63 mW              4.27 mW
register data and output switching          2.81 mW              2.85 mW
macro output switching                      0.35 mW              0.32 mW
leakage (at TT)                             2.35 mW              2.25 mW
cells after layout                          95,563               91,799 (-3.9 %)
of them: hold buffers                       4,962                2,329
repair buffers and remapped gates           5,673                5,100
clock buffers                               1,158                1,008
scan link buffers                           0                    160
synthesized cells                           83,965               83,115
SLVT share of cells                         27.2 %               11.8 %
setup slack at SS, func and shift           +40.9 ps             +37.8 ps
hold slack at FF, func and shift            +6.1 ps              +5.4 ps
clk insertion at SS, least/mean/most        306.8/317.3/338.8 ps 305.1/318.2/343.3 ps
clk skew at SS                              31.9 ps              38.2 ps
port registers from the mean clock, SS      10.4 ps              25.0 ps (limit 30)
port registers from the mean clock, FF      6.9 ps               13.4 ps
macro clock pins at SS, least/mean/most     319.2/334.0/347.0 ps 165.3/234.5/297.3 ps
=========================================== ==================== ====================

Logic is the synthesized gates, repair, hold, scan link, port and scan
enable buffers; run 10's 4.63 mW is 3.38 + 0.93 + 0.31 + 0.01 of
``runs/power.rst``. Every figure of run 10 is from sign-off run 6 or 7 and
the own checks on that layout; every figure of run 12 from the runs named
above.

The macro clocks now come 21 to 153 ps before the registers' mean at SS, on
purpose: the write paths into a macro lose that much setup, and its read
paths, which carry the macro's 218 ps from clock to output, gain it. Setup
stays at +37.8 ps, and the worst path is not a macro path.

Targets
-------

================================================ ==================== ==================
target                                           bar                  run 12
================================================ ==================== ==================
power on the same workload                       <= 139.3 mW (-10 %)  96.0 mW, met
hold buffers                                     <= 2,481             2,329, met
cells after layout                               <= 92,696 (-3 %)     91,799, met
SLVT share                                       < 27.2 %             11.8 %, met
================================================ ==================== ==================

Not checked: power at SS and FF (sign-off prices TT); glitch power, since
the activity comes from a run without cell delays; the macros' own power,
which rests on their Liberty and the specification's estimates, so a real
SRAM may save less from a gated clock than its model charges.
