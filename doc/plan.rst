Oxlip-RDP specification
=======================

Oxlip-RDP is the code-correlation range and Doppler processor slice of a 77 GHz
imaging radar SoC. The chip has eight transmitters with orthogonal phase codes
and sixteen receivers. Eight copies of this block each serve two receivers, so
the chip forms 128 virtual channels. The block is one flat ASAP7 macro,
``oxlip_rdp``, clocked at 1.41 GHz (709 ps).

What is seen at the ports and registers is in the interface specification
(``interface.rst``). This document describes how the block works inside: the
units, the number formats, the pipeline and its latency, the memories, clocks,
resets, scan and the floorplan.

Data flow
---------

Samples enter on the south edge and pass through these units in order.

========== ================================================================
instance   function
========== ================================================================
u_smp_in   AXI4-Stream sink for samples, framing checks, input register
u_rfft     128-point radix-2^2 SDF forward FFT (range FFT)
u_corr     code-spectrum memory ``u_spec`` and the multiply lanes ``u_lane``
u_acc      twelve accumulator banks in four sets, set rotation, drain port
u_xfe      transform engine: range IFFT, spillover, Doppler FFT, streams
u_ring     ring node and clock-domain bridge (``ring_clk``)
u_regs     settings, status and counters (``clk``)
========== ================================================================

A frame is 32 code periods per receiver, 64 periods in all, with the two
receivers alternating from RX0. A code period is 128 samples. At the planned
eight lanes the block takes one sample per cycle, so a frame lasts 8192
cycles.

Lanes
~~~~~

The sizing parameter ``LANES`` in ``oxlip_pkg`` is the number of complex
multiply lanes. The block is built with ``LANES = 8``, which gives one sample
per cycle. The RTL elaborates only this value and stops elaboration on any
other, because the design fits at eight lanes (see Size below) and the
time-multiplexed lanes of 2 and 4 are not built.

Size
~~~~

The first synthesis of the whole RTL at eight lanes (SS corner, LVT and
SLVT cells, registers kept, ``make synth``) gave 84,584 cells, of which
17,019 are registers, and 10,379 um2 of cell area beside 18,218 um2 of
macros. That is the planned size of about 85,000 instances before the scan
flops, clock tree and hold buffers, so ``LANES`` stays at 8.

============== ======= ===========
unit           cells   registers
============== ======= ===========
u_xfe          29,657  7,205
u_rfft         25,262  5,788
u_corr         21,124  2,135
u_acc          6,624   1,565
u_ring         565     185
u_regs         532     129
u_smp_in       125     54
other          231     6
============== ======= ===========

The counts by unit come from the instance names of that netlist, macros
included. They cover 84,120 of the 84,584 cells; the others have names
that the count does not parse.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 6e67a45. From there on the latency stays at
151 sample periods, and an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. The frozen RTL
synthesised (``make synth``) to 83,857 cells, of which 17,067 were
registers, and 28,508 um2 with the macros. The outline was computed from
that netlist (see Outline).

One change has been made since, for review case S5: every frame taken now
gets a frame number (commit 052e6d5). It adds 21 registers. The latency is
unchanged. The RTL of that commit synthesises to 83,965 cells, of which
17,088 are registers.

=================================== ========== ==========
figure                              6e67a45    052e6d5
=================================== ========== ==========
synthesised cells                   83,857     83,965
registers                           17,067     17,088
latency, sample periods             151        151
=================================== ========== ==========

The finished layout (``make gds``) holds about 96,000 cells beside the 16
macros, the 7,916 tap cells and the filler and decoupling cells (layout
runs 6 and 7 in ``runs/layout.rst``). The tree, repair and hold buffers and
the clones add about 14 % to the netlist, so the layout is about 13 % over
the 85,000 instances named. ``LANES`` stays at 8, because 8 is the planned
value and the only one that gives one sample per cycle.

Number formats
--------------

All values are two's complement. Rounding is half up everywhere: a right
shift by ``s`` of ``x`` is ``(x + 2^(s-1)) >>> s`` for ``s >= 1``.
``sat16`` and ``sat24`` clamp to the signed range of that width.

=========================== ============ =========================================
signal                      format       rule
=========================== ============ =========================================
input sample                12-bit I/Q   placed at the top of 16 bits (``x << 4``)
range FFT data              16-bit I/Q   every stage halves, rounded, saturated
code spectrum               12-bit I/Q   stored already conjugated
lane product                18-bit I/Q   29-bit result rounded by 2^11
accumulator sum             24-bit I/Q   saturating add
transform input             16-bit I/Q   ``sat16(sum >> shift)``, shift 0 to 15
transform data              16-bit I/Q   every stage halves, rounded, saturated
twiddle factor              16-bit       14 fractional bits
spillover estimate          16-bit I/Q   leaky average, see Spillover
=========================== ============ =========================================

Butterflies
~~~~~~~~~~~

A butterfly of ``a`` and ``b`` gives ``sat16((a + b + 1) >>> 1)`` and
``sat16((a - b + 1) >>> 1)`` in each component. The sums are 17 bits wide.
Only the difference can leave the 16-bit range (``32767 - (-32768)`` rounds
to 32768), and it then saturates to 32767.

Where a butterfly takes ``-j*b`` (the trivial rotation of a radix-2^2 pair),
the rotation is done inside the adder. With ``b = bI + j bQ``, ``-j*b = bQ -
j bI``, so the butterfly gives::

   I0 = sat16((aI + bQ + 1) >>> 1)    Q0 = sat16((aQ - bI + 1) >>> 1)
   I1 = sat16((aI - bQ + 1) >>> 1)    Q1 = sat16((aQ + bI + 1) >>> 1)

No 16-bit negation is formed, so ``-32768`` is never negated on its own.

