#!/usr/bin/env python3
"""Routing of stepping C's changed nets in a scratch layout with every other wire held, and the new
wires spliced into the edited layout."""

import argparse
import collections
import json
import re

ROUTABLE = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
ORIENTS = {"N", "S", "FN", "FS"}


# LEF

class Tech:
    def __init__(self):
        self.units = 1000
        self.widths = {}
        self.vias = {}
        self.macros = {}


def read_lef(paths, tech=None):
    tech = tech or Tech()
    for path in paths:
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "LAYER" and not lines[index].startswith(" "):
                layer = words[1]
                index += 1
                while not lines[index].split()[:2] == ["END", layer]:
                    inner = lines[index].split()
                    if inner[:1] == ["WIDTH"] and len(inner) >= 2 and layer not in tech.widths:
                        tech.widths[layer] = round(float(inner[1].rstrip(";")) * tech.units)
                    index += 1
            elif len(words) >= 2 and words[0].upper() == "VIA" and not lines[index].startswith(" "):
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        values = [round(float(value) * tech.units) for value in inner[1:5]]
                        shapes.append((layer, values))
                    index += 1
                tech.vias[name] = shapes
            elif len(words) >= 2 and words[0] == "MACRO" and not lines[index].startswith(" "):
                name = words[1]
                macro = {"size": (0, 0), "pins": collections.defaultdict(list)}
                pin = None
                layer = None
                index += 1
                while lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["SIZE"]:
                        macro["size"] = (round(float(inner[1]) * tech.units), round(float(inner[3]) * tech.units))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                    elif inner[:1] == ["OBS"]:
                        pin = None
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and pin is not None:
                        values = [round(float(value.rstrip(";")) * tech.units) for value in inner[1:5]]
                        macro["pins"][pin].append((layer, values))
                    elif inner[:1] == ["POLYGON"] and pin is not None:
                        values = [round(float(value.rstrip(";")) * tech.units) for value in inner[1:] if value != ";"]
                        xs, ys = values[0::2], values[1::2]
                        macro["pins"][pin].append((layer, [min(xs), min(ys), max(xs), max(ys)]))
                    index += 1
                tech.macros[name] = macro
            index += 1
    return tech


