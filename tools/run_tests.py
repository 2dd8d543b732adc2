#!/usr/bin/env python3
"""Runs each make target given on the command line and prints one line per target."""
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time

KNOWN = "tests/known_failures.tsv"

targets = sys.argv[1:]
log_dir = os.path.join(os.environ.get("BUILD", "build"), "test-logs")
os.makedirs(log_dir, exist_ok=True)
# The whole-design synthesis and the netlist bench take most of the run, so
# each starts first on a worker of its own, and the other targets follow one
# after another on one more worker; targets that share build products then
# never run at the same time
LONG_TARGETS = ["pack-check", "test-tb-netlist-sched"]
long_targets = [t for t in targets if t in LONG_TARGETS]
short_targets = [t for t in targets if t not in LONG_TARGETS]
targets = long_targets + short_targets


def run(target):
    start = time.time()
    log_path = os.path.join(log_dir, target + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run(["make", "--no-print-directory", target],
                                stdout=log, stderr=subprocess.STDOUT)
    return target, result.returncode, time.time() - start, log_path


if not targets:
    print("run_tests: no test targets defined")
    sys.exit(1)

# A known failure must fail with its stated signature; any other failure,
# and a pass, count against the run so that the list stays true
known = {}
if os.path.exists(KNOWN):
    with open(KNOWN) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            known[row["target"]] = row

failed = []
expected = []
def run_all(names):
    return [run(name) for name in names]


with concurrent.futures.ThreadPoolExecutor(max_workers=len(long_targets) + 1) as pool:
    futures = [pool.submit(run, name) for name in long_targets]
    rest = pool.submit(run_all, short_targets)
    results = [future.result() for future in futures] + rest.result()

for target, code, seconds, log_path in results:
    with open(log_path) as log:
        text = log.read()
    entry = known.get(target)
    if entry and code != 0 and re.search(entry["signature"], text):
        verdict = "XFAIL"
        expected.append(target)
    elif entry and code == 0:
        verdict = "XPASS"
        failed.append(target)
    else:
        verdict = "PASS" if code == 0 else "FAIL"
        if code != 0:
            failed.append(target)
    print(f"{verdict} {target} ({seconds:.0f} s)", flush=True)
    if verdict == "XFAIL":
        print(f"    known failure: {entry['reason']}")
    elif verdict == "XPASS":
        print(f"    listed as a known failure in {KNOWN} but passed: update the list")
    elif verdict == "FAIL":
        tail = text.splitlines()[-30:]
        print("".join("    " + line + "\n" for line in tail), end="")

if expected:
    print(f"{len(expected)} known failures, each listed with its reason in {KNOWN}")
print(f"{len(targets) - len(failed) - len(expected)} passed, {len(failed) + len(expected)} failed")
sys.exit(1 if failed else 0)
