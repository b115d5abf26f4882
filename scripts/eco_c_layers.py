#!/usr/bin/env python3
"""Wiring, fill and cells of a routed DEF against its start, by mask layer."""

import argparse
import collections
import re
import sys

MASK_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
              "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def lef_vias(paths):
    """Layers of every via that the LEF files define."""
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                vias[name].append(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    return vias


def read_def(path, vias):
    """Components, and the wiring of nets and special nets as {net: {layer: set of items}}."""
    components = {}
    wiring = {}
    section = None
    text = []
    name = None
    special = False

    def finish():
        if name is not None:
            wiring[("special " if special else "") + name] = parse_wiring(" ".join(text), vias)

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:1] == ["VIAS"]:
                    section = "VIAS"
                elif words[:1] == ["COMPONENTS"]:
                    section = "COMPONENTS"
                elif words[:1] in (["NETS"], ["SPECIALNETS"]):
                    section = words[0]
                    special = section == "SPECIALNETS"
                continue
            if stripped == "END " + section:
                if section in ("NETS", "SPECIALNETS"):
                    finish()
                    name = None
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"-\s+(\S+)", stripped)
                if match:
                    via = match.group(1)
                    vias[via] = []
                    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", stripped)
                    if layers:
                        vias[via] = list(layers.groups())
                    current = via
                for layer in re.findall(r"\+\s*RECT\s+(\S+)", stripped):
                    vias[current].append(layer)
            elif section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", stripped)
                if match:
                    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
                    components[match.group(1)] = (match.group(2),) + (place.groups() if place else ())
            else:
                if stripped.startswith("- "):
                    finish()
                    name = stripped.split()[1]
                    text = [stripped]
                else:
                    text.append(stripped)
    return components, wiring


