Release 1.2.1: the metal-only change, trial by trial
=====================================================

Release 1.2.1 adds ``STATUS.acc_sat`` and ``STATUS.xfe_sat`` and sets the
ID revision to 0x01 as a metal-only change on the final layout of release
1.2 (layout run 16, final DEF SHA-256 ``6d2bf3395cb2ccc2...``). The change
is described in ``eco/sat_121.toml``; ``scripts/eco_plan.py`` chooses the
spares and ``flow/eco_metal.tcl`` makes the edits and routes the touched
nets (``eco/README.rst``). Each trial below is one run of ``make
eco-layout`` on the same base database, with 8 threads on cores 0 to 7
(about 3 minutes each). The slacks are the ECO stage's own, on its
extracted wires with both corners loaded; sign-off's figures are in
``runs/signoff_run10.rst``.

========= ================================================ ======= ======== ============ =========
trial     change from the trial before                     spares  nets     worst setup  frozen
                                                                   touched  (ps, SS)
========= ================================================ ======= ======== ============ =========
1         first description, no ``aim``, no buffers          41     91      -99.6        not run
2         ``aim`` lists, five spare buffers on long wires,   46     93       -2.0        not run
          reset tapped on an INVx2 net
3         rsp_rdata[b] as NAND2(!old_d, !set)                48     96       +5.8        not run
4         bit 4's read gates take the spares nearest its     48     96      +23.8        fail
          register
5         revision bit through a spare inverter, not a       48     97      +23.8        pass
          spare TIEHI
========= ================================================ ======= ======== ============ =========

Every trial ended with 0 router violations and 0 wiring faults, and every
trial kept every cell, master and place (the script checks this before it
routes). Hold stayed at +7.8 to +7.9 ps, the figure of the base.

Trial 1
-------

With each cell aimed at the mean of all it connects to, the cells that join
far ends landed in the middle of long wires, driven by xp33 gates. The flag
of bank group 0 passed a NOR2xp33 that drove 150 um to its flip-flop (slew
718 ps), and ``acc_sat`` missed setup by 99.6 ps through an AOI21 driving a
45 um wire. The sticky bits' reset was tapped on ``net8411``, the output of
an HB1 delay cell that already drove 11 loads. Its two new loads raised its
slew to 319 ps and took an existing path, ``u_rst_sync.chain[2]`` to
``u_rfft.u_stage7.out_last``, to -50.4 ps. Of the 57 existing nets whose
wires were destroyed, all 57 were routed again and the router moved 2 more.

Trial 2
-------

Each flag flip-flop and its last gates now sit by their own bank group
(``aim``), and a spare BUFx2 (or the INVx2 of ``xfe_sat_event``) drives each
wire that crosses the block: the write strobe to the three groups, the
three group flags and the engine's clip flag. The reset is tapped on
``net8410``, an INVx2 output with one load that runs past the sticky bits.
``out_last`` was back at +30.2 ps. The worst path was now
``u_regs.rsp_rdata[4]``: its old D net is late (+64 ps before the change),
and the NOR2xp33 and INVx2 added there cost 66 ps (-2.0 ps).

Trial 3
-------

The read path became NAND2(!old_d, !set): the late net passes only an INVx2
and a NAND2xp5, and the set term is inverted off the late path. Bit 4 took
spares 10 um from its register and read +5.8 ps; bit 3 took the group 5 um
away and read +48 ps.

Trial 4
-------

The description lists bit 4's two read gates first, so they take the group
nearest its register (``spare_14``). ``rsp_rdata[4]`` read +23.8 ps, within
1.1 ps of the base's worst path at sign-off (+24.9 ps, sign-off run 9).

Sign-off's ``frozen`` check (``--only frozen``) then showed two things:

- Its ``layers`` key names the layers that must stay unchanged, not those
  that may change. Naming M1 to M7 failed on every touched net. The
  configuration now names V7, M8, V8 and M9, which the metal-only rule holds.
