#!/usr/bin/env python3
"""Run the CI steps as make targets, each counted as one test.

    steps.py LANE..

A lane is a comma-separated list of steps that run one after another. Lanes
run side by side, and each pins its own tools to its cores. Each step's
output goes to build/ci/STEP.log, and its last lines are shown when it
fails. All steps together get CI_MINUTES (165 by default); a step still
running then is stopped and fails. The closing line is 'N passed, N failed'.
"""

import os
import signal
import subprocess
import sys
import threading
import time

print_lock = threading.Lock()


def run_step(step, log_name, seconds):
    with open(log_name, "w") as log:
        process = subprocess.Popen(["make", "--no-print-directory", step], stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            log.write(f"\nstopped: no end within the {seconds / 60:.0f} minutes left\n")
            return -1


def run_lane(steps, deadline, start_all, results):
    for step in steps:
        start = time.time()
        log_name = os.path.join("build/ci", step + ".log")
        status = run_step(step, log_name, max(60, deadline - start))
        minutes = (time.time() - start) / 60
        results[step] = status
        with print_lock:
            print(f"{'PASS' if status == 0 else 'FAIL'} {step} ({minutes:.1f} min, "
                  f"ended at {(time.time() - start_all) / 60:.1f} min)", flush=True)
            if status != 0:
                with open(log_name) as log:
                    for line in log.readlines()[-15:]:
                        print("    " + line.rstrip())


def main(lanes):
    os.makedirs("build/ci", exist_ok=True)
    start_all = time.time()
    deadline = start_all + 60 * float(os.environ.get("CI_MINUTES", "165"))
    results = {}
    threads = [threading.Thread(target=run_lane, args=(lane.split(","), deadline, start_all, results))
               for lane in lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    steps = [step for lane in lanes for step in lane.split(",")]
    failed = [step for step in steps if results.get(step, -1) != 0]
    print(f"all steps: {(time.time() - start_all) / 60:.1f} min")
    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