def parse_wiring(text, vias):
    """{layer: set of items} of one net's routing; collinear wires of one width are merged."""
    layers = collections.defaultdict(set)
    runs = collections.defaultdict(list)
    for routed in re.finditer(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s*(?!SHAPE\b)[A-Z]+\b|;|\Z)", text, re.S):
        for piece in re.split(r"\bNEW\b", routed.group(1)):
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            rest = piece.split(None, 1)[1] if len(words) > 1 else ""
            width = ""
            match = re.match(r"(\d+)\s", rest)
            if match:
                width = match.group(1)
                rest = rest[match.end():]
            rest = re.sub(r"\+\s*SHAPE\s+\S+", " ", rest)
            rest = re.sub(r"\b(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\b", " ", rest)
            x = y = None
            points = []
            position = 0
            tokens = re.findall(r"RECT\s*\(\s*[-\d\s]+\)|VIRTUAL\s*\([^)]*\)|\([^)]*\)|\S+", rest)
            for token in tokens:
                if token.startswith("RECT"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", token)]
                    layers[layer].add(("rect", x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
                elif token.startswith("VIRTUAL"):
                    numbers = re.findall(r"-?\d+|\*", token)
                    x = x if numbers[0] == "*" else int(numbers[0])
                    y = y if numbers[1] == "*" else int(numbers[1])
                    points = [(x, y)]
                elif token.startswith("("):
                    match = POINT.match(token)
                    x = x if match.group(1) == "*" else int(match.group(1))
                    y = y if match.group(2) == "*" else int(match.group(2))
                    points.append((x, y))
                else:
                    via_layers = vias.get(token)
                    if via_layers is None:
                        raise ValueError("unknown via or word " + token)
                    for via_layer in via_layers:
                        layers[via_layer].add(("via", token, x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1 and y0 == y1:
                    continue
                if y0 == y1:
                    runs[(layer, "h", y0, width)].append((min(x0, x1), max(x0, x1)))
                elif x0 == x1:
                    runs[(layer, "v", x0, width)].append((min(y0, y1), max(y0, y1)))
                else:
                    layers[layer].add(("diagonal", x0, y0, x1, y1))
            if len(points) == 1 and not any(token.startswith("RECT") for token in tokens) and \
                    not any(not token.startswith("(") for token in tokens):
                layers[layer].add(("point", x, y))
    for (layer, direction, where, width), spans in runs.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            layers[layer].add(("wire", direction, where, low, high, width))
    return {layer: frozenset(items) for layer, items in layers.items()}


def wire_length(items):
    return sum(item[4] - item[3] for item in items if item[0] == "wire")


def compare(start, final, frozen, listed, say=print):
    """Cells and wiring of two layouts by layer; returns the faults against the held layers."""
    start_components, start_wiring = start
    final_components, final_wiring = final

    # cells and fill
    added = sorted(set(final_components) - set(start_components))
    removed = sorted(set(start_components) - set(final_components))
    changed = sorted(name for name in set(start_components) & set(final_components)
                     if start_components[name] != final_components[name])
    say(f"components: {len(start_components)} before, {len(final_components)} after, "
        f"{len(added)} added, {len(removed)} removed, {len(changed)} moved or changed")
    for name in (added + removed + changed)[:listed]:
        say(f"  {name}: {start_components.get(name)} -> {final_components.get(name)}")

    # wiring by layer
    nets = sorted(set(start_wiring) | set(final_wiring))
    changed_nets = collections.defaultdict(list)
    added_length = collections.Counter()
    removed_length = collections.Counter()
    added_items = collections.Counter()
    removed_items = collections.Counter()
    for net in nets:
        before = start_wiring.get(net, {})
        after = final_wiring.get(net, {})
        for layer in set(before) | set(after):
            old = before.get(layer, frozenset())
            new = after.get(layer, frozenset())
            if old == new:
                continue
            changed_nets[layer].append(net)
            added_length[layer] += wire_length(new - old)
            removed_length[layer] += wire_length(old - new)
            added_items[layer] += len(new - old)
            removed_items[layer] += len(old - new)
    say(f"nets: {len(start_wiring)} before, {len(final_wiring)} after, "
        f"{len(set(final_wiring) - set(start_wiring))} new, {len(set(start_wiring) - set(final_wiring))} gone")
    say(f"{'layer':10} {'nets':>6} {'shapes +':>9} {'shapes -':>9} {'wire + um':>10} {'wire - um':>10}")
    for layer in sorted(changed_nets, key=lambda name: MASK_ORDER.index(name) if name in MASK_ORDER else 99):
        say(f"{layer:10} {len(changed_nets[layer]):6d} {added_items[layer]:9d} {removed_items[layer]:9d} "
            f"{added_length[layer] / 1000:10.2f} {removed_length[layer] / 1000:10.2f}")
    masks = [layer for layer in MASK_ORDER if layer in changed_nets]
    say("layers changed: " + (", ".join(masks) if masks else "none"))
    every = sorted({net for layer_nets in changed_nets.values() for net in layer_nets})
    say(f"nets changed: {len(every)}")
    for net in every[:listed]:
        layers = [layer for layer in MASK_ORDER if net in changed_nets.get(layer, ())]
        say(f"  {net}: {' '.join(layers)}")
    return (["cells changed"] if added or removed or changed else []) + \
        [f"{layer} changed" for layer in frozen if layer in changed_nets]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="routed DEF before the change")
    parser.add_argument("final", help="routed DEF after it")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the fixed vias")
    parser.add_argument("--nets", type=int, default=20, help="changed nets listed by name")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--self-test", action="store_true",
                        help="the check must fail on the layout with one cell moved and with a changed layer held")
    arguments = parser.parse_args()

    vias = lef_vias(arguments.lef)
    start = read_def(arguments.start, dict(vias))
    final = read_def(arguments.final, dict(vias))
    if arguments.self_test:
        components, wiring = final
        name = min(name for name, place in components.items() if len(place) == 5)
        master, status, x, y, orient = components[name]
        moved = dict(components)
        moved[name] = (master, status, str(int(x) + 480), y, orient)
        changed_layers = {layer for net in set(start[1]) | set(wiring) for layer in
                          set(start[1].get(net, {})) | set(wiring.get(net, {}))
                          if start[1].get(net, {}).get(layer) != wiring.get(net, {}).get(layer)}
        caught = []
        if compare(start, (moved, wiring), arguments.frozen, 0, lambda text: None):
            caught.append(f"{name} moved by a site")
        if changed_layers and compare(start, final, sorted(changed_layers)[:1], 0, lambda text: None):
            caught.append(f"{sorted(changed_layers)[0]} held")
        if len(caught) != 2:
            print("FAIL self-test: caught only " + (", ".join(caught) or "nothing"))
            sys.exit(1)
        print("PASS layer check self-test: caught " + " and ".join(caught))
        return
    faults = compare(start, final, arguments.frozen, arguments.nets)
    if faults:
        print("FAIL: " + ", ".join(faults))
        sys.exit(1)
    print("PASS: no cell changed" + (", and " + ", ".join(arguments.frozen) + " unchanged" if arguments.frozen else ""))


if __name__ == "__main__":
    main()
