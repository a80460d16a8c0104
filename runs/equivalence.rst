Equivalence of the routed netlist
=================================

CI must prove the last netlist of the flow, ``build/pnr/final.v`` after the
ECO stage, equal to the RTL. The synthesised netlist passes (55 s on four
threads). The routed netlist adds scan flops and chains, the clock
tree, repair buffers and resizing, the ECO's scan enable moves, fill and tap
cells, and 21 register clones in the correlation lanes (``runs/clones.tsv``).
Earlier proofs of it with free registers, and from power-up, after a settling
time or after a reset on ``rst_n`` and ``ring_rst_n``, ran 30 to 40 minutes
each and ended INCONCLUSIVE. In every one the clones had no partner in the
RTL.

All runs below use the netlist and synthesis results of layout run 8. Both
designs hold ``scan_en`` at 0 and leave out ``scan_out``, and the synthesis
stages guide the search, as for the synthesised netlist. Registers are free,
so the checker pairs them by name and behaviour. The proof holds when every
power-up state of the netlist acts as some state of the RTL from the first
cycle on. The checker's settings and report lines for each run are kept in
the tool folder (``tools/README.rst``, Equivalence).

Runs
----

=== ============================================ ============ ======= ============ ============
run what was given                               netlist      threads time         outcome
=== ============================================ ============ ======= ============ ============
1   each clone named with its register in the    final.v      2       16 min 0 s   INCONCLUSIVE
    synthesis record of register pairs
2   as run 1, with the first core clock cycle    final.v      2       15 min 48 s  INCONCLUSIVE
    after power-up left unseen and the
    synthesised netlist as a further step
3   the clones merged into their registers,      final.v      2       1 min 12 s   EQUIVALENT
    after the clone check                        copy
4   run 3 as CI runs it (``make ci-equiv``)      final.v      4       1 min 23 s   EQUIVALENT
                                                 copy
=== ============================================ ============ ======= ============ ============

Runs 1 and 2 ran side by side on two cores each, peaking at 1.7 GB. Run 3
took 1.4 GB. Run 4 is the whole CI step on four cores: the clone check on its
bad input, the clone check and copy of the final netlist, the reference and
the proof. The proof alone took 56 s and 1.8 GB.

Cause
-----

Runs 1 and 2 ended with the same report. The 21 clones were still left
without a partner, and the checker found no relation between the registers
that would carry a proof. Under its pairing by name and behaviour 82 compare
points differed, with suspect cells in ``u_xfe.u_col``, but no trace showed a
difference at a port. Those cells are the same in the copy that run 3
proves.

A clone is a second flop on its register's D, clock and scan enable. Neither
has a reset, so the two can power up in different states, and they then
differ until the first clock edge. With free registers the proof starts from
every power-up state of the netlist, and for such a state no single register
of the RTL stands behind both copies. The netlist is therefore not equal to
the RTL in the sense that the check asks for, and naming the pairs cannot
change that. We reproduced this on a four-bit test design with one cloned
register. The proof there stayed INCONCLUSIVE with and without the named
pair, and passed once the first clock cycle was left unseen. On the full
design that setting (run 2) was not enough within the checker's search
either.

Fix
---

The proof now splits in two. ``scripts/merge_clones.py`` checks, from the
routed netlist alone, that every clone in the clone list is the same flop as
its register (apart from drive strength and threshold voltage). Every input
but the scan input (D, SE, CLK and any clear or enable) must reach the
register's net through buffers and inverters, with the same count of
inversions. The scan input must take the register's output, since a clone
follows its register in the chain. A flop named as a clone that the list
lacks also fails the check. The script then writes a copy in which each
clone's loads hang on its register and the clone is gone. That copy is
proved equal to the RTL (run 3). From the first edge of their common clock
on, and while ``scan_en`` is low, each clone holds its register's value, so
the two results together cover the routed netlist from then on.

On the final netlist all 21 clones pass the check. The clock pins of a clone
and its register hang on different leaf buffers of the tree, which trace back
to the same clock gate output. ``make clone-check-test`` moves the D pin of
the first clone onto the net of its scan input
(``tests/cases/clone_d_moved.tsv``), and the check must fail on that pin::

   move_pin: u_corr.u_lane[1].u_lane.s_q[3]$_DFF_P__clone1 D moved from \u_corr._0188_ to net12320
   FAIL u_corr.u_lane[1].u_lane.s_q[3]$_DFF_P__clone1: D reaches u_corr.u_lane[1].u_lane._0182_, the register's reaches u_corr._0188_
   21 clones, 1 with faults

CI's equivalence step (``ci-equiv``) runs that test and then
``make equiv-final`` on ``build/pnr/final.v``. It took 1 min 23 s on four
threads, far inside the 40 minutes allowed.

Not run or not checked
----------------------

- A proof unit by unit, with ``u_corr`` alone, was not run. The netlist is
  flat and synthesis optimises across module borders. The cells named
  ``u_corr.*`` read 3,063 nets from outside and drive 2,357 nets read
  outside, many of them through repair and hold buffers that carry no unit
  name. The RTL module has 85 input and 327 output bits, so there is no cut
  of the netlist that matches its ports.
- The proof says nothing about the time from power-up to the first edge of
  a clone's clock, in which it may differ from its register. All 21 clones
  sit behind a lane clock gate, which is open while ``rst`` is high, so any
  reset with one core clock edge in it brings them level. The shortest legal
  reset of ``rst_n`` (100 ns, ``doc/interface.rst``) spans far more.
- Scan shift is outside the proof, as for the synthesised netlist, because
  ``scan_en`` is held at 0. The scan flush test covers the chains, with each
  clone behind its register.
- The check traces clock and data only through cells whose names mark them
  as buffers or inverters of the kit. A clone behind another kind of cell
  fails the check rather than passing it.
