Gated memory clocks
===================

Release 1.1 gates the clock of every memory macro. The macros' Liberty
charges 1.345 pJ at the clock pin on every edge, so the 16 macros took
64.5 mW of the workload's 154.7 mW while they were accessed in under 20 %
of cycles (power record of layout run 10). Each SRAM wrapper now has a
clock gate enabled by the macro's own enable. The spillover file has a gate
on each of its two clock pins. The clock tree script hangs each gate on the
register tree so that the macro is clocked before the registers that launch
its inputs, where it used to be clocked about 17 ps after them.

What changed
------------

* ``rtl/oxlip_sram_256x128.sv``, ``rtl/oxlip_sram_128x64.sv`` and
  ``rtl/oxlip_rf_128x64.sv``: an ``oxlip_icg`` in front of each macro clock
  pin (17 gates), enabled by ``enable``, ``read_enable`` or
  ``write_enable``, with the test enable tied low. The macro enable pins are
  driven as before.
* ``flow/cts.tcl``: the gates are held off the tree, the tree is evened out
  without them, and each gate is then placed at its macro's clock pin with a
  BUFx12 after it and hung on the tree at the lowest level that clocks the
  macro at least 15 ps before the earliest launching register. The
  specification's clock tree section gives the reasons.

Function
--------

``make bench`` passed all 12 runs of the testbench on the RTL, with the
latency at 151 sample periods and 1000 samples per 1000 cycles in
``test=workload``. The unit benches that hold the wrappers were run by hand
with the simulator: ``acc_tb`` (``tb/unit/acc.f``), ``corr_tb`` with vectors
from ``corr_vectors.py``, and ``xfe_tb`` in its runs ``mixed``, ``spill``,
``clear``, ``columns`` and ``reset``, and ``spill`` on the stand-in file
list. All passed. The ``model`` run of ``xfe_tb`` could not run, because
``tb/unit/xfe_vectors.py`` stops with ``Drain.frame() missing 1 required
positional argument: 'number'`` before writing its vectors. The script calls
the model without the frame number added for review case S5, so it fails the
same way without this change; it is in ``tb/``, which this change leaves
alone.

``make equiv-synth`` proved the synthesised netlist (83,115 cells, 17,088
registers, 68 clock gates) equal to the RTL: ``Verdict: EQUIVALENT (exit
0)``. The netlist of the frame-number RTL had 83,965 cells. The 850 fewer
cells come from the synthesis alone, which met its estimate of the clock
with 15 ps to spare against 0 ps before.

Layout runs
-----------

Both runs went through ``make gds`` on four threads (``PNR_CPUS=0-3
PNR_THREADS=4``), so their figures differ from run 10's on eight threads by
more than the change alone.

Run 1 hung the gates before the ``cts_built`` hook, whose tree repair counts
every clock pin in the skew. It read 121.6 ps of skew with the macros 10 to
77 ps early, changed 1,268 clock cells to even them out, and left the
register tree later and wider. The routed layout met setup and hold by the
router's extraction (+31.0 ps, +7.0 ps) with 3,953 hold buffers, but the project's
clock report read 69.2 ps of skew at SS, against 31.9 ps on run 10, and
``u_smp_in.sample_valid`` 32.1 ps from the mean, over the 30 ps that port
registers may lie from it::

   FAIL clk_SS_port_registers 32.1 ps from the mean at u_smp_in.sample_valid$_DFF_P_, 30 ps at most

Run 2 hangs the gates after the hook, so the tree is evened out with the
registers alone. The repair then read 26.7 ps of skew and changed nothing.
At the tree stage the macro clocks arrived 14 to 77 ps before their earliest
launching register, and the stage read -29.3 ps of setup (run 10's tree
stage: -29.0 ps) and +10.0 ps of hold with 2,413 hold buffers (run 10's:
2,885).

Sign-off on run 1
-----------------

``signoff run signoff/oxlip_rdp.toml --only slack,electrical,power``, with an
``--out`` folder of its own in the build area, on run 1's final DEF wrote its timing before
this record was closed. Its worst slacks, from ``timing/*/*/sta.tsv``:

============ ========== ==========
mode, corner setup ps   hold ps
============ ========== ==========
func SS      +36.8      -1.0
func TT      +144.3     +0.6
func FF      +175.5     -1.5
shift SS     +1746.1    -1.0
============ ========== ==========

The worst setup path is ``u_acc.u_group[0].u_datapath.old_sum[48]`` to
``sum[61]``, in the accumulator's add. The three hold failures are all on
input ports (``dop_tready`` to ``u_xfe.u_dop_skid.out_valid``, +0 ps of
input delay, and ``col_tuser[0]`` to ``u_xfe.u_col.col_error``), whose
capture clocks came late with the wider tree of run 1. The worst hold at a
macro input is +2.9 ps, at ``u_acc.u_set_3.u_bank_2.u_macro/wd_in[65]``.
Run 2 keeps the register tree as the repair evens it, which is the fix for
these ports.

Before and after
----------------

============================ ======================= ===================================
figure                       layout run 10           gated memory clocks
============================ ======================= ===================================
workload power               154.7 mW (sign-off 6)   not read (see below)
hold buffers                 4,962                   3,953 (run 1, final netlist)
setup, func SS               +40.9 ps (sign-off 6)   +36.8 ps (run 1, so1)
hold, func FF                +6.1 ps (sign-off 6)    -1.5 ps (run 1, so1, input ports)
clk skew at SS               31.9 ps                 69.2 ps (run 1, clock report)
latency                      151                     151 (``make bench``)
============================ ======================= ===================================

Not run or not read
-------------------

* The power check of ``so1`` had not ended when this record was written, so
  no workload power is given. The saving expected from the power record is
  about 58 mW of Liberty clock pin power.
* Run 2 was routing when this record was written. Its routed figures and a
  sign-off run on it are still to come.
* The cell count of the final layouts, the electrical check, the clocks,
  IR drop and equivalence of the final netlist were not read.
