#!/usr/bin/env python3
"""Tables the stepping-B violations of an ECO by class, before and after, and counts its cell changes."""

import argparse
import csv
import os
import re
import sys

SLEW_GROUPS = [
    "residual broadcast",
    "code history",
    "scan and reset nets",
    "clock-gate and test-control nets",
    "others",
]
HOLD_GROUPS = [
    "shift-mode chains",
    "SRAM inputs and SRAM read paths",
    "code history chain",
    "others",
]
SCENES = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
CORNERS = ["slow", "fast"]

RESIDUAL = re.compile(r"^u_regen\.residual\\?\[")
HISTORY = re.compile(r"^u_code_gen\.(chain|shift_now|shift_up|shift_read)")
RESET_SOURCE = re.compile(r"^(rst_n|fe_rst_n|u_core_reset\.|u_front_end_reset\.|u_hold_reset\.)")
SCAN_PINS = {"RESET_B", "SCE", "SCD"}
FILL = re.compile(r"^sg13g2_(fill|decap)")


def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"eco_classes: {path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def sink_counts(text):
    counts = {}
    for word in filter(None, text.split(",")):
        kind, count = word.split("=")
        counts[kind] = int(count)
    return counts


def slew_group(row):
    source = row["source"]
    sinks = sink_counts(row["sinks"])
    pin = row["pin"].rsplit("/", 1)[-1]
    if RESIDUAL.match(source):
        return "residual broadcast"
    if HISTORY.match(source) or row.get("history") in ("history", "select"):
        return "code history"
    if source == "test_mode" or sinks.get("clock_gate", 0) > 0:
        return "clock-gate and test-control nets"
    if source == "scan_en" or RESET_SOURCE.match(source) or RESET_SOURCE.match(row["pin"]) or pin in SCAN_PINS:
        return "scan and reset nets"
    functional = sum(count for kind, count in sinks.items() if kind not in SCAN_PINS and kind != "diode")
    if sinks and functional == 0:
        return "scan and reset nets"
    return "others"


def hold_group(row):
    endpoint_pin = row["endpoint"].rsplit("/", 1)[-1]
    if row["endpoint_master"].startswith("RM_IHPSG13_") or row["startpoint_master"].startswith("RM_IHPSG13_"):
        return "SRAM inputs and SRAM read paths"
    if row["scene"].startswith("shift") and endpoint_pin == "SCD":
        return "shift-mode chains"
    if HISTORY.match(row["endpoint"]) and HISTORY.match(row["startpoint"]):
        return "code history chain"
    return "others"


def slew_summary(rows):
    """{(group, corner): (nets, pins, worst slew)} over both modes."""
    nets = {}
    pins = {}
    worst = {}
    for row in rows:
        corner = row["scene"].split("_")[1]
        key = (slew_group(row), corner)
        nets.setdefault(key, set()).add(row["net"])
        pins.setdefault(key, set()).add(row["pin"])
        worst[key] = max(worst.get(key, 0.0), float(row["slew"]))
    return {key: (len(nets[key]), len(pins[key]), worst[key]) for key in nets}


def hold_summary(rows):
    """{(group, scene): (endpoints, worst slack)}."""
    ends = {}
    worst = {}
    for row in rows:
        key = (hold_group(row), row["scene"])
        ends.setdefault(key, set()).add(row["endpoint"])
        worst[key] = min(worst.get(key, float(row["slack"])), float(row["slack"]))
    return {key: (len(ends[key]), worst[key]) for key in ends}


def timing_summary(rows):
    return {(row["scene"], row["check"]): row for row in rows}


def cell_changes(before_rows, after_rows):
    before = {row["name"]: row for row in before_rows if not FILL.match(row["master"])}
    after = {row["name"]: row for row in after_rows if not FILL.match(row["master"])}
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    resized = [name for name in before if name in after and after[name]["master"] != before[name]["master"]]
    moved = [name for name in before if name in after and
             (after[name]["x"], after[name]["y"], after[name]["orient"]) !=
             (before[name]["x"], before[name]["y"], before[name]["orient"])]
    added_masters = {}
    for name in added:
        master = after[name]["master"]
        added_masters[master] = added_masters.get(master, 0) + 1
    return {
        "instances": len(before),
        "all_instances": len(before_rows),
        "added": added,
        "removed": removed,
        "resized": resized,
        "moved": moved,
        "added_masters": added_masters,
    }


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def slew_cell(summary, group, corner):
    if (group, corner) not in summary:
        return "0"
    nets, pins, worst = summary[(group, corner)]
    return f"{nets} / {pins} / {worst:.3f}"


