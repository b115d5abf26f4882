#!/usr/bin/env python3
# PLACED_DEF or first argument: placed layout
# FLOORPLAN_DB or --floorplan-def: floorplan database, whose floorplan.def beside it is read, or that DEF
# --settings: flow settings, flow/settings.tcl if not given
import argparse
import collections
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "flow"))
from floorplan import read_settings  # noqa: E402

# targets of the plan
UTILIZATION = (52.0, 54.0)
DIE_RATIO = 1.5
RATIO_TOLERANCE = 0.005
CHAIN_CLOCKS = ["clk"] * 7 + ["fe_clk"]
ROUTING_LAYERS = ("Metal1", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"
MACRO_EDGES = {
    "RM_IHPSG13_2P_512x16_c2_bm_bist": ("west", 4),
    "RM_IHPSG13_1P_512x32_c2_bm_bist": ("east", 4),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": ("north", 1),
    "RM_IHPSG13_1P_256x16_c2_bm_bist": ("north", 1),
}
# R0 and MX, the only orientations with every SRAM pin on a horizontal edge
MACRO_ORIENTATIONS = ("N", "FS")
PIN_EDGES = [
    ("fe_*", "west"),
    ("est_*", "north"),
    ("res_*", "east"),
    ("sym_*", "east"),
    ("clk", "southwest"),
    ("rst_n", "southwest"),
    ("reg_*", "southwest"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
SOUTHWEST_SHARE = 0.2
PIN_CLEARANCE = 40.0


def read_lef(paths):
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
                    cells[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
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


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as text:
        content = text.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = tuple(float(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(float(value) / scale for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.S | re.M).group(1)
    for statement in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][unescape(name)] = {
            "net": unescape(net),
            "direction": direction.group(1) if direction else "INPUT",
            "special": "+ SPECIAL" in rest,
            "layers": layers,
            "location": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.S | re.M)
    if section:
        for statement in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, rest = match.groups()
            # the connections come before the first property, and a routed net's points after it
            connections = re.split(r"\s\+\s", rest, maxsplit=1)[0]
            design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in
                                              re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", connections)]
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def", nargs="?", default=os.environ.get("PLACED_DEF"))
    parser.add_argument("--floorplan-def")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    args = parser.parse_args()
    report = Report()
    if not args.placed_def or not os.path.exists(args.placed_def):
        report.check("inputs", False, "no placed DEF (%s)" % args.placed_def)
        return 1
    floorplan_def = args.floorplan_def
    if not floorplan_def:
        folder = os.path.dirname(os.environ["FLOORPLAN_DB"]) if os.environ.get("FLOORPLAN_DB") else \
            os.path.dirname(args.placed_def)
        floorplan_def = os.path.join(folder, "floorplan.def")
    if floorplan_def.endswith(".odb"):
        floorplan_def = os.path.join(os.path.dirname(floorplan_def), "floorplan.def")
    if not os.path.exists(floorplan_def):
        report.check("inputs", False, "no floorplan DEF (%s)" % floorplan_def)
        return 1

    settings = read_settings(args.settings)
    cells = read_lef([settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
    placed = read_def(args.placed_def)
    start = read_def(floorplan_def)
    halo = float(settings["MACRO_PLACE_HALO"])
    scan_cells = set(settings["SCAN_FLOP_MAP"].split()[1::2])

    missing = sorted({part["master"] for design in (placed, start) for part in design["components"].values()
                      if part["master"] not in cells})
    if missing:
        report.check("libraries", False, "no LEF for %s" % " ".join(missing))
        return 1

    # outline
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    width = die_x1 - die_x0
    height = die_y1 - die_y0
    ratio = width / height
    report.check("die_ratio", abs(ratio - DIE_RATIO) <= RATIO_TOLERANCE,
                 "%.2f x %.2f um, %.4f against %.1f" % (width, height, ratio, DIE_RATIO))
    if settings.get("DIE_AREA_MAX"):
        report.check("die_area", width * height <= float(settings["DIE_AREA_MAX"]),
                     "%.0f um2, at most %s" % (width * height, settings["DIE_AREA_MAX"]))
    rows = placed["rows"]
    row_height = 3.78
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[3] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization at the start of placement
    macro_names = set(MACRO_EDGES)
    start_cells = 0.0
    start_macros = 0.0
    for part in start["components"].values():
        w, h = cells[part["master"]]["size"]
        if part["master"] in macro_names:
            start_macros += w * h
        else:
            start_cells += w * h
    utilization = 100.0 * (start_cells + start_macros) / core_area
    bounds = tuple(float(value) for value in settings.get("START_UTILIZATION_RANGE", "").split()) or UTILIZATION
    report.check("utilization", bounds[0] <= utilization <= bounds[1],
                 "%.2f%% at the start (%.0f um2 of cells and %.0f um2 of macros over %.0f um2 of core), target %.0f%% +-1"
                 % (utilization, start_cells, start_macros, core_area, sum(bounds) / 2))
    placed_cells = sum(cells[p["master"]]["size"][0] * cells[p["master"]]["size"][1]
                       for p in placed["components"].values() if p["master"] not in macro_names)
    print("note: %.2f%% after placement and repair" % (100.0 * (placed_cells + start_macros) / core_area))

    # every instance placed
    unplaced = [name for name, part in placed["components"].items() if part["origin"] is None]
    report.check("placed", not unplaced, "%d unplaced instances%s" % (len(unplaced), (" (%s)" % unplaced[0]) if unplaced else ""))
    if unplaced:
        return 1

    # macros
    macros = {name: part for name, part in placed["components"].items() if part["master"] in macro_names}
    counts = collections.Counter(part["master"] for part in macros.values())
    report.check("macro_count", all(counts[m] == n for m, (_, n) in MACRO_EDGES.items()),
                 ", ".join("%d %s" % (counts[m], m) for m in sorted(MACRO_EDGES)))
    boxes = {name: box_of(part, cells) for name, part in macros.items()}
    for name, part in sorted(macros.items()):
        report.check("macro_orientation", part["orient"] in MACRO_ORIENTATIONS and part["status"] in ("FIXED", "FIRM"),
                     "%s %s %s" % (name, part["orient"], part["status"]))
        edge = MACRO_EDGES[part["master"]][0]
        box = boxes[name]
        distance = {"west": box[0] - core[0], "east": core[2] - box[2], "north": core[3] - box[3],
                    "south": box[1] - core[1]}[edge]
        inside = box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01 and box[2] <= core[2] + 0.01 \
            and box[3] <= core[3] + 0.01
        report.check("macro_edge", inside and distance <= halo, "%s %.2f um from the %s core edge" % (name, distance, edge))

        # The pins lie on the bottom edge in R0 and on the top edge in MX: the space in front of them must
        # be open to the logic.
        if part["orient"] == "N":
            front = (box[0], box[1] - PIN_CLEARANCE, box[2], box[1])
        else:
            front = (box[0], box[3], box[2], box[3] + PIN_CLEARANCE)
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(front, other_box)]
        open_core = front[1] >= core[1] - 0.01 and front[3] <= core[3] + 0.01
        report.check("macro_pins_face_logic", open_core and not blocked,
                     "%s pins face %s" % (name, "the core" if open_core and not blocked else
                                          (blocked[0] if blocked else "the core edge")))

    # keep-outs
    crowded = []
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if other != name and overlap(grow(box, halo - 0.01), other_box):
                crowded.append("%s and %s" % (name, other))
    report.check("macro_spacing", not crowded, "%d macro pairs closer than the %.0f um halo%s"
                 % (len(crowded), halo, (" (%s)" % crowded[0]) if crowded else ""))
    intruders = []
    keepouts = [grow(box, halo - 0.01) for box in boxes.values()]
    for name, part in placed["components"].items():
        if part["master"] in macro_names:
            continue
        box = box_of(part, cells)
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.check("macro_keepout", not intruders, "%d cells inside a macro halo of %.0f um%s"
                 % (len(intruders), halo, (" (%s)" % intruders[0]) if intruders else ""))

    # pins on their edges
    southwest_limit = die_x0 + SOUTHWEST_SHARE * width
    misplaced = []
    unplanned = []
    for name, pin in sorted(placed["pins"].items()):
        if pin["special"]:
            report.check("supply_pin_layer", set(pin["layers"]) == {SUPPLY_PIN_LAYER},
                         "%s on %s" % (name, " ".join(sorted(set(pin["layers"])))))
            continue
        planned = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        if planned is None:
            unplanned.append(name)
            continue
        x, y = pin["location"]
        if abs(x - die_x0) < 1.0:
            edge = "west"
        elif abs(x - die_x1) < 1.0:
            edge = "east"
        elif abs(y - die_y1) < 1.0:
            edge = "north"
        elif abs(y - die_y0) < 1.0:
            edge = "southwest" if x <= southwest_limit else "south"
        else:
            edge = "inside"
        if edge != planned and not (planned == "south" and edge == "southwest"):
            misplaced.append("%s on %s, planned %s" % (name, edge, planned))
    spots = collections.Counter(pin["location"] for pin in placed["pins"].values() if not pin["special"])
    shared = sorted(spot for spot, count in spots.items() if count > 1)
    report.check("pin_overlap", not shared, "%d places hold more than one pin%s" % (
        len(shared), (" (%.2f %.2f)" % shared[0]) if shared else ""))
    report.check("pin_edges", not misplaced, "%d of %d pins off their edge%s" % (
        len(misplaced), len(placed["pins"]), (" (%s)" % misplaced[0]) if misplaced else ""))
    report.check("pin_plan", not unplanned, "%d pins without a planned edge%s" % (
        len(unplanned), (" (%s)" % unplanned[0]) if unplanned else ""))

    check_chains(report, placed, cells, scan_cells)

    # room for stepping B, as the floorplan planned it
    plan = os.path.join(os.path.dirname(floorplan_def), "floorplan_plan.tcl")
    regions = []
    if os.path.exists(plan):
        match = re.search(r"set room_regions \{(.*?)\n\}", open(plan).read(), re.S)
        if match:
            regions = [tuple(float(value) for value in box.split()) for box in re.findall(r"\{([^{}]*)\}", match.group(1))]
    rooms = 0 if settings.get("STEPPING_B_ROOMS", "1") == "0" else 2
    report.check("room_regions", len(regions) == rooms, "%d room regions in %s, %d planned" % (len(regions), plan, rooms))
    for index, region in enumerate(regions):
        taken = 0.0
        for part in placed["components"].values():
            if part["master"] in macro_names or part["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            box = box_of(part, cells)
            width = min(box[2], region[2]) - max(box[0], region[0])
            height = min(box[3], region[3]) - max(box[1], region[1])
            if width > 0 and height > 0:
                taken += width * height
        area = (region[2] - region[0]) * (region[3] - region[1])
        share = 100.0 * taken / area
        report.check("room_region_%d" % index, share <= ROOM_MAX_UTILIZATION,
                     "%.1f%% of %.0f um2 taken by cells (at most %.0f%%), %.0f um2 open"
                     % (share, area, ROOM_MAX_UTILIZATION, area - taken))

    # routing layers of the flow
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check("routing_layers", layers == ROUTING_LAYERS, "signals on %s to %s" % layers)

    print("%s: %d checks failed" % ("FAIL" if report.failed else "PASS", report.failed))
    return 1 if report.failed else 0


# most cell area in a room region for stepping B, in per cent: the placer holds them at 40%
ROOM_MAX_UTILIZATION = 55

# most levels of a designed control tree between its root and a load: five levels of eight for the
# 21,778 scan_en loads, the root, and a repeater every 500 um over the 5 mm half-perimeter of the die
TREE_DEPTH = 16


def check_chains(report, design, cells, scan_cells):
    components = design["components"]
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net
    for name, pin in design["pins"].items():
        pin_net[("PIN", name)] = pin["net"]

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return cells[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def single_stage(inst):
        # buffer, inverter or delay cell: one signal input and one output
        pins = cells[components[inst]["master"]]["pins"]
        inputs = [p for p, v in pins.items() if v["direction"] == "INPUT" and v["use"] == "SIGNAL"]
        outputs = [p for p, v in pins.items() if v["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def scan_loads(net):
        # scan data pins and scan outputs behind a net, through buffers and inverters
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                if direction(inst, pin) != "INPUT":
                    continue
                master = components[inst]["master"]
                if master in scan_cells and pin == "SCD":
                    found.append((inst, pin))
                stage = single_stage(inst)
                if stage and stage[0] == pin and (inst, stage[1]) in pin_net:
                    queue.append(pin_net[(inst, stage[1])])
        return found

    clock_cache = {}

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        path = []
        port = None
        while net is not None and len(path) < 100:
            if net in clock_cache:
                port = clock_cache[net]
                break
            path.append(net)
            driver = next(((i, p) for i, p in design["nets"].get(net, []) if direction(i, p) == "OUTPUT"), None)
            if driver is None:
                break
            if driver[0] == "PIN":
                port = driver[1]
                break
            master = components[driver[0]]["master"]
            stage = single_stage(driver[0])
            if master == "sg13g2_slgcp_1":
                net = pin_net.get((driver[0], "CLK"))
            elif stage:
                net = pin_net.get((driver[0], stage[0]))
            else:
                break
        for item in path:
            clock_cache[item] = port
        return port

    flops = {name for name, part in components.items() if re.match(r"sg13g2_s?df", part["master"])}
    plain = sorted(name for name in flops if components[name]["master"] not in scan_cells)
    report.check("scan_flops", not plain, "%d flip-flops, %d without scan%s" % (
        len(flops), len(plain), (" (%s)" % plain[0]) if plain else ""))

    visited = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        start = design["pins"].get("scan_in[%d]" % index)
        if start is None:
            report.check("scan_chain_%d" % index, False, "no scan_in[%d] port" % index)
            continue
        net = start["net"]
        length = 0
        problem = None
        last = None
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                problem = "%d scan loads after %s" % (len(loads), last or "scan_in[%d]" % index)
                break
            inst, pin = loads[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % index:
                    problem = "ends on %s" % pin
                break
            if inst in visited:
                problem = "%s is in two chains or a loop" % inst
                break
            visited.add(inst)
            length += 1
            domain = clock_of(inst)
            if domain != clock:
                problem = "%s is clocked from %s" % (inst, domain)
                break
            last = inst
            net = pin_net.get((inst, "Q"))
            if net is None:
                problem = "%s has no scan output" % inst
                break
        if problem is None and last is not None:
            # A last flop whose output feeds a single D pin is the first stage of a synchronizer or a
            # shift register, which the chain must not end on.
            functional = []
            for i, p in design["nets"].get(pin_net[(last, "Q")], []):
                if i == "PIN" or i == last or direction(i, p) != "INPUT":
                    continue
                stage = single_stage(i)
                if stage and any(term[0] == "PIN" for term in scan_loads(pin_net.get((i, stage[1])))):
                    continue
                functional.append((i, p))
            inverted = [term for term in design["nets"].get(pin_net.get((last, "Q_N")), []) if term[0] != last]
            if len(functional) == 1 and functional[0][1] == "D" and not inverted:
                problem = "ends on %s, the first stage in front of %s" % (last, functional[0][0])
        report.check("scan_chain_%d" % index, problem is None and length > 0,
                     "%d flops on %s%s" % (length, clock, (", " + problem) if problem else ""))
    # Designed trees: scan_en and test_mode from their ports, each reset synchronizer from its bypass
    # multiplexer. Every buffer between the root and the loads must belong to the tree (named after
    # it), drive at most eight loads, and lie within TREE_DEPTH levels.
    def tree(name, root_net, prefix):
        loads = set()
        widest = 0
        depth = 0
        strangers = set()
        queue = [(root_net, 0)] if root_net else []
        seen = set()
        while queue:
            net, level = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            depth = max(depth, level)
            ends = [(i, p) for i, p in design["nets"].get(net, []) if i != "PIN" and direction(i, p) == "INPUT"]
            widest = max(widest, len(ends))
            for inst, pin in ends:
                stage = single_stage(inst)
                if stage and stage[0] == pin and (inst, stage[1]) in pin_net:
                    if not inst.startswith(prefix):
                        strangers.add(inst)
                    queue.append((pin_net[(inst, stage[1])], level + 1))
                else:
                    loads.add((inst, pin))
        return loads, widest, depth, strangers

    # The synchronizer's output reaches its bypass multiplexer directly or through buffers that timing
    # repair put in.
    def reset_root(synchronizer):
        for inst in components:
            if inst.startswith(synchronizer + ".second") and (inst, "Q") in pin_net:
                nets = [pin_net[(inst, "Q")]]
                while nets:
                    net = nets.pop()
                    for load, pin in design["nets"][net]:
                        if load == "PIN":
                            continue
                        master = components[load]["master"]
                        if master.startswith("sg13g2_mux2"):
                            return pin_net.get((load, "X"))
                        if master.startswith("sg13g2_buf") and (load, "X") in pin_net:
                            nets.append(pin_net[(load, "X")])
        return None

    enable = design["pins"].get("scan_en")
    test = design["pins"].get("test_mode")
    roots = [("scan_en", enable["net"] if enable else None, "scan_en_tree"),
             ("test_mode", test["net"] if test else None, "test_mode_tree"),
             ("core reset", reset_root("u_core_reset"), "core_reset_tree"),
             ("front-end reset", reset_root("u_front_end_reset"), "front_end_reset_tree"),
             ("hold reset", reset_root("u_hold_reset"), "hold_reset_tree")]
    for name, root_net, prefix in roots:
        loads, widest, depth, strangers = tree(name, root_net, prefix)
        passed = root_net is not None and loads and widest <= 8 and depth <= TREE_DEPTH and not strangers
        detail = "%d loads, at most %d a net, %d levels" % (len(loads), widest, depth)
        if strangers:
            detail += ", %d buffers not of the tree (%s)" % (len(strangers), sorted(strangers)[0])
        if root_net is None:
            detail = "no root net found"
        if name == "scan_en":
            reached = set(inst for inst, pin in loads if pin == "SCE")
            passed = passed and flops <= reached
            detail = "reaches %d of %d scan flops, %s" % (len(reached & flops), len(flops), detail)
        report.check("tree_" + prefix.replace("_tree", ""), bool(passed), detail)

    unchained = sorted(name for name in flops if name not in visited)
    report.check("scan_coverage", not unchained, "%d of %d flip-flops outside the chains%s" % (
        len(unchained), len(flops), (" (%s)" % unchained[0]) if unchained else ""))


if __name__ == "__main__":
    sys.exit(main())