- It counted one cell added and one removed: the spare TIEHI that took the
  revision net had no net in release 1.2, and the revision TIELO was left
  with none. An ``except`` list of the used spares and the revision cell
  failed too, because sign-off refuses a name that matches no change.

Trial 5
-------

The revision bit is flipped by a spare inverter whose input stays on
``u_revision[0]`` and whose output takes the net's two loads. Every spare
then keeps at least one net, and the revision TIELO keeps its own.
``--only frozen``: pass, 0 cells added, removed, resized or moved, 103 nets
rerouted (41 new nets and 62 existing: the 56 whose pins changed and 6
neighbours that the router moved). This is the layout that sign-off judges.

Spares used (trial 5)
---------------------

48 spares in 15 groups: 6 SDFHx1, 12 NOR2, 7 NAND2, 5 NAND3, 3 NOR3, 2 AOI21,
8 INVx2 and 5 BUFx2 (``build/eco/pnr/eco_plan.txt`` lists each with its
target and distance; the farthest is 40.3 um, the revision inverter). The
spare flops keep their clocks (each on its nearest ungated leaf since
release 1.2) and their places on the scan chains.

The bound of the goal
---------------------

The configuration bounds ``nets_rerouted`` at 120: the 97 nets whose pins
the edits change, as the plan counts them, and up to a quarter as many
neighbours that the router moves to make way (trials 1 to 5 moved 2 to 6).
On the new base the edits change 98 nets (trial 6), and the bound of 120
still leaves a fifth as many for neighbours; it was not raised.


Trial 6: the same change on release 1.2's new base
--------------------------------------------------

Release 1.2 was laid out again (layout run 17, ``runs/layout.rst``) to
meet its hold buffer limit, so the change was made again on the new final
layout (SHA-256 ``296b35b5e19cb326...``). Placement up to the clone stage,
and with it every spare group, is the same as in run 16; the tree, the
repairs and the routing are new. The description kept every cell, kind and
aim. Four of its taps were nets that repair had made in run 16, and two of
those had other names on the new base. They were found again as before
(``eco/README.rst``, Taps): the STATUS read qualifier is the synthesized
net ``u_regs._0283_`` itself, and the register unit's reset is ``net8436``,
an INVx4 output with one load 2.5 um from the sticky bits (``net8410`` in
run 16 was 43 um away). ``net800`` and ``net6958`` kept their names and
their drivers.

The first try on an earlier build of the new base stopped in the plan
(``eco_plan: FAIL acc_sat_d: no net net8410 in the base``), as it must when
a tap is gone. With the taps renamed, ``make eco-layout`` (8 threads, cores
7 to 14) used the same 48 spares in the same 15 groups, touched 98 nets
and routed with 0 router violations and 0 wiring faults.

========================================== ================ ================
figure                                     trial 5 (run 16) trial 6 (run 17)
========================================== ================ ================
spares in use                              48               48
nets touched by the edits                  97               98
nets rerouted (sign-off ``goals``)         103              103
frozen (``--only frozen,goals,slack``)     pass             pass
new paths, worst setup at SS               +23.8 ps         +41.7 ps
new paths, worst hold at FF                +17.3 ps         +16.8 ps
whole block, setup at SS (sign-off)        +24.9 ps         +28.4 ps
whole block, hold at FF (sign-off)         +7.8 ps          +8.8 ps
own proof (``make eco-equiv-final``)       EQUIVALENT       EQUIVALENT
scan flush of the changed netlist          pass             pass
========================================== ================ ================

The whole-block slacks of trial 6 come from ``signoff run
signoff/oxlip_rdp_eco.toml --only frozen,goals,slack`` on the working
tree's build; that partial run's other goals errored as they must, for want
of the figures that the checks left out. The new paths are
``runs/eco/paths_*.txt``. The change's worst setup path is again
``rsp_rdata[4]`` (``rdata4_d``), and its worst hold path a bank group's
flag (``g1_saturated``).