def transform(rect, size, x, y, orient):
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    else:
        raise ValueError("orientation " + orient + " is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# DEF

class Layout:
    """A DEF kept as text, with the components, the via definitions and each net's entry."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.components = {}
        self.nets = {}
        self.ndr = collections.defaultdict(dict)
        self.def_vias = {}
        section = None
        index = 0
        entry = None
        while index < len(self.lines):
            line = self.lines[index]
            stripped = line.strip()
            words = stripped.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"], ["PINS"], ["VIAS"], ["NONDEFAULTRULES"], ["SPECIALNETS"]):
                    section = words[0]
                    setattr(self, section.lower() + "_line", index)
            elif stripped == "END " + section:
                if entry is not None:
                    self.finish(section, entry, index)
                    entry = None
                setattr(self, section.lower() + "_end", index)
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER|FIRM|LOCKED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", stripped)
                if match and place:
                    self.components[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)),
                                                       place.group(3))
            elif section == "NONDEFAULTRULES":
                if stripped.startswith("- "):
                    rule = words[1]
                match = re.match(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", stripped)
                if match:
                    self.ndr[rule][match.group(1)] = int(match.group(2))
            elif section == "VIAS":
                match = re.match(r"-\s+(\S+)", stripped)
                if match:
                    self.def_vias[match.group(1)] = stripped
            elif section == "NETS":
                if stripped.startswith("- "):
                    if entry is not None:
                        self.finish(section, entry, index)
                    entry = index
            index += 1

    def finish(self, section, start, end):
        text = " ".join(line.strip() for line in self.lines[start:end])
        name = text.split()[1]
        self.nets[name] = (start, end)

    def entry(self, name):
        start, end = self.nets[name]
        return " ".join(line.strip() for line in self.lines[start:end])


def split_entry(text):
    """(head, pieces, tail) of a net entry: the connections and properties, the routing pieces and the rest."""
    text = text.strip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    if not match:
        return text, [], ""
    head = text[:match.start()].rstrip()
    rest = text[match.end():]
    end = re.search(r"\s\+\s*(?!SHAPE\b)(?!MASK\b)[A-Z]+\b", rest)
    routing = rest[:end.start()] if end else rest
    tail = rest[end.start():].strip() if end else ""
    pieces = [piece.strip() for piece in re.split(r"\bNEW\b", routing) if piece.strip()]
    return head, pieces, tail


def connections(head):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def piece_shapes(piece, tech, layout, widths):
    """Rectangles by layer of one routing piece."""
    words = piece.split(None, 1)
    layer = words[0]
    rest = words[1] if len(words) > 1 else ""
    taper = bool(re.search(r"\bTAPER\b", rest))
    rest = re.sub(r"\b(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\b", " ", rest)
    width = tech.widths.get(layer, 0) if taper else widths.get(layer, tech.widths.get(layer, 0))
    shapes = []
    points = []
    x = y = None
    for token in re.findall(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)|\([^)]*\)|\S+", rest):
        if token.startswith("RECT"):
            values = [int(value) for value in re.findall(r"-?\d+", token)]
            shapes.append((layer, (x + values[0], y + values[1], x + values[2], y + values[3])))
        elif token.startswith("VIRTUAL"):
            values = re.findall(r"-?\d+|\*", token)
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points = [(x, y, None)]
        elif token.startswith("("):
            values = token.strip("()").split()
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((x, y, int(values[2]) if len(values) > 2 else None))
        else:
            if token in tech.vias:
                for via_layer, (x0, y0, x1, y1) in tech.vias[token]:
                    shapes.append((via_layer, (x + x0, y + y0, x + x1, y + y1)))
            else:
                raise ValueError("via " + token + " has no LEF definition")
    half = width // 2
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if y0 == y1:
            low, high = (x0, e0), (x1, e1)
            if x1 < x0:
                low, high = high, low
            shapes.append((layer, (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)))
        elif x0 == x1:
            low, high = (y0, e0), (y1, e1)
            if y1 < y0:
                low, high = high, low
            shapes.append((layer, (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])))
        else:
            raise ValueError("diagonal wire in " + piece)
    if len(points) == 1 and not shapes:
        shapes.append((layer, (x - half, y - half, x + half, y + half)))
    return shapes


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def pin_shapes(name, tech, layout):
    """Rectangles by layer of an instance pin, 'INSTANCE PIN' as the DEF names it."""
    instance, pin = name
    master, x, y, orient = layout.components[instance]
    macro = tech.macros[master]
    return [(layer, transform(rect, macro["size"], x, y, orient)) for layer, rect in macro["pins"].get(pin, [])]


def split_pin(text):
    instance, pin = text.rsplit("/", 1)
    return instance, pin


def read_changes(path):
    changes = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            changes[fields[0]] = ([split_pin(pin) for pin in fields[1].split()],
                                  [split_pin(pin) for pin in fields[2].split()])
    return changes


def cut(name, pieces, lost, kept_pins, gained, tech, layout, widths):
    """The pieces left once the branches to the lost pins are taken off, with the shapes of what is taken."""
    shapes = [piece_shapes(piece, tech, layout, widths) for piece in pieces]
    metal = [[(layer, rect) for layer, rect in item if layer in METALS] for item in shapes]
    lost_shapes = [shape for pin in lost for shape in pin_shapes(pin, tech, layout)]
    kept_shapes = [shape for pin in kept_pins for shape in pin_shapes(pin, tech, layout)]

    def meets(item, others):
        return any(layer == other_layer and touch(rect, other_rect) for layer, rect in item for other_layer, other_rect in others)

    neighbours = [set() for _ in pieces]
    for i in range(len(pieces)):
        for j in range(i + 1, len(pieces)):
            if meets(metal[i], metal[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    removable = [all(layer in ROUTABLE for layer, _ in shapes[i]) for i in range(len(pieces))]
    # Where the net gains no pin, a piece next to one that may not go (a via to Metal5) stays, so that
    # no lone via pad is left. Where it gains one, the new wire joins the cut there.
    anchored = [meets(metal[i], kept_shapes) or (not gained and any(not removable[j] for j in neighbours[i]))
                for i in range(len(pieces))]
    removed = set(i for i in range(len(pieces)) if meets(metal[i], lost_shapes))
    if len(kept_pins) + len(gained) <= 1:
        # a net left with one pin needs no wire
        removed |= set(i for i in range(len(pieces)) if removable[i])
        anchored = [False] * len(pieces)
    for i in removed:
        if anchored[i] or not removable[i]:
            raise SystemExit(f"eco-c route: a wire of {name} on {pieces[i].split()[0]} meets a pin it lost and "
                             f"{'a pin it keeps' if anchored[i] else 'cannot be taken off on the seven masks'}")
    # Then every piece that joins no two of the pieces that must stay goes as well. Pieces that meet
    # at one node all touch each other, so a stub that ends in a via stack has no single free end.
    held_pieces = [i for i in range(len(pieces)) if anchored[i] or not removable[i]]

    def partition(gone):
        group = {}
        for start in range(len(pieces)):
            if start in gone or start in group:
                continue
            group[start] = start
            stack = [start]
            while stack:
                i = stack.pop()
                for j in neighbours[i]:
                    if j not in gone and j not in group:
                        group[j] = start
                        stack.append(j)
        joined = collections.defaultdict(set)
        for i in held_pieces:
            joined[group[i]].add(i)
        return {frozenset(members) for members in joined.values()}

    # Only the branch that led to the lost pins is pruned, and a patch (a RECT piece, which the
    # router adds for minimum area) goes only once everything it touches has gone.
    patch = [" RECT " in f" {piece} " for piece in pieces]
    branch = set()
    stack = list(removed)
    while stack:
        i = stack.pop()
        for j in neighbours[i]:
            if j not in branch and j not in removed and removable[j] and not anchored[j]:
                branch.add(j)
                stack.append(j)
    pruning = bool(removed)
    while pruning:
        pruning = False
        base = partition(removed)
        for i in sorted(branch - removed):
            if not patch[i] and partition(removed | {i}) == base:
                removed.add(i)
                pruning = True
    for i in sorted(branch - removed):
        if patch[i] and neighbours[i] <= removed:
            removed.add(i)
    kept = [i for i in range(len(pieces)) if i not in removed]

    # what is kept must still join every pin the net keeps
    component = {}
    for start in kept:
        if start in component:
            continue
        stack = [start]
        component[start] = start
        while stack:
            i = stack.pop()
            for j in neighbours[i]:
                if j not in removed and j not in component:
                    component[j] = start
                    stack.append(j)
    groups = set()
    for pin in kept_pins:
        own = pin_shapes(pin, tech, layout)
        reached = {component[i] for i in kept if meets(metal[i], own)}
        if not reached:
            groups.add(("alone", pin))
        groups |= reached
    frontier = [i for i in kept if neighbours[i] & removed]
    return kept, sorted(removed), len(groups), frontier


def nearest_part(pieces, kept, gained, tech, layout, widths, frontier=()):
    """Metal shapes of the part of the kept wires, joined on the seven masks, that lies nearest the new pins,
    among the parts at a cut where the net was cut. The parts are joined above them anyway, and a pin
    of several parts would have the router reach each."""
    shapes = [[(layer, rect) for layer, rect in piece_shapes(pieces[i], tech, layout, widths)
               if layer in ROUTABLE and layer.startswith("Metal")] for i in kept]
    part = list(range(len(shapes)))

    def find(i):
        while part[i] != i:
            part[i] = part[part[i]]
            i = part[i]
        return i

    for i in range(len(shapes)):
        for j in range(i + 1, len(shapes)):
            if any(a == b and touch(r, t) for a, r in shapes[i] for b, t in shapes[j]):
                part[find(i)] = find(j)
    targets = [shape for pin in gained for _, shape in pin_shapes(pin, tech, layout)]
    x = sum((rect[0] + rect[2]) / 2 for rect in targets) / len(targets)
    y = sum((rect[1] + rect[3]) / 2 for rect in targets) / len(targets)
    reach = {}
    cut_parts = {find(kept.index(i)) for i in frontier}
    for i, item in enumerate(shapes):
        if cut_parts and find(i) not in cut_parts:
            continue
        for _, rect in item:
            dx = max(rect[0] - x, 0, x - rect[2])
            dy = max(rect[1] - y, 0, y - rect[3])
            reach[find(i)] = min(reach.get(find(i), float("inf")), dx + dy)
    best = min(reach, key=reach.get)
    return [kept[i] for i in range(len(shapes)) if find(i) == best]


def special_net(name, pieces, pins, tech, layout, widths):
    """A special net on the pins whose wiring holds the shapes of the pieces: metal as rectangles, vias as vias."""
    wiring = []
    for piece in pieces:
        layer = piece.split()[0]
        via = [token for token in piece.split() if token in tech.vias]
        if via:
            x, y = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", piece)[-1]
            wiring.append(f"{layer} 0 ( {x} {y} ) {via[0]}")
        for shape_layer, (x0, y0, x1, y1) in piece_shapes(piece, tech, layout, widths):
            if shape_layer == layer and not via:
                # The router's patches can be odd in both sides, which the DEF reader refuses for a
                # special net's rectangle. Such an obstacle is grown by one unit.
                if (x1 - x0) % 2 and (y1 - y0) % 2:
                    x1 += 1
                wiring.append(("RECT", f"+ RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )"))
    routed = [item for item in wiring if isinstance(item, str)]
    rects = [item[1] for item in wiring if isinstance(item, tuple)]
    text = f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL"
    if routed:
        text += "\n      + ROUTED " + "\n      NEW ".join(routed)
    if rects:
        text += "\n      " + "\n      ".join(rects)
    return text + " ;"


def prepare(arguments):
    tech = read_lef(arguments.lef)
    layout = Layout(arguments.layout)
    changes = read_changes(arguments.changes)
    record = {}
    pins = []
    obstacles = []
    replaced = {}
    route = []
    for name, (gained, lost) in sorted(changes.items()):
        head, pieces, tail = split_entry(layout.entry(name))
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", head + " " + tail)
        widths = layout.ndr[rule.group(1)] if rule else {}
        kept_pins = [pin for pin in connections(head) if pin[0] != "PIN" and pin not in gained]
        routable = all(layer in ROUTABLE for piece in pieces for layer, _ in piece_shapes(piece, tech, layout, widths))
        held = None
        if pieces and lost and routable:
            # A net on the seven masks alone that lost pins is routed again whole.
            kept, removed = [], list(range(len(pieces)))
            reach = gained + kept_pins if len(gained) + len(kept_pins) > 1 else []
        elif pieces:
            kept, removed, groups, frontier = cut(name, pieces, lost, kept_pins, gained, tech, layout, widths)
            if groups > 1:
                raise SystemExit(f"eco-c route: the wires that {name} keeps fall apart in {groups} parts")
            # The kept wires become a pin of their own, on the metal layers that the route uses (a pin
            # takes no cut), and the net has only its new pins left to reach.
            reach = gained
            if gained and kept:
                held = "eco_c_held_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
                part = nearest_part(pieces, kept, gained, tech, layout, widths, frontier)
                ports = [f"+ LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} )" for i in part
                         for layer, (x0, y0, x1, y1) in piece_shapes(pieces[i], tech, layout, widths)
                         if layer in ROUTABLE and layer.startswith("Metal")]
                pins.append(f"    - {held} + NET {name} + DIRECTION INOUT\n      + PORT\n        " +
                            "\n        ".join(ports) + "\n        + FIXED ( 0 0 ) N ;")
                # The other kept wires stand as a special net of their own, in the route's way.
                others = [i for i in kept if i not in part]
                if others:
                    obstacles.append(special_net("eco_c_kept_" + held[len("eco_c_held_"):], [pieces[i] for i in others],
                                                 [], tech, layout, widths))
            elif gained:
                reach = gained + kept_pins
        else:
            kept, removed = [], []
            reach = gained + kept_pins if gained else []
        record[name] = {"kept": [pieces[i] for i in kept], "removed": [pieces[i] for i in removed],
                        "gained": [" ".join(pin) for pin in gained], "lost": [" ".join(pin) for pin in lost]}
        start = head.split("(")[0].rstrip()
        properties = head[head.rfind(")") + 1:] if "(" in head else head[len(start):]
        if reach:
            route.append(name)
            text = start + " " + " ".join(f"( {instance} {pin} )" for instance, pin in reach)
            text += f" ( PIN {held} )" if held else ""
            text += properties
        else:
            # a net with nothing to reach keeps its wires and is held like any other
            text = head + ("\n      + ROUTED " + "\n      NEW ".join(pieces[i] for i in kept) if kept else "")
        replaced[name] = "    " + text + ("\n      " + tail if tail else "") + " ;"
        print(f"{name}: {len(gained)} pins gained, {len(lost)} lost, {len(kept)} wire pieces kept, "
              f"{len(removed)} taken off, {len(reach)} pins to reach{' and its kept wires' if held else ''}")
    lines = list(layout.lines)
    for name, (start, end) in sorted(layout.nets.items(), key=lambda item: -item[1][0]):
        if name in replaced:
            lines[start:end] = [replaced[name]]
    count = int(lines[layout.specialnets_line].split()[1])
    lines[layout.specialnets_end:layout.specialnets_end] = obstacles
    lines[layout.specialnets_line] = f"SPECIALNETS {count + len(obstacles)} ;"
    count = int(lines[layout.pins_line].split()[1])
    lines[layout.pins_end:layout.pins_end] = pins
    lines[layout.pins_line] = f"PINS {count + len(pins)} ;"
    with open(arguments.scratch, "w") as handle:
        handle.write("\n".join(lines))
    with open(arguments.record, "w") as handle:
        json.dump(record, handle, indent=1)
    with open(arguments.nets, "w") as handle:
        handle.write("\n".join(route) + "\n")


def redundant(piece, kept_shapes, tech, layout):
    if "RECT" not in piece or re.search(r"\)\s*\(", piece):
        return False
    return all(any(layer == other and rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]
                   for other, box in kept_shapes) for layer, rect in piece_shapes(piece, tech, layout, {}))


def nodes(piece, tech):
    """Layer and point of each end of a path and of each via in a routing piece."""
    words = piece.split(None, 1)
    layer = words[0]
    found = []
    x = y = None
    points = []
    for token in re.findall(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)|\([^)]*\)|\S+", words[1] if len(words) > 1 else ""):
        if token.startswith("("):
            values = token.strip("()").split()
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((x, y))
        elif token in tech.vias:
            found += [(via_layer, (x, y)) for via_layer, _ in tech.vias[token] if via_layer.startswith("Metal")]
    found += [(layer, point) for point in points]
    return found


def snap(piece, kept_nodes, new_nodes, tech, reach=500):
    """A new path piece whose ends lie just off a node of the kept wires, in line with it, drawn to
    that node, so that the wires join at a node as the router's checks want."""
    match = re.match(r"(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)\s*$", piece)
    if not match:
        return piece
    layer = match.group(1)
    x0, y0 = int(match.group(2)), int(match.group(3))
    x1 = x0 if match.group(4) == "*" else int(match.group(4))
    y1 = y0 if match.group(5) == "*" else int(match.group(5))
    ends = [[x0, y0], [x1, y1]]
    for end in ends:
        # an end that meets another new piece, or a node of the kept wires, stays
        if new_nodes[(layer, tuple(end))] > 1 or (layer, tuple(end)) in kept_nodes:
            continue
        for node_layer, (nx, ny) in kept_nodes:
            if node_layer != layer:
                continue
            if y0 == y1 and ny == end[1] and abs(nx - end[0]) <= reach:
                end[0] = nx
                break
            if x0 == x1 and nx == end[0] and abs(ny - end[1]) <= reach:
                end[1] = ny
                break
    (x0, y0), (x1, y1) = ends
    if y0 == y1:
        return f"{layer} ( {x0} {y0} ) ( {x1} * )"
    return f"{layer} ( {x0} {y0} ) ( * {y1} )"


def join(new, kept_nodes, tech, reach=1000):
    """A piece that joins new wires which meet the kept ones only by overlapping a kept shape, at no
    node of theirs, to the nearest kept node in line with a new node on the same layer, so that the
    wires meet at a node as the router's checks want; none where they meet at a node already."""
    new_nodes = {node for piece in new for node in nodes(piece, tech)}
    if not new or new_nodes & kept_nodes:
        return []
    best = None
    for layer, (x, y) in sorted(new_nodes):
        for kept_layer, (kx, ky) in sorted(kept_nodes):
            if kept_layer == layer and (kx == x or ky == y):
                gap = abs(kx - x) + abs(ky - y)
                if gap <= reach and (best is None or gap < best[0]):
                    best = (gap, layer, kx, ky, x, y)
    if best is None:
        return []
    _, layer, kx, ky, x, y = best
    if kx == x:
        return [f"{layer} ( {kx} {ky} ) ( * {y} )"]
    return [f"{layer} ( {kx} {ky} ) ( {x} * )"]


def splice(arguments):
    tech = read_lef(arguments.lef)
    layout = Layout(arguments.layout)
    routed = Layout(arguments.routed)
    record = json.load(open(arguments.record))
    lines = list(layout.lines)
    for name, (start, end) in sorted(layout.nets.items(), key=lambda item: -item[1][0]):
        if name not in record:
            continue
        head, _, tail = split_entry(layout.entry(name))
        new = []
        if name in routed.nets:
            _, new, _ = split_entry(routed.entry(name))
            # The router draws metal over the kept wires that stood as ports; it is there already.
            kept_shapes = [shape for piece in record[name]["kept"] for shape in piece_shapes(piece, tech, layout, {})]
            new = [piece for piece in new if not redundant(piece, kept_shapes, tech, layout)]
            kept_nodes = {node for piece in record[name]["kept"] for node in nodes(piece, tech)}
            new_nodes = collections.Counter(node for piece in new for node in nodes(piece, tech))
            new = [snap(piece, kept_nodes, new_nodes, tech) for piece in new]
            new += join(new, kept_nodes, tech)
        pieces = record[name]["kept"] + new
        if record[name]["gained"] and not new:
            raise SystemExit(f"eco-c route: the scratch route has no wire for {name}")
        text = "    " + head
        if pieces:
            text += "\n      + ROUTED " + "\n      NEW ".join(pieces)
        if tail:
            text += "\n      " + tail
        lines[start:end] = [text + " ;"]
        record[name]["added"] = new
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    with open(arguments.record, "w") as handle:
        json.dump(record, handle, indent=1)
    # Nets whose wires lie on the seven masks alone, which a mending route may take up again: the
    # changed nets, and the other signal nets without a non-default rule, since a new wire can meet
    # one of those where the scratch route saw only a port.
    with open(arguments.mendable, "w") as handle:
        for name, item in sorted(record.items()):
            pieces = item["kept"] + item.get("added", [])
            if pieces and all(layer in ROUTABLE for piece in pieces for layer, _ in piece_shapes(piece, tech, layout, {})):
                handle.write(name + "\n")
        for name in sorted(layout.nets):
            if name in record:
                continue
            text = layout.entry(name)
            if re.search(r"\+\s*USE\s+(CLOCK|POWER|GROUND)\b|NONDEFAULTRULE|TAPER", text):
                continue
            _, pieces, _ = split_entry(text)
            if pieces and all(layer in ROUTABLE for piece in pieces for layer, _ in piece_shapes(piece, tech, layout, {})):
                handle.write(name + "\n")
    added = sum(len(item.get("added", [])) for item in record.values())
    removed = sum(len(item["removed"]) for item in record.values())
    print(f"spliced {len(record)} nets: {added} wire pieces added, {removed} taken off")


def access(arguments):
    """Input pins of the spares over which another net's wire lies on Metal1 or Metal2, where the router
    may find no way in."""
    tech = read_lef(arguments.lef)
    layout = Layout(arguments.layout)
    prefix = re.compile(arguments.pattern)
    grid = 10000
    spare_pins = collections.defaultdict(list)
    for instance, (master, x, y, orient) in layout.components.items():
        if not prefix.match(instance) or master not in tech.macros:
            continue
        macro = tech.macros[master]
        for pin, shapes in macro["pins"].items():
            if pin in ("VDD", "VSS") or pin in arguments.outputs:
                continue
            for layer, rect in shapes:
                box = transform(rect, macro["size"], x, y, orient)
                for gx in range(box[0] // grid, box[2] // grid + 1):
                    for gy in range(box[1] // grid, box[3] // grid + 1):
                        spare_pins[(gx, gy)].append((instance, pin, box))
    blocked = set()
    for name in layout.nets:
        _, pieces, _ = split_entry(layout.entry(name))
        for piece in pieces:
            if piece.split()[0] not in ("Metal1", "Metal2"):
                continue
            try:
                shapes = piece_shapes(piece, tech, layout, {})
            except ValueError:
                continue
            for layer, rect in shapes:
                if layer not in ("Metal1", "Metal2"):
                    continue
                for gx in range(rect[0] // grid, rect[2] // grid + 1):
                    for gy in range(rect[1] // grid, rect[3] // grid + 1):
                        for instance, pin, box in spare_pins.get((gx, gy), []):
                            if touch(rect, box) and not name.startswith(instance):
                                blocked.add((instance, pin))
    with open(arguments.out, "w") as handle:
        for instance, pin in sorted(blocked):
            handle.write(f"{instance}\t{pin}\n")
    print(f"spare input pins under another net's wire on Metal1 or Metal2: {len(blocked)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    zero = steps.add_parser("access")
    zero.add_argument("layout", help="stepping B's routed DEF")
    zero.add_argument("--lef", nargs="+", required=True)
    zero.add_argument("--pattern", default=r"spare_c\d+_[a-z0-9]+_\d+$", help="names of the spares")
    zero.add_argument("--outputs", nargs="*", default=["Y", "X", "Q", "Q_N"])
    zero.add_argument("--out", required=True, help="table of the spare pins under another net's wire")
    first = steps.add_parser("prepare")
    first.add_argument("layout", help="the edited layout's DEF")
    first.add_argument("--changes", required=True, help="table of changed nets with the pins gained and lost")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--scratch", required=True, help="DEF for the scratch route")
    first.add_argument("--nets", required=True, help="file of the nets to route")
    first.add_argument("--record", required=True, help="JSON record of the wire pieces kept and taken off")
    second = steps.add_parser("splice")
    second.add_argument("layout", help="the edited layout's DEF")
    second.add_argument("--routed", required=True, help="the scratch route's DEF")
    second.add_argument("--record", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--mendable", required=True, help="file of the nets that a mending route may take up again")
    arguments = parser.parse_args()
    if arguments.step == "access":
        access(arguments)
    elif arguments.step == "prepare":
        prepare(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    main()
