#!/usr/bin/env python3
"""Stepping C's functional patch: the registers whose next state differs between the patched RTL's
netlist and stepping B's, and the new logic as spare gates over nets that stepping B already has."""

import argparse
import collections
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_c_netlist as netlist_tools  # noqa: E402

SPARE_NAME = re.compile(r"^(?P<prefix>[a-z]+_)c(?P<cluster>\d+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")


def popcount(value):
    return bin(value).count("1")


class Search:
    """Nets of stepping B's netlist by the values they take under the patterns."""

    def __init__(self, values, mask, excluded):
        self.mask = mask
        self.by_value = collections.defaultdict(list)
        for net, value in values.items():
            if net not in excluded and value not in (0, mask):
                self.by_value[value].append(net)

    def literals(self):
        """Every function that a net or its inverse carries, once."""
        for value in list(self.by_value):
            yield value
            if self.mask ^ value not in self.by_value:
                yield self.mask ^ value

    def literal(self, value):
        """A literal: its value, the nets that carry it and those that carry its inverse."""
        return {"value": value, "nets": sorted(self.by_value.get(value, [])),
                "inverse": sorted(self.by_value.get(self.mask ^ value, []))}

    def exact(self, target, care):
        """Literals equal to the target where it is cared for, those on the most nets first."""
        literals = [self.literal(value) for value in self.literals() if (value ^ target) & care == 0]
        return sorted(literals, key=lambda item: (-len(item["nets"]) - len(item["inverse"]), item["nets"] + item["inverse"]))

    def conjunction(self, target, care, outside=None, tries=300):
        """Two literals whose AND is the target where cared for. With outside, the AND must hold the target
        and may also be 1 within outside (a term of a cover)."""
        allowed = target if outside is None else outside
        supersets = sorted((value for value in self.literals() if target & care & ~value == 0),
                           key=lambda value: popcount(value & care))
        for index, value in enumerate(supersets[:tries]):
            for other in supersets[index + 1:]:
                both = value & other & care
                if both & ~allowed == 0 and (outside is not None or both == target & care):
                    return [self.literal(value), self.literal(other)]
        return None

    def cover(self, target, care, limit=4):
        """Terms (a literal, or an AND of two) whose OR is the target. Each step takes a literal that covers
        the rest if there is one, else an AND of two that does if it is the last term or the literals
        left cover little, else the literal under the target that covers most."""
        implicants = [value for value in self.literals() if value & ~target & care == 0 and value & care]
        terms = []
        left = target & care
        while left and len(terms) < limit:
            whole = [value for value in implicants if left & ~value == 0]
            if whole:
                terms.append({"kind": "literal", "literal": self.literal(max(whole, key=popcount))})
                return terms
            best = max(implicants, key=lambda value: popcount(value & left))
            if len(terms) == limit - 1 or popcount(best & left) * 8 < popcount(left):
                pair = self.conjunction(left, care, outside=target)
                if pair:
                    terms.append({"kind": "and", "literals": pair})
                    return terms
            terms.append({"kind": "literal", "literal": self.literal(best)})
            left &= ~best
        return terms if not left else None


class Patch:
    """Spare gates by kind, with their pins' sources: ('net', nets), ('gate', name), ('register',) or ('tie',)."""

    def __init__(self, kinds, cells, reach):
        self.kinds = kinds
        self.cells = cells
        self.reach = reach
        self.gates = []
        self.names = collections.Counter()

    def nearer_inverse(self, literal, slack=50.0):
        """Whether to take the literal's inverse: it exists, and lies near the register block where the
        plain one does not, as a long wire to a far copy costs more than a gate."""
        if not literal["inverse"]:
            return False
        if not literal["nets"]:
            return True
        return min(map(self.reach, literal["inverse"])) <= min(map(self.reach, literal["nets"])) + slack

    def gate(self, kind, role, function=None, **pins):
        if kind not in self.kinds:
            raise SystemExit(f"eco-c patch: the spares have no {kind}")
        self.names[role] += 1
        name = f"{role}_{self.names[role]}" if self.names[role] > 1 else role
        master = self.kinds[kind]
        cell = self.cells[master]
        for pin in cell.inputs:
            pins.setdefault(pin, ("tie",))
        self.gates.append({"name": name, "kind": kind, "function": function or kind, "master": master, "pins": pins})
        return ("gate", name)

    def literal(self, literal, positive, role):
        """A source of the literal, or of its inverse, with an inverter where no net carries it."""
        nets = literal["nets"] if positive else literal["inverse"]
        if nets:
            return ("net", nets)
        return self.gate("inv", role, A=("net", literal["inverse"] if positive else literal["nets"]))


