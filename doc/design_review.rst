Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan against the requirements added five cases (S1 to S5). Each row gives the
failing case, its severity (S serious, M moderate), the fix now in the
specification and the RTL, and the bench run or sign-off check that covers
it. Bench runs are named by their plusargs (``test=NAME``). Case M1 came
from the review of the gated memory clocks (release 1.1). Case E1 came from
working the saturation bits of release 1.2.1 through the accumulator's
number formats. Those bits are in the sources from release 1.3 on. Cases
G1 to G5 came from the review of the 1.5 GHz grade's plan (the
specification's Speed grade section), read against the run records of
release 1.2. Cases K1 to K4 came from the work order of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 4 33 20

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - R1
     - Full-scale input (+-2047 I/Q in quarter-period blocks) gives
       32752 + j32752 into the first twiddle. At W^16 the output is
       46318 + j0, which wraps in 16 bits. The engine meets the same case
       with saturated sums and full-scale columns.
     - S
     - Every twiddle output is rounded half up and saturated to 16 bits, in
       both FFTs and in the model.
     - ``test=fullscale``; model unit test
   * - R2
     - An inverse FFT by conjugation negates a saturated Q of -32768, which
       wraps to -32768 and puts about 512 LSB of error in every bin. The -j
       rotation of a radix-2^2 butterfly has the same exposure.
     - M
     - Inverse by swapping I and Q at the engine's input and output. The -j
       rotation is done inside the butterfly's 17-bit adder.
     - ``test=fullscale``; model unit test
   * - R3
     - With k = 4 and a constant spillover of 100 LSB the estimate settles at
       93 from below or 108 from above. The dead band is up to 2^(k-1) LSB.
     - M
     - k is limited to 1 to 4 and the dead band is stated in the
       specification.
     - ``test=spill``; model unit test
   * - R4
     - The bin -32768 - j32768 times the spectrum -2048 - j2048 gives an
       imaginary part of 2^27. Rounding 10 bits from 28 gives 131072, which
       wraps in 18 bits.
     - M
     - Full 29-bit real and imaginary parts, rounded half up by 2^11, which
       always fit 18 bits.
     - lane unit test; ``test=fullscale``
   * - L1
     - An integration length below 17 periods cannot keep up at eight lanes.
       The engine needs 4096 cycles a frame, and a frame of N periods per
       receiver lasts 256N cycles. At N = 8 the drain alone fills the frame.
     - S
     - The setting is removed. The integration length is fixed at 32 (50 %
       engine load).
     - ``test=workload`` (two frames drain back to back)
   * - L2
     - Frame f would drain with frame f+1's settings, because the next start
       of frame comes about 150 cycles before f's drain starts. A changed
       shift would saturate f's sums with no status.
     - S
     - The drain-side settings are captured with the set at handover and
       kept until its drain ends.
     - ``test=settings``
   * - L3
     - A spectrum write while running never completes at eight lanes (the
       macros are read every cycle), holds the bridge, and every later
       request is refused, run = 0 included.
     - S
     - Spectrum accesses are performed only while the block is idle, and are
       refused at once otherwise.
     - ``test=ring``
   * - L4
     - The bridge halves do not clear together on a core reset. The ring half
       sees it 8 to 13 ns after the core half, so a request accepted in that
       window is lost, and a response being captured can tear.
     - S
     - The core half of the bridge is reset only after the ring half has
       acknowledged the core reset. Until then it answers refused. The held
       bundles are not reset.
     - ``test=resets_min``; ring unit test
   * - L5
     - A synchronous reset does not reach a stage behind a closed clock gate.
       With rp_tready low and the engine stalled, a reset leaves stale
       points that leave after release.
     - S
     - Every clock-gate enable is ORed with its domain's reset. The minimum
       reset length covers the gate latch.
     - ``test=core_reset``
   * - L6
     - A core reset cuts AXI4-Stream packets without tlast, and ``col_`` resumes
       in mid-column and takes beat k as point 0.
     - M
     - The packet in flight is cut. tuser marks each packet's first beat, so
       the consumer discards a cut packet. ``col_`` discards beats until one
       marked first.
     - ``test=core_reset``
   * - L7
     - After a ring reset alone a node can frame on a payload byte and
       perform it as a request. Downstream slices receive a cut packet.
     - M
     - Contiguous packets, length from the header, at least one idle between
       packets, cut packets discarded, and a node leaving reset waits for an
       idle cycle.
     - ``test=ring_reset``; ring unit test
   * - L8
     - On leaving scan shift with resets held low, the reset synchronisers
       hold the shifted value, so the block runs from the shifted state for a
       few cycles.
     - M
     - The cycles before the reset acts are specified (interface, After scan
       shift). The chip holds its slices in test until reset has acted.
     - ``test=resets_min`` (leaves shift with both resets low: no port
       accepts from the fourth edge, no SRAM write until release)
   * - L9
     - Restarting run during a late drain: the clear pass runs while an old
       drain is halted, and that drain then writes old estimates into the
       cleared memory.
     - M
     - The clear pass waits until any drain in progress has finished.
     - ``test=spill``; engine unit test
   * - B1
     - The Doppler output budget (709 - 390 - 21 = 298 ps) fails if counted
       from the clock port with about 265 ps of insertion delay.
     - S (rejected)
     - Not a fault. Port budgets count from the mean clock arrival at the
       registers. Port registers sit within 30 ps of the mean, beside their
       pins, with no logic to the pin.
     - sign-off slack and clocks
   * - B2
     - As L1, from the budget side (100 % engine load at 16 periods).
     - M
     - As L1.
     - as L1
   * - B3
     - The lane logic (about 3,400 um2) does not fit the 22 um band under the
       banks at a placeable density, with the hold buffers for the macros'
       50 ps hold and about 2,000 macro-pin nets.
     - M
     - Spectrum macros stand north-flush beside their groups, freeing columns
       for the lanes. The band has a density target and room for hold
       buffers.
     - placement density map and global-route congestion
   * - B4
     - The macro power density was understated: 3.6 W/mm2 over the banks, 5.5
       on a spectrum macro, 7.1 on the spillover macro.
     - M
     - The strap pitch over each macro is set from its own density, then the
       M8/M9 mesh.
     - sign-off ir with the macro estimates
   * - S1
     - The port reset entered synchronous logic and clock-gate enables
       directly. With rst_n falling near a clock edge during a spectrum write,
       the address flops can take the reset value while the write enable
       still takes 1, so bin 0 of the kept spectrum is overwritten. The raw
       reset into a gate enable can also break the latch's setup.
     - S
     - The direct path is removed. Each reset acts through its synchroniser
       for assertion as well as release, timed as a normal path. The reset
       lengths include the synchroniser delay.
     - structure and crossings sign-off checks; ``test=resets_min``
   * - S2
     - A slice that inserted a response packet on the ring would collide
       with a request for another slice that arrives one cycle later, since
       the ring never stalls and the node holds one byte.
     - M
     - No slice ever inserts a packet. A read or write is answered by a
       later fetch packet, whose status and data bytes the slice fills as
       they pass (interface, Register ring).
     - ``test=ring``; ring unit test
   * - S3
     - A cube controller that holds ``rp_tready`` low until it has sent
       columns deadlocks, because a stalled output stops the whole engine
       and with it ``col_tready``.
     - M
     - The interface specification forbids the consumer to make either
       ``tready`` wait for progress on ``col_`` or on the other output, and
       asks it to reserve a frame's space before its drain.
     - ``test=stalls`` (``rp_tready`` held low for 300 cycles inside a
       frame's last profile while columns flow: ``col_tready`` must be low
       from the fourth cycle of the stall on, and a column beat must move
       within 2048 cycles after ``rp_tready`` rises)
   * - S4
     - With a toggle handshake, a ring reset alone would clear the ring
       half's toggle, and the core half would take the change as a new
       request and perform the stale bundle, for example a refused spectrum
       write.
     - M
     - The bridge uses a level handshake: a request is ``req`` high, and a
       ring reset drops it, which the core half reads as no request. A
       request in progress is abandoned and its answer discarded.
     - ``test=ring_reset`` (a refused spectrum write, then a ring reset
       alone: the spectrum is unchanged; ring resets swept over an open
       request: the next fetch finds no result)
   * - S5
     - The frame number counted only frames handed to the drain, so a slice
       that dropped a frame numbered the next one like the dropped one, and
       a cube controller filling rows by number put it one row early.
     - M
     - Every frame taken at a start of frame gets the next number, dropped
       or not, from 0 after a core reset or when ``ready`` rises. The number
       travels with the period tag to the drain.
     - ``test=drop_late``, ``test=framing``; model unit tests
   * - M1
     - With each macro clocked only when enabled, a reader that took a
       macro's output in the cycle after an idle edge would get the previous
       word, and an enable that settles after the gate's clock edge would
       drop the access. The gate and its buffer also put about 50 ps in
       front of the macro pin, so a bank hung where it was before would be
       clocked about 65 ps after its write-data registers and need more
       hold buffers at its inputs.
     - M
     - The gate's enable is the macro's own enable, made from registers of
       the cycle before, and every reader takes the output only after an
       enabled edge. Each gate hangs on the clock tree at the lowest level
       that clocks its macro at least 15 ps before the earliest register
       that launches the macro's inputs.
     - ``make bench`` (all runs, latency 151); the acc, corr and xfe unit
       benches; ``make equiv-synth``; sign-off slack, hold at the macro
       inputs at FF (run records, Gated memory clocks)
   * - E1
     - No traffic at the ports can clip an accumulator sum. A product is at
       most 2^16 in magnitude and 32 periods of one receiver reach 2^21,
       against the 24-bit limit of 2^23. Every case of the top-level bench
       therefore expects ``acc_sat`` at 0, and a flag that rose on the wrong
       write, in the wrong bank group or never would pass all of them.
     - M
     - The accumulator's unit bench drives the products directly, so that
       stored sums clip, and checks each bank group's flag in every cycle
       against the writes that carry a clipped sum. It runs once for each
       group (codes 0-1, 3-4 and 5-7). The top-level bench checks
       ``acc_sat`` at 0 and ``xfe_sat`` at the model's value at the end of
       every case, then clears each bit alone.
     - ``make unit`` (``acc_tb`` with ``saturate_mask`` 03, 18 and e0;
       ``regs_tb``; ``xfe_tb``); ``make bench`` (all 12 runs)
   * - G1
     - The worst setup path at 709 ps runs from the ``dop_tready`` input
       into the Doppler skid buffer (+28.4 ps, sign-off run 12). With its
       absolute budget of 390 ps it keeps 666 - 390 - 21 = 255 ps and
       reads about -14.6 ps at 666 ps. The datapath paths at +39 to +43 ps
       sit where the Vt recovery stops (40 ps), not where logic depth
       ends, so a list of datapath paths alone plans the wrong work.
     - S
     - The grade is planned from a fresh path list of release 1.3's base
       timed at 666 ps, grouped by class with the ``tready`` inputs into
       the skid buffers first. Datapath RTL changes only where sizing and
       Vt cannot reach.
     - ``make paths-1500`` and ``make slack-1500`` on release 1.3's layout
       (``runs/paths_1500.rst``)
   * - G2
     - A new base that kept ID 0x4F58_0101 would collide: the first metal
       change on it and a second metal change on release 1.2's base would
       both read 0x4F58_0102.
     - S
     - A new base is a new version: release 1.3 reads 0x4F58_0200
       (version 0x02, revision 0x00). The interface specification lists
       the ID of every release.
     - ``make bench`` (ID check against 0x4F58_0200 in every run);
       ``regs_tb``
   * - G3
     - Two configurations on one layout cannot read different periods
       while both name one ``func.sdc``, and the bounds written as one
       core period (709 ps) in it would not follow.
     - M
     - ``func.sdc`` takes the period from ``clk_period`` (709 ps unless
       set), and every bound of one core period follows it.
       ``func_1500.sdc`` sets 666 ps and reads ``func.sdc``. Each
       configuration names its own.
     - ``make slack-1500`` (sign-off's ``sdc`` figures: period 0.666 ns);
       ``make signoff`` (0.709 ns)
   * - G4
     - The CI had no time record against its aim of 30 minutes (32.1
       minutes on the release 1.2 commit), and its steps stop only at 165
       minutes.
     - M
     - Each CI run's time is recorded against the 30-minute aim in the
       README's CI table.
     - README, CI table
   * - G5
     - The 1.5 GHz power and drop would rest on the 1.41 GHz macro
       estimates, about 4.4 mW low.
     - M
     - The 1.5 GHz limits scale the specification's macro estimates by
       709/666 (5.32 mW and 2.13 mW).
     - ``signoff/oxlip_rdp_1500.limits.toml``; ``make slack-1500``
   * - K1
     - The stage 1 clock gate enables of ``u_rfft`` missed at 666 ps on
       release 1.3's base (-13.6 and -9.0 ps): each gate clocked a whole
       delay line, so the tree builder hung it at 174 or 238 ps, high in
       the tree, and its enable, launched at the leaves (347 ps), was
       captured that much earlier. ``u_smp_in``, whose outputs form the
       enables, stood 260 um from the gates.
     - S
     - The clone stage splits these gates, and those of ``u_xfe``'s first
       and second delay lines, into copies of at most 32 sinks, which hang
       at 254 to 285 ps; ``u_smp_in`` is held by its pins in the west end
       during placement. On layout run 25 the enables keep +45.8 and +74.4
       ps at 666 ps. The copies are proved back into their gate.
     - ``make slack-1500``; ``make paths-1500``; ``runs/layout.rst`` runs 24
       and 25; ``make equiv-final``; sign-off's ``equiv``
   * - K2
     - Release 1.3's trial layout run 20 broke scan chain 2 at the clone
       stage, at ``u_corr.u_lane[3].u_lane.x_q[6]``, and the cause was not
       traced. Placed again the same way (spare cover of 18 um, no pull),
       the same break came back: the cloned register ``x_q[15]`` reached
       the scan input of ``x_q[6]`` through two inverters, a functional one
       (``u_lane._2800_``) and one that repair added. The clone stage counted
       the first inverter as a load and left it on the register, while the
       chain record put the clone between the register and ``x_q[6]``. With
       release 1.4's ID the placement put a dont_touch scan link buffer on a
       cloned register, and the stage stopped on ODB-0362 when it tried to
       remove it.
     - S
     - The clone stage treats a dont_touch buffer and an inverter as a leaf
       and keeps the leaf that leads to the next scan input with the last
       copy; loads move before the buffers go. On run 20's placement the
       chain check passes with it.
     - ``make floorplan-check`` (CI); ``make floorplan-check-fault`` (a
       copy of the clone-stage DEF with one link broken the same way must
       fail the chain check)
   * - K3
     - The engine's unit run against the block model failed: the vector
       writer ``tb/unit/xfe_vectors.py`` called the model's ``Drain.frame``
       without the frame number that the profile identity carries (case
       S5), and stopped before it wrote its vectors.
     - M
     - The writer passes the frame number; nothing else in it changed.
       The run is one of ``make unit``'s 22 runs. It passes: 4 sets, 4,096
       profile beats, 416 Doppler beats, 9 column errors, 463 clipped
       transform input points.
     - ``make unit`` (``xfe_tb``, ``test=model``)
   * - K4
     - Both grades' sign-off on one layout. Two configurations read one
       layout, so a figure that one grade needs could go unchecked at the
       other: the 1.5 GHz power workload first ran the bench at 709 ps,
       and sign-off's power and drop checks at 666 ps refused it.
     - M
     - ``make signoff`` and ``make release-signoff`` run both
       configurations on the one build; the 1.5 GHz workload runs ``clk``
       at 666 ps (``+period_ns=0.666``); the own checks cover both grades
       (views, strips, clock reports).
     - Sign-off run 15 (``runs/signoff_run15.rst``); the release runs
       (``runs/signoff_release_14.rst``)