def hold_cell(summary, group, scene):
    if (group, scene) not in summary:
        return "0"
    ends, worst = summary[(group, scene)]
    return f"{ends} / {worst:.3f}"


def report(before_dir, after_dir):
    stages = [("before", before_dir)] + ([("after", after_dir)] if after_dir else [])
    tables = {}
    for stage, folder in stages:
        tables[stage] = {
            "slew": slew_summary(read_table(os.path.join(folder, "slew.tsv"))),
            "hold": hold_summary(read_table(os.path.join(folder, "hold.tsv"))),
            "timing": timing_summary(read_table(os.path.join(folder, "timing.tsv"))),
        }
    names = [stage for stage, _ in stages]
    out = []

    out.append("Slew over 1.0 ns (nets / pins / worst slew in ns)\n")
    header = ["group"] + [f"{stage} {corner}" for stage in names for corner in CORNERS]
    rows = []
    for group in SLEW_GROUPS:
        rows.append([group] + [slew_cell(tables[stage]["slew"], group, corner) for stage in names for corner in CORNERS])
    out.append(rst_table(header, rows))

    out.append("\nHold under the ECO's hold margin, at 60 ps uncertainty (endpoints / worst slack in ns)\n")
    header = ["group"] + [f"{stage} {scene}" for stage in names for scene in SCENES if scene.endswith("fast")] \
        + [f"{stage} {scene}" for stage in names for scene in SCENES if scene.endswith("slow")]
    columns = [(stage, scene) for stage in names for scene in SCENES if scene.endswith("fast")] \
        + [(stage, scene) for stage in names for scene in SCENES if scene.endswith("slow")]
    rows = []
    for group in HOLD_GROUPS:
        rows.append([group] + [hold_cell(tables[stage]["hold"], group, scene) for stage, scene in columns])
    out.append(rst_table(header, rows))

    out.append("\nWorst slack, total negative slack and failing endpoints (ns)\n")
    header = ["mode", "corner", "check"] + names
    rows = []
    for scene in SCENES:
        mode, corner = scene.split("_")
        for check in ["setup", "hold"]:
            cells = []
            for stage in names:
                row = tables[stage]["timing"].get((scene, check))
                cells.append("missing" if row is None else
                             f"{float(row['wns']):+.3f} / {float(row['tns']):.3f} / {row['failing']}")
            rows.append([mode, corner, check] + cells)
        for check in ["max_slew", "max_capacitance", "max_fanout"]:
            cells = []
            for stage in names:
                row = tables[stage]["timing"].get((scene, check))
                if row is None:
                    cells.append("missing")
                elif row["wns"]:
                    cells.append(f"{float(row['wns']):+.3f} / {row['failing']} failing")
                else:
                    cells.append(f"{row['failing']} failing")
            rows.append([mode, corner, check.replace("_", " ")] + cells)
    out.append(rst_table(header, rows))

    if after_dir:
        changes = cell_changes(read_table(os.path.join(before_dir, "cells.tsv")),
                               read_table(os.path.join(after_dir, "cells.tsv")))
        count = changes["instances"]
        moved = len(changes["moved"])
        out.append("\nCell changes (stepping-A instances without fill cells: %d)\n" % count)
        rows = [
            ["added", len(changes["added"]), ""],
            ["removed", len(changes["removed"]), ""],
            ["resized", len(changes["resized"]), ""],
            ["moved", moved, f"{100.0 * moved / count:.2f}%"],
            ["moved or resized", len(set(changes["moved"]) | set(changes["resized"])),
             f"{100.0 * len(set(changes['moved']) | set(changes['resized'])) / count:.2f}%"],
        ]
        out.append(rst_table(["change", "cells", "share"], rows))
        if changes["added_masters"]:
            out.append("\nAdded cells by master\n")
            rows = sorted(changes["added_masters"].items(), key=lambda item: (-item[1], item[0]))
            out.append(rst_table(["master", "cells"], [[master, number] for master, number in rows]))
    return "\n".join(out) + "\n", tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="folder of the tables before the ECO")
    parser.add_argument("after", nargs="?", help="folder of the tables after the ECO")
    parser.add_argument("--out", help="file for the tables, else standard output")
    parser.add_argument("--list", choices=["slew", "hold"], help="print each row with its group instead")
    arguments = parser.parse_args()

    if arguments.list:
        folder = arguments.after or arguments.before
        for row in read_table(os.path.join(folder, f"{arguments.list}.tsv")):
            group = slew_group(row) if arguments.list == "slew" else hold_group(row)
            print(group, *row.values(), sep="\t")
        return 0

    text, _ = report(arguments.before, arguments.after)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
