Oxlip-RDP interface specification
=================================

This is what is seen at the ports and in the registers of ``oxlip_rdp``. A
testbench can be written from it alone. The inside of the block is in the
specification (``plan.rst``).

Ports
-----

============================ ===== ====== ===========================================
port                         dir   edge   function
============================ ===== ====== ===========================================
clk                          in    south  core clock, 709 ps
rst_n                        in    south  core reset, active low, asynchronous
smp_tvalid                   in    south  sample valid
smp_tdata[31:0]              in    south  I in [11:0], Q in [27:16], rest unused
smp_tlast                    in    south  last sample of a code period
smp_tuser[1:0]               in    south  [0] start of frame, [1] receiver
rp_tvalid                    out   north  range profile beat valid
rp_tready                    in    north  range profile beat accepted
rp_tdata[63:0]               out   north  two points per beat
rp_tlast                     out   north  last beat of a profile
rp_tuser[15:0]               out   north  profile identity, see below
col_tvalid                   in    north  returned column beat valid
col_tready                   out   north  returned column beat accepted
col_tdata[63:0]              in    north  two points per beat
col_tlast                    in    north  last beat of a column
col_tuser[15:0]              in    north  [0] first beat, [15:1] column identity
dop_tvalid                   out   north  Doppler beat valid
dop_tready                   in    north  Doppler beat accepted
dop_tdata[63:0]              out   north  two points per beat
dop_tlast                    out   north  last beat of a column
dop_tuser[15:0]              out   north  [0] first beat, [15:1] column identity
ring_clk                     in    west   ring clock, 5.0 ns, asynchronous to clk
ring_rst_n                   in    west   ring reset, active low, asynchronous
ring_in_valid                in    west   ring byte valid
ring_in_data[7:0]            in    west   ring byte
ring_out_valid               out   east   ring byte valid, toward the next slice
ring_out_data[7:0]           out   east   ring byte
scan_en                      in    west   scan shift enable
scan_in[7:0]                 in    west   scan chain inputs (chain 7 on ring_clk)
scan_out[7:0]                out   east   scan chain outputs, same heights as inputs
============================ ===== ====== ===========================================

All AXI4-Stream ports follow the AXI4-Stream rules: a beat moves on a rising
edge of ``clk`` with ``tvalid`` and ``tready`` both high, and a source keeps
a beat stable until it moves. The sample stream has no ``tready``.

Points in a 64-bit beat
~~~~~~~~~~~~~~~~~~~~~~~

Beat ``m`` of a packet carries output positions ``2m`` in bits [31:0] and
``2m+1`` in bits [63:32]. Each point has I in its low 16 bits and Q in its
high 16 bits. The same packing holds for ``col_tdata``.

Samples
-------

A code period is exactly 128 samples on consecutive cycles, with
``smp_tlast`` on the 128th. ``smp_tuser`` is read on the first sample of a
period and must stay the same over it. A frame is 64 periods, receivers
alternating from RX0, with ``smp_tuser[0]`` set on period 0 only. Gaps are
allowed between periods, never inside one.

A period starts with a valid sample whose previous cycle had no valid
sample or carried ``smp_tlast``. Outside a frame the block tracks periods
this way too, so that it can find the next start of frame.

The block takes a new frame at a start of frame only when it is running and
the spillover clear has ended (``STATUS.ready``). Samples at any other time
outside a frame are discarded without an error. Once taken, a frame runs to
its end even if ``run`` is cleared.

A framing error is any of these, inside a frame:

* a cycle without ``smp_tvalid`` inside a period;
* ``smp_tlast`` before the 128th sample, or missing on it;
* a period whose receiver is not the expected one, or a start of frame on a
  period other than 0;
* a period after period 63 without a start of frame is not an error; it is
  discarded, as outside a frame.

Errors found on the same sample count once, so a start of frame on a
period other than 0 that also carries the wrong receiver counts one error.

On a framing error the frame in progress is dropped (nothing of it is ever
sent), ``STATUS.frame_err`` is set, ``FRAMING_ERRORS`` counts up, and the
block waits for the next start of frame on the first sample of a period.
This holds in a frame that was already dropped late too.
The rest of the faulty period, up to its 128 slots, is discarded, so a start
of frame that arrives within those slots is not taken. A start of frame on
a period other than 0 is an error for the frame in progress, and that
period is taken as period 0 of a new frame, if it is not within those
slots.