Twiddle factors
~~~~~~~~~~~~~~~

Every twiddle is a power of ``W = exp(-j*2*pi/128)``. For ``m`` from 0 to
127, ``C[m] = round(16384*cos(2*pi*m/128))`` and ``S[m] =
round(16384*sin(2*pi*m/128))``, rounded to the nearest integer (no value is
a tie). ``W^m = (C[m] - j S[m]) / 16384``. A twiddle of a smaller transform,
``W_M^e`` with ``M`` dividing 128, is ``W^(e*128/M)``.

A twiddle multiplication of ``z`` by ``W^m`` gives::

   I = sat16((zI*C + zQ*S + 8192) >>> 14)
   Q = sat16((zQ*C - zI*S + 8192) >>> 14)

A rotation can bring the whole magnitude of a full-scale value into one
component (``32767 + j32767`` at ``W^16`` gives 46339), so the saturation is
needed (review R1). With ``m = 0`` the multiplication is exact.

Range FFT (u_rfft)
------------------

The range FFT is a 128-point radix-2^2 single-path delay feedback (SDF)
pipeline, decimation in frequency, natural order in and bit-reversed order
out. It has seven butterfly stages with delay lines of 64, 32, 16, 8, 4, 2
and 1 words. Stages 1-2, 3-4 and 5-6 are radix-2^2 pairs. Stage 7 is a
plain radix-2 butterfly. A twiddle multiplier follows each pair.

For a pair working on blocks of ``M`` points (``M`` = 128, 32 and 8), the
index inside a block is ``n = (M/2) n1 + (M/4) n2 + n3`` with ``n3`` from 0
to ``M/4 - 1``.

1. The first stage of the pair takes the butterfly of the points with
   ``n1 = 0`` and ``n1 = 1``. The sum goes to the position of ``n1 = 0``
   (``k1 = 0``) and the difference to that of ``n1 = 1`` (``k1 = 1``).
2. The second stage takes the butterfly of the points with ``n2 = 0`` and
   ``n2 = 1``. Where ``k1 = 1``, the point with ``n2 = 1`` enters as
   ``-j*b``. The sum goes to ``k2 = 0`` and the difference to ``k2 = 1``.
3. The point at ``(k1, k2, n3)`` is then multiplied by ``W_M^(n3*(k1 +
   2*k2))``.

The last stage takes the butterfly of neighbouring points. The output
position ``p`` carries bin ``bitrev7(p)``. Each stage halves, so the output
is the DFT of the 16-bit input divided by 128.

The reference model (``model/oxlip/fft.py``) computes exactly these steps
and is the definition when this text is unclear.

Correlation (u_corr)
--------------------

The code-spectrum memory ``u_spec`` is three ``fakeram7_128x64`` macros
behind ``oxlip_sram_128x64`` wrappers, addressed by bin. Together they hold a
192-bit word per bin, in which bits ``24t`` to ``24t+23`` are the conjugate
spectrum of code ``t``: I in the low 12 bits and Q in the high 12 bits.
Macro ``m`` holds bits ``64m`` to ``64m+63``.

Lane ``t`` multiplies the bin ``X`` (16-bit I/Q) by the stored value ``S``
of code ``t`` (12-bit I/Q)::

   PI = (XI*SI - XQ*SQ + 1024) >>> 11
   PQ = (XI*SQ + XQ*SI + 1024) >>> 11

The 29-bit results always fit 18 bits after rounding, ``-2048`` included
(review R4: ``(-32768 - j32768)(-2048 - j2048)`` gives ``PQ = 65536``).

Accumulation (u_acc)
--------------------

The accumulator has twelve ``fakeram_256x128`` macros behind
``oxlip_sram_256x128`` wrappers, in four sets of three. The address is
``rx*128 + bin``. One 384-bit word across the three banks of a set holds the
eight codes' 24-bit I/Q sums for one receiver and bin. Bits ``48t`` to
``48t+47`` are code ``t``, with I in the low 24 bits. Bank ``g`` of a set
holds bits ``128g`` to ``128g+127``.

The new sum is ``sat24(old + P)``. The first code period of each receiver in
a frame (periods 0 and 1) writes ``P`` without reading.

Set rotation
~~~~~~~~~~~~

Each set has one port. At a boundary between two code periods, the new
period's reads overlap the old period's last writes for a few cycles, so a
period may not read the set that the period just before it writes. Period
``j`` (0 to 63) therefore reads the set that period ``j-2`` wrote and writes
its own set ``w(j)``.

* At period 0 the frame takes the two lowest-numbered free sets as
  ``S0`` and ``S1``. At period 2 it takes the lowest-numbered free set as
  ``S2``. A set is free when it is not part of this frame, not draining and
  not waiting to drain.
* ``w(j) = S[j mod 3]`` for ``j`` up to 61, and ``w(62) = w(63) = S2``.
  Periods 62 and 63 read ``S0`` and ``S1``, so writing ``S2`` never meets a
  read. The next frame's first two periods do not read.
* After the last write of period 63, ``S2`` holds the whole frame and is
  handed to the drain. ``S0`` and ``S1`` become free.
* If no set is free at period 2, the frame is dropped: it writes nothing
  more, nothing of it is sent, the sticky bit ``drop_late`` is set and the
  counter ``frames_dropped`` counts up. Its sets become free at its end.
* The set for period 2 is chosen at the 18th ``clk`` edge after the one
  that samples period 2's last sample, as period 2 starts to leave the range
  FFT.
  A set in the drain counts as free from its drain's last bank read, 147
  engine cycles before its frame's last beat can first move on ``rp_``.
* The choice rests on period 2's own framing. A framing error inside period
  2 drops the frame before the choice, so the frame is not dropped late. An
  error after period 2 leaves the choice standing.

