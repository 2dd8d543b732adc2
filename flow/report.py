#!/usr/bin/env python3
"""Check a nextpnr-ecp5 timing report and print the figures of a run."""

import argparse
import json
import re
import sys

FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;\s*$')
MAX_FREQUENCY = re.compile(
    r"^(?:Info|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
NO_PATHS = re.compile(r"^Info: Clock\s+'([^']+)' has no interior paths$")
MAX_DELAY = re.compile(r"^Info: Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: ([0-9.]+) ns$")
DOMAIN_BLOCK = re.compile(r"^#\s*(\w+):\s")
HOLD = re.compile(r"Hold/min time violation")
USE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
UTILIZATION = {"LUT4": "TRELLIS_COMB", "FF": "TRELLIS_FF", "DP16KD": "DP16KD",
               "MULT18X18D": "MULT18X18D", "IO": "TRELLIS_IO"}
ASYNC = "<async>"

# Clock select outputs and the clocks they pass. nextpnr gives the DCSC no
# timing arc, so clk_dac is a domain of its own and its paths are bounded here
# by the shorter period of its inputs, with no credit for the select's delay.
CLOCK_SELECTS = {"clk_dac": ("clk_solver", "osc_25m")}

# Hold at the DAC I/O registers. Neither figure is in the Trellis database
# (ODDRX1F has no setup or hold entry, the DCSC no delay), so both are
# assumed: the clock arrival of clk_dac after clk_solver at the I/O cells, as
# the interface timing page assumes it, and the largest hold of any I/O
# register input in the database (IREG DI). The detailed net timings do not
# name the launching clock of an endpoint, so the check takes the osc paths of
# the fallback writer too, which meet the same select in fallback.
SELECT_DELAY_ASSUMED = 1.0
DAC_HOLD_ASSUMED = 0.258


class ReportError(Exception):
    pass


def read_clocks(paths):
    """Frequency and domain of each constrained clock, the domain from the label of its block."""
    clocks = {}
    domains = {}
    for path in paths:
        domain = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                block = DOMAIN_BLOCK.match(text)
                if block:
                    domain = block.group(1)
                    continue
                if not text.startswith("FREQUENCY"):
                    continue
                match = FREQUENCY.match(text)
                if not match:
                    raise ReportError(f"{path}:{number}: unparsed constraint: {text}")
                if domain is None:
                    raise ReportError(f"{path}:{number}: constraint outside a domain block: {text}")
                clocks[match.group(2)] = float(match.group(3))
                domains[match.group(2)] = domain
    if not clocks:
        raise ReportError("no FREQUENCY constraints found")
    return clocks, domains


def read_crossing_list(path, domains):
    """Pairs of the clock crossing table as (from, to) domains, with pins and other unclocked ends as <async>."""
    with open(path) as handle:
        text = handle.read()
    parts = text.split("\nClock crossings\n---", 1)
    if len(parts) < 2 or "\n.. list-table::" not in parts[1]:
        raise ReportError(f"{path}: no clock crossing table")
    rows = []
    started = False
    for line in parts[1].split("\n.. list-table::", 1)[1].splitlines():
        stripped = line.strip()
        if not started:
            if not stripped or stripped.startswith(":"):
                continue
            started = True
        if stripped and not line.startswith(" "):
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows:
            rows[-1][-1] += " " + stripped
    if len(rows) < 2 or rows[0][:2] != ["From", "To"]:
        raise ReportError(f"{path}: the clock crossing table has no From and To columns")
    pairs = set()
    for row in rows[1:]:
        if len(row) < 4:
            raise ReportError(f"{path}: short row in the clock crossing table: {row}")
        sources = [name.strip() if name.strip() in domains else ASYNC for name in row[0].split(",")]
        targets = [name.strip() if name.strip() in domains else ASYNC for name in row[1].split(",")]
        # A FIFO's pointers and a handshake's acknowledge cross back
        both = "FIFO" in row[3] or "handshake" in row[3]
        for source in sources:
            for target in targets:
                if source != target:
                    pairs.add((source, target))
                    if both:
                        pairs.add((target, source))
    return pairs


def clock_base(name):
    """Net name of a clock as constrained, without the global and I/O decorations."""
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return name.split("$")[0]


def event_clock(event):
    """Clock net of a timing event such as 'posedge $glbnet$clk_solver', or <async>."""
    event = event.strip()
    if event == ASYNC:
        return ASYNC
    edge, _, name = event.partition(" ")
    if edge not in ("posedge", "negedge") or not name:
        raise ReportError(f"unparsed clock event: {event}")
    return clock_base(name)


def check_crossings(crossings, clocks, domains, listed, failures):
    """Bound every cross-domain pair of the log; returns the pairs into clock selects."""
    selected = []
    print(f"{'from':<12} {'to':<12} {'worst ns':>8} {'bound ns':>8}  result")
    for source, target, delay in crossings:
        source_clock, target_clock = event_clock(source), event_clock(target)
        source_domain = domains.get(source_clock, ASYNC if source_clock == ASYNC else None)
        if source_domain is None:
            failures.append(f"crossing from {source.strip()}, a clock with no constraint")
            continue
        if target_clock in CLOCK_SELECTS:
            inputs = CLOCK_SELECTS[target_clock]
            label = target_clock
            if source_clock not in inputs:
                failures.append(f"unlisted crossing {source_domain} -> {target_clock} ({delay:.2f} ns)")
                print(f"{source_domain:<12} {label:<12} {delay:>8.2f} {'':>8}  unlisted")
                continue
            bound = min(1000.0 / clocks[name] for name in inputs)
            selected.append((source, target, delay, bound))
        else:
            if target_clock != ASYNC and target_clock not in domains:
                failures.append(f"crossing into {target.strip()}, a clock with no constraint")
                continue
            label = domains.get(target_clock, ASYNC)
            if (source_domain, label) not in listed:
                failures.append(f"unlisted crossing {source_domain} -> {label} ({delay:.2f} ns)")
                print(f"{source_domain:<12} {label:<12} {delay:>8.2f} {'':>8}  unlisted")
                continue
            # An output pin has no capture clock, so its launch clock sets the bound
            bound = 1000.0 / clocks[target_clock if target_clock != ASYNC else source_clock]
        result = "PASS" if delay <= bound else "FAIL"
        if result == "FAIL":
            failures.append(f"crossing {source_domain} -> {label} at {delay:.2f} ns is over its bound of {bound:.2f} ns")
        print(f"{source_domain:<12} {label:<12} {delay:>8.2f} {bound:>8.2f}  {result}")
    return selected


def find_path(report, source, target):
    for path in report["critical_paths"]:
        if path.get("from", "").strip() == source.strip() and path.get("to", "").strip() == target.strip():
            return path["path"]
    raise ReportError(f"no path report from {source.strip()} to {target.strip()} in the JSON report")


def check_selects(report, crossings, selected, domains, failures):
    """Worst setup path into each clock select's I/O registers, and hold at every one of them."""
    for name in CLOCK_SELECTS:
        if not any(event_clock(target) == name for _, target, _ in crossings):
            failures.append(f"no path into {name} in the log")
    for source, target, delay, bound in selected:
        segments = find_path(report, source, target)
        source_domain = domains[event_clock(source)]
        cells = sum(float(s["delay"]) for s in segments if s["type"] != "routing")
        routing = sum(float(s["delay"]) for s in segments if s["type"] == "routing")
        levels = sum(1 for s in segments if s["type"] == "logic")
        start, end = segments[0]["from"], segments[-1]["to"]
        longest = max((s for s in segments if s["type"] == "routing"), key=lambda s: float(s["delay"]))
        distance = abs(start["loc"][0] - end["loc"][0]) + abs(start["loc"][1] - end["loc"][1])
        if abs(cells + routing - delay) > 0.01:
            failures.append(f"{source.strip()} -> {target.strip()}: the JSON path sums to "
                            f"{cells + routing:.2f} ns, the log says {delay:.2f} ns")
        print(f"setup {source_domain} -> {event_clock(target)}: {delay:.2f} ns against {bound:.2f} ns, "
              f"{cells:.2f} ns in cells ({levels} LUTs), {routing:.2f} ns routing")
        print(f"  from {start['cell']} at ({start['loc'][0]},{start['loc'][1]}) to {end['cell']} at "
              f"({end['loc'][0]},{end['loc'][1]}), {distance} tiles apart")
        print(f"  longest wire {float(longest['delay']):.2f} ns on {longest['net']} from "
              f"({longest['from']['loc'][0]},{longest['from']['loc'][1]}) to "
              f"({longest['to']['loc'][0]},{longest['to']['loc'][1]})")

    if "detailed_net_timings" not in report:
        raise ReportError("section detailed_net_timings missing (run nextpnr with --detailed-timing-report)")
    need = SELECT_DELAY_ASSUMED + DAC_HOLD_ASSUMED
    for name in CLOCK_SELECTS:
        arrivals = [(float(endpoint["delay"][0]), f"{endpoint['cell']}.{endpoint['port']}")
                    for net in report["detailed_net_timings"] for endpoint in net["endpoints"]
                    if event_clock(endpoint["event"]) == name]
        if not arrivals:
            failures.append(f"no endpoint on {name} in the detailed net timings")
            continue
        earliest, where = min(arrivals)
        result = "PASS" if earliest >= need else "FAIL"
        print(f"hold {name}: earliest arrival {earliest:.2f} ns of {len(arrivals)} at {where}, needs {need:.2f} ns "
              f"({SELECT_DELAY_ASSUMED:.2f} select delay and {DAC_HOLD_ASSUMED:.3f} register hold, both assumed)  "
              f"{result}")
        if result == "FAIL":
            failures.append(f"hold into {name}: {earliest:.2f} ns at {where} is under the {need:.2f} ns needed")


def read_log(path):
    fmax = {}
    quiet = set()
    holds = []
    errors = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    # Only the last timing report counts, the one after routing
    last = max((i for i, line in enumerate(lines) if "Max frequency for clock" in line), default=None)
    if last is None:
        raise ReportError(f"{path}: no frequency report")
    start = last
    while start > 0 and ("Max frequency for clock" in lines[start - 1]
                         or "has no interior paths" in lines[start - 1]):
        start -= 1
    for line in lines[start:last + 1]:
        if "Max frequency for clock" in line:
            match = MAX_FREQUENCY.match(line)
            if not match:
                raise ReportError(f"{path}: unparsed line: {line}")
            fmax[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        else:
            match = NO_PATHS.match(line)
            if not match:
                raise ReportError(f"{path}: unparsed line: {line}")
            quiet.add(match.group(1))
    crossings = []
    end = last
    while end + 1 < len(lines) and not lines[end + 1].startswith("Info: Slack histogram"):
        end += 1
        line = lines[end]
        if "Max delay" in line:
            match = MAX_DELAY.match(line)
            if not match:
                raise ReportError(f"{path}: unparsed line: {line}")
            crossings.append((match.group(1), match.group(2), float(match.group(3))))
        elif "has no interior paths" in line:
            match = NO_PATHS.match(line)
            if not match:
                raise ReportError(f"{path}: unparsed line: {line}")
            quiet.add(match.group(1))
        elif line.strip() not in ("", "Info:"):
            raise ReportError(f"{path}: unparsed line: {line}")
    for line in lines:
        if HOLD.search(line):
            holds.append(line)
        if line.startswith("ERROR"):
            errors.append(line)
    return fmax, quiet, crossings, holds, errors


def check_pack(path):
    """Fail if the packed design needs more of any resource than the device has."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if "Device utilisation" in line)
    except StopIteration:
        print(f"report.py: FAIL, {path}: no utilisation section")
        return 1
    over = []
    count = 0
    for line in lines[start + 1:]:
        if not line.strip() or line.strip() == "Info:":
            break
        match = USE.match(line)
        if not match:
            print(f"report.py: FAIL, {path}: unparsed line: {line}")
            return 1
        count += 1
        used, available = int(match.group(2)), int(match.group(3))
        print(f"{match.group(1):<16} {used:>7} {available:>8} {match.group(4):>5}%")
        if used > available:
            over.append(match.group(1))
    if count == 0:
        print(f"report.py: FAIL, {path}: empty utilisation section")
        return 1
    if over:
        print(f"report.py: FAIL, the design needs more {', '.join(over)} than the device has")
        return 1
    print("report.py: the packed design fits the device")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", help="nextpnr --report JSON")
    parser.add_argument("log", nargs="?", help="nextpnr log")
    parser.add_argument("--lpf", action="append", help="constraint file with FREQUENCY lines")
    parser.add_argument("--crossings", help="page with the clock crossing table")
    parser.add_argument("--pack-log", help="only check the utilisation in a --pack-only log")
    args = parser.parse_args()

    if args.pack_log:
        return check_pack(args.pack_log)
    if not (args.report and args.log and args.lpf and args.crossings):
        parser.error("a report, a log, at least one --lpf and --crossings are needed")

    failures = []
    try:
        clocks, domains = read_clocks(args.lpf)
        listed = read_crossing_list(args.crossings, set(domains.values()))
        with open(args.report) as handle:
            report = json.load(handle)
        for section in ("fmax", "utilization", "critical_paths"):
            if section not in report:
                raise ReportError(f"{args.report}: section {section} missing")
        log_fmax, quiet, crossings, holds, errors = read_log(args.log)
    except (OSError, ValueError, KeyError, ReportError) as error:
        print(f"report.py: FAIL, {error}")
        return 1

    # Clock targets
    print(f"{'clock':<28} {'target MHz':>10} {'achieved MHz':>13}  result")
    seen = set()
    for name, entry in sorted(report["fmax"].items()):
        achieved = float(entry["achieved"])
        target = float(entry["constraint"])
        result = "PASS" if achieved >= target else "FAIL"
        if result == "FAIL":
            failures.append(f"clock {name} at {achieved:.2f} MHz misses {target:.2f} MHz")
        if name not in log_fmax:
            failures.append(f"clock {name} is in the JSON report but not in the log")
        elif log_fmax[name][1] != result:
            failures.append(f"clock {name}: log says {log_fmax[name][1]}")
        seen.add(clock_base(name))
        print(f"{name:<28} {target:>10.2f} {achieved:>13.2f}  {result}")
    for name in sorted(quiet):
        seen.add(clock_base(name))
        print(f"{name:<28} {'':>10} {'':>13}  no paths inside the domain")
    for name, target in sorted(clocks.items()):
        if name not in seen:
            failures.append(f"constrained clock {name} ({target} MHz) does not appear in the report")

    # Hold
    print()
    if holds:
        print(f"hold: {len(holds)} violation lines")
        for line in holds[:10]:
            print(f"  {line}")
        failures.append("hold violations reported")
    else:
        print("hold: no violation reported on any clock")

    # Crossings, including skew, as the router left them
    print()
    try:
        selected = check_crossings(crossings, clocks, domains, listed, failures)
        print()
        check_selects(report, crossings, selected, domains, failures)
    except (KeyError, IndexError, TypeError, ValueError, ReportError) as error:
        failures.append(f"crossings not checked, {type(error).__name__}: {error}")

    # Utilization
    print()
    print(f"{'resource':<12} {'used':>7} {'available':>10} {'share':>7}")
    for label, key in UTILIZATION.items():
        if key not in report["utilization"]:
            failures.append(f"utilization of {key} missing")
            continue
        used = report["utilization"][key]["used"]
        available = report["utilization"][key]["available"]
        print(f"{label:<12} {used:>7} {available:>10} {100.0 * used / available:>6.1f}%")

    for line in errors:
        failures.append(line)
    if failures:
        print()
        for failure in failures:
            print(f"report.py: FAIL, {failure}")
        return 1
    print()
    print("report.py: every clock meets its target, no hold violation, every crossing within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
