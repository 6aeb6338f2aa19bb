#!/usr/bin/env python3
"""Power of one level by kind, unit and clock-tree level, from a sign-off run's power folder.

Usage: power_report.py SIGNOFF_DIR [--level slice|top]

SIGNOFF_DIR is build/signoff/NAME of a finished sign-off run. The script reads
power/instances.tsv, activity/activity.tcl and report.json and prints reStructuredText
tables. A missing file or a line that does not parse stops it with an error.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# tree cells by name, highest level first
SLICE_TREE = ["clk_pin", "clk_stem", "clk_root", "clk_spine", "clk_tap", "clk_delay", "clk_leaf"]
TOP_TREE = ["clk_trunk", "clk_h", "clk_column", "clk_slices", "clk_stem", "clk_root",
            "clk_spine", "clk_tap", "clk_delay", "clk_leaf", "clkbuf", "clkload"]


def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def tree_level(name, levels):
    for level in levels:
        if name.startswith(level + "_"):
            return level
    return None


def kind_of(name, cell, levels):
    if cell.startswith("fake"):
        return "SRAM views"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith(("FILLER", "PHY_EDGE", "TAP_")):
        return "physical cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if tree_level(name, levels):
        return "clock tree buffers"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flip-flops"
    if cell.startswith(("BUF", "HB")) and not name.startswith("_"):
        return "repair buffers"
    return "logic"


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return "(flat)"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}\n")
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    args = parser.parse_args()

    report = json.loads((args.signoff_dir / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    rows = read_instances(args.signoff_dir / "power" / "instances.tsv")
    activity = read_activity(args.signoff_dir / "activity" / "activity.tcl")
    levels = SLICE_TREE if args.level == "slice" else TOP_TREE

    own = [row for row in rows if not row[0].startswith("u_slice")]
    total_listed = sum(row[5] for row in own) * 1e3
    print(f"{report.get('name')}: power_mw {figures['power_mw']:.2f}, instances listed {total_listed:.2f} mW,"
          f" workload {figures['workload_ns']:.1f} ns")

    # by kind
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in own:
        entry = by_kind[kind_of(name, cell, levels)]
        entry[0] += 1
        entry[1] += (internal + switching) * 1e3
        entry[2] += leakage * 1e3
        entry[3] += total * 1e3
    kinds = sorted(by_kind.items(), key=lambda item: -item[1][3])
    table("By kind (mW)", ["kind", "cells", "dynamic", "leakage", "total"],
          [[kind, entry[0], f"{entry[1]:.2f}", f"{entry[2]:.3f}", f"{entry[3]:.2f}"] for kind, entry in kinds])

    # flops and gates by unit, and flops that load a new value
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in own:
        kind = kind_of(name, cell, levels)
        if kind not in ("flip-flops", "clock gates"):
            continue
        entry = by_unit[unit_of(name)]
        if kind == "flip-flops":
            entry[0] += 1
            entry[1] += total * 1e3
            clock = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
            if clock is None or output is None:
                fail(f"no activity for the clock or output of {name}")
            entry[2] += clock[0] / 2
            entry[3] += output[0]
        else:
            entry[4] += 1
            entry[5] += total * 1e3
    unit_rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        ticks_per_ns = entry[2] / 1e9
        loads = entry[3] / entry[2] if entry[2] else 0.0
        unit_rows.append([unit, entry[0], f"{entry[1]:.2f}", f"{ticks_per_ns / max(entry[0], 1):.2f}",
                          f"{100 * loads:.1f}%", entry[4], f"{entry[5]:.2f}"])
    table("Flip-flops and clock gates by unit (mW; ticks per flop and ns; share of ticks that load a new value)",
          ["unit", "flops", "flop mW", "ticks", "new value", "gates", "gate mW"], unit_rows)

    # SRAMs
    sram_rows = []
    for name, cell, internal, switching, leakage, total in own:
        if not cell.startswith("fake"):
            continue
        enable = activity.get(f"{name}.ce_in")
        clock = activity.get(f"{name}.clk")
        if enable is None or clock is None:
            fail(f"no activity for the pins of {name}")
        sram_rows.append([name, cell, f"{enable[1]:.3f}", f"{clock[0] / 2e9:.3f}", f"{internal * 1e3:.3f}",
                          f"{leakage * 1e3:.3f}", f"{total * 1e3:.3f}"])
    table("SRAM views (ce_in high share of the workload; clock edges per ns at the macro; mW)",
          ["instance", "macro", "ce_in", "clock", "internal", "leakage", "total"], sram_rows)

    # clock tree by level
    by_level = defaultdict(lambda: [0, 0.0, defaultdict(int)])
    for name, cell, internal, switching, leakage, total in own:
        level = tree_level(name, levels)
        if level is None:
            if cell.startswith("ICG"):
                level = "gates and copies"
            else:
                continue
        entry = by_level[level]
        entry[0] += 1
        entry[1] += total * 1e3
        entry[2][cell] += 1
    order = levels + ["gates and copies"]
    level_rows = []
    for level in order:
        if level not in by_level:
            continue
        count, power, cells = by_level[level]
        level_rows.append([level, count, f"{power:.2f}",
                           ", ".join(f"{number} {cell.replace('_ASAP7_75t', '')}" for cell, number in sorted(cells.items()))])
    table("Clock tree by level (mW)", ["level", "cells", "mW", "cells used"], level_rows)


if __name__ == "__main__":
    main()
