"""The committed test cases against the generator."""

import contextlib
import io
import os
import shutil
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.oxlip import vectors

CASES = os.path.join(ROOT, "tests", "cases")
WIDTHS = {
    "samples.hex": 9,
    "spectrum.hex": 6,
    "columns.hex": 21,
    "rp_expected.hex": 21,
    "dop_expected.hex": 21,
    "settings.hex": 4,
    "meta.hex": 8,
}


def read_numbers(path):
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    return lines[0], lines[1:]


def check(folder, names=()):
    errors = io.StringIO()
    with contextlib.redirect_stderr(errors):
        result = vectors.main(["--check", "--out", folder, *names])
    return result, errors.getvalue()


class CommittedCases(unittest.TestCase):

    def test_generator_reproduces_every_file(self):
        result, errors = check(CASES)
        self.assertEqual(result, 0, errors)

    def test_check_finds_a_changed_digit(self):
        with tempfile.TemporaryDirectory() as folder:
            shutil.copytree(os.path.join(CASES, "settings"), os.path.join(folder, "settings"))
            path = os.path.join(folder, "settings", "rp_expected.hex")
            with open(path, encoding="ascii") as handle:
                text = handle.read()
            position = text.index("\n") + 30
            changed = "1" if text[position] != "1" else "2"
            with open(path, "w", encoding="ascii") as handle:
                handle.write(text[:position] + changed + text[position + 1:])

            result, errors = check(folder, ["settings"])
            self.assertEqual(result, 1)
            self.assertIn("rp_expected.hex", errors)
            self.assertNotIn("samples.hex", errors)

    def test_layout_and_counts(self):
        total = 0
        for name in sorted(os.listdir(CASES)):
            folder = os.path.join(CASES, name)
            if not os.path.isdir(folder):
                continue
            lengths = {}
            for file_name, width in WIDTHS.items():
                path = os.path.join(folder, file_name)
                total += os.path.getsize(path)
                header, numbers = read_numbers(path)
                self.assertEqual(header + "\n", vectors.HEADER)
                for number in numbers:
                    self.assertEqual(len(number), width, f"{name}/{file_name}")
                    int(number, 16)
                lengths[file_name] = len(numbers)

            _, meta = read_numbers(os.path.join(folder, "meta.hex"))
            meta = [int(number, 16) for number in meta]
            self.assertEqual(len(meta), 12)
            self.assertIn(meta[10], (0, 1))
            self.assertIn(meta[11], (0, 1))
            self.assertEqual(meta[0], lengths["samples.hex"])
            self.assertEqual(meta[1], lengths["columns.hex"])
            self.assertEqual(meta[2], lengths["rp_expected.hex"])
            self.assertEqual(meta[3], lengths["dop_expected.hex"])
            self.assertEqual(meta[4], lengths["settings.hex"])
            self.assertEqual(lengths["spectrum.hex"], 1024)
            self.assertEqual(meta[2], (meta[4] - meta[9]) * 16 * 64)
        self.assertLess(total, 5_000_000)

    def test_case_counts(self):
        expected = {
            "workload": {4: 3, 8: 192, 10: 0, 11: 1},
            "framing": {4: 3, 5: 5, 6: 5, 7: 3, 8: 221, 10: 0, 11: 0},
            "drop_late": {4: 4, 8: 194, 9: 1, 10: 0, 11: 0},
            "fullscale": {4: 2, 8: 128, 10: 0, 11: 1},
            "spill": {10: 0, 11: 0},
        }
        for name, counts in expected.items():
            _, meta = read_numbers(os.path.join(CASES, name, "meta.hex"))
            for index, value in counts.items():
                self.assertEqual(int(meta[index], 16), value, f"{name} meta[{index}]")


if __name__ == "__main__":
    unittest.main()
