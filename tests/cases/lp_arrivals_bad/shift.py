#!/usr/bin/env python3
"""Register arrivals with one clock or one gated branch moved"""

import os
import sys

# Copies every arrival file of a folder, moving each register of one clock
# at one corner by the given time in ns. With a sixth argument, only the
# registers behind that clock gate move. The gate "nearest" names the branch
# whose lag behind the free-running registers, at its worse corner, is the
# smallest, and its name is printed.


def read_registers(lines):
    return [line.split() for line in lines if line.startswith("register ")]


def branch_lags(lines):
    groups = {}
    for words in read_registers(lines):
        groups.setdefault(words[3], []).append(float(words[2]))
    if "-" not in groups or len(groups) < 2:
        raise SystemExit("shift: no free-running and gated registers to compare")
    free = sum(groups["-"]) / len(groups["-"])
    return {gate: sum(values) / len(values) - free for gate, values in groups.items() if gate != "-"}


def nearest_branch(source, clock):
    # The branch whose worst lag over the clock's corners is the smallest
    worst = {}
    for name in sorted(os.listdir(source)):
        if not name.endswith(".txt"):
            continue
        lines = open(os.path.join(source, name)).read().splitlines()
        if f"clock {clock}" in lines:
            for gate, lag in branch_lags(lines).items():
                worst[gate] = max(worst.get(gate, 0.0), abs(lag))
    if not worst:
        raise SystemExit(f"shift: no gated branch of {clock} in {source}")
    return min(sorted(worst), key=lambda gate: worst[gate])


def main():
    source, target, clock, corner, shift = sys.argv[1:6]
    gate = sys.argv[6] if len(sys.argv) > 6 else None
    os.makedirs(target, exist_ok=True)
    if gate == "nearest":
        gate = nearest_branch(source, clock)
        print(f"branch {gate}")
    moved = 0
    for name in sorted(os.listdir(source)):
        if not name.endswith(".txt"):
            continue
        lines = open(os.path.join(source, name)).read().splitlines()
        chosen = f"corner {corner}" in lines and f"clock {clock}" in lines
        with open(os.path.join(target, name), "w") as output:
            for line in lines:
                words = line.split()
                if chosen and words and words[0] == "register" and gate in (None, words[3]):
                    words[2] = f"{float(words[2]) + float(shift):.6f}"
                    line = " ".join(words)
                    moved += 1
                output.write(line + "\n")
    if not moved:
        raise SystemExit(f"shift: no register of {clock} at the {corner} corner in {source}")
    print(f"moved {moved} registers of {clock} at the {corner} corner by {shift} ns")


if __name__ == "__main__":
    main()
