#!/usr/bin/env python3
"""Mean register clock arrival against release 2.0"""

import argparse
import sys

from eco2_check import Unreadable, read_arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="register arrivals of one clock at one corner each")
    parser.add_argument("--reference", nargs=3, action="append", metavar=("CLOCK", "CORNER", "NS"), required=True,
                        help="release 2.0's mean arrival of a clock at a corner")
    parser.add_argument("--limit-ps", type=float, default=20.0)
    parser.add_argument("--branch-limit-ps", type=float,
                        help="also judge each gated branch's lag behind the free-running registers of its clock")
    parser.add_argument("--report")
    args = parser.parse_args()

    references = {}
    for clock, corner, value in args.reference:
        references[(clock, corner)] = float(value)

    # Read every arrival file, one clock and corner each
    measured = {}
    branches = {}
    try:
        for path in args.arrivals:
            print(f"reading {path}")
            corner, clock, registers = read_arrivals(path)
            if (clock, corner) in measured:
                raise Unreadable(f"{path}: a second file of {clock} at the {corner} corner")
            values = [arrival for arrival, gate in registers.values()]
            measured[(clock, corner)] = (len(values), min(values), sum(values) / len(values), max(values))
            groups = {}
            for arrival, gate in registers.values():
                groups.setdefault(gate, []).append(arrival)
            if len(groups) > 1 and "-" not in groups:
                raise Unreadable(f"{path}: {clock} has gated registers but none free-running at the {corner} corner")
            for gate, arrivals in groups.items():
                if gate != "-":
                    free = groups["-"]
                    lag = sum(arrivals) / len(arrivals) - sum(free) / len(free)
                    branches.setdefault((clock, gate), {})[corner] = (len(arrivals), lag)
    except (Unreadable, OSError) as error:
        print(f"ARRIVALS FAIL cannot run: {error}")
        return 2
    missing = sorted(set(references) - set(measured))
    if missing:
        print("ARRIVALS FAIL cannot run: no arrivals of " + ", ".join(f"{clock} at the {corner} corner" for clock, corner in missing))
        return 2

    # Compare each mean with release 2.0's
    lines = [f"{'clock':9} {'corner':6} {'registers':>9} {'least ns':>9} {'mean ns':>9} {'most ns':>9} "
             f"{'2.0 ns':>8} {'change ps':>10}  verdict"]
    misses = []
    for (clock, corner), reference in sorted(references.items()):
        count, least, mean, most = measured[(clock, corner)]
        change = 1000 * (mean - reference)
        verdict = "ok" if abs(change) <= args.limit_ps else "MISS"
        if verdict == "MISS":
            misses.append(f"{clock} {corner} {change:+.1f} ps")
        lines.append(f"{clock:9} {corner:6} {count:9d} {least:9.3f} {mean:9.3f} {most:9.3f} {reference:8.3f} {change:+10.1f}  {verdict}")
    for (clock, corner) in sorted(set(measured) - set(references)):
        count, least, mean, most = measured[(clock, corner)]
        lines.append(f"{clock:9} {corner:6} {count:9d} {least:9.3f} {mean:9.3f} {most:9.3f} {'-':>8} {'-':>10}  not judged")
    print("\n".join(lines))

    # Lag of each gated branch behind the free-running registers
    branch_lines = []
    branch_misses = []
    if args.branch_limit_ps is not None:
        corners = sorted({corner for clock, corner in measured}, reverse=True)
        branch_lines = [f"{'gate':80} {'clock':9} {'registers':>9} " + " ".join(f"{corner + ' ps':>9}" for corner in corners)
                        + "  verdict"]
        for (clock, gate), by_corner in sorted(branches.items()):
            missing = [corner for corner in corners if corner not in by_corner and (clock, corner) in measured]
            if missing:
                print(f"ARRIVALS FAIL cannot run: branch {gate} of {clock} has no registers at the {missing[0]} corner")
                return 2
            lags = [1000 * by_corner[corner][1] if corner in by_corner else None for corner in corners]
            off = [f"{corner} {lag:+.1f} ps" for corner, lag in zip(corners, lags)
                   if lag is not None and abs(lag) > args.branch_limit_ps]
            if off:
                branch_misses.append(f"{gate} " + " ".join(off))
            count = max(count for count, lag in by_corner.values())
            branch_lines.append(f"{gate:80} {clock:9} {count:9d} "
                                + " ".join(f"{'-':>9}" if lag is None else f"{lag:+9.1f}" for lag in lags)
                                + f"  {'MISS' if off else 'ok'}")
        print(f"{len(branches)} gated branches, lag behind the free-running registers of their clock:")
        print("\n".join(branch_lines))

    if args.report:
        with open(args.report, "w") as report:
            report.write(f"Mean register clock arrival against release 2.0, limit {args.limit_ps:.0f} ps\n\n")
            report.write("\n".join(lines) + "\n")
            if args.branch_limit_ps is not None:
                report.write(f"\nGated branches, lag of the branch's mean arrival behind the free-running registers' mean, "
                             f"limit {args.branch_limit_ps:.0f} ps\n\n")
                report.write("\n".join(branch_lines) + "\n")

    if misses:
        print(f"ARRIVALS FAIL {len(misses)} means move by more than {args.limit_ps:.0f} ps: {', '.join(misses)}")
    else:
        print(f"ARRIVALS PASS {len(references)} means within {args.limit_ps:.0f} ps of release 2.0's")
    if args.branch_limit_ps is not None:
        if branch_misses:
            print(f"ARRIVALS FAIL {len(branch_misses)} of {len(branches)} branches lag by more than "
                  f"{args.branch_limit_ps:.0f} ps: {', '.join(branch_misses)}")
        else:
            print(f"ARRIVALS PASS {len(branches)} branches within {args.branch_limit_ps:.0f} ps of the free-running registers")
    return 1 if misses or branch_misses else 0


if __name__ == "__main__":
    sys.exit(main())
