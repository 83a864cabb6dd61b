#!/usr/bin/env python3
"""Probe of register hold, multiplier use and memory access over a window.

usage: hold_probe.py GROUPS RTL_DIR FROM_NS TO_NS --out PROBE.sv

GROUPS is the register group table of scripts/power_units.py (--groups),
RTL_DIR the RTL of the same release. The probe binds to the testbench's
im2c_tb.dut as a second top and prints one line for each free-running group,
multiplier and memory port when the window ends.
"""
import argparse
import csv
import glob
import re
import sys

DUT = "im2c_tb.dut"
CLOCK_PORTS = {"clk_dsp": "clk_dsp", "clk_ring": "clk_ring"}

# Cycles in which each multiplier's product is used, as an RTL condition in
# the cycle that the operands are held for. The gain multiplier also serves
# the reciprocal, whose operands go in the cycle after its multiply request.
MULTIPLIER_USE = [
    ("product former 0", "u_front.u_products.multiply_select != 4'd0"),
    ("product former 1", "u_front.u_products.multiply_select != 4'd0"),
    ("product former 2", "u_front.u_products.multiply_select != 4'd0"),
    ("product former 3", "u_front.u_products.multiply_select[2:0] != 3'd0"),
    ("replica 0", "u_front.u_replica.mac_run"),
    ("replica 1", "u_front.u_replica.mac_run"),
    ("replica 2", "u_front.u_replica.mac_run"),
    ("replica 3", "u_front.u_replica.mac_run"),
    ("lane 0", "u_rls.u_lane0.stage2_valid"),
    ("lane 1", "u_rls.u_lane1.stage2_valid"),
    ("gain", "u_rls.u_gain.gain_operand_alpha || u_rls.u_gain.gain_operand_gain || multiply_requested"),
    ("error", "u_rls.u_gain.error_operand_valid"),
]

# Memory ports: the enable, and the condition a cycle later under which an
# enabled read is used. A write is always taken as used.
MEMORY_PORTS = [
    ("u_bank0.u_mem port A", "u_bank0.a_enable", "1'b0", "u_rls.u_lane0.access_valid"),
    ("u_bank0.u_mem port B", "u_bank0.b_enable", "1'b1", "1'b1"),
    ("u_bank1.u_mem port A", "u_bank1.a_enable", "1'b0", "u_rls.u_lane1.access_valid"),
    ("u_bank1.u_mem port B", "u_bank1.b_enable", "1'b1", "1'b1"),
    ("u_history.u_mem", "hist_en", "hist_we", "u_rls.u_sequencer.window_full"),
    ("u_rx_window.u_mem", "win_en", "win_we", "u_rls.u_sequencer.window_full"),
]


def fail(message):
    sys.exit(f"hold_probe: {message}")


