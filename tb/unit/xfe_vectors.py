#!/usr/bin/env python3
"""Transform engine vectors from the block model, for the +test=model run of xfe_tb.

Drained sets and returned columns go in; the model's range profile and Doppler
beats come out. The files are written to the folder given on the command line.
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from oxlip.block import Beat, COLUMN_BEATS, DrainSettings, Drain, Outcome, doppler  # noqa: E402

SUM_MAX = (1 << 23) - 1
SUM_MIN = -(1 << 23)


def random_sum(rng, shift):
    pick = rng.randrange(100)
    if pick < 3:
        return SUM_MAX if pick % 2 else SUM_MIN
    limit = min(SUM_MAX, 1 << (shift + 14))
    return rng.randint(-limit, limit)


def random_frame(rng):
    settings = DrainSettings(shift=rng.randrange(16), leak=rng.randint(1, 4), rp_id=rng.randrange(128))
    sums = [[[(random_sum(rng, settings.shift), random_sum(rng, settings.shift)) for _ in range(128)]
             for _ in range(8)] for _ in range(2)]
    return settings, sums


def column_beats(rng, kind):
    """Beats of one column: kind 0 is good, 1 to 4 break the framing as the unit bench does."""
    identity = rng.randrange(1 << 15)
    length = COLUMN_BEATS
    if kind in (1, 2):
        length = rng.randint(1, COLUMN_BEATS - 1)
    if kind == 4:
        length = 1
    beats = []
    for m in range(length):
        data = rng.getrandbits(64)
        first = 1 if m == 0 else 0
        last = (m == COLUMN_BEATS - 1 and kind != 3) or (kind == 2 and m == length - 1) or kind == 4
        beats.append(Beat(1 if last else 0, (identity << 1) | first, data))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--columns", type=int, default=24)
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    outcome = Outcome()

    # drained sets, as frame number, shift, leak field, identity, then the sums
    drain = Drain(outcome)
    with open(args.out / "frames.txt", "w") as frames:
        for number in range(args.frames):
            settings, sums = random_frame(rng)
            drain.frame(sums, settings, number)
            frames.write(f"{number % 16} {settings.shift} {settings.leak - 1} {settings.rp_id}\n")
            for receiver in range(2):
                for code in range(8):
                    for i, q in sums[receiver][code]:
                        frames.write(f"{i} {q}\n")

    # returned columns, the last one good so that no column is left open
    beats = []
    for number in range(args.columns):
        kind = 0 if number == args.columns - 1 or rng.randrange(10) < 7 else rng.randint(1, 4)
        beats.extend(column_beats(rng, kind))
    doppler(beats, outcome)

    def write_beats(name, items):
        with open(args.out / name, "w") as handle:
            handle.write(f"{len(items)}\n")
            for beat in items:
                handle.write(f"{beat.word():021x}\n")

    write_beats("columns.txt", beats)
    write_beats("rp_expected.txt", outcome.rp_beats)
    write_beats("dop_expected.txt", outcome.dop_beats)
    (args.out / "col_errors.txt").write_text(f"{outcome.counts.col_errors}\n")
    print(f"{args.frames} sets, {len(outcome.rp_beats)} profile beats, {len(beats)} column beats, "
          f"{len(outcome.dop_beats)} Doppler beats, {outcome.counts.col_errors} column errors")


if __name__ == "__main__":
    main()
