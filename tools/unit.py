#!/usr/bin/env python3
"""Run unit benches in poppy, each from its file list in tb/unit.

    unit.py OUT_DIR RUN...

A run is LIST,TOP[,PLUSARG]... (for example regs_tb.f,regs_tb,+test=idle).
Paths in the lists are taken from the working folder. A run passes when it
prints BENCH PASS (or a bare PASS), shows no BENCH FAIL (or bare FAIL) and
poppy ends with 0. Each run's log
is OUT_DIR/NAME.log.
"""

import os
import subprocess
import sys

SECONDS_PER_RUN = 600


def run_name(fields):
    words = [os.path.splitext(fields[0])[0], fields[1]] + [word.lstrip("+") for word in fields[2:]]
    return ",".join(dict.fromkeys(words)).replace("/", "_")


# Most benches end on BENCH PASS or BENCH FAIL, the FFT benches on a bare PASS or FAIL.
def passed(log):
    lines = [line.strip() for line in log.splitlines()]
    failed = any("BENCH FAIL" in line or line == "FAIL" for line in lines)
    return ("BENCH PASS" in lines or "PASS" in lines) and not failed


def main(argv):
    out = argv[1]
    os.makedirs(out, exist_ok=True)
    failures = 0
    for run in argv[2:]:
        fields = run.split(",")
        name = run_name(fields)
        command = ["poppy", "sim", "-f", os.path.join("tb/unit", fields[0]), "--top", fields[1]] + fields[2:]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS_PER_RUN)
            output = result.stdout
            log = result.stdout + result.stderr
            ok = result.returncode == 0 and passed(output)
        except subprocess.TimeoutExpired:
            output = ""
            log = f"no end after {SECONDS_PER_RUN} s\n"
            ok = False
        with open(os.path.join(out, name + ".log"), "w") as stream:
            stream.write(" ".join(command) + "\n" + log)
        summary = [line for line in output.splitlines() if line.strip() and "BENCH" not in line]
        print(f"{'PASS' if ok else 'FAIL'} {name} {'; '.join(summary[-2:])}")
        failures += not ok
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