def conjunction_gate(patch, first, second, role, positive):
    """The AND of two literals (positive) or its inverse: a NOR of the inverses or a NAND of the literals,
    whichever needs no inverter."""
    inverses = bool(first["inverse"] and second["inverse"])
    plain = bool(first["nets"] and second["nets"])
    if inverses and (positive or not plain):
        both = patch.gate("nor2", role, A=("net", first["inverse"]), B=("net", second["inverse"]))
        return both if positive else patch.gate("inv", role + "_inv", A=both)
    either = patch.gate("nand2", role, A=patch.literal(first, True, role + "_a"), B=patch.literal(second, True, role + "_b"))
    return patch.gate("inv", role + "_inv", A=either) if positive else either


def build_patch(patch, forms):
    """Spare gates for the new register's next state and each changed register's new D."""
    rewires = []

    # hold: the register keeps its value unless the clear decode is met
    hold = forms["hold"]
    if hold["kind"] == "literal":
        keep = patch.literal(hold["literal"], True, "hold")
    else:
        keep = conjunction_gate(patch, *hold["literals"], "hold", False)

    # set: the OR of the event terms, built of NANDs of inverted parts and NORs of plain ones
    singles = [term["literal"] for term in forms["event"] if term["kind"] == "literal"]
    pairs = [term["literals"] for term in forms["event"] if term["kind"] == "and"]
    plain = []
    inverted = []
    for first, second in pairs:
        pins = {"A1": patch.literal(first, True, "event_and_a"), "A2": patch.literal(second, True, "event_and_b")}
        partner = next((literal for literal in singles if literal["nets"]), None)
        if partner is not None:
            singles.remove(partner)
            pins["B1"] = ("net", partner["nets"])
            inverted.append(patch.gate("a21oi", "event_and", **pins))
        else:
            inverted.append(patch.gate("nand2", "event_and", A=pins["A1"], B=pins["A2"]))
    for literal in singles:
        if patch.nearer_inverse(literal):
            inverted.append(("net", literal["inverse"]))
        else:
            plain.append(("net", literal["nets"]))
    while len(plain) + len(inverted) > 1:
        if len(inverted) >= 2:
            plain.append(patch.gate("nand2", "event_or", A=inverted.pop(), B=inverted.pop()))
        elif len(plain) >= 2:
            inverted.append(patch.gate("nor2", "event_nor", A=plain.pop(), B=plain.pop()))
        else:
            inverted.append(patch.gate("inv", "event_inv", A=plain.pop()))
    event = plain[0] if plain else patch.gate("inv", "event", A=inverted[0])

    # next state: event OR (register AND hold)
    next_inverted = patch.gate("a21oi", "next_inv", A1=("register",), A2=keep, B1=event)
    rewires.append(("new", "D", patch.gate("inv", "next", A=next_inverted)))

    # changed registers
    for change in forms["changes"]:
        role = change["role"]
        select = change["select"]
        if select["kind"] == "literal":
            choose = patch.literal(select["literal"], True, role + "_select")
        else:
            choose = conjunction_gate(patch, *select["literals"], role + "_select", True)
        old = ("net", change["old"])
        # A flip of the old D where the select meets it: an XOR, or in the layout a MUX2 that clears
        # it (the select implies the old D) or sets it (the select implies its inverse).
        if change["form"] == "flip":
            source = patch.gate("xor2", role, function="clear" if change["clears"] else "set", A=old, B=choose)
        else:
            source = patch.gate("mux2", role, A0=old, A1=("register",), S=choose)
        rewires.append((change["register"], "D", source))
    return rewires