The drain of one frame takes 2048 engine cycles of the 8192 that a frame
lasts. The set drained during frame ``f`` must be free by period 2 of frame
``f+1``, so an output stall of up to about 6,000 cycles in a frame loses no
frame. At most two sets are ever busy in the drain (one draining, one
waiting), because a frame that finds only two free sets at period 2 is
dropped.

Drain-side settings
~~~~~~~~~~~~~~~~~~~

At the handover the accumulator captures the transform input shift, the
leak shift, the stream identity ``rp_id`` and the frame number with the
set. ``u_smp_in`` numbers every frame that it takes, counting from 0 after a
core reset or when ``ready`` rises, so a dropped frame keeps its number and
the next frame sent shows the gap. The number travels in the period tag
through the range FFT and the lanes, and the accumulator takes it from the
tag of the frame's last period. They stay with it until its
drain ends (review L2).

Pipeline and latency
--------------------

The latency is counted from the clock edge at which ``u_smp_in`` captures
the last sample of a code period to the edge at which the accumulator bank
captures that period's last write. It is exactly 151 cycles, which at eight
lanes are 151 sample periods. The limit is 160.

=============================================== ======
part                                            cycles
=============================================== ======
FFT delay lines (64+32+16+8+4+2+1)              127
FFT registers: 7 butterflies, 3 twiddles at 3   16
bin broadcast (group register, lane register)   2
complex multiply and rounding                   3
add and saturate, write register                2
macro write edge                                1
total                                           151
=============================================== ======

Within the units this is:

========== =================================================== ========
unit       from, to                                            edges
========== =================================================== ========
u_rfft     its input (the sample register) to its output reg   143
u_corr     FFT output register to product register             5
u_acc      product register to the bank's write edge           3
========== =================================================== ========

The code-spectrum read and the bank read are issued ahead from the output
position, in parallel with the broadcast and the multiply, and add no
cycles. Every period goes through the pipeline as 128 consecutive samples,
so the latency holds for every bin.

Transform engine (u_xfe)
------------------------

One engine serves both transforms. It is a radix-2 first stage with a delay
of 64 words and a twiddle multiplier, followed by a 64-point radix-2^2 SDF
core (pairs with delays 32-16, 8-4 and 2-1, twiddle multipliers after the
first two pairs). A 64-point block skips the first stage's butterfly and
twiddle.

Range mode
~~~~~~~~~~

The engine reads the draining set as 16 profiles, receiver 0 codes 0 to 7
and then receiver 1 codes 0 to 7, each in bin order 0 to 127. Each sum goes
through ``sat16(sum >> shift)``. The 128-point inverse FFT is done as a
forward FFT with I and Q swapped at the engine's input and at its output,
so no value is negated (review R2).

For the 128-point block, the first stage takes the butterfly of points
``n`` and ``n+64`` and multiplies the difference by ``W^n``. The core then
transforms each half of 64 points (``k1 = 0`` and ``k1 = 1``) with its pairs
on blocks of ``M`` = 64, 16 and 4 in the way given for the range FFT, the
last pair without a twiddle. The output position ``p`` carries range bin
``bitrev7(p)``.

Spillover
~~~~~~~~~

``u_xfe.u_spill`` is one ``fakeregfile_128x64`` (two-port) behind
``oxlip_rf_128x64``. It holds 256 estimates of 16-bit I/Q, one for each of
the 16 channels (``rx*8 + code``) and range bins 0 to 15. Word ``ch*8 +
r/2`` holds bin ``r`` in bits ``32*(r mod 2)`` up, I in the low half. Words
are written by mask.

For a range bin ``r`` below 16 with estimate ``e`` and profile value
``x``, the output is ``sat16(x - e)`` in each component. The estimate then
becomes ``e + ((x - e) + 2^(k-1)) >>> k`` with ``x - e`` taken at 17 bits,
``k`` being the leak shift (1 to 4). The new estimate always lies between
``e`` and ``x``. Because of the rounding, the estimate stops up to
``2^(k-1)`` LSB short of a constant input (the dead band, review R3). With
``k = 4`` and a constant 100, it settles at 93 from below and 108 from
above.

A clear pass writes zeros to all 128 words when ``run`` rises, after any
drain in progress has finished, and no drain starts while it is pending or
running.
With no drain in progress, it ends 130 cycles after the edge at which the
write of ``run`` is performed. No frame is taken before it ends (review
L9). A frame that waits to drain, or is still at the input, when ``run``
rises drains after the clear pass, from zero estimates.

The estimate memory is read once for each point of range bins 0 to 15 as
it leaves the transform, so 16 times a profile, and at no other time. The
clear pass only writes.

Doppler mode
~~~~~~~~~~~~

Columns of 64 points from ``col_`` skip the first stage and take the
64-point forward FFT in the core. The output position ``p`` carries Doppler
bin ``bitrev6(p)``.

Every stage halves with rounding, and every twiddle output saturates, as in
the range FFT. Range work has priority. Columns are taken in the gaps, at a
block boundary. An output stall stops the whole engine through its stage
clock gates once the stalled output's registered skid buffer holds two
beats (interface specification, Output stalls).

Engine load
~~~~~~~~~~~

A frame brings 2048 range points. The cube controller returns on average
2048 Doppler points per frame. The engine takes one point per cycle, so its
load is 4096 of 8192 cycles, 50 %. A frame of 16 periods per receiver would
load it fully, so the integration length is fixed at 32 (review L1).

Clocks
------

``clk`` (709 ps) clocks everything but the ring node. ``ring_clk`` (5.0 ns)
clocks ``u_ring`` only, and is asynchronous to ``clk``. The only crossing is
the bridge in ``u_ring``: a request bundle held stable and qualified by a
synchronised toggle, and the same for the response.

