"""Transaction-level model of the whole Oxlip-RDP block.

The model reads the sample stream cycle by cycle only to apply the framing
rules. Everything after that works on whole periods, frames and columns,
with no timing. Frames that the drain loses to an output stall are given as
an input, because that depends on timing the model does not have.
"""

from dataclasses import dataclass, field

from .corr import accumulate_counted, correlate, to_signed
from .fft import bitrev, engine_fft64, inverse_range, round_shift, range_fft, sat16

PERIOD_SAMPLES = 128
FRAME_PERIODS = 64
LATE_DROP_PERIODS = 2
CODES = 8
RECEIVERS = 2
SPILL_BINS = 16
COLUMN_BEATS = 32
PROFILE_BEATS = 64
SAMPLE_SHIFT = 4


@dataclass(frozen=True)
class DrainSettings:
    shift: int = 8
    leak: int = 4
    rp_id: int = 0

    def word(self):
        return (self.rp_id << 9) | ((self.leak - 1) << 4) | self.shift


@dataclass(frozen=True)
class SampleLine:
    valid: int = 0
    last: int = 0
    user: int = 0
    data: int = 0

    def word(self):
        return (self.valid << 35) | (self.last << 34) | (self.user << 32) | self.data


@dataclass(frozen=True)
class Beat:
    last: int
    user: int
    data: int

    def word(self):
        return (self.last << 80) | (self.user << 64) | self.data


@dataclass
class Counts:
    frames_taken: int = 0
    frames_done: int = 0
    frames_dropped: int = 0
    framing_dropped: int = 0
    framing_errors: int = 0
    col_errors: int = 0
    periods_taken: int = 0
    columns_done: int = 0
    acc_clipped: int = 0
    xfe_clipped: int = 0


@dataclass
class Outcome:
    rp_beats: list = field(default_factory=list)
    dop_beats: list = field(default_factory=list)
    counts: Counts = field(default_factory=Counts)
    events: list = field(default_factory=list)
    spill: dict = field(default_factory=dict)


# point packing