def apply_patch(base, cells, patch, rewires, new_register, flop_master, spare_flop):
    """A copy of stepping B's netlist with the patch in place, the new register as spare_flop."""
    patched = netlist_tools.Netlist()
    patched.inputs = list(base.inputs)
    patched.outputs = list(base.outputs)
    patched.instances = dict(base.instances)
    patched.order = list(base.order)
    register_net = "eco_c " + new_register

    def source_net(source):
        if source[0] == "net":
            return source[1][0]
        if source[0] == "gate":
            return "eco_c " + source[1]
        if source[0] == "register":
            return register_net
        return ("const", 0)

    for gate in patch.gates:
        pins = {pin: [source_net(source)] for pin, source in gate["pins"].items()}
        pins[next(iter(cells[gate["master"]].outputs))] = ["eco_c " + gate["name"]]
        patched.instances["eco_c " + gate["name"]] = (gate["master"], pins)
        patched.order.append("eco_c " + gate["name"])
    flop = cells[flop_master]
    flop_pins = {pin: [("const", 0)] for pin in flop.inputs}
    for pin, function in flop.outputs.items():
        flop_pins[pin] = [register_net] if function == flop.state[0] else [None]
    patched.instances[spare_flop] = (flop_master, flop_pins)
    patched.order.append(spare_flop)
    for register, pin, source in rewires:
        instance = spare_flop if register == "new" else register
        master, pins = patched.instances[instance]
        pins = dict(pins)
        pins[pin] = [source_net(source)]
        patched.instances[instance] = (master, pins)
    return patched


def describe(source):
    if source[0] == "net":
        return " = ".join(source[1][:3]) + (f" (+{len(source[1]) - 3})" if len(source[1]) > 3 else "")
    if source[0] == "gate":
        return "gate " + source[1]
    if source[0] == "register":
        return "new register"
    return "tie (kept)"