Clock gates (``oxlip_icg``) stand at each stage of both FFTs, at each lane,
at each engine stage and on the drain path. Their test enable is
``scan_en``. Every gate enable is ORed with its domain's reset.

Memory clocks
~~~~~~~~~~~~~

Each SRAM wrapper has a clock gate in front of the macro's clock pin. The
spillover file has two clock pins (``rclk`` and ``wclk``), so its wrapper has
one gate for each port. A gate's enable is the macro's own enable for that
cycle (``ce_in``, ``ren_in`` or ``wen_in``), which still drives the macro pin
too. The macros' Liberty charges 1.345 pJ at the clock pin on every edge,
enabled or not, while the workload accesses a bank in 5 to 12 % of cycles, a
spectrum macro in 20 % and each port of the spillover file in under 1 %.

Every enable comes from registers clocked at the edge before, and the gate's
latch is open while ``clk`` is low, so the gate passes exactly the edges at
which the macro samples its enable high. The macro never sees an idle edge,
so its output holds the last word read until the next access. Every reader
takes the output only in the cycle after an enabled edge: the bank read
select and the drain port's valid in ``u_acc``, ``read_active`` and the
spectrum access in ``u_corr``, and ``read_done`` in ``u_spill``. No read is
therefore lost or taken stale.

Two things set these gates apart from the others. Their test enable is tied
low, because a macro holds no scan state and shift needs no edge at its pin.
Their enable is not ORed with the reset, because a macro has no reset and no
write may reach it during one (interface specification, Resets).

Clock tree
~~~~~~~~~~

Nine in ten ``clk`` registers sit behind the 51 clock gates, and the two
ends of the strip hold nearly six in ten. The largest gated nets are the
2,048-register delay lines at the first stage of each FFT, one at the west
end and one spread over group 2 and the east end. Below one gate such a net
needs four buffer levels, and at SS each level costs 30 to 35 ps while
100 um of wire costs 10 to 20. The depth of the tree is therefore set by the
gated nets, not by the distance from the pin.

So the tree builder builds the whole ``clk`` tree from the pin, with its
gated branches balanced against the rest, and ends at about 317 ps at SS.
``ring_clk`` has its own small tree from the west pin.

The 17 memory clock gates are taken off the clock net before the tree is
built, and the tree is evened out without them. The repair of the tree counts
every clock pin in its skew, so macros clocked early on purpose would bend
the register tree toward them. Each gate drives a BUFx12 of its own, which
drives the wire to the macro and the 25 fF clock pin at the far end of the
pin edge. The gate takes its clock from the path of tree nets that leads to
the nearest ungated leaf. Gate and buffer stand beside the driver of the tree
net that they hang on, so that the tree net carries only the gate's clock
pin and a short wire. Placed at the macro pins instead (layout run 11), six
gates put their wires on one BUFx6f net (43 fF, 101 ps slew), and the
registers below it came 52 ps after the mean clock arrival, over the port
registers' 30 ps.

The level on that path is chosen by timing. The gate, its buffer and the
wire to the macro add 50 ps or more at SS, so a gate hung one level above the
leaf would clock a bank about 65 ps after the registers that launch its
write data. The
macro's hold time is 50 ps, against about 30 ps from clock to output of
those registers at FF, so every input bit would need hold buffers. Each gate
therefore hangs on the lowest net of the path that clocks its macro at
least 15 ps before the earliest register launching one of its inputs. The
15 ps covers what routing moves the tree. An early macro clock costs setup
only on the short paths into the macro, and the read paths, which start at
the macro and carry its 218 ps from clock to output, gain what it moves.
One level of the tree is worth 30 to 40 ps, and the wire from the tap to
the macro differs from level to level, so the leads come out between about
2 and 140 ps at the tree stage of layout run 12.

The port budgets count from the mean clock arrival, so the registers on
port paths must arrive within 30 ps of it. The tree builder sometimes gives a
leaf a BUFx4 behind another BUFx4: on release 1.3's first layout the leaf of
``u_smp_in.sample_valid`` carried 14 sinks at 88 ps of slew, and that
register came 32.3 ps after the mean at SS. Once the tree and the macro
gates stand, every port register more than 15 ps after the mean (late
arrival, SS) has the buffers smaller than BUFx12 on its clock path, up to
the first BUFx12, made BUFx12. Buffers above that point clock much of the
tree and are left alone.

A trunk from the pin to one tap in each span (west end, each macro group,
east end), with the builder only below the taps, was tried and not kept. It
reached its taps through three cells at 113 to 151 ps, so the tree ended no
earlier, and the five separately balanced parts raised the routed skew from
32 to 50 ps. The run records describe that trial (Clock trunk trial).

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous
at the port. Each is synchronised into its own domain by ``oxlip_rst_sync``
and used as a synchronous reset, for assertion as well as release, because
the ASAP7 scan flops have no asynchronous reset and because a raw reset edge
can reach two flops of one register on different cycles. Each reset is also
synchronised into the other domain for the bridge. The reset lengths and the
behaviour of each reset alone are given in the interface specification.

Scan
----

Every flop is a scan flop. The chains are stitched by placement: seven on
``clk`` and one on ``ring_clk``, on ``scan_in[7:0]`` and ``scan_out[7:0]``
(chain 7 is the ring chain). No chain ends on a synchroniser's first stage.
Shift runs at 200 MHz on both clocks with ``scan_en`` high.

The order of each chain follows the clock tree, because a link between two
flops on different branches needs hold buffers. A scan link is QN straight to
SI, and the timer credits back only the common part of the launch and
capture clock paths, so the early and late derates of the rest count
against the link. At FF two flops on one leaf buffer keep about 23 ps of
that credit, two leaves of one gate about 17 ps, and two gates 4 to 13 ps.

