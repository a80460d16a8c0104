Workload power at both grades
=============================

Power at TT on the bench's workload, from sign-off's ``power`` check and
``make power-breakdown`` (``scripts/power_breakdown.py``, whose sums equal
each report to 0.000 mW): release 1.3's base at 1.41 GHz (sign-off run 14),
release 1.4's base at 1.41 GHz and at 1.5 GHz (sign-off run 15, the 1.5 GHz
workload running ``clk`` at 666 ps). The macros carry the specification's
estimates, scaled by 709/666 at 1.5 GHz (``oxlip_rdp_1500.limits.toml``), so
every figure is an estimate. Release 1.3's base was never run at 666 ps.

By kind (mW):

=============================== ============ ============ ============
kind                            1.3, 709 ps  1.4, 709 ps  1.4, 666 ps
=============================== ============ ============ ============
internal (cells and macro pins) 19.45        19.89        20.43
switching                       6.95         7.30         7.50
leakage                         2.26         2.33         2.33
of the above, clock network     4.38         5.00         5.23
macros, Liberty and estimates   77.23        77.22        81.67
total                           96.67        97.51        102.61
=============================== ============ ============ ============

By unit (mW; each unit with its macros, registers, clock gates and logic):

=============================== ============ ============ ============
unit or group                   1.3, 709 ps  1.4, 709 ps  1.4, 666 ps
=============================== ============ ============ ============
u_acc                           68.28        68.32        72.27
u_corr                          12.24        12.27        12.76
u_xfe                           6.90         6.99         7.32
u_rfft                          4.80         4.88         4.96
clock root (tree above units)   2.48         2.93         3.12
repair buffers, remapped gates  1.03         1.15         1.17
spare cells                     0.28         0.26         0.28
u_regs                          0.23         0.23         0.25
u_ring                          0.17         0.17         0.18
hold buffers                    0.09         0.14         0.14
u_smp_in                        0.12         0.12         0.12
total                           96.67        97.51        102.61
=============================== ============ ============ ============

At 1.41 GHz, release 1.4's base draws 0.84 mW (+0.9 %) more than release
1.3's, within the 2 % allowed: 0.45 mW more in the clock root, where the
split clock gates hang near the leaves, and the rest in repair and hold
buffers and the higher SLVT share (20.4 % against 12.2 %). At 1.5 GHz the
same layout draws 102.61 mW, 5.10 mW (5.2 %) more than at 1.41 GHz, of
which 4.45 mW is the macros' figure with the scaled estimates. The macro
line overlaps the internal line, which holds the macros' Liberty clock pin
power, so the kinds do not add up to the total. The workload runs
95.5 us at 666 ps and 96.8 us at 709 ps.