def pack_point(point):
    i, q = point
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_point(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_pair(first, second):
    return pack_point(first) | (pack_point(second) << 32)


def sample_data(i, q):
    return ((q & 0xFFF) << 16) | (i & 0xFFF)


def sample_point(data):
    """The 16-bit range FFT input of a sample word."""
    i = to_signed(data, 12)
    q = to_signed(data >> 16, 12)
    return (i << SAMPLE_SHIFT, q << SAMPLE_SHIFT)


# sample framing

class Framer:
    """The framing rules of the sample port, applied one cycle at a time."""

    def __init__(self, outcome):
        self.outcome = outcome
        self.frames = []
        self.frame_numbers = []
        self.unfinished = []
        self.frames_started = 0
        self.frame_number = 0
        self.frame = None
        self.period = None
        self.period_start = 0
        self.discard_until = -1
        self.at_boundary = True
        self.last_error_cycle = None

    def error(self, cycle, kind):
        # Errors found on the same sample count once.
        self.outcome.events.append((cycle, "framing error", kind))
        if cycle != self.last_error_cycle:
            self.outcome.counts.framing_errors += 1
        self.last_error_cycle = cycle
        if self.frame is not None:
            self.outcome.counts.framing_dropped += 1
            self.unfinished.append(self.frame)
        self.frame = None
        self.period = None

    def step(self, cycle, line):
        boundary = self.at_boundary
        if line.valid:
            self.at_boundary = bool(line.last)
        else:
            self.at_boundary = True

        if cycle <= self.discard_until:
            return

        # inside a period
        if self.period is not None:
            if not line.valid:
                self.error(cycle, "gap inside a period")
                self.discard_until = self.period_start + PERIOD_SAMPLES - 1
                return
            samples = self.period[1]
            samples.append(sample_point(line.data))
            count = len(samples)
            if line.last and count < PERIOD_SAMPLES:
                self.error(cycle, "early tlast")
                self.discard_until = self.period_start + PERIOD_SAMPLES - 1
            elif count == PERIOD_SAMPLES and not line.last:
                self.error(cycle, "missing tlast")
            elif count == PERIOD_SAMPLES:
                self.end_period(cycle)
            return

        if not line.valid or not boundary:
            return

        # first sample of a period
        start_of_frame = line.user & 1
        receiver = (line.user >> 1) & 1
        if self.frame is None:
            if not start_of_frame:
                return
            self.begin_frame(cycle)
        elif start_of_frame:
            self.error(cycle, "start of frame on a period other than 0")
            self.begin_frame(cycle)

        if receiver != len(self.frame) % RECEIVERS:
            self.error(cycle, "wrong receiver")
            self.discard_until = cycle + PERIOD_SAMPLES - 1
            return
        self.period = (receiver, [sample_point(line.data)])
        self.period_start = cycle
        if line.last:
            self.error(cycle, "early tlast")
            self.discard_until = cycle + PERIOD_SAMPLES - 1

    def begin_frame(self, cycle):
        # Every frame started takes the next number, whether it is finished or dropped later.
        self.frame_number = self.frames_started % 16
        self.frames_started += 1
        self.frame = []
        self.outcome.events.append((cycle, "start of frame", ""))

    def end_period(self, cycle):
        self.frame.append(self.period)
        self.period = None
        self.outcome.counts.periods_taken += 1
        if len(self.frame) == FRAME_PERIODS:
            self.frames.append(self.frame)
            self.frame_numbers.append(self.frame_number)
            self.outcome.events.append((cycle, "end of frame", len(self.frames) - 1))
            self.frame = None


def frame_sums(periods, spectrum, counts=None):
    """24-bit sums of one frame, as sums[receiver][code][bin].

    With counts, the I and Q sums clipped on their way into the banks are
    added to counts.acc_clipped.
    """
    sums = [None, None]
    for receiver, samples in periods:
        positions = range_fft(samples)
        bins = [positions[bitrev(k, 7)] for k in range(PERIOD_SAMPLES)]
        sums[receiver], clipped = accumulate_counted(sums[receiver], correlate(bins, spectrum))
        if counts is not None:
            counts.acc_clipped += clipped
    return sums


# drain

class Drain:
    """Range profiles of finished frames, with the spillover estimates they update."""

    def __init__(self, outcome):
        self.outcome = outcome
        self.estimates = {}

    def profile(self, sums, settings, channel):
        inputs = []
        for i, q in sums:
            wide = (round_shift(i, settings.shift), round_shift(q, settings.shift))
            point = (sat16(wide[0]), sat16(wide[1]))
            self.outcome.counts.xfe_clipped += (point[0] != wide[0]) + (point[1] != wide[1])
            inputs.append(point)
        positions = inverse_range(inputs)
        output = []
        for p, (xi, xq) in enumerate(positions):
            range_bin = bitrev(p, 7)
            if range_bin >= SPILL_BINS:
                output.append((xi, xq))
                continue
            key = (channel, range_bin)
            ei, eq = self.estimates.get(key, (0, 0))
            output.append((sat16(xi - ei), sat16(xq - eq)))
            self.estimates[key] = (spill_update(ei, xi, settings.leak), spill_update(eq, xq, settings.leak))
            self.outcome.spill.setdefault(key, []).append(((xi, xq), (ei, eq)))
        return output

    def frame(self, sums, settings, number):
        for receiver in range(RECEIVERS):
            for code in range(CODES):
                points = self.profile(sums[receiver][code], settings, receiver * CODES + code)
                identity = (code << 1) | (receiver << 4) | ((number & 15) << 5) | (settings.rp_id << 9)
                for m in range(PROFILE_BEATS):
                    first = 1 if m == 0 else 0
                    last = 1 if m == PROFILE_BEATS - 1 else 0
                    data = pack_pair(points[2 * m], points[2 * m + 1])
                    self.outcome.rp_beats.append(Beat(last, identity | first, data))


def spill_update(estimate, value, leak):
    """New leaky-average estimate, with value - estimate taken at 17 bits."""
    return estimate + round_shift(value - estimate, leak)


# returned columns

def doppler(column_beats, outcome):
    in_column = False
    column = []
    for beat in column_beats:
        first = beat.user & 1
        if not in_column:
            if not first:
                continue
            column = [beat]
            in_column = True
            if beat.last:
                column_error(outcome, "tlast on beat 1")
                in_column = False
            continue

        if first:
            column_error(outcome, "first beat inside a column")
            in_column = False
            continue
        column.append(beat)
        if beat.last and len(column) < COLUMN_BEATS:
            column_error(outcome, f"tlast on beat {len(column)}")
            in_column = False
        elif len(column) == COLUMN_BEATS and not beat.last:
            column_error(outcome, "missing tlast")
            in_column = False
        elif len(column) == COLUMN_BEATS:
            send_column(column, outcome)
            in_column = False


def column_error(outcome, kind):
    outcome.events.append((None, "column framing error", kind))
    outcome.counts.col_errors += 1


def send_column(column, outcome):
    points = []
    for beat in column:
        points.append(unpack_point(beat.data))
        points.append(unpack_point(beat.data >> 32))
    positions = engine_fft64(points)
    identity = column[0].user & 0xFFFE
    for m in range(COLUMN_BEATS):
        first = 1 if m == 0 else 0
        last = 1 if m == COLUMN_BEATS - 1 else 0
        data = pack_pair(positions[2 * m], positions[2 * m + 1])
        outcome.dop_beats.append(Beat(last, identity | first, data))
    outcome.counts.columns_done += 1


# whole block

def simulate(sample_lines, spectrum, settings, late_drops=(), column_beats=()):
    """Run the block on one case.

    spectrum[bin][code] holds the stored values, settings has one entry per
    frame taken, and late_drops lists the taken frames (counted from 0) that
    the drain is expected to lose.
    """
    outcome = Outcome()
    framer = Framer(outcome)
    for cycle, line in enumerate(sample_lines):
        framer.step(cycle, line)

    counts = outcome.counts
    counts.frames_taken = len(framer.frames)
    if len(settings) != counts.frames_taken:
        raise ValueError(f"{len(settings)} settings for {counts.frames_taken} frames")

    drain = Drain(outcome)
    for index, periods in enumerate(framer.frames):
        if index in late_drops:
            counts.frames_dropped += 1
            counts.periods_taken -= FRAME_PERIODS - LATE_DROP_PERIODS
            frame_sums(periods[:LATE_DROP_PERIODS], spectrum, counts)
            continue
        drain.frame(frame_sums(periods, spectrum, counts), settings[index], framer.frame_numbers[index])
        counts.frames_done += 1

    # Periods of frames that are never drained still write their sums.
    if framer.frame:
        framer.unfinished.append(framer.frame)
    for periods in framer.unfinished:
        frame_sums(periods, spectrum, counts)

    doppler(column_beats, outcome)
    return outcome