The chains are therefore stitched gate by gate. The strip is taken in three
spans: the west end, the macro groups and the east end. In each span the
flops are grouped by the clock gate that drives them (the ungated ``clk``
flops form one group), and the groups are taken in the order of their mean
x. Each group is crossed along a Hilbert curve, which keeps neighbours in a
chain about a micron apart, where the tree builder tends to put them on one
leaf. Each span is then cut into seven pieces of equal flop count, and core
chain k is piece k of the west end, then of the macro groups, then of the
east end. A chain so starts near its ``scan_in`` pin on the west edge, ends
near its ``scan_out`` pin on the east edge and changes gate 4 to 17 times.
The seven core chains differ by at most a few flops (2,425 to 2,432 with
the clones). A synchroniser is stitched as one unit, first stage first.

A link longer than 40 um, mostly where a chain passes from one span or gate
to the next, gets a BUFx2 beside its launching flop and one more every
40 um. These buffers are kept out of later repairs. Otherwise repair can
take a long link off a flop's output behind a clock inverter, which the
chain checks do not follow.

The leaves themselves are built after the stitching. Once the tree is
built, the clock tree stage takes each run of one gate's flops again, leaf
by leaf: the leaves in the order of their flops' mean place on the chain,
and each leaf's flops in their chain order. A synchroniser and a register
with its clones stay together as one unit. Links whose launching flop
changed are made again, with a BUFx2 every 40 um as above, and the old
link's own buffers are removed. Chain lengths, ends and pins are unchanged.
The order that results is ``build/pnr/scan_chains_leaf.txt``, which the
scan flush and the floorplan check of the final layout read.

In the final netlist of layout run 16, made without this step, 5,257 links
joined two leaves of one gate and 1,251 of them had a hold buffer, while no
link inside a leaf had one. With it, 1,059 links join two leaves at the
tree stage (5,796 before), and the hold buffers of the whole layout fell
from 2,773 to 1,625 (layout run 17).

Spare cells
-----------

The base layers carry spare cells, so that a late fix of a few gates can be
made in metal alone. The spares are the only cells that serve no function of
the release. They are counted apart from the synthesised and placed cells
wherever cells are counted.

A late fix in a block like this is typically a few registers, a compare, a
sticky bit, a mux leg, an inverted or missing qualifier, or a hold fix. Each
spare group therefore holds 20 cells in two rows of the LVT library:

=========== ===== =======================================================
cell        count use in a fix
=========== ===== =======================================================
SDFHx1      2     a new register or sticky bit, already on a scan chain
NAND2xp5    2     qualifiers, and an AND or OR with an inverter
NOR2xp33    2     qualifiers, and an OR tree of event flags
NAND3xp33   1     a three-input qualifier or a wider OR of inverted flags
NOR3xp33    1     a three-input OR of flags
AOI21xp5    1     set-or-hold of a sticky bit
OAI21xp5    1     clear of a sticky bit by a write
AOI22xp5    1     a mux leg, or a new leg of a read mux
OAI22xp5    1     the same in inverted logic
XOR2xp5     1     a compare bit, or an inverted sense made selectable
XNOR2xp5    1     an equality compare bit
INVx2       2     polarity fixes, and a stronger drive
BUFx2       1     a long wire, or a copy of a loaded net
HB1xp67     1     a hold fix on a short path
TIELOx1     1     holds every spare input of the group
TIEHIx1     1     a constant 1 for a fix, or a revision bit flipped to 1
=========== ===== =======================================================

A group is 3.78 um wide and two rows (0.54 um) tall, 2.03 um2, so that it
also fits the channels between macros. Groups are placed after the first
global placement, where the registers already stand near their final
places. ``scripts/spare_sites.py`` bins the registers in squares of 5 um and
picks group centres until every register lies within 20 um of one, taking
each time the centre that covers the most registers still uncovered. With
the bin, that is 25 um at the first placement. The timing-driven placement
that follows moves some registers further, and on release 1.3's first
layout three ended beyond the 30 um bound (30.8 um at most). A cover of
18 um gave 109 groups instead of 78 and still left seven beyond it. So once
placement ends, each register more than 27 um from every group moves
straight towards its nearest group until it stands 26 um from it, and the
legaliser takes it from there. That leaves 3 um for the clock tree, repair
and routing stages. A few
pockets between macros are out of that reach of any row long enough for a
group, and take the nearest group. Each group takes the free row segment
nearest its centre and is locked there, and the placement that follows moves
the logic around it.

