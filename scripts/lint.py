#!/usr/bin/env python3
"""RTL lint of one level"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

from lint_waivers import WAIVERS

# Rules that no waiver can cover: a net made by a name without a declaration,
# and a signal or port input that nothing drives
NEVER_WAIVED = {"IMPLICIT", "UNDRIVEN"}

MESSAGE = re.compile(r"^%(Warning|Error)(?:-([A-Z0-9_]+))?: (?:(\S+?):(\d+):(\d+): )?(.*)$")


def rtl_files(design_path, moves):
    design = json.load(open(design_path))
    files = []
    for path in design["files"]:
        for old, new in moves:
            if path.startswith(old):
                path = new + path[len(old):]
        files.append(os.path.normpath(path))
    return design["top"], files


def write_list(args):
    top, files = rtl_files(args.design, args.move)
    missing = [path for path in files + args.models if not os.path.isfile(path)]
    if missing:
        print(f"LINT FAIL {args.level} cannot run: missing {' '.join(missing)}")
        return 2
    with open(args.output, "w") as output:
        output.write("\n".join(files + args.models) + "\n")
    print(f"{args.level}: top {top}, {len(files)} RTL files from {args.design}, {len(args.models)} kit models")
    return 0


def read_log(path):
    """Messages of the lint log, and the lines that are neither a message nor its source excerpt."""
    messages, unparsed = [], []
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("    >"):
            continue
        match = MESSAGE.match(line)
        if not match:
            unparsed.append(line)
            continue
        severity, rule, file, number, _, text = match.groups()
        subject = text.rsplit(": ", 1)[1] if ": " in text else ""
        messages.append({"severity": severity, "rule": rule or "", "file": os.path.normpath(file) if file else "",
                         "line": int(number) if number else 0, "text": text, "subject": subject})
    return messages, unparsed


def name_open_pins(messages, unparsed):
    """Name the port of each open pin: the message names only the instance,
    so the pins connected to nothing are read from the instance's text."""
    by_place = defaultdict(list)
    for message in messages:
        if message["rule"] == "PINCONNECTEMPTY" and message["file"]:
            by_place[(message["file"], message["line"])].append(message)
    for (file, number), group in by_place.items():
        try:
            text = "".join(open(file).readlines()[number - 1:])
        except OSError:
            unparsed.append(f"cannot read {file} for the open pins at line {number}")
            continue
        text = text[:text.find(");") + 2]
        ports = re.findall(r"\.(\w+)\s*\(\s*\)", text)
        if len(ports) != len(group):
            unparsed.append(f"{len(group)} open pins reported at {file}:{number}, {len(ports)} found there")
            continue
        for message, port in zip(group, ports):
            message["subject"] = f"{message['subject']}.{port}"
            message["text"] += f" ({port})"


def place(message):
    return f"{message['file']}:{message['line']}"


def judge(args):
    top, files = rtl_files(args.design, args.move)
    models = [os.path.normpath(path) for path in args.models]
    failures = []
    lines = [f"Lint of level {args.level}, top {top}", "", "Read:"]
    lines += [f"  {path}" for path in files]
    lines += [f"  {path} (kit model, not judged)" for path in models]

    # Tool status and log
    if not os.path.isfile(args.status) or not os.path.isfile(args.log):
        print(f"LINT FAIL {args.level} cannot run: no log or status of the lint run ({args.log})")
        return 2
    status = open(args.status).read().strip()
    messages, unparsed = read_log(args.log)
    name_open_pins([message for message in messages if message["file"] in files], unparsed)
    if status not in ("0", "1"):
        failures.append(f"the lint run ended with status {status}")
    if status == "1" and not messages:
        failures.append("the lint run failed without a message")
    for line in unparsed:
        failures.append(f"unparsed line of the log: {line}")

    # Errors, warnings of the RTL and warnings of the kit's models
    rtl, kit = [], Counter()
    for message in messages:
        if message["severity"] == "Error":
            failures.append(f"error {message['rule']} at {place(message)}: {message['text']}")
        elif message["file"] in files:
            rtl.append(message)
        elif message["file"] in models:
            kit[message["file"]] += 1
        else:
            failures.append(f"warning {message['rule']} in a file that the level does not list, "
                            f"{place(message)}: {message['text']}")

    # Match the RTL's warnings with the waivers of this level
    waivers = [waiver for waiver in WAIVERS if waiver[4] == "*" or args.level in waiver[4]]
    matched = defaultdict(list)
    unwaived = []
    for message in rtl:
        if message["rule"] in NEVER_WAIVED:
            kind = "implicit net" if message["rule"] == "IMPLICIT" else "undriven signal"
            failures.append(f"{kind} {message['subject']} at {place(message)}: {message['text']}")
            continue
        for waiver in waivers:
            rule, file, subject = waiver[:3]
            if message["rule"] == rule and os.path.basename(message["file"]) == file and message["subject"] == subject:
                matched[waiver].append(message)
                break
        else:
            unwaived.append(message)
    for message in unwaived:
        failures.append(f"warning {message['rule']} at {place(message)} is not waived: {message['text']}")
    for waiver in waivers:
        rule, file, subject, count = waiver[:4]
        if len(matched[waiver]) != count:
            failures.append(f"waiver {rule} {file} {subject or '-'} expects {count} warnings and matches "
                            f"{len(matched[waiver])}")

    lines += ["", f"Warnings of the RTL: {len(rtl)}"]
    for waiver in waivers:
        for message in matched[waiver]:
            lines.append(f"  waived {message['rule']} {place(message)}: {message['text']}")
            lines.append(f"    reason: {waiver[5]}")
    for message in rtl:
        if message["rule"] in NEVER_WAIVED or message in unwaived:
            lines.append(f"  FAIL {message['rule']} {place(message)}: {message['text']}")
    lines += ["", f"Warnings of the kit's models, not judged: {sum(kit.values())}"]
    lines += [f"  {count:4d}  {path}" for path, count in sorted(kit.items())]

    # Verdict
    implicit = sum(1 for message in rtl if message["rule"] == "IMPLICIT")
    if failures:
        verdict = f"LINT FAIL {args.level}: " + "; ".join(failures)
    else:
        verdict = (f"LINT PASS {args.level}: {len(files)} RTL files, no implicit net, no undriven signal, "
                   f"{len(rtl)} warnings waived by name, {sum(kit.values())} of the kit's models not judged")
    lines += ["", verdict]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for message in rtl:
        print(f"  {message['rule']} {place(message)}: {message['text']}")
    print(f"{args.level}: {len(rtl)} warnings of the RTL, {implicit} implicit nets, report in {args.report}")
    print(verdict)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("list", "judge"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="the level's design.json")
    parser.add_argument("--move", nargs=2, action="append", default=[], metavar=("FROM", "TO"),
                        help="read the RTL files under TO where the design lists FROM")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--output", help="file list to write (list)")
    parser.add_argument("--log", help="log of the lint run (judge)")
    parser.add_argument("--status", help="exit status of the lint run (judge)")
    parser.add_argument("--report", help="report to write (judge)")
    args = parser.parse_args()
    if args.command == "list":
        return write_list(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
