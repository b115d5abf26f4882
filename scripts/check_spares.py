#!/usr/bin/env python3
"""The spare clusters of stepping B's routed layout, or of a later stepping that has put some to use.

A spare that a later metal-only change uses is named with --used. Its inputs must each be driven
(by its tie cell or by the logic) and some output must drive a load, while every spare not named
keeps its inputs tied and its outputs open."""

import argparse
import collections
import os
import pathlib
import re
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PREFIX = "spare_"
CLUSTER = re.compile(r"^spare_c(\d+)_")

# kinds of spare by master, and the tie cells
KINDS = [
    ("flop", re.compile(r"^sg13g2_sdfrbp_\d+$")),
    ("nand2", re.compile(r"^sg13g2_nand2_\d+$")),
    ("nor2", re.compile(r"^sg13g2_nor2_\d+$")),
    ("inv", re.compile(r"^sg13g2_inv_\d+$")),
    ("buf", re.compile(r"^sg13g2_buf_\d+$")),
    ("mux2", re.compile(r"^sg13g2_mux2_\d+$")),
    ("a21oi", re.compile(r"^sg13g2_a21oi_\d+$")),
    ("o21ai", re.compile(r"^sg13g2_o21ai_\d+$")),
    ("xor2", re.compile(r"^sg13g2_xor2_\d+$")),
]
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
FLOPS_PER_CLUSTER = 2

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
HALO = re.compile(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    """A check that cannot run."""


def read_lef(paths):
    """Size, class and pins (direction, use) of every cell, in microns."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cells[macro]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


def read_setting(path, name):
    """A plain 'set NAME value' of a Tcl settings file, as a number."""
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+%s\s+([0-9.]+)\s*$" % re.escape(name), line)
            if match:
                return float(match.group(1))
    raise CheckError(f"{path} sets no {name}")


def read_def(path, wanted):
    """Units, rows, components and the connections of every net that reaches a wanted component.

    wanted(name) says which components' nets are kept; the nets come back as name -> [(component, pin)].
    """
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    units = None
    rows = []
    components = {}
    nets = {}
    section = None
    statement = ""
    header = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    match = ROW.match(line)
                    if not match:
                        raise CheckError(f"{path}: cannot read {line.strip()}")
                    x, y, count, lines, step_x, step_y = (int(value) for value in match.groups())
                    rows.append((x, y, x + count * step_x, y))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                statement = ""
                if not match:
                    continue
                name, master, rest = match.groups()
                place = PLACEMENT.search(rest)
                halo = HALO.search(rest)
                components[name.replace("\\", "")] = {
                    "master": master,
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                    "halo": tuple(int(value) for value in halo.groups()) if halo else None,
                }
            else:
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    header = stripped
                elif header is not None:
                    header += " " + stripped
                else:
                    continue
                cut = re.search(r"(^|\s)\+\s|;", header)
                if cut is None:
                    continue
                words = header[:cut.start()].split(None, 2)
                connections = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(header[:cut.start()])]
                header = None
                if any(wanted(inst) for inst, _ in connections):
                    nets[words[1].replace("\\", "")] = connections
    if units is None or not rows or not components:
        raise CheckError(f"{path} has no units, rows or components")
    return units, rows, components, nets


class Layout:
    def __init__(self, args, path):
        self.lef = read_lef([os.environ[name] for name in ("TECH_LEF", "SC_LEF")]
                            + os.environ.get("ADDITIONAL_LEFS", "").split())
        self.units, self.rows, self.components, self.nets = read_def(path, lambda name: name.startswith(args.prefix))
        for name, component in self.components.items():
            cell = self.lef.get(component["master"])
            if cell is None or cell["size"] is None:
                raise CheckError(f"no LEF size for {component['master']} of {name}")

    def box(self, name):
        component = self.components[name]
        width, height = self.lef[component["master"]]["size"]
        x, y = component["x"], component["y"]
        return (x, y, x + round(width * self.units), y + round(height * self.units))

    def is_macro(self, master):
        return self.lef[master]["class"].startswith("BLOCK")

    def is_fill(self, master):
        return not any(pin["use"] not in ("POWER", "GROUND") for pin in self.lef[master]["pins"].values())

    def area(self, master):
        width, height = self.lef[master]["size"]
        return width * height


def keep_outs(layout, channel):
    """Macro halos, and the pin channels between facing macros (as flow/spares.tcl draws them)."""
    macros = [name for name, component in layout.components.items() if layout.is_macro(component["master"])]
    boxes = []
    for name in macros:
        x0, y0, x1, y1 = layout.box(name)
        halo = layout.components[name]["halo"]
        if halo is None:
            raise CheckError(f"macro {name} has no halo in the layout")
        left, bottom, right, top = halo
        boxes.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    for first in macros:
        a = layout.box(first)
        halo = max(layout.components[first]["halo"])
        limit = round(channel * layout.units) + 2 * halo
        for second in macros:
            if first == second:
                continue
            b = layout.box(second)
            gap = b[1] - a[3]
            x0, x1 = max(a[0], b[0]), min(a[2], b[2])
            if 0 < gap <= limit and x1 > x0:
                boxes.append((x0 - halo, a[3], x1 + halo, b[1]))
            gap = b[0] - a[2]
            y0, y1 = max(a[1], b[1]), min(a[3], b[3])
            if 0 < gap <= limit and y1 > y0:
                boxes.append((a[2], y0 - halo, b[0], y1 + halo))
    return boxes, len(macros)


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def expected_points(layout, boxes, pitch_um):
    """Grid points over the rows' extent, centred at the pitch, outside the keep-outs and on a row."""
    heights = sorted(set(row[1] for row in layout.rows))
    height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if height <= 0:
        raise CheckError("the layout's rows give no row height")
    rows = [(x0, y, x1, y + height) for x0, y, x1, _ in layout.rows]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    pitch = round(pitch_um * layout.units)
    columns = max(1, round((core[2] - core[0]) / pitch))
    lines = max(1, round((core[3] - core[1]) / pitch))
    x_start = (core[0] + core[2] - (columns - 1) * pitch) // 2
    y_start = (core[1] + core[3] - (lines - 1) * pitch) // 2
    points = {}
    for j in range(lines):
        for i in range(columns):
            x, y = x_start + i * pitch, y_start + j * pitch
            if any(inside(x, y, box) for box in boxes) or not any(inside(x, y, row) for row in rows):
                continue
            points[(i, j)] = (x, y)
    return points, columns, lines, pitch


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return None


def check(args, path, report):
    layout = Layout(args, path)
    units = layout.units
    faults = []
    channel = read_setting(args.settings, "MACRO_CHANNEL")
    boxes, macro_count = keep_outs(layout, channel)
    points, columns, lines, pitch = expected_points(layout, boxes, args.pitch)

    spares = {name: component for name, component in layout.components.items() if name.startswith(args.prefix)}
    if not spares:
        raise CheckError(f"{path} has no cell named {args.prefix}*")
    pin_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst in spares:
                pin_net[(inst, pin)] = net

    # spares and ties, by cluster
    clusters = collections.defaultdict(lambda: {"cells": [], "kinds": collections.Counter()})
    ties = set()
    for name, component in sorted(spares.items()):
        match = CLUSTER.match(name)
        if not match:
            faults.append(f"{name} has no cluster number")
            continue
        cluster = clusters[int(match.group(1))]
        cluster["cells"].append(name)
        master = component["master"]
        if TIE.match(master):
            ties.add(name)
            continue
        kind = kind_of(master)
        if kind is None:
            faults.append(f"{name} is a {master}, which is no spare kind")
            continue
        cluster["kinds"][kind] += 1

    # every spare input on a net that a tie cell drives, every output open; a used spare's inputs
    # driven and one of its outputs loaded
    used = set(args.used or [])
    for name in sorted(used):
        if name not in spares or name in ties:
            faults.append(f"{name} is listed as used but is no spare of the layout")
    tied = 0
    held_in_reset = 0
    used_inputs = 0
    for name, component in sorted(spares.items()):
        if name in ties:
            continue
        cell = layout.lef[component["master"]]
        if name in used:
            loaded = False
            for pin, info in sorted(cell["pins"].items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                others = [(inst, other) for inst, other in layout.nets.get(net, []) if (inst, other) != (name, pin)]
                if info["direction"] == "INPUT":
                    drivers = [inst for inst, other in others if inst in layout.components
                               and layout.lef.get(layout.components[inst]["master"], {}).get("pins", {}).get(other, {}).get("direction") == "OUTPUT"]
                    ports = [other for inst, other in others if inst == "PIN"]
                    if len(drivers) + len(ports) != 1:
                        faults.append(f"input {name}/{pin} of a used spare has {len(drivers) + len(ports)} drivers (net {net or 'none'})")
                    else:
                        used_inputs += 1
                elif others:
                    loaded = True
            if not loaded:
                faults.append(f"{name} is listed as used but no output of it drives a load")
            continue
        for pin, info in sorted(cell["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            others = [(inst, other) for inst, other in layout.nets.get(net, []) if (inst, other) != (name, pin)]
            if info["direction"] == "INPUT":
                drivers = [inst for inst, other in others if inst in layout.components
                           and TIE.match(layout.components[inst]["master"])
                           and layout.lef[layout.components[inst]["master"]]["pins"][other]["direction"] == "OUTPUT"]
                if len(drivers) != 1:
                    faults.append(f"input {name}/{pin} is not tied through a tie cell (net {net or 'none'})")
                    continue
                if not drivers[0].startswith(args.prefix):
                    faults.append(f"input {name}/{pin} is tied by {drivers[0]}, which is not a spare tie cell")
                tied += 1
                if pin == "RESET_B" and layout.components[drivers[0]]["master"] == "sg13g2_tielo":
                    held_in_reset += 1
            elif others:
                faults.append(f"output {name}/{pin} drives {others[0][0]}/{others[0][1]}")

    # keep-outs
    for name in sorted(spares):
        box = layout.box(name)
        hit = next((keep for keep in boxes if overlap(box, keep)), None)
        if hit:
            faults.append(f"{name} lies in a macro halo or channel ({', '.join(f'{v / units:.2f}' for v in hit)})")

    # clusters against the grid
    placed = {}
    for number, cluster in sorted(clusters.items()):
        centre_x = sum(sum(layout.box(name)[0::2]) / 2 for name in cluster["cells"]) / len(cluster["cells"])
        centre_y = sum(sum(layout.box(name)[1::2]) / 2 for name in cluster["cells"]) / len(cluster["cells"])
        cluster["centre"] = (centre_x, centre_y)
        key, point = min(points.items(), key=lambda item: abs(item[1][0] - centre_x) + abs(item[1][1] - centre_y),
                         default=(None, None))
        if key is None:
            faults.append(f"cluster {number} has no grid point")
            continue
        offset = abs(point[0] - centre_x) + abs(point[1] - centre_y)
        spread = max(max(abs(sum(layout.box(name)[0::2]) / 2 - point[0]), abs(sum(layout.box(name)[1::2]) / 2 - point[1]))
                     for name in cluster["cells"])
        cluster.update(point=key, offset=offset, spread=spread)
        if offset > args.tolerance * pitch:
            faults.append(f"cluster {number} is centred {offset / units:.1f} um from its grid point {key}")
        if spread > args.reach * pitch:
            faults.append(f"cluster {number} spreads {spread / units:.1f} um from its grid point {key}")
        if key in placed:
            faults.append(f"clusters {placed[key]} and {number} share the grid point {key}")
        placed[key] = number
    missing = sorted(key for key in points if key not in placed)
    for key in missing:
        faults.append(f"no cluster at grid point {key} ({points[key][0] / units:.2f}, {points[key][1] / units:.2f})")

    # pitch between neighbouring clusters
    spacings = []
    for key, number in placed.items():
        for step in ((1, 0), (0, 1)):
            neighbour = placed.get((key[0] + step[0], key[1] + step[1]))
            if neighbour is not None:
                a = clusters[number]["centre"]
                b = clusters[neighbour]["centre"]
                spacings.append(abs(a[0] - b[0]) + abs(a[1] - b[1]))
    if spacings:
        mean = sum(spacings) / len(spacings)
        if abs(mean - pitch) > 0.05 * pitch:
            faults.append(f"mean spacing of neighbouring clusters {mean / units:.1f} um against a pitch of {args.pitch:g} um")
    else:
        faults.append("no two clusters are neighbours on the grid")

    # content: the same in every cluster, two flops and at least one of every kind
    contents = collections.Counter(tuple(sorted(cluster["kinds"].items())) for cluster in clusters.values())
    mix, _ = contents.most_common(1)[0] if contents else ((), 0)
    mix = dict(mix)
    for number, cluster in sorted(clusters.items()):
        if dict(cluster["kinds"]) != mix:
            faults.append(f"cluster {number} holds {dict(cluster['kinds'])}, the others {mix}")
    for kind, _ in KINDS:
        if mix.get(kind, 0) < 1:
            faults.append(f"the clusters hold no {kind}")
    if mix.get("flop", 0) != FLOPS_PER_CLUSTER:
        faults.append(f"the clusters hold {mix.get('flop', 0)} flip-flops, not {FLOPS_PER_CLUSTER}")
    spare_count = len(spares) - len(ties)
    if len(ties) != spare_count:
        faults.append(f"{len(ties)} tie cells for {spare_count} spares")

    # area share
    total = sum(layout.area(c["master"]) for c in layout.components.values()
                if not layout.is_macro(c["master"]) and not layout.is_fill(c["master"]))
    spare_area = sum(layout.area(c["master"]) for c in spares.values())
    share = 100.0 * spare_area / total
    if not args.min_share <= share <= args.max_share:
        faults.append(f"spares take {share:.2f}% of the cell area, outside {args.min_share:g} to {args.max_share:g}%")

    report.say(f"spares: {path}")
    report.say(f"  {macro_count} macros, {len(boxes)} halo and channel keep-outs (channel {channel:g} um)")
    report.say(f"  grid {columns} x {lines} at {args.pitch:g} um, {len(points)} points outside the keep-outs, "
               f"{len(clusters)} clusters")
    if spacings:
        report.say(f"  neighbouring clusters {min(spacings) / units:.1f} to {max(spacings) / units:.1f} um apart, "
                   f"mean {sum(spacings) / len(spacings) / units:.1f} um")
    offsets = [cluster["offset"] for cluster in clusters.values() if "offset" in cluster]
    spreads = [cluster["spread"] for cluster in clusters.values() if "spread" in cluster]
    if offsets:
        report.say(f"  cluster centres at most {max(offsets) / units:.1f} um from their grid points, "
                   f"cells at most {max(spreads) / units:.1f} um along x or y")
    report.say(f"  {spare_count} spares and {len(ties)} tie cells, {spare_area:.1f} um2, {share:.2f}% of "
               f"{total:.1f} um2 of standard cells")
    report.say(f"  {tied} spare inputs tied, {held_in_reset} flip-flops held in reset")
    if used:
        report.say(f"  {len(used)} spares listed as used, {used_inputs} of their inputs driven; "
                   f"the other {spare_count - len(used)} tied")
    report.say(f"  {'kind':<6} {'per cluster':>11} {'total':>6}")
    totals = collections.Counter()
    for cluster in clusters.values():
        totals.update(cluster["kinds"])
    for kind, _ in KINDS:
        report.say(f"  {kind:<6} {mix.get(kind, 0):>11} {totals.get(kind, 0):>6}")
    for fault in faults[:20]:
        report.say(f"  fault: {fault}")
    if len(faults) > 20:
        report.say(f"  and {len(faults) - 20} more faults")
    passed = not faults
    report.say(f"{'PASS' if passed else 'FAIL'} spares: {len(clusters)} clusters, {spare_count} spares, {len(faults)} faults")
    return passed


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def write(self):
        if self.path:
            self.path.parent.mkdir(parents=True, exist_ok=True)
            self.path.write_text("\n".join(self.lines) + "\n")


def broken_copy(source, target, drop=None, untie=None, clock_net=None):
    """A copy of the DEF without the components and nets whose names start with drop, or with the pin
    untie = (component, pin) taken off its net and, where clock_net is given, put on that net."""
    untie_text = f"( {untie[0]} {untie[1]} )" if untie else None
    dropped = 0
    moved = False
    section = None
    skipping = False
    with open(source) as text, open(target, "w") as copy:
        for line in text:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            stripped = line.lstrip()
            if section and stripped.startswith("- "):
                name = stripped.split()[1]
                skipping = bool(drop) and name.startswith(drop)
                dropped += skipping
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if section == "nets" and untie_text and untie_text in line:
                line = line.replace(" " + untie_text, "", 1)
                moved = True
            if section == "nets" and clock_net and stripped.startswith(f"- {clock_net} "):
                line = line.replace(f"- {clock_net} ", f"- {clock_net} {untie_text} ", 1)
            copy.write(line)
    if drop and not dropped:
        raise CheckError(f"nothing named {drop}* in {source}")
    if untie and not moved:
        raise CheckError(f"{untie_text} is on no net of {source}")
    return target


def first_clock_net(path):
    """Name of the first net with USE CLOCK in the DEF."""
    section = False
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
            if name and "+ USE CLOCK" in line:
                return name
            if line.startswith("END NETS"):
                break
    raise CheckError(f"{path} has no clock net")


def self_test(args, report):
    """The check on copies with a spare flop's clock untied, on a clock net, and with a cluster gone."""
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    broken = work / "broken.def"
    layout = Layout(args, args.layout)
    used = set(args.used or [])
    flops = sorted(name for name, component in layout.components.items()
                   if name.startswith(args.prefix) and kind_of(component["master"]) == "flop" and name not in used)
    if not flops:
        raise CheckError("the layout has no spare flip-flop")
    flop = flops[len(flops) // 2]
    cluster = CLUSTER.match(flop).group(0)
    clock = first_clock_net(args.layout)
    cases = [
        (f"{flop}/CLK taken off its tie cell", dict(untie=(flop, "CLK"))),
        (f"{flop}/CLK on the clock net {clock}", dict(untie=(flop, "CLK"), clock_net=clock)),
        (f"cluster {cluster}* removed", dict(drop=cluster)),
    ]
    if used:
        # a used spare with an input taken off its net
        spare = sorted(used)[0]
        cell = layout.lef[layout.components[spare]["master"]]
        pin = sorted(pin for pin, info in cell["pins"].items()
                     if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND"))[0]
        cases.append((f"used spare {spare}/{pin} taken off its net", dict(untie=(spare, pin))))
        # the list of used spares without the last, which the layout then shows as untied
        cases.append((f"used spare {sorted(used)[-1]} left off the list", None))
    results = []
    for what, change in cases:
        report.say(f"=== self-test: {what}")
        try:
            if change is None:
                shorter = argparse.Namespace(**vars(args))
                shorter.used = sorted(used)[:-1]
                passed = check(shorter, args.layout, report)
            else:
                broken_copy(args.layout, broken, **change)
                passed = check(args, broken, report)
        except CheckError as error:
            report.say(f"  cannot run: {error}")
            passed = None
        results.append((what, passed is False))
    broken.unlink(missing_ok=True)
    report.say("self-test results:")
    for what, failed in results:
        report.say(f"  {what}: {'failed as it must' if failed else 'DID NOT FAIL'}")
    passed = all(failed for _, failed in results)
    report.say(f"{'PASS' if passed else 'FAIL'} spares self-test, {len(results)} broken inputs")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=pathlib.Path, help="stepping B's routed DEF")
    parser.add_argument("--settings", type=pathlib.Path, default=REPOSITORY / "flow" / "settings.tcl",
                        help="layout settings, for the macro channel")
    parser.add_argument("--prefix", default=PREFIX)
    parser.add_argument("--pitch", type=float, default=175.0, help="grid pitch in um")
    parser.add_argument("--tolerance", type=float, default=0.25, help="cluster centre from its grid point, in pitches")
    parser.add_argument("--reach", type=float, default=0.4,
                        help="cell centre from its grid point along x or y, in pitches")
    parser.add_argument("--min-share", type=float, default=1.0, help="percent of the standard-cell area")
    parser.add_argument("--max-share", type=float, default=2.0, help="percent of the standard-cell area")
    parser.add_argument("--work", type=pathlib.Path, default=REPOSITORY / "build" / "pic_b" / "spares")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true", help="run the check on broken copies of the layout instead")
    parser.add_argument("--used", action="append", help="a spare that a later change uses (repeatable)")
    args = parser.parse_args()
    report = Report(args.report)
    try:
        for name in ("TECH_LEF", "SC_LEF"):
            if not os.environ.get(name):
                raise CheckError(f"{name} is not set (make exports it)")
        passed = self_test(args, report) if args.self_test else check(args, args.layout, report)
    except (CheckError, OSError) as error:
        report.say(f"FAIL spares check cannot run: {error}")
        passed = False
    report.write()
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