The register unit holds the status, settings, counters and read path where
late fixes gather, so it gets three groups beyond the cover, at its
register nearest the mean place of its registers. (The mean itself can fall
on a macro: on release 1.3's netlist it lay inside a bank of group 1.) On
layout run 16 this gave 77 groups, 1,540 cells
and 156 um2, about 1.2 % of the standard-cell area and 1.6 % of the cells.
The largest distance from a register to the centre of its nearest group is
measured on the final layout by ``make spare-check`` (``runs/spares.txt``),
against a bound of 30 um. That distance is enough at 709 ps: a fix that reaches a spare 30 um
away and comes back has 60 um of M2 and M3, about 11 fF and 2 kohm, which a
NAND2xp5 at SS drives in about 100 ps with a 40 ps input slew. A new path
through two or three spares so keeps most of the cycle, and a spare BUFx2
or INVx2 can take a longer wire.

Every spare input is tied to its group's TIELOx1, so that a metal change
can lift it, and every spare output is open, except the flops'. The
combinational spares, the tie cells and the tie nets are kept from repair,
resizing and removal (dont_touch). The flops cannot carry dont_touch while
the tree is built, so they are locked in place instead, and ``make
spare-check`` fails if any spare has lost its cell of the table above. All spares stand on
the row grid and are locked before the clock tree is built.

The spare flops are clocked by ``clk`` on the ungated part of the tree, and
stand on the scan chains like every other flop, with their D tied low. They
are held off the tree while it is built, because 154 sinks spread over the
whole strip stretched the ungated tree over every region (layout run 14:
registers clocked about 50 ps later and 3,755 hold buffers). Once the tree
is built, each hangs on the nearest ungated leaf. A fix that uses a spare
flop lifts D from the tie and takes QN as its output. The flop already has
its free-running clock, its scan enable and its place in a chain, so the
chain order, the flush test and the tree stay as they are. The cost is the
clock pin power of 154 flops, 0.28 mW on the workload (``runs/signoff_run9.rst``).

Revision bits
~~~~~~~~~~~~~

The revision field of the ID register, ``ID[7:0]``, comes from eight tie
cells, one a bit (``u_revision[b]``, wrapper ``oxlip_tie``), which the RTL
instantiates and which every stage keeps. A bit of value 0 is a TIELOx1. A
metal change flips it by moving the loads of its net behind a spare
inverter whose input stays on that cell, and a bit of 1 is flipped the same
way. ID[15:8] holds the version (``VERSION`` in ``oxlip_pkg``), which
changes with each new base. Release 1.2's base is version 0x01 with
revision 0x00 (ID 0x4F58_0100), and release 1.2.1 flips revision bit 0 on
it (ID 0x4F58_0101). Release 1.3 is a new base, version 0x02 with revision
0x00 (ID 0x4F58_0200), so that a metal change on either base reads an ID of
its own. The interface specification lists the ID of every release. The plan first named the
group's TIEHIx1 for a flip, but those cells have no net in release 1.2, and
sign-off's ``frozen`` check counts a cell that gains its first net as an
added cell (``runs/eco_121.rst``); an inverter already sits on its group's
tie net.

Checks
~~~~~~

Equivalence compares the functional mode, with ``scan_en`` held at 0. The
spare flops then load only their tie, so they hold 0 and reach no output,
and the combinational spares reach nothing. The revision cells are in the
RTL as cells, so both sides hold the same constants. Spares are ordinary
placed instances for LVS, with their tie nets. In the structure check the
tie nets are constants into inputs that are read by nothing. The scan flush
runs through the spare flops like any other flop. Power counts the spares'
leakage and the spare flops' clock pins. A later metal-only change lists the
spares and revision cells that it uses under the ``except`` key of sign-off's
``frozen`` table, with the reason, and keeps the base layers.

Modes
-----

======= ===================================================================
mode    clocks
======= ===================================================================
func    ``clk`` 709 ps, ``ring_clk`` 5.0 ns, ``scan_en`` = 0
shift   both clocks 5.0 ns, ``scan_en`` = 1
======= ===================================================================

Timing
------

Timing is signed off at SS with the clocks propagated, 5 % OCV on cells
and nets, and 10 % on the memory macros, whose views are typical only. The
functional constraints are ``constraints/func.sdc``, which sets the core
period from ``clk_period`` (709 ps) and bounds the resets and the bridge
crossings by one core period. ``constraints/func_1500.sdc`` sets 666 ps
for the 1.5 GHz grade and reads the same file, so every bound of one core
period follows. The port budgets of both grades are the same figures in ps.

A register-to-register path in ``clk`` is budgeted like this. Clock to QN
of an SDFHx1 at SS is 62 to 99 ps with the late derate, and its setup time
25 ps. OCV on the clock latency that launch and capture do not share is
what the 5 % derates cost after their common point. For two registers under
one leaf that is a few ps; for registers under different clock gates, whose
paths part at about 157 ps, it is 15 to 20 ps after the credit for the
shared part.

======================================== ========== ==========
item                                     709 ps     666 ps
======================================== ========== ==========
period                                   709        666
setup uncertainty                        -21        -21
setup time, SDFHx1                       -25        -25
OCV on unshared clock latency            -17        -17
clock to QN, SDFHx1, late                -99        -99
left for logic and wire (late)           547        504
the same without the 5 % data derate     521        480
======================================== ========== ==========

Each port interface keeps its figure outside the block, counted from the
mean clock arrival at the registers, so the block's share is the period
less that figure and the uncertainty. The share holds the path from the pin
to the register's setup (inputs) or from the clock to the pin (outputs). A
port path is timed against a register at the mean arrival, so no credit is
given for the clock path it shares with the port register, and the 5 %
derates on both clock paths stay in its slack: 32 ps on the ``tready``
paths of release 1.3's base at 666 ps.

======================================= ======== ============ ============
interface                               outside  block 709 ps block 666 ps
======================================= ======== ============ ============
samples ``smp_*`` in                    285      403          360
columns ``col_*`` in, ``rp_tready`` in  320      368          325
``col_tready`` out, profiles ``rp_*``   320      368          325
out
Doppler ``dop_*`` out, ``dop_tready``   390      298          255
in
ring ``ring_*`` (``ring_clk``, 5 ns)    2000     2979         2979
======================================= ======== ============ ============

The macros take 218 ps from clock to output and need 50 ps of setup at
their inputs (typical views, 10 % derate). A read leaves 666 - 21 - 240 -
25 = 380 ps at 666 ps (423 ps at 709 ps) for the wire and logic to the
capturing register. A write or address path leaves 666 - 21 - 50 = 595 ps
for clock to QN, logic and wire, less the lead of the macro clock over the
registers that launch into it (15 ps or more by design, Memory clocks).

Speed grade at 666 ps
~~~~~~~~~~~~~~~~~~~~~

Release 1.3's layout, timed with the 666 ps constraints (``runs/paths_1500.rst``),
missed on 11 setup endpoints at SS, by 13.6 ps at worst and 40.4 ps in
total. Release 1.4 is a new layout with the same function, registers,
latency of 151, outline, pins, macros and spare plan, closed against the
666 ps constraints in every stage (``PNR_SDC`` in ``flow/flow.mk``) and
signed off under both ``signoff/oxlip_rdp.toml`` (709 ps) and
``signoff/oxlip_rdp_1500.toml`` (666 ps). No class needed an RTL change.

=============================== ===== ======== ======== ===========================================
class on release 1.3's base     count worst ps total ps fix made in release 1.4 (layout run 24, 25)
=============================== ===== ======== ======== ===========================================
datapath ``u_rfft``, stage 1    5     -13.6    -34.2    Placement: ``u_smp_in`` stood at x = 300 um,
control                                                 260 um from its pins and from the stage 1
                                                        clock gates. It is held in a fence by its
                                                        pins in the west end during placement.
                                                        Clock: each stage 1 gate clocked a whole
                                                        delay line and hung at 174 ps, high in
                                                        the tree. The clone stage splits it into
                                                        copies of at most 32 sinks, which hang at
                                                        254 to 285 ps. Cloning ``sample_valid``
                                                        and ``padding`` alone was weighed and not
                                                        made: ``u_regs.run`` and
                                                        ``u_xfe.u_spill.clear_running`` reach the
                                                        same gates through ``frame_enable`` at
                                                        -1.0 and +5.8 ps. The enables now keep
                                                        +45.8 and +74.4 ps.
datapath ``u_corr``             5     -2.1     -5.6     Vt: repair and the ECO stage's recovery
                                                        run against the 666 ps constraints.
control (``u_regs`` counters)   1     -0.7     -0.7     Vt, as for ``u_corr``.
``tready`` inputs into the skid 0     +0.1              Repair against 666 ps; the skid registers
buffers                                                 stay at the north pins. These paths are
                                                        the closest at 666 ps on the new base
                                                        (``dop_tready`` at +7.2 ps on run 24),
                                                        with about 21 ps of OCV on unshared clock
                                                        latency that a port path timed against a
                                                        reference register does not get back.
=============================== ===== ======== ======== ===========================================

The same split serves the first and second delay lines of ``u_xfe``
(+10.1 and +14.0 ps on release 1.3's base at 666 ps). Scan chains are
taken leaf by leaf in runs of one gate, its copies counted as that gate:
run 25 kept 1,051 scan links between leaves, against 943 on release 1.3's
base and 2,226 on run 24, where each copy counted as a gate of its own.
``runs/layout.rst`` (runs 24 and 25) gives the figures.

Floorplan
---------

The block is a strip with its long edges east-west. Data flows from west to
east: samples enter at the south-west under the range FFT, the bins run east
under the accumulator banks, and the transform engine and the stream pins are
at the east end. The block is one flat level, so its timing is flat timing
of the whole netlist with no model of a part.

Outline
~~~~~~~

The outline was computed from the frozen netlist. The floorplan stage counts
11,934 um2 of cells (the scan flops' growth included) and 18,218 um2 of
macros. At 62 % utilisation that needs 48,632 um2 of core. A 4:1 core of
that area is 110.26 um tall. The height is rounded to the 2.16 um grid of
rows and M4 tracks, and the width to the 0.432 um grid of sites and M5
tracks:

=========================== ==============================
figure                      value
=========================== ==============================
core                        441.504 x 110.160 um
margin around the core      2.16 um
die                         445.824 x 114.480 um
die area                    51,038 um2
core utilisation at start   62.0 %
=========================== ==============================

The flow takes the core size as a fixed setting (``CORE_WIDTH`` and
``CORE_HEIGHT`` in ``flow/flow.mk``), so the outline no longer follows the
netlist.

Along the strip
~~~~~~~~~~~~~~~

Positions count from the core's west edge. The width left over by the macro
groups is shared between the two ends by the cell area of their units.

============ ================ ==============================================
part         x, um            contents
============ ================ ==============================================
west end     0 to 51.84       ``u_smp_in``, ``u_rfft``, ``u_ring``, ``u_regs``
group 0      51.84 to 159.28  spectrum macro 0, banks 0 of the four sets
group 1      159.28 to 266.74 spectrum macro 1, banks 1 of the four sets
group 2      266.74 to 374.20 spectrum macro 2, banks 2 of the four sets
east end     374.20 to 441.50 ``u_xfe``, spillover macro in the north-east
============ ================ ==============================================

Group g holds bank g of every set, which holds bits 128g to 128g+127 of the
384-bit sum word. A read from one set and the write into another are
therefore neighbours, not the strip's length apart. Each group starts with a
4.32 um gap in front of its spectrum macro's pins, then the spectrum macro
(16.72 x 21.6 um), then two pairs of banks (16.72 x 84 um). The banks of a
pair face each other across an 8.64 um pin channel (sets 0 and 1, then 2
and 3), and the pairs stand 1.08 um apart back to back, because their M4
obstructions may not touch. Every macro is flush with the north edge and on
the 48 nm M4 track grid, so its pins meet the tracks. The spillover macro
(8.36 x 33.6 um) is flush with the north and east edges.

Under the banks a band 26.16 um tall holds the lanes. It has a density target
of 60 % during global placement. The spectrum macros are short, so the
88.56 um column under each is free for its group's lanes and the hold
buffers at the macro pins. Soft blockages 4.32 um tall keep cells out of the
mouth of each pin channel and of each spectrum gap, to leave room for the
wires that leave them. Tap cells stand every 25 um in each row.

Pins
~~~~

========================= ====== ==============================================
pins                      edge   place
========================= ====== ==============================================
``smp_*`` (36)            south  under the west end, 0.576 um apart, M5
``clk``, ``rst_n``        south  at the middle of the edge, M5
``rp_*``, ``col_*``,      north  between group 2 and the spillover macro, M5
``dop_*`` (249)
``ring_in_*``,            west   from 6.0 um up, 2.016 um apart, M4
``scan_in[7:0]``
``ring_out_*``,           east   at the heights of their west partners, M4
``scan_out[7:0]``
``ring_clk``,             west   above the ring and scan pins, M4
``ring_rst_n``,
``scan_en``
========================= ====== ==============================================

The ring and scan pairs stay below the spillover macro on the east edge.
The integration notes give every pin's position.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (TT). It is fed
on its M9 straps, which are its supply pins. Signals stay on M1 to M7, so the
mesh on M8 and M9 carries power alone.

===== ========== ========= ================================ ==============
layer direction  width um  pitch um (same net)              role
===== ========== ========= ================================ ==============
M1    horizontal 0.018     0.54                             cell rails
M2    horizontal 0.018     0.54                             cell rails
M5    vertical   0.12      5.4 over cells; 4.32 over banks, straps
                           2.88 over spectrum macros,
                           2.16 over the spillover macro
M6    horizontal 0.288     5.4 over cells                   straps
M8    horizontal 1.6       10.8                             mesh
M9    vertical   1.6       10.8                             mesh, pins
===== ========== ========= ================================ ==============

The rails meet the M5 straps through stacked vias at every crossing. The M5
straps over a macro cross its M4 supply pins, which run across the macro
every 0.768 um for each net, and take a via at each crossing. M5 meets M6,
and M5 meets M8 through a stack of V5, V6 and V7, at every crossing. M8
meets M9 at every crossing. The kit's V6 and V7 cuts need more room than
the router's default via arrays give, so the M5 to M8 stacks use a cut pitch
of 0.078 um and the M8 to M9 arrays 0.114 um. A stack has at most seven rows
of cuts, because its M6 pad may be at most 0.64 um tall. M8 and M9 have no
resistance in the platform's wire model, so the flow gives them 8.4 and 8.9
ohm/um.

Budget
~~~~~~

The limit is 3 % of the supply on each rail, 21 mV. We keep the block's own
drop well under it, because the chip's grid above the M9 pins adds its own
share. Each macro draws its Liberty power under the sustained workload plus
the specification's estimate (5 mW for a bank, 2 mW for a 128x64 macro), as
the sign-off power check counts it. The macros' views are typical only, so
every figure below is an estimate.

==================== ============ ========= =============== ==============
macro                footprint    power     density         current
==================== ============ ========= =============== ==============
fakeram_256x128      1404 um2     8.9 mW    6.4 W/mm2       9.1 A/mm2
fakeram7_128x64      361 um2      6.0 mW    16.5 W/mm2      23.5 A/mm2
fakeregfile_128x64   281 um2      9.7 mW    34.6 W/mm2      49.4 A/mm2
==================== ============ ========= =============== ==============

The logic draws about 20 mW of the workload's 154 mW.

Straps over the macros
~~~~~~~~~~~~~~~~~~~~~~

An M5 strap over a macro collects the current of a column as wide as its
pitch ``p`` and carries it along the macro to the M8 straps, which cross it
every ``P`` = 10.8 um. Fed from both ends, the strap drops
``J p r P^2 / 8`` at its middle, where ``J`` is the macro's current density
and ``r`` the strap's resistance (0.463 ohm a square at 0.12 um, 3.86
ohm/um). Each M5 to M8 stack carries ``J p P`` through seven cuts on each of
V5, V6 and V7 (4.0 ohm). An M8 strap gathers ``J P`` per um and drops
``J P r8 P^2 / 8`` on its way to the M9 straps (0.25 ohm/um at 1.6 um).

==================== ========= ======= ======== ======== ======= =========
macro                pitch p   M5      M4 via   stack    M8      total
==================== ========= ======= ======== ======== ======= =========
fakeram_256x128      4.32 um   2.2 mV  0.4 mV   1.7 mV   0.4 mV  4.7 mV
fakeram7_128x64      2.88 um   3.8 mV  0.6 mV   2.9 mV   0.9 mV  8.2 mV
fakeregfile_128x64   2.16 um   6.0 mV  1.0 mV   4.6 mV   1.9 mV  13.5 mV
==================== ========= ======= ======== ======== ======= =========

The pitch falls with the macro's density, so that no macro's path takes more
than two thirds of the budget. The M4 pin stripes (0.096 um, 5.1 ohm/um)
add under 0.1 mV between straps.

Mesh pitch
~~~~~~~~~~

The M5 drop grows with the square of the M8 pitch, and the stacks' and M8's
with its first and third power. At a 21.6 um mesh the spillover macro's path
comes to about 50 mV by these sums, which overstate the M8 share of so narrow
a macro, and sign-off read 30.3 mV (4.3 %) there. At 10.8 um it comes to
13.5 mV. M8 and M9 carry no signals, so the denser
mesh costs no routing.

Cells
~~~~~

Over the cells the densest logic is taken at 2 uA/um2, twice the average of
the workload's 20 mW. An M5 strap at 5.4 um then carries 11 uA/um and drops
0.6 mV over 10.8 um. The rails (M1 and M2 together, 28 ohm/um) drop 0.1 mV
between straps, and the M2 to M5 stacks and M8 under 0.5 mV together.

Measured
~~~~~~~~

The sign-off drop check, with the power of the sustained workload
(154.4 mW, 134.9 mW of it in the macros), reads 10.2 mV (1.45 %) as the
worst drop over both rails.