def tcl_source(source):
    if source[0] == "net":
        return "{net {" + " ".join("{" + net + "}" for net in source[1]) + "}}"
    if source[0] == "gate":
        return "{gate " + source[1] + "}"
    return "{" + source[0] + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--base", required=True, help="stepping B's netlist, with the spares")
    parser.add_argument("--def", dest="layout", required=True, help="stepping B's routed DEF, for the places of the cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--block", type=int, default=1024, help="patterns in each block of one bias")
    parser.add_argument("--copies", type=int, default=256, help="patterns near each pattern that meets a rare target")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=12, help="rounds of sampling and proof")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB 2 with -smt2")
    parser.add_argument("--constant", nargs="*", default=["scan_en=0", "test_mode=0"], help="ports held in functional mode")
    parser.add_argument("--patch", type=pathlib.Path, required=True, help="Tcl file of the patch")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    started = time.time()
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    cells = netlist_tools.read_liberty(arguments.liberty)
    synth = netlist_tools.read_verilog(arguments.synth)
    base = netlist_tools.read_verilog(arguments.base)

    # spares of stepping B by kind
    kinds = {}
    spare_count = collections.Counter()
    for instance in base.order:
        match = SPARE_NAME.match(instance)
        if match and match.group("prefix") == arguments.spare_prefix:
            master = base.instances[instance][0]
            kinds.setdefault(match.group("kind"), master)
            spare_count[match.group("kind")] += 1
    if not kinds:
        raise SystemExit(f"eco-c patch: no spare named {arguments.spare_prefix}c*_KIND_N in {arguments.base}")
    flop_kinds = [kind for kind, master in kinds.items() if cells[master].kind == "ff"]
    if len(flop_kinds) != 1:
        raise SystemExit("eco-c patch: the spares hold no single kind of flip-flop")
    flop_master = kinds[flop_kinds[0]]
    spare_registers = {instance for instance in base.order if SPARE_NAME.match(instance)
                       and cells.get(base.instances[instance][0]) and cells[base.instances[instance][0]].kind == "ff"}

    def make_patterns(extra=()):
        patterns = netlist_tools.Patterns(arguments.block, arguments.seed, extra, arguments.copies)
        for item in arguments.constant:
            port, value = item.split("=")
            patterns.fixed["port " + port] = int(value)
        return patterns

    def simulate_both(patterns, force=None):
        synth_values = netlist_tools.simulate(synth, cells, patterns, force)
        base_values = netlist_tools.simulate(base, cells, patterns)
        return (synth_values, netlist_tools.next_states(synth, cells, synth_values, patterns.mask),
                base_values, netlist_tools.next_states(base, cells, base_values, patterns.mask))

    # Places of stepping B's cells, and each net's reach: the distance from the register block (the
    # centre of the changed registers) to its nearest cell.
    places = {}
    with open(arguments.layout) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED|FIRM|COVER|LOCKED)\s*\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    net_cells = collections.defaultdict(list)
    for instance in base.order:
        for nets in base.instances[instance][1].values():
            for net in nets:
                if isinstance(net, str) and instance in places:
                    net_cells[net].append(places[instance])

    # difference by next state
    patterns = make_patterns()
    _, synth_next, _, base_next = simulate_both(patterns)
    new_registers = sorted(set(synth_next) - set(base_next))
    gone = sorted(set(base_next) - set(synth_next) - spare_registers)
    changed = sorted(name for name in set(synth_next) & set(base_next) if synth_next[name] != base_next[name])
    say(f"registers: {len(synth_next)} in the patched netlist, {len(base_next)} in stepping B's "
        f"({len(spare_registers)} of them spares)")
    say(f"new: {' '.join(new_registers) or 'none'}")
    say(f"gone: {' '.join(gone) or 'none'}")
    say(f"next state changed: {' '.join(changed) or 'none'}")
    if len(new_registers) != 1 or gone:
        raise SystemExit("eco-c patch: the patch maps exactly one new register onto a spare and removes none")
    new = new_registers[0]
    anchor_points = [places[name] for name in changed if name in places]
    if not anchor_points:
        raise SystemExit("eco-c patch: the changed registers have no place in the DEF")
    anchor = (sum(x for x, _ in anchor_points) / len(anchor_points), sum(y for _, y in anchor_points) / len(anchor_points))

    def reach(net):
        return min((abs(x - anchor[0]) + abs(y - anchor[1]) for x, y in net_cells.get(net, [])), default=float("inf"))

    def targets(patterns):
        mask = patterns.mask
        low_values, low_next, base_values, base_next = simulate_both(patterns, {new: 0})
        high_values, high_next, _, _ = simulate_both(patterns, {new: mask})
        found = {"event": (low_next[new], mask)}
        if low_next[new] & ~high_next[new] & mask:
            raise SystemExit(f"eco-c patch: {new} is not set by one term and held by another")
        found["hold"] = (high_next[new], mask ^ low_next[new])
        for register in changed:
            if low_next[register] == high_next[register]:
                found[register] = (low_next[register] ^ base_next[register], mask)
            else:
                if low_next[register] != base_next[register]:
                    raise SystemExit(f"eco-c patch: {register} changes also where {new} is 0")
                found[register] = (high_next[register] ^ base_next[register], mask)
        return found, low_next, high_next, (low_values, high_values, base_values), base_next

    def inputs_of(netlist, instance):
        master, pins = netlist.instances[instance]
        return [net for pin in cells[master].inputs for net in pins.get(pin, []) if isinstance(net, str)]

    def rare(value, care):
        """The rarer side of a target where cared for."""
        ones = value & care
        zeros = ~value & care & mask
        return ones if popcount(ones) <= popcount(zeros) else zeros

    def match(found, values):
        """How each function is made of stepping B's nets, and the parts met too rarely to trust."""
        base_values = values[2]
        excluded = set()
        for instance in base.order:
            if SPARE_NAME.match(instance):
                for nets in base.instances[instance][1].values():
                    excluded.update(net for net in nets if isinstance(net, str))
        search = Search(base_values, mask, excluded)
        forms = {"changes": []}
        thin = {}

        value, care = found["event"]
        exact = search.exact(value, care)
        if exact:
            forms["event"] = [{"kind": "literal", "literal": exact[0]}]
        else:
            forms["event"] = search.cover(value, care, limit=8)
            if forms["event"] is None:
                raise SystemExit("eco-c patch: no cover of the set term by four terms of existing nets")
            # each term must be met alone often enough to tell it from a chance implicant
            for index, term in enumerate(forms["event"]):
                own = term["literal"]["value"] if term["kind"] == "literal" else \
                    term["literals"][0]["value"] & term["literals"][1]["value"]
                for other_index, other in enumerate(forms["event"]):
                    if other_index != index:
                        own &= ~(other["literal"]["value"] if other["kind"] == "literal" else
                                 other["literals"][0]["value"] & other["literals"][1]["value"])
                if popcount(own & care) < 200:
                    thin[f"set term {index + 1}"] = own & care

        value, care = found["hold"]
        exact = search.exact(value, care)
        if exact:
            forms["hold"] = {"kind": "literal", "literal": exact[0]}
        else:
            pair = search.conjunction((mask ^ value) & care, care)
            if pair is None:
                raise SystemExit("eco-c patch: the clear decode is neither a net nor the AND of two")
            forms["hold"] = {"kind": "and", "literals": pair}

        selects = {}
        for register in changed:
            value, care = found[register]
            flip = low_next[register] == high_next[register]
            role = "rdata" + re.sub(r"\D", "", register.split("$")[0].rsplit("[", 1)[-1])
            if value not in selects:
                exact = search.exact(value, care)
                if exact:
                    selects[value] = {"kind": "literal", "literal": exact[0]}
                else:
                    pair = search.conjunction(value, care)
                    if pair is None:
                        raise SystemExit(f"eco-c patch: the select of {register} is neither a net nor the AND of two")
                    selects[value] = {"kind": "and", "literals": pair}
            old_net = base.instances[register][1]["D"][0]
            if not flip and value & base_values[old_net]:
                raise SystemExit(f"eco-c patch: {register} gains ones where its old D is 1")
            if flip and value & ~base_values[old_net] & mask and value & base_values[old_net]:
                raise SystemExit(f"eco-c patch: the select of {register} meets its old D at both values")
            forms["changes"].append({"register": register, "role": role, "form": "flip" if flip else "select",
                                     "select": selects[value], "old": [old_net],
                                     "clears": bool(value & base_values[old_net])})
        return forms, thin

    constants = {"port " + item.split("=")[0]: int(item.split("=")[1]) for item in arguments.constant}

    def prove(patched):
        """None where the solver proves every changed register's next state, and the new one's, equal in
        the patched stepping B and the patched RTL's netlist; else the sources of a case where they part."""
        for register in changed + [new]:
            formula = netlist_tools.Formula(cells, constants)
            golden = formula.cone("g", synth, inputs_of(synth, register))
            revised = formula.cone("r", patched, inputs_of(patched, register))
            claim = f"(xor {formula.next_state(synth, register, golden)} {formula.next_state(patched, register, revised)})"
            case = formula.solve(claim, arguments.solver)
            if case is not None:
                return register, case
        return None

    # Rare functions (a decode of one address in one port state) are sampled again near the patterns
    # that meet them, until each, and each term of a cover, is met often enough to tell nets apart. A
    # patch is taken once the solver proves it; a case that it finds against one joins the patterns.
    extra = []
    proofs = []
    for _ in range(arguments.rounds):
        mask = patterns.mask
        found, low_next, high_next, values, base_next = targets(patterns)
        base_values = values[2]
        thin = {name: rare(value, care) for name, (value, care) in found.items() if popcount(rare(value, care)) < 200}
        if not thin:
            forms, thin = match(found, values)
        if thin:
            used = {item for kind, item in extra if kind == "near"}
            for name, ones in thin.items():
                extra += [("near", index) for index in range(patterns.width) if ones >> index & 1 and index not in used][:16]
            patterns = make_patterns(extra)
            continue
        patch = Patch(kinds, cells, reach)
        rewires = build_patch(patch, forms)
        # the spare flop takes the new register's name, so that both draw the same values
        patched = apply_patch(base, cells, patch, rewires, new, flop_master, new)
        failed = prove(patched)
        if failed is None:
            break
        proofs.append(failed[0])
        extra.append(("exact", failed[1]))
        patterns = make_patterns(extra)
    else:
        raise SystemExit(f"eco-c patch: no proved patch after {arguments.rounds} rounds")
    exact_cases = sum(1 for kind, _ in extra if kind == "exact")
    say(f"solver: the next state of every changed register and of the new one proved equal to the patched RTL's "
        f"netlist; {exact_cases} cases that it found against earlier patches joined the patterns"
        + (f" ({', '.join(proofs)})" if proofs else ""))
    say(f"patterns: {patterns.width} ({len(netlist_tools.BIASES) + netlist_tools.Patterns.WORD_BLOCKS} blocks of "
        f"{arguments.block}, {len(extra)} x {arguments.copies} near rare ones and the solver's cases)")
    for name, (value, care) in found.items():
        say(f"  {name}: {popcount(value & care)} ones in {popcount(care)} patterns")
    say("")
    say("functions looked for in stepping B's netlist:")

    def show_literal(literal):
        def some(nets):
            return ", ".join(nets[:3]) + (f" and {len(nets) - 3} more" if len(nets) > 3 else "") if nets else "none"
        return some(literal["nets"]) + " (inverse: " + some(literal["inverse"]) + ")"

    def show_form(name, form):
        if form["kind"] == "literal":
            say(f"  {name}: existing net {show_literal(form['literal'])}")
        else:
            say(f"  {name}: no net; AND of existing {show_literal(form['literals'][0])} "
                f"and {show_literal(form['literals'][1])}")

    for index, term in enumerate(forms["event"]):
        show_form(f"set term {index + 1}", term)
    show_form("hold (no clear)", forms["hold"])
    for change in forms["changes"]:
        show_form(f"select of {change['register']}", change["select"])
        say(f"  old D of {change['register']}: existing net {change['old'][0]}")

    # spare gates, checked again by simulation
    patched_values = netlist_tools.simulate(patched, cells, patterns)
    patched_next = netlist_tools.next_states(patched, cells, patched_values, mask)
    synth_full = netlist_tools.next_states(synth, cells, netlist_tools.simulate(synth, cells, patterns), mask)
    wrong = sorted(name for name in synth_full if patched_next.get(name) != synth_full[name])
    say("")
    say(f"patch: {len(patch.gates)} spare gates and one spare {flop_master}")
    used = collections.Counter(gate["kind"] for gate in patch.gates)
    for kind in sorted(used):
        say(f"  {kind} ({kinds[kind]}): {used[kind]} of {spare_count[kind]}")
    for gate in patch.gates:
        pins = ", ".join(f"{pin} <- {describe(source)}" for pin, source in gate["pins"].items())
        say(f"  {gate['name']} ({gate['kind']}): {pins}")
    for register, pin, source in rewires:
        say(f"  {'new register' if register == 'new' else register}/{pin} <- {describe(source)}")
    say(f"every register's next state of the patched stepping B against the patched RTL's netlist: "
        f"{len(synth_full) - len(wrong)} equal, {len(wrong)} different")
    for name in wrong[:20]:
        say(f"  different: {name}")
    say(f"run time {time.time() - started:.0f} s")

    # Tcl for the layout
    with open(arguments.patch, "w") as handle:
        handle.write(f"# generated by scripts/eco_c_patch.py from {arguments.synth} and {arguments.base}\n")
        handle.write(f"set eco_new_register {{{new}}}\n")
        handle.write(f"set eco_flop_kind {flop_kinds[0]}\n")
        handle.write("set eco_changed_registers {" + " ".join("{" + name + "}" for name in changed) + "}\n")
        handle.write("set eco_gates {\n")
        for gate in patch.gates:
            pins = " ".join(f"{pin} {tcl_source(source)}" for pin, source in gate["pins"].items())
            handle.write(f"  {{{gate['name']} {gate['function']} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewires {\n")
        for register, pin, source in rewires:
            handle.write(f"  {{{{{register}}} {pin} {tcl_source(source)}}}\n")
        handle.write("}\n")
    arguments.report.write_text("\n".join(lines) + "\n")
    if wrong:
        raise SystemExit("eco-c patch: the patched netlist differs from the patched RTL's")


if __name__ == "__main__":
    main()