Latency
-------

The last write of a code period's sums into the accumulator takes place
exactly 151 cycles after the cycle in which the period's last sample is at
the port (the limit is 160). The block's SRAM models report every write
(see the testbench's probe package), so this is checked cycle-exact.

Range profiles (``rp_``)
------------------------

Each finished frame is sent as 16 profiles: receiver 0 codes 0 to 7, then
receiver 1 codes 0 to 7. A profile is 64 beats with ``rp_tlast`` on the
64th. Output position ``p`` carries range bin ``bitrev7(p)``.

============= ============================================================
rp_tuser bits field
============= ============================================================
[0]           first beat of a profile
[3:1]         code
[4]           receiver
[8:5]         frame number, mod 16 (see below)
[15:9]        ``RP_ID`` as captured when the frame was handed to the drain
============= ============================================================

A profile value is the bit-exact result of the reference model: the 24-bit
sums, ``sat16(sum >> XFE.shift)``, the 128-point inverse transform, and the
spillover subtraction in range bins 0 to 15 (``plan.rst``).

Frames come out in the order they were taken. A dropped frame sends
nothing, and is seen in the status bits and counters and in the frame
number of the next frame sent.

Every frame that the block takes at a start of frame gets the next frame
number, whether it is sent or dropped later (by a framing error or a late
drain). The first frame taken after a core reset, or after ``STATUS.ready``
rises, is frame 0. For example, if frame 5 is dropped, the profiles of
frames 4 and 6 carry the numbers 4 and 6. Slices that are started by one
broadcast write of ``run`` while the front end is between frames, and
that see the same starts of frame, therefore number each frame alike.

Returned columns (``col_``) and Doppler output (``dop_``)
---------------------------------------------------------

A column is 32 beats (64 points in natural order), with ``col_tuser[0]``
on the first beat and ``col_tlast`` on the 32nd. Its transform leaves on
``dop_`` as 32 beats in bit-reversed order (position ``p`` is Doppler bin
``bitrev6(p)``), each with ``dop_tuser = {col_tuser[15:1] of its first
beat, first}``. Columns leave in the order they were accepted.

``col_tready`` may be low at any time. Once a column has started, the
engine takes its points in step with its other work, so a gap in
``col_tvalid`` inside a column stops the whole engine, range profiles
included, until the next beat. A beat without a first mark between columns
is discarded without an error. The engine takes a column at a block
boundary when no range profile is waiting, and it may stall a column in the
middle. A beat that is marked first while a column is in progress, a
``col_tlast`` on any beat but the 32nd, or a 32nd beat without it, is a
column framing error: the column in progress is dropped (nothing of it is
sent), ``STATUS.col_err`` is set, ``COL_ERRORS`` counts up, and beats are
discarded until one marked first. The beat that showed the error is
discarded too.

Output stalls
~~~~~~~~~~~~~

Either output may hold ``tready`` low for any time. The engine stops once
it has the stalled output's next beat ready, because that output's skid
buffer then holds two beats. The other output and the column input stop
with it, and the column input's queue takes at most two more beats. Nothing
is lost. A drain that is held up too long makes a later frame drop
(``STATUS.drop_late``), as given in ``plan.rst``.

Inside a frame's profiles, or inside a column's Doppler beats, the next
beat is ready within two engine cycles. So if ``tready`` of either output
is low at a rising ``clk`` edge while its ``tvalid`` is high with a beat
other than the last of a frame (on ``rp_``) or of a column (on ``dop_``),
at most three column beats move on ``col_`` after that edge until
``tready`` is high again. Beats discarded between columns do not count.
After the last beat of a frame or of a column, the engine goes on, with
columns and the other output, until the stalled output's next beat is
ready.

Once ``rp_tready`` is high again, column beats are accepted again within
2048 cycles for each frame in the drain, because the drain of range
profiles goes first. The drain holds at most two frames, one draining and
one waiting (``plan.rst``, Set rotation).

Because a stall on either output also stops ``col_``, the consumer must
never make ``rp_tready`` or ``dop_tready`` wait for progress on ``col_`` or
on the other output. A cube controller that needs space for a frame's
profiles must reserve it before that frame's drain starts, not free it by
sending columns while ``rp_`` waits. Otherwise both sides wait for ever.

Register ring
-------------

The ring is a byte-wide bus on ``ring_clk``. Each slice forwards every byte
from ``ring_in`` to ``ring_out`` one ``ring_clk`` cycle later, changed only
as below. The ring never stalls, and a slice never adds a byte.

A packet is contiguous (``ring_in_valid`` high throughout). Its first byte
is the header, and its length follows from the header's operation. At least
one idle cycle must separate packets. A slice decodes a packet only if the
cycle before its header was idle.

* A packet cut short by an idle cycle is discarded by every slice. Its
  bytes are still forwarded, with any header change already made and, in a
  fetch that the slice served, the result bytes already placed. The idle
  cycle that cut it counts as the gap before the next packet.
* A byte in the cycle right after a packet's last byte (no idle between)
  is not forwarded. The slice then forwards and decodes nothing until it
  has seen an idle cycle.
* A slice leaving ring reset also forwards and decodes nothing until it has
  seen an idle cycle.

Header byte
~~~~~~~~~~~

====== ================================================================
bits   field
====== ================================================================
[2:0]  hop count: the packet is for the slice that receives it at 0
[3]    broadcast: every slice takes the packet (writes only)
[5:4]  operation: 0 write, 1 read, 2 fetch, 3 reserved
[6]    done: set by a slice that took the packet
[7]    refused: set by a slice that refused it
====== ================================================================

Every slice forwards the hop count decremented by one (modulo 8). An
addressed packet (broadcast 0) is for a slice when it arrives there with hop
count 0 and with neither done nor refused set. A packet that arrives with
hop count 0 and done or refused already set is forwarded with only the hop
count changed. A reserved operation is one byte long and is forwarded
unchanged, hop count included.

=========== ====== ==================================================
operation   bytes  order
=========== ====== ==================================================
write       7      header, address[15:8], address[7:0], data[31:24],
                   data[23:16], data[15:8], data[7:0]
read        3      header, address[15:8], address[7:0]
fetch       6      header, status, data[31:24] down to data[7:0]
=========== ====== ==================================================

A write or read is a request. The slice decides at the header. It refuses
the request (sets refused) when its bridge is busy, when its core is in
reset, or just after a ring reset, as given under Resets. Otherwise it sets
done and, at the packet's last byte, passes the request to the core. Only
the header is changed. The bridge is busy from the last byte of a request
that it took until the result is back and the bridge has returned to idle.
For a register access this is at most 9 ``ring_clk`` plus 10 ``clk``
cycles (52 ns) after the last byte. A spectrum access adds 4 ``clk``
cycles. Each slice therefore has at most one request outstanding, and
requests are performed in the order in which they were taken.

The core performs the request and returns a result, which the slice holds
until the result of the next request replaces it. A fetch collects that
result. The slice replaces the five bytes after the header with the status
byte and the data, and sets done. While its bridge is busy it sets refused
instead and changes nothing else. A fetch may be repeated, and returns the
same result each time.

A broadcast write is taken by each slice that can take it, whatever done
and refused are on arrival. Each slice that takes it sets done, and each
that refuses it sets refused, so the packet comes back with the OR of all
slices' answers. Every slice refuses a broadcast read or fetch by setting
refused and changes nothing else.

Result status byte
~~~~~~~~~~~~~~~~~~

====== ================================================================
bit    meaning
====== ================================================================
[0]    a result is held
[1]    the core refused the request (unmapped address, a write to a
       read-only register, a spectrum access while the block was not
       idle, or a core reset during the request)
[2]    the request was a read
[7:3]  0
====== ================================================================

The data bytes hold the value read when bits [2:1] are 2'b10, and are 0
otherwise. With no result held (after a ring reset) the status byte and
the data are 0.

Registers
---------

Addresses are register numbers (one 32-bit register each). Unused bits read
0, and write data outside a register's fields is ignored. A write to a
read-only register, or any access to an unmapped address, is refused by the
core and changes nothing. The mapped addresses are 0x0000 to 0x0008 and
0x0400 to 0x07FF. All others are unmapped.

========== ================ ====== ======= =====================================
address    name             access reset   fields
========== ================ ====== ======= =====================================
0x0000     ID               R      see     0x4F58_0300: [31:16] design code
                                           0x4F58, [15:8] version 0x03, [7:0]
                                           metal revision 0x00
0x0001     CTRL             RW     0       [0] run
0x0002     XFE              RW     0x38    [3:0] shift (0 to 15), [5:4] leak k-1
0x0003     RP_ID            RW     0       [6:0] identity in rp_tuser[15:9]
0x0004     STATUS           R/W1C  0       [0] frame_err, [1] drop_late,
                                           [2] col_err, [3] acc_sat,
                                           [4] xfe_sat (sticky, write 1 to
                                           clear); [8] in_frame, [9] idle,
                                           [10] clearing, [11] draining,
                                           [12] ready (read only)
0x0005     FRAMES_DONE      R/W    0       [15:0] frames handed to the drain
0x0006     FRAMES_DROPPED   R/W    0       [15:0] frames dropped (late drain)
0x0007     FRAMING_ERRORS   R/W    0       [15:0] sample framing errors
0x0008     COL_ERRORS       R/W    0       [15:0] column framing errors
0x0400 up  SPECTRUM         RW     kept    code t of bin b at 0x0400 + 8b + t:
                                           [11:0] I, [23:12] Q
========== ================ ====== ======= =====================================

The version changes with each new base, that is each layout made from
the sources with every mask layer new. The metal revision counts the
metal-only changes made on one base and is 0x00 on the base itself. The
eight revision bits come from tie cells, so a metal-only change can set a
new revision by flipping them without touching the base layers. Software
tells releases apart by the version and the revision together, and no two
releases read the same ID:

======== =========== ======= ======== ==========================================
release  ID          version revision made as
======== =========== ======= ======== ==========================================
1.0      0x4F58_0100 0x01    0x00     new base
1.0.1    0x4F58_0100 0x01    0x00     new base, same function and registers
1.1      0x4F58_0100 0x01    0x00     new base, same function and registers
1.2      0x4F58_0100 0x01    0x00     new base, same function and registers
1.2.1    0x4F58_0101 0x01    0x01     metal-only change on release 1.2's base
1.3      0x4F58_0200 0x02    0x00     new base with release 1.2.1's function
1.4      0x4F58_0300 0x03    0x00     new base, the 1.5 GHz grade; same function
======== =========== ======= ======== ==========================================

Releases 1.0 to 1.2 read the same ID because their registers and stream
results are the same. A metal-only change made on one base does not apply
to another base. The next metal-only change on release 1.3's base reads
0x4F58_0201 and the next one on release 1.4's base reads 0x4F58_0301, so
the two never read the same ID.

The XFE reset value gives a transform input shift of 8 and a leak shift
``k`` of 4. A write to STATUS clears each sticky bit written with 1 and
leaves its read-only bits alone. A sticky bit is set by its event (a sample
framing error, a late-drain drop, a column framing error, a clipped sum, a
clipped transform input). If the event and the write that clears the bit
coincide, the bit stays set.

``acc_sat`` is set when a sum that is written to an accumulator bank was
clipped to 24 bits, in the I or Q part of any code, for either receiver.
Sums of a period that is not written (a dropped period) do not count.
``xfe_sat`` is set when the transform engine's input scaling,
``sat16(sum >> XFE.shift)``, clips the I or Q part of a point before the
range IFFT. Returned columns enter the Doppler transform as they arrive, 16
bits wide, so nothing is clipped at its input and ``xfe_sat`` covers the
range IFFT alone. Saturation inside the transforms is not reported.

Each saturation flag is registered once beside the logic that clips (in
each bank group, and in the engine's scaling) and then sets its sticky bit
at the next clock edge:

======= =========================================== ================================
bit     flag register takes the event at the edge   sticky bit is set at
======= =========================================== ================================
acc_sat at which the write register and the bank's  the next edge, at which the bank
        port registers take the clipped sum         stores the sum
xfe_sat at which the engine's point queue takes the the next edge, the fifth after
        clipped point                               the bank read of the sum
======= =========================================== ================================

A STATUS read that the core takes in the cycle that begins at that edge
returns the bit set. One taken in the cycle that ends at it does not yet
show the event.

The counters wrap at 2^16. Any write to a counter clears it, whatever the
data. If an event and that write coincide, the event is counted after the
clear, so the counter then reads 1. No event is lost.

``idle`` is 1 when ``run`` is 0, no frame is in progress (``in_frame``), and
no sample has entered the pipeline for 160 cycles in a row. A sample enters
the pipeline when it is taken into a frame. Each slot of a faulty period
up to its 128th counts as a sample too, since the period is padded to 128
slots. Samples discarded outside a frame do not count. If the last sample
is sampled at ``clk`` edge ``e``, ``idle`` is 0 until edge ``e + 161``.
After a core reset it is 0 until the 159th edge after the first edge at
which the core runs again. From either edge on, it is 1 while ``run`` is
0 and no frame is in progress. ``ready`` is 1 when ``run`` is 1 and the
spillover clear has ended.

A spectrum access is performed only while ``idle`` is 1, and is refused at
once otherwise (review L3). A write stores data bits [23:0] as the
conjugate spectrum of one code and leaves the other codes of that bin
unchanged. A read returns the stored 24 bits in [23:0], with [31:24] at 0.
The spectrum is kept through a core reset and is undefined after power-up.

Resets
------

Both resets are active low and asynchronous at the port. Inside, each acts
only through its three-flop synchroniser, for assertion as well as release.
The registers of a domain are cleared from the fourth rising edge of its
clock after the port falls, and run again from the fourth rising edge after
it rises. Either count can be one edge more when the port changes close to
a clock edge. Both clocks must run while either reset is low.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath, the set rotation, the settings, status and counters, and the
engine clear. The spectrum memory keeps its contents. ``col_tready``,
``rp_tvalid`` and ``dop_tvalid`` are 0 while the reset acts, and samples are
discarded. A profile or column in flight on ``rp_`` or ``dop_`` is cut
without ``tlast``. The consumer discards a packet that a first beat follows
before its ``tlast``. After the reset, ``col_`` discards beats until one
marked first.

The ring keeps passing packets, and a fetch still returns the held result.
The ring side of the bridge sees the core reset through a synchroniser on
``ring_clk``. A request whose header is sampled more than 4 ``ring_clk``
plus 4 ``clk`` periods (23 ns) after ``rst_n`` falls is refused at its
header. Requests are refused until the ring side has seen the reset end.
This takes at least 3 ``ring_clk`` plus 2 ``clk`` periods (16 ns) and at
most 5 ``ring_clk`` plus 4 ``clk`` periods (28 ns) after ``rst_n`` rises.

A request that was taken before the ring side saw the reset is answered
with the core-refused status, unless the core had already performed it, in
which case its normal result is returned (review L4). It is never performed
after the reset. A spectrum write that is answered refused this way may
still have been written, and then it was written whole. This holds for
every reset of at least the minimum length. After a shorter reset, such a
request may instead be performed once, after the reset has ended.

Ring reset alone (``ring_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hop register and the ring side of the bridge clear, and the ring
outputs are idle. The held result is lost, so a fetch returns status 0. The
core keeps running with its settings. A request that was passed to the core
before the reset is performed whole or not at all, at most once, and its
result is discarded. After the reset the slice forwards nothing until it has
seen an idle cycle (review L7). A request whose header the slice samples at
the first or second ``ring_clk`` edge after the one at which the ring side
runs again is refused, and so is a fetch at the first, although the bridge
is idle. The
synchronisers and the core reset acknowledge of the ring side start at 1
and take these edges to settle. A request taken after the ring reset waits
at the core, if needed, until the core has finished the one that was in
flight.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 100 ns. This is 18 ``ring_clk`` plus
14 ``clk`` periods (99.9 ns). The core reset takes up to 4 ``clk`` periods
to act, and the ring side up to 3 ``ring_clk`` periods to see it. A write
taken just before then needs 7 more ``ring_clk`` periods to reach its last
byte and raise its request. The core half answers it refused, the ring side
takes the answer, the core half drops it and the ring side then sends the
acknowledge. Each of these four steps crosses a two-flop synchroniser and
takes up to 4 periods of the receiving clock. The core half clears in the
cycle after the acknowledge arrives, and the reset's release reaches the
core no earlier than 2 ``clk`` periods after ``rst_n`` rises. The clock-gate
latches need one ``clk`` cycle of this, so they are covered.

``ring_rst_n`` must be held low for at least 10 ns (2 ``ring_clk``
periods). Then at least one rising edge samples it cleanly, and the ring
side clears in that one cycle. The ring side has no clock gates, and
nothing on the bridge waits for the ring reset.

The same lengths hold when both resets are low together, in any overlap.

After scan shift
~~~~~~~~~~~~~~~~

In the first functional cycle after scan shift, the outputs show the
shifted state, and so do the synchronisers. With the ports held low, the
resets act from the fourth rising edge of each clock. The chip holds its
slices in test until the resets have acted.

From the edge after the one at which a core reset acts until the reset
ends, no SRAM of the block is written. This holds after scan shift too.
