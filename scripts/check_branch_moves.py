#!/usr/bin/env python3
"""Gated branch lags of an ECO's layout against the layout it started from.

Each gated branch's lag is the mean arrival of its registers less that of
its clock's free-running registers, at each corner. The check fails where
a lag moves by more than the move limit, and lists each branch whose lag
crosses the lag bound either way.

usage: check_branch_moves.py --before DIR --after DIR [--move-limit-ps 5] [--bound-ps 20] [--report FILE]
"""
import argparse
import pathlib
import sys

from eco2_check import Unreadable, read_arrivals


def lags(folder):
    """Lag of each branch and the free-running mean, by clock and corner."""
    result = {}
    means = {}
    files = sorted(pathlib.Path(folder).glob("*.txt"))
    if not files:
        raise Unreadable(f"no arrival files in {folder}")
    for path in files:
        corner, clock, registers = read_arrivals(path)
        if (clock, corner) in means:
            raise Unreadable(f"{path}: a second file of {clock} at the {corner} corner")
        groups = {}
        for arrival, gate in registers.values():
            groups.setdefault(gate, []).append(arrival)
        if "-" not in groups:
            raise Unreadable(f"{path}: no free-running registers of {clock}")
        free = sum(groups["-"]) / len(groups["-"])
        means[(clock, corner)] = (len(registers), sum(a for a, g in registers.values()) / len(registers), free)
        for gate, arrivals in groups.items():
            if gate != "-":
                result[(clock, gate, corner)] = (len(arrivals), sum(arrivals) / len(arrivals) - free)
    return result, means


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--move-limit-ps", type=float, default=5.0)
    parser.add_argument("--bound-ps", type=float, default=20.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        before, before_means = lags(args.before)
        after, after_means = lags(args.after)
    except (Unreadable, OSError) as error:
        print(f"BRANCH_MOVES FAIL cannot run: {error}")
        return 2
    if set(before_means) != set(after_means):
        print(f"BRANCH_MOVES FAIL cannot run: clocks and corners differ, {sorted(before_means)} against {sorted(after_means)}")
        return 2
    missing = sorted(set(before) ^ set(after))
    if missing:
        clock, gate, corner = missing[0]
        print(f"BRANCH_MOVES FAIL cannot run: {len(missing)} branches in one layout only, first {gate} of {clock} at the {corner} corner")
        return 2

    lines = [f"{'clock':9} {'corner':6} {'registers':>9} {'mean ns':>9} {'before ns':>9} {'change ps':>9} "
             f"{'free ns':>9} {'before ns':>9} {'change ps':>9}"]
    for key in sorted(after_means):
        count, mean, free = after_means[key]
        old_count, old_mean, old_free = before_means[key]
        lines.append(f"{key[0]:9} {key[1]:6} {count:9d} {mean:9.4f} {old_mean:9.4f} {1000 * (mean - old_mean):+9.1f} "
                     f"{free:9.4f} {old_free:9.4f} {1000 * (free - old_free):+9.1f}")

    corners = sorted({corner for clock, corner in after_means}, reverse=True)
    branch_lines = [f"{'gate':80} {'clock':9} " + " ".join(f"{c + ' before':>12} {c + ' after':>11} {'move':>6}" for c in corners)
                    + "  verdict"]
    moves = []
    crossings = []
    largest = (0.0, "")
    for clock, gate in sorted({(clock, gate) for clock, gate, corner in after}):
        cells = []
        verdict = "ok"
        for corner in corners:
            if (clock, gate, corner) not in after:
                cells.append(f"{'-':>12} {'-':>11} {'-':>6}")
                continue
            old = 1000 * before[(clock, gate, corner)][1]
            new = 1000 * after[(clock, gate, corner)][1]
            move = new - old
            if abs(move) > abs(largest[0]):
                largest = (move, f"{gate} {corner}")
            if abs(move) > args.move_limit_ps:
                verdict = "MOVED"
                moves.append(f"{gate} {corner} {old:+.1f} to {new:+.1f} ps")
            if (abs(old) <= args.bound_ps) != (abs(new) <= args.bound_ps):
                crossings.append(f"{gate} {corner} {old:+.1f} to {new:+.1f} ps")
                if verdict == "ok":
                    verdict = "crosses the bound"
            cells.append(f"{old:+12.1f} {new:+11.1f} {move:+6.1f}")
        branch_lines.append(f"{gate:80} {clock:9} " + " ".join(cells) + f"  {verdict}")

    summary = [f"{len(branch_lines) - 1} gated branches, largest move {largest[0]:+.1f} ps ({largest[1]})"]
    summary += [f"crosses the {args.bound_ps:.0f} ps bound: {item}" for item in crossings]
    print("\n".join(lines))
    print("\n".join(summary))
    if args.report:
        with open(args.report, "w") as report:
            report.write(f"Register clock arrival against {args.before}\n\n" + "\n".join(lines) + "\n\n")
            report.write(f"Gated branches, lag behind the free-running registers of their clock (ps), "
                         f"move limit {args.move_limit_ps:.0f} ps, lag bound {args.bound_ps:.0f} ps\n\n")
            report.write("\n".join(branch_lines) + "\n\n" + "\n".join(summary) + "\n")
    if moves:
        print(f"BRANCH_MOVES FAIL {len(moves)} branch lags move by more than {args.move_limit_ps:.0f} ps: {', '.join(moves)}")
        return 1
    print(f"BRANCH_MOVES PASS {len(branch_lines) - 1} branches within {args.move_limit_ps:.0f} ps of their lag before, "
          f"{len(crossings)} cross the {args.bound_ps:.0f} ps bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