def rtl_path(group, declared):
    leaf = group.rsplit(".", 1)[-1]
    if leaf in declared:
        return group
    # Synthesis names some single-bit registers with a trailing index
    stripped = re.sub(r"\d+_$", "", leaf)
    if stripped != leaf and stripped in declared:
        return group[: -len(leaf)] + stripped
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groups")
    parser.add_argument("rtl")
    parser.add_argument("from_ns", type=float)
    parser.add_argument("to_ns", type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.to_ns <= args.from_ns:
        fail(f"window {args.from_ns} to {args.to_ns} ns is empty")

    # Names declared in the RTL
    sources = sorted(glob.glob(f"{args.rtl}/*.sv"))
    if not sources:
        fail(f"no RTL in {args.rtl}")
    declared = set()
    declaration = re.compile(r"^\s*(?:input|output|inout)?\s*(?:logic|reg|wire|bit)\b[^;(]*?(\w+)\s*(?:\[[^\]]*\]\s*)*[;,=]")
    for path in sources:
        for line in open(path):
            match = declaration.match(line)
            if match:
                declared.add(match.group(1))
            for name in re.findall(r"^\s*(?:input|output)\s+logic\b.*?(\w+)\s*,?\s*$", line):
                declared.add(name)

    # Free-running groups
    groups = []
    with open(args.groups) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if int(row["free_registers"]) == 0:
                continue
            if row["clock"] not in CLOCK_PORTS:
                fail(f"group {row['group']} on unknown clock {row['clock']}")
            path = rtl_path(row["group"], declared)
            if path is None:
                fail(f"group {row['group']} names no register of the RTL in {args.rtl}")
            groups.append((row["group"], path, row["clock"]))
    if not groups:
        fail(f"no free-running group in {args.groups}")
    print(f"hold_probe: {len(groups)} free-running groups, {len(MULTIPLIER_USE)} multipliers, {len(MEMORY_PORTS)} memory ports")

    lines = [
        "// Register hold, multiplier use and memory access over a window",
        "",
        "module hold_probe;",
        "    timeunit 1ns;",
        "    timeprecision 1ps;",
        "",
        f"    localparam realtime FROM_NS = {args.from_ns:.3f};",
        f"    localparam realtime TO_NS = {args.to_ns:.3f};",
        "",
        "    logic dsp_counting = 1'b0;",
        "    logic ring_counting = 1'b0;",
        "    longint dsp_cycles = 0;",
        "    longint ring_cycles = 0;",
        "    logic multiply_requested = 1'b0;",
        "",
        "    // Count the clock edges that fall in the window",
        f"    always @(posedge {DUT}.clk_dsp) begin",
        "        dsp_counting = $realtime >= FROM_NS && $realtime < TO_NS;",
        "        if (dsp_counting) dsp_cycles++;",
        f"        multiply_requested <= {DUT}.u_rls.u_gain.multiply;",
        "    end",
        "",
        f"    always @(posedge {DUT}.clk_ring) begin",
        "        ring_counting = $realtime >= FROM_NS && $realtime < TO_NS;",
        "        if (ring_counting) ring_cycles++;",
        "    end",
        "",
    ]

    # Groups: a cycle counts as changed when any bit differs from the last edge
    lines.append("    // Changes of each free-running register group")
    for index, (group, path, clock) in enumerate(groups):
        signal = f"{DUT}.{path}"
        counting = "dsp_counting" if clock == "clk_dsp" else "ring_counting"
        lines += [
            f"    logic [$bits({signal})-1:0] group_now_{index}, group_last_{index};",
            f"    longint group_changes_{index} = 0;",
            f"    always @(posedge {DUT}.{CLOCK_PORTS[clock]}) begin",
            f"        group_now_{index} = {{>>{{{signal}}}}};",
            f"        if (($realtime >= FROM_NS && $realtime < TO_NS) && group_now_{index} !== group_last_{index}) group_changes_{index}++;",
            f"        group_last_{index} = group_now_{index};",
            "    end",
        ]
    lines.append("")

    # Multipliers and memory ports
    lines.append("    // Cycles with each multiplier's product used")
    for index, (name, condition) in enumerate(MULTIPLIER_USE):
        condition = re.sub(r"(?<![\w.])(u_\w+)", rf"{DUT}.\1", condition)
        lines += [
            f"    longint multiplier_used_{index} = 0;",
            f"    always @(posedge {DUT}.clk_dsp) if (($realtime >= FROM_NS && $realtime < TO_NS) && ({condition})) multiplier_used_{index}++;",
        ]
    lines.append("")
    lines.append("    // Memory enables, and enabled reads whose word is not taken")
    for index, (name, enable, write, used) in enumerate(MEMORY_PORTS):
        enable, write, used = (re.sub(r"(?<![\w.])(u_\w+|hist_\w+|win_\w+)", rf"{DUT}.\1", text) for text in (enable, write, used))
        lines += [
            f"    longint memory_enabled_{index} = 0;",
            f"    longint memory_unused_{index} = 0;",
            f"    logic memory_read_{index} = 1'b0;",
            f"    always @(posedge {DUT}.clk_dsp) begin",
            f"        if (($realtime >= FROM_NS && $realtime < TO_NS) && memory_read_{index} && !({used})) memory_unused_{index}++;",
            f"        if (($realtime >= FROM_NS && $realtime < TO_NS) && ({enable})) memory_enabled_{index}++;",
            f"        memory_read_{index} = ({enable}) && !({write});",
            "    end",
        ]
    lines.append("")

    # Report
    lines += ["    final begin", '        $display("HOLD window %0.3f to %0.3f ns, clk_dsp %0d cycles, clk_ring %0d cycles", FROM_NS, TO_NS, dsp_cycles, ring_cycles);']
    for index, (group, path, clock) in enumerate(groups):
        cycles = "dsp_cycles" if clock == "clk_dsp" else "ring_cycles"
        lines.append(f'        $display("HOLD group {group} {clock} bits %0d changed %0d of %0d", $bits(group_now_{index}), group_changes_{index}, {cycles});')
    for index, (name, _) in enumerate(MULTIPLIER_USE):
        lines.append(f'        $display("HOLD multiplier {name} used %0d of %0d", multiplier_used_{index}, dsp_cycles);')
    for index, (name, _, _, _) in enumerate(MEMORY_PORTS):
        lines.append(f'        $display("HOLD memory {name} enabled %0d unused %0d of %0d", memory_enabled_{index}, memory_unused_{index}, dsp_cycles);')
    lines += ["    end", "endmodule", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"hold_probe: wrote {args.out}")


if __name__ == "__main__":
    main()
