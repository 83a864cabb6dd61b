#!/usr/bin/env python3
"""Verdict of one lockstep run from its log and the simulator's exit status,
or, with --totals, of the held registers over several runs' logs. A
netlist run lists the flops that never held a known value, and --totals
fails each one that no run saw known and some run saw unknown against a
known reference.

usage: compare_verdict.py LOG RUN EXIT_STATUS SECONDS
       compare_verdict.py --totals LOG...
"""
import re
import sys

HELD_LINE = re.compile(r"COMPARE HELD (\d+) comparisons: (\S+) \[(\S+)\] ")
NEVER_KNOWN_LINE = re.compile(r"COMPARE NEVER KNOWN (\S+)( against a known reference)?$")


def read_log(log_path):
    try:
        return open(log_path, errors="replace").read().splitlines()
    except OSError:
        return None


def read_held(lines):
    """Comparisons of each held register as (count, path, list), or None
    where a line cannot be read."""
    held = []
    for line in lines:
        if line.startswith("COMPARE HELD "):
            match = HELD_LINE.match(line)
            if not match:
                return None
            held.append((int(match.group(1)), match.group(2), match.group(3)))
    return held


def never_known(lines):
    """Flops of a netlist run that never held a known value, each with
    whether the reference was known meanwhile, or None where a line cannot
    be read."""
    flops = {}
    for line in lines:
        if line.startswith("COMPARE NEVER KNOWN "):
            match = NEVER_KNOWN_LINE.match(line)
            if not match:
                return None
            flops[match.group(1)] = match.group(2) is not None
    return flops


def unknown_totals(log_paths):
    """Fails a flop that stayed unknown in every netlist run and met a
    known reference in one, and passes where no log is of a netlist run."""
    runs = []
    for log_path in log_paths:
        lines = read_log(log_path)
        if lines is None:
            print(f"UNKNOWN FAIL no log {log_path}")
            return 1
        if not any(line.startswith("COMPARE UNKNOWN ") for line in lines):
            continue
        flops = never_known(lines)
        if flops is None:
            print(f"UNKNOWN FAIL cannot read the unknown flops in {log_path}")
            return 1
        runs.append(flops)
    if not runs:
        return 0
    if len(runs) != len(log_paths):
        print(f"UNKNOWN FAIL {len(log_paths) - len(runs)} of {len(log_paths)} logs give no unknown flops")
        return 1
    missed = {flop for flops in runs for flop, against in flops.items() if against}
    failing = sorted(flop for flop in missed if all(flop in flops for flops in runs))
    if failing:
        print(f"UNKNOWN FAIL {len(failing)} flops never held a known value in {len(runs)} runs, "
              f"though the reference was known: {' '.join(failing)}")
        return 1
    print(f"UNKNOWN PASS {len(missed)} flops unknown against a known reference in some of {len(runs)} runs, each known in another")
    return 0


def totals(log_paths):
    counts = {}
    for log_path in log_paths:
        lines = read_log(log_path)
        if lines is None:
            print(f"HELD FAIL no log {log_path}")
            return 1
        held = read_held(lines)
        if held is None:
            print(f"HELD FAIL cannot read the held counts in {log_path}")
            return 1
        for count, path, _ in held:
            counts[path] = counts.get(path, 0) + count
    if not counts:
        print(f"HELD no held register in {len(log_paths)} runs")
        return 0
    never = sorted(path for path, count in counts.items() if count == 0)
    if never:
        print(f"HELD FAIL {len(never)} held registers never compared in {len(log_paths)} runs: {' '.join(never)}")
        return 1
    fewest = min(counts, key=counts.get)
    print(f"HELD PASS {len(counts)} held registers compared in {len(log_paths)} runs, fewest {counts[fewest]} ({fewest})")
    return 0


if len(sys.argv) > 1 and sys.argv[1] == "--totals":
    held_status = totals(sys.argv[2:])
    sys.exit(max(held_status, unknown_totals(sys.argv[2:])))

log_path, run, status, seconds = sys.argv[1:5]
lines = read_log(log_path)
if lines is None:
    print(f"{run} FAIL no log {log_path}")
    sys.exit(1)


def first(prefix):
    return next((line for line in lines if line.startswith(prefix)), None)


mismatch = first("COMPARE MISMATCH")
compared = first("COMPARE PASS")
compare_failed = first("COMPARE FAIL")
bench_passed = first("BENCH PASS") is not None
bench_failed = first("BENCH FAIL") is not None
error = first("ERROR:")

# Held registers never compared, in lists of which some register was
held = read_held(lines)
if held is None:
    print(f"{run} FAIL cannot read the held counts in {log_path}")
    sys.exit(1)
idle = {line.split()[2].rstrip(":") for line in lines if line.startswith("COMPARE IDLE ")}
never = [path for count, path, list_path in held if count == 0 and list_path not in idle]

# The first difference decides, then a held register never compared, then
# the bench, then the run itself
if mismatch:
    reason = mismatch
elif never:
    reason = f"{len(never)} held registers never compared: {' '.join(never)}"
elif compare_failed:
    reason = compare_failed
elif bench_failed or (compared and not bench_passed):
    reason = f"bench failed: {error or 'no BENCH PASS'}"
elif status != "0":
    reason = f"simulation ended with status {status}, see {log_path}"
elif not bench_passed:
    reason = f"no bench verdict in {log_path}"
elif not compared:
    reason = f"no comparison verdict in {log_path}"
else:
    summary = compared[len("COMPARE PASS: "):]
    used = [count for count, _, list_path in held if list_path not in idle]
    if used:
        summary += f", fewest comparisons {min(used)}"
    if idle:
        summary += f", unused: {' '.join(sorted(idle))}"
    unknown = first("COMPARE UNKNOWN ")
    if unknown:
        summary += f", {unknown[len('COMPARE UNKNOWN '):]}"
    print(f"{run} PASS {seconds} s: {summary}")
    sys.exit(0)
print(f"{run} FAIL {seconds} s: {reason}")
sys.exit(1)
