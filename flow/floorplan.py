#!/usr/bin/env python3
# SYNTH_NETLIST or --netlist: synthesized netlist
# RESULTS_DIR or --out: floorplan folder, which gets floorplan_plan.tcl
import argparse
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {argc argv argv0 auto_path env tcl_interactive "
        "tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_version errorCode errorInfo}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n" % path
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def count_cells(netlist, top, known):
    # Count leaf cells through any hierarchy left in the netlist.
    modules = {}
    current = None
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("module "):
                current = stripped.split()[1].split("(")[0].rstrip(";")
                modules[current] = {}
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                kind = match.group(1)
                modules[current][kind] = modules[current].get(kind, 0) + 1
    if top not in modules:
        sys.exit("floorplan: top module %s not in %s" % (top, netlist))

    totals = {}

    def walk(name, factor):
        for kind, count in modules[name].items():
            if kind in modules:
                walk(kind, factor * count)
            elif kind in known:
                totals[kind] = totals.get(kind, 0) + factor * count
            else:
                sys.exit("floorplan: cell %s of %s has no LEF" % (kind, name))

    walk(top, 1)
    return totals


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("SYNTH_NETLIST"))
    parser.add_argument("--out", default=os.environ.get("RESULTS_DIR"))
    parser.add_argument("--settings", default=os.path.join(HERE, "settings.tcl"))
    args = parser.parse_args()
    if not args.netlist or not args.out:
        sys.exit("floorplan: give SYNTH_NETLIST and RESULTS_DIR")

    settings = read_settings(args.settings)
    macro_names = settings["MACRO_NAMES"].split()
    lefs = [settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
    sizes = read_lef_sizes(lefs)
    counts = count_cells(args.netlist, settings["DESIGN_NAME"], sizes)

    # area entering placement, flops at their scan size
    scan_map = dict(zip(*[iter(settings["SCAN_FLOP_MAP"].split())] * 2))
    cell_area = 0.0
    flops = 0
    for kind, count in counts.items():
        if kind in macro_names:
            continue
        if kind in scan_map:
            flops += count
            kind = scan_map[kind]
        width, height = sizes[kind]
        cell_area += width * height * count
    macro_area = sum(sizes[name][0] * sizes[name][1] * counts.get(name, 0) for name in macro_names)
    expected = {"RM_IHPSG13_2P_512x16_c2_bm_bist": 4, "RM_IHPSG13_1P_512x32_c2_bm_bist": 4,
                "RM_IHPSG13_1P_256x16_c2_bm_bist": 1, "RM_IHPSG13_1P_64x64_c2_bm_bist": 1}
    for name, count in expected.items():
        if counts.get(name, 0) != count:
            sys.exit("floorplan: %d of %s in the netlist, the plan has %d" % (counts.get(name, 0), name, count))

    # outline
    site_width = 0.48
    row_height = 3.78
    margin = float(settings["CORE_MARGIN"])
    margin_x = math.ceil(margin / site_width - 1e-6) * site_width
    margin_y = math.ceil(margin / row_height - 1e-6) * row_height
    ratio = float(settings["DIE_RATIO"])
    utilization = float(settings["CORE_UTILIZATION"]) / 100.0
    if settings["DIE_AREA"]:
        _, _, die_width, die_height = map(float, settings["DIE_AREA"].split())
    else:
        # (ratio h - 2mx)(h - 2my) = core area
        core_area = (cell_area + macro_area) / utilization
        a = ratio
        b = -2 * (margin_x + ratio * margin_y)
        c = 4 * margin_x * margin_y - core_area
        die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
        die_height = round((die_height - 2 * margin_y) / row_height) * row_height + 2 * margin_y
        die_width = snap(ratio * die_height - 2 * margin_x, site_width) + 2 * margin_x
    core_width = snap(die_width - 2 * margin_x, site_width)
    core_height = math.floor((die_height - 2 * margin_y) / row_height + 1e-6) * row_height
    core_height = round(core_height, 3)
    x0 = margin_x
    y0 = margin_y
    x1 = round(x0 + core_width, 3)
    y1 = round(y0 + core_height, 3)
    die_width = round(die_width, 3)
    die_height = round(die_height, 3)

    halo = float(settings["MACRO_PLACE_HALO"])
    channel = float(settings["MACRO_CHANNEL"])
    antenna_w, antenna_h = sizes["RM_IHPSG13_2P_512x16_c2_bm_bist"]
    residual_w, residual_h = sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    code_w, code_h = sizes["RM_IHPSG13_1P_256x16_c2_bm_bist"]
    finger_w, finger_h = sizes["RM_IHPSG13_1P_64x64_c2_bm_bist"]

    def on_tracks(x, y):
        return (math.floor(x / site_width + 1e-6) * site_width, math.floor(y / 0.42 + 1e-6) * 0.42)

    # West column, top down: a0p0 R0 and a0p1 MX face the first channel, a1p0 R0 and a1p1 MX the second.
    west = []
    top = y1
    for pair in range(2):
        upper = top - antenna_h
        lower = upper - channel - antenna_h
        west.append(on_tracks(x0, upper) + ("R0",))
        west.append(on_tracks(x0, lower) + ("MX",))
        top = lower - 2 * halo

    # East column, centred on the core height, in the same facing pairs. In a smaller die it can stand
    # on the south edge, beside the regeneration, and leave the north-east to the code history.
    stack = 4 * residual_h + 2 * channel + 2 * halo
    east_x = on_tracks(x1 - residual_w, 0)[0]
    top = y0 + (core_height + stack) / 2
    if settings.get("EAST_COLUMN", "centre") == "south":
        top = y0 + halo + stack + 0.42
    east = []
    for pair in range(2):
        upper = top - residual_h
        lower = upper - channel - residual_h
        east.append(on_tracks(east_x, upper) + ("R0",))
        east.append(on_tracks(east_x, lower) + ("MX",))
        top = lower - 2 * halo

    # North row, centred between the columns, pins facing south.
    middle_left = x0 + antenna_w + 2 * halo
    middle_right = east_x - 2 * halo
    row = finger_w + 2 * halo + code_w
    if row > middle_right - middle_left:
        sys.exit("floorplan: the north row does not fit between the columns")
    finger_x, finger_y = on_tracks(middle_left + (middle_right - middle_left - row) / 2, y1 - finger_h)
    code_x, code_y = on_tracks(finger_x + finger_w + 2 * halo + site_width, y1 - code_h)
    finger = (finger_x, finger_y, "R0")
    code = (code_x, code_y, "R0")
    if west[-1][1] - halo < y0 + 2 * halo or east[-1][1] < y0 + halo:
        sys.exit("floorplan: a column does not fit the core height")

    # pin exclusions in front of the macros, with their halos
    def span(low, high):
        return "%.2f-%.2f" % (max(low - halo, 0.0), high + halo)

    exclusions = []
    for x, y, _ in west:
        exclusions.append("left:" + span(y, y + antenna_h))
    for x, y, _ in east:
        exclusions.append("right:" + span(y, y + residual_h))
    exclusions.append("top:" + span(x0, x0 + antenna_w))
    exclusions.append("top:" + span(finger_x, finger_x + finger_w))
    exclusions.append("top:" + span(code_x, code_x + code_w))
    if east[-1][1] - y0 < 2 * halo:
        exclusions.append("bottom:" + span(east_x, east_x + residual_w))

    southwest = float(settings["SOUTHWEST_PIN_SPAN"])
    regions = [
        ("fe_clk fe_rst_n fe_valid fe_data*", "left:%.2f-%.2f" % (west[3][1], west[0][1] + antenna_h)),
        ("est_*", "top:*"),
        ("res_* sym_*", "right:*"),
        ("clk rst_n reg_*", "bottom:%.2f-%.2f" % (x0, x0 + southwest)),
        ("scan_* test_mode", "bottom:%.2f-%.2f" % (x0 + southwest + 10, x1)),
    ]

    # Room for stepping B: beside the residual broadcast west of the east column, and under the code RAM.
    # A layout that is closed at stepping B's limits from the start has no rooms.
    rooms = []
    if settings.get("STEPPING_B_ROOMS", "1") != "0":
        rooms.append((east_x - 2 * halo - float(settings["STEPPING_B_BROADCAST_WIDTH"]), east[-1][1],
                      east_x - halo, east[0][1] + residual_h))
        rooms.append((code_x - 2 * halo, code[1] - halo - float(settings["STEPPING_B_HISTORY_DEPTH"]),
                      code_x + code_w + 2 * halo, code[1] - halo))

    placed_area = cell_area + macro_area
    core = core_width * core_height
    os.makedirs(args.out, exist_ok=True)
    plan = os.path.join(args.out, "floorplan_plan.tcl")
    with open(plan, "w") as out:
        out.write("# outline for %.0f um2 of cells (%d scan flops) and %.0f um2 of macros at %.1f%%\n"
                  % (cell_area, flops, macro_area, 100 * placed_area / core))
        out.write("set die_area {0 0 %.3f %.3f}\n" % (die_width, die_height))
        out.write("set core_area {%.3f %.3f %.3f %.3f}\n\n" % (x0, y0, x1, y1))
        out.write("# macro slots by master, taken in instance name order\n")
        out.write("set macro_slots {\n")
        out.write("  RM_IHPSG13_2P_512x16_c2_bm_bist {%s}\n" % " ".join("{%.3f %.3f %s}" % slot for slot in west))
        out.write("  RM_IHPSG13_1P_512x32_c2_bm_bist {%s}\n" % " ".join("{%.3f %.3f %s}" % slot for slot in east))
        out.write("  RM_IHPSG13_1P_64x64_c2_bm_bist {{%.3f %.3f %s}}\n" % finger)
        out.write("  RM_IHPSG13_1P_256x16_c2_bm_bist {{%.3f %.3f %s}}\n" % code)
        out.write("}\n")
        out.write("set macro_halo %.2f\n\n" % halo)
        out.write("# pins\n")
        out.write("set pin_exclusions {%s}\n" % " ".join(exclusions))
        out.write("set pin_regions {\n")
        for names, region in regions:
            out.write("  {{%s} %s}\n" % (names, region))
        out.write("}\n\n")
        out.write("# lower density for stepping B buffers\n")
        out.write("set room_regions {\n%s}\n" % "".join("  {%.2f %.2f %.2f %.2f}\n" % room for room in rooms))

    print("floorplan: die %.2f x %.2f um (%.4f), core %.2f x %.2f um" % (die_width, die_height, die_width / die_height,
                                                                       core_width, core_height))
    print("floorplan: cells %.0f um2 with %d scan flops, macros %.0f um2, utilization %.2f%%" %
          (cell_area, flops, macro_area, 100 * placed_area / core))
    print("floorplan: wrote %s" % plan)


if __name__ == "__main__":
    main()
