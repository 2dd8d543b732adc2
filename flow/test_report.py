#!/usr/bin/env python3
"""Runs flow/report.py on the hand-written crossing cases and on faults planted in copies of them."""

import json
import os
import subprocess
import sys
import tempfile

CASES = "tests/cases/crossings"
ARGS = ["--lpf", "constr/clocks.lpf", "--crossings", "doc/system.rst"]


def run(report, log, args=ARGS):
    result = subprocess.run([sys.executable, "flow/report.py", report, log] + args,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    with tempfile.TemporaryDirectory(prefix="test_report_") as folder:
        return check(folder)


def check(folder):
    with open(os.path.join(CASES, "pass.log")) as handle:
        log = handle.read()
    with open(os.path.join(CASES, "pass.json")) as handle:
        report = json.load(handle)

    # Planted faults
    late = log.replace("clk_sdram -> posedge $glbnet$clk_solver: 1.20 ns",
                       "clk_sdram -> posedge $glbnet$clk_solver: 11.00 ns")
    unlisted = log.replace("Info: Slack histogram:",
                           "Info: Max delay posedge $glbnet$clk_eth_tx -> posedge $glbnet$osc_25m$TRELLIS_IO_IN: "
                           "1.10 ns\n\nInfo: Slack histogram:")
    no_dac = "".join(line for line in log.splitlines(True) if "clk_dac:" not in line)
    early = json.loads(json.dumps(report))
    early["detailed_net_timings"][0]["endpoints"][1]["delay"][0] = 1.10
    undetailed = json.loads(json.dumps(report))
    del undetailed["detailed_net_timings"]

    pass_json = os.path.join(CASES, "pass.json")
    pass_log = os.path.join(CASES, "pass.log")
    cases = [
        ("hand-written pass", pass_json, pass_log, ARGS, 0,
         "report.py: every clock meets its target, no hold violation, every crossing within its bound"),
        ("hand-written DAC path over its bound", os.path.join(CASES, "over.json"), os.path.join(CASES, "over.log"),
         ARGS, 1, "report.py: FAIL, crossing solver -> clk_dac at 10.92 ns is over its bound of 10.67 ns"),
        ("listed crossing over its bound", pass_json, write(folder, "late.log", late), ARGS, 1,
         "report.py: FAIL, crossing sdram -> solver at 11.00 ns is over its bound of 10.67 ns"),
        ("unlisted crossing", pass_json, write(folder, "unlisted.log", unlisted), ARGS, 1,
         "report.py: FAIL, unlisted crossing eth_tx -> osc (1.10 ns)"),
        ("DAC hold", write(folder, "early.json", json.dumps(early)), pass_log, ARGS, 1,
         "report.py: FAIL, hold into clk_dac: 1.10 ns at dac_data[0]$tr_io$IOL.TXDATA1 is under the 1.26 ns needed"),
        ("no DAC path in the log", pass_json, write(folder, "no_dac.log", no_dac), ARGS, 1,
         "report.py: FAIL, no path into clk_dac in the log"),
        ("no detailed net timings", write(folder, "undetailed.json", json.dumps(undetailed)), pass_log, ARGS, 1,
         "report.py: FAIL, crossings not checked"),
        ("no crossing table", pass_json, pass_log, ["--lpf", "constr/clocks.lpf", "--crossings", "README.md"], 1,
         "report.py: FAIL, README.md: no clock crossing table"),
        ("no crossing list given", pass_json, pass_log, ["--lpf", "constr/clocks.lpf"], 2,
         "--crossings are needed"),
    ]

    failed = 0
    for name, report_path, log_path, args, code, message in cases:
        returned, output = run(report_path, log_path, args)
        lines = output.splitlines()
        found = any(line.startswith(message) or (code == 2 and message in line) for line in lines)
        if returned == code and found:
            print(f"test_report: {name}: exit {returned}, as expected")
        else:
            failed += 1
            print(f"test_report: FAIL, {name}: exit {returned} (expected {code}), message "
                  f"{'found' if found else 'missing'}: {message}")
            print(output)
    if failed:
        print(f"test_report: FAIL, {failed} of {len(cases)} cases")
        return 1
    print(f"test_report: passed, {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
