#!/usr/bin/env python3
"""Functional ECO plan: the logic of a new synthesis that a routed database lacks."""

# We compare two gate-level netlists of one level, the one the database was
# built from and a synthesis of the changed RTL. Registers, macros and ports
# keep their names across syntheses, while gates and nets do not. Both
# netlists are simulated on the same random values at those names, and every
# register input, macro input or output port whose value differs is a
# changed sink. The plan copies the new netlist's logic cone of each changed
# sink, down to registers, macros, ports and constants, and names the
# database object that stands for each of those. Whether the result equals
# the new netlist is proved later by sign-off's equivalence check.

import argparse
import json
import random
import re
import sys

BLOCKS = 16
BLOCK_BITS = 1024
BIASES = (0.02, 0.1, 0.5, 0.9, 0.98)


def fail(message):
    print(f"eco_plan: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: pin directions and output functions

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
            if match and cell is not None and depth == cell_depth + 1:
                pin = match.group(1)
                pin_depth = depth
                cell.setdefault("pins", {})[pin] = {}
            match = re.match(r'area\s*:\s*([0-9.]+)', stripped)
            if match and cell is not None and pin is None:
                cell["area"] = float(match.group(1))
            if cell is not None and re.match(r'(ff|latch|statetable)\s*\(', stripped):
                cell["sequential"] = True
            if cell is not None and re.match(r'clock_gating_integrated_cell', stripped):
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match:
                    cell["pins"][pin]["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match:
                    cell["pins"][pin]["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over big integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&|+^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(MASK^{primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v['{token}']"
        else:
            fail(f"cannot read function {text}")
        while peek() == "'":
            take()
            result = f"(MASK^{result})"
        return result

    def conjunction():
        result = primary()
        while peek() is not None and (peek() in ("*", "&") or peek() in ("(", "!", "0", "1")
                                      or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result}^{conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{exclusive()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        fail(f"cannot read function {text}")
    return compile(expression, text, "eval")


# Netlists

class Netlist:
    def __init__(self, path, top, library, rename=None):
        data = json.load(open(path))
        if top not in data["modules"]:
            fail(f"{path} has no module {top}")
        module = data["modules"][top]
        self.library = library
        self.cells = module["cells"]
        # Gates of the other synthesis take their old names, and a cell of
        # this one that has such a name moves aside
        if rename:
            moved = {}
            for before, after in rename.items():
                moved[after] = self.cells.pop(before)
            for after, cell in moved.items():
                if after in self.cells:
                    self.cells[f"{after}$moved"] = self.cells.pop(after)
                self.cells[after] = cell
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        self.names = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                key = self.port_key(name, index, len(port["bits"]))
                if port["direction"] == "input":
                    self.driver[bit] = ("port", key)
                else:
                    self.loads.setdefault(bit, []).append(("port", key))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = self.direction(cell, pin)
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        if bit in self.driver and bit not in ("0", "1"):
                            fail(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = ("cell", name, pin_name)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin_name))
        for name, entry in module["netnames"].items():
            for bit in entry["bits"]:
                self.names.setdefault(bit, name)

    @staticmethod
    def port_key(name, index, width):
        return name if width == 1 else f"{name}[{index}]"

    def direction(self, cell, pin):
        if "port_directions" in cell and pin in cell["port_directions"]:
            return cell["port_directions"][pin]
        entry = self.library.get(cell["type"], {}).get("pins", {}).get(pin)
        if entry is None:
            fail(f"no direction for {cell['type']}/{pin}")
        return entry["direction"]

    def kind(self, name):
        cell = self.cells[name]
        entry = self.library.get(cell["type"])
        if entry is None:
            return "macro"
        if entry["sequential"]:
            return "register"
        outputs = [pin for pin, info in entry.get("pins", {}).items() if info.get("direction") == "output"]
        functions = [entry["pins"][pin].get("function") for pin in outputs]
        if len(outputs) == 1 and functions[0] in ("1", "0"):
            return "tie"
        if not outputs:
            return "physical"
        return "logic"

    def source(self, bit):
        """The name-stable source of a net: a port, a register or macro pin, or a constant."""
        if bit in ("0", "1"):
            return ("const", bit)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", str(bit))
        if driver[0] == "port":
            return ("port", driver[1])
        kind = self.kind(driver[1])
        if kind == "tie":
            function = self.library[self.cells[driver[1]]["type"]]["pins"][driver[2]]["function"]
            return ("const", function)
        if kind in ("register", "macro"):
            return (kind, driver[1], driver[2])
        return None

    def order(self):
        """Logic cells in topological order."""
        logic = [name for name in self.cells if self.kind(name) == "logic"]
        pending = {}
        users = {}
        for name in logic:
            count = 0
            for pin, bits in self.cells[name]["connections"].items():
                if self.direction(self.cells[name], pin) != "input":
                    continue
                for bit in bits:
                    driver = self.driver.get(bit)
                    if driver and driver[0] == "cell" and self.kind(driver[1]) == "logic":
                        count += 1
                        users.setdefault(driver[1], []).append(name)
            pending[name] = count
        ready = [name for name in logic if pending[name] == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(ordered) != len(logic):
            fail(f"combinational loop through {len(logic) - len(ordered)} cells")
        return ordered

    def simulate(self, stimulus, mask):
        values = {"0": 0, "1": mask}
        for bit, driver in self.driver.items():
            key = self.source(bit)
            if key is not None and key[0] != "const":
                values[bit] = stimulus(key)
            elif key is not None:
                values[bit] = mask if key[1] == "1" else 0
        for name in self.order():
            cell = self.cells[name]
            entry = self.library[cell["type"]]
            inputs = {}
            for pin, bits in cell["connections"].items():
                if entry["pins"][pin]["direction"] == "input":
                    inputs[pin] = values[bits[0]]
            for pin, bits in cell["connections"].items():
                info = entry["pins"][pin]
                if info["direction"] == "output":
                    values[bits[0]] = eval(info["code"], {"MASK": mask, "v": inputs}) & mask
        return values

    def clock_gates(self):
        """Each clock gate with the set of registers on its gated clock."""
        gates = {}
        for name, cell in self.cells.items():
            entry = self.library.get(cell["type"])
            if entry is None or not entry["sequential"] or "GCLK" not in cell["connections"]:
                continue
            # Through the clock tree's buffers to the registers
            registers = set()
            stack = [cell["connections"]["GCLK"][0]]
            while stack:
                for load in self.loads.get(stack.pop(), []):
                    if load[0] != "cell":
                        continue
                    other = self.cells[load[1]]
                    entry = self.library.get(other["type"])
                    if entry is not None and entry["pins"].get("X", {}).get("function") == "A":
                        stack.append(other["connections"]["X"][0])
                    else:
                        registers.add(load[1])
            gates[name] = frozenset(registers)
        return gates

    def sinks(self):
        """Register and macro inputs and output ports, by stable name, with their nets."""
        found = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", self.port_key(name, index, len(port["bits"])))] = bit
        for name, cell in self.cells.items():
            if self.kind(name) not in ("register", "macro"):
                continue
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    found[(self.kind(name), name, pin_name)] = bit
        return found


def random_stimulus(seed, held):
    """Values at stable names: each block of vectors has its own bias per
    name, so that wide conjunctions and disjunctions both get exercised."""
    generator = random.Random(seed)
    values = {}

    def stimulus(key):
        if key in held:
            return held[key]
        if key not in values:
            value = 0
            for block in range(BLOCKS):
                bias = generator.choice(BIASES)
                word = 0
                for _ in range(BLOCK_BITS // 64):
                    chunk = 0
                    for bit in range(64):
                        chunk = (chunk << 1) | (generator.random() < bias)
                    word = (word << 64) | chunk
                value = (value << BLOCK_BITS) | word
            values[key] = value
        return values[key]

    return stimulus


def check(args, library, layout, synthesis):
    """A patched layout netlist against the new synthesis, in functional
    mode: every register, clock gate and macro input and output port has
    the same value on every vector. Clock pins are left to the tree, and
    the scan pins and ports that the layout adds are left out."""
    mask = (1 << (BLOCKS * BLOCK_BITS)) - 1
    held = {("port", name): 0 for name in args.hold}
    stimulus = random_stimulus(args.seed, held)
    layout_values = layout.simulate(stimulus, mask)
    synthesis_values = synthesis.simulate(stimulus, mask)
    layout_sinks = layout.sinks()
    synthesis_sinks = synthesis.sinks()
    failures = []
    for name in synthesis.cells:
        if synthesis.kind(name) == "register" and name not in layout.cells:
            failures.append(f"register {name} is missing")
    compared = 0
    for key, bit in sorted(synthesis_sinks.items()):
        if key[0] == "port" and any(re.fullmatch(pattern, key[1]) for pattern in args.inserted):
            continue
        if key[0] == "register" and key[2] == "CLK":
            continue
        if key not in layout_sinks:
            failures.append(f"{' '.join(key)} is missing")
            continue
        compared += 1
        if layout_values.get(layout_sinks[key]) != synthesis_values.get(bit):
            failures.append(f"{' '.join(key)} differs")
    with open(args.report, "w") as file:
        file.write(f"layout netlist    {args.old}\n")
        file.write(f"synthesis         {args.new}\n")
        file.write(f"random vectors    {BLOCKS * BLOCK_BITS} in {BLOCKS} blocks, seed {args.seed}, held at 0: {' '.join(args.hold)}\n")
        file.write(f"sinks compared    {compared}\n")
        file.write(f"failures          {len(failures)}\n")
        for line in failures:
            file.write(f"  {line}\n")
    if failures:
        fail(f"check failed, {len(failures)} sinks differ or are missing, first: {failures[0]} (see {args.report})")
    print(f"eco_plan: check passed, {compared} sinks equal on {BLOCKS * BLOCK_BITS} vectors")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="netlist the database was built from (yosys JSON)")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL (yosys JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--tcl", help="plan for the database session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true",
                        help="compare a patched layout netlist (--old) with the new synthesis (--new)")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 in a check")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports left out of a check (patterns)")
    parser.add_argument("--reuse", type=int, default=1, help="take equal nets from the database")
    parser.add_argument("--min-toggles", type=int, default=64,
                        help="fewest vectors at the rarer value for a net to be taken by its value")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for cell in library.values():
        for info in cell.get("pins", {}).values():
            if info.get("direction") == "output" and "function" in info:
                info["code"] = compile_function(info["function"])
    old = Netlist(args.old, args.top, library)
    new = Netlist(args.new, args.top, library)

    # Clock gates get names of their own in each synthesis. A new gate takes
    # the name of the old one that clocks the same registers.
    rename = {}
    old_gates = old.clock_gates()
    for name, registers in new.clock_gates().items():
        matches = [old_name for old_name, old_registers in old_gates.items() if old_registers == registers]
        if len(matches) != 1:
            fail(f"clock gate {name} of the new netlist matches {len(matches)} old gates")
        if matches[0] != name:
            rename[name] = matches[0]
    if rename:
        new = Netlist(args.new, args.top, library, rename)
    if args.check:
        check(args, library, old, new)
        return
    if not args.tcl:
        fail("a plan needs --tcl")

    mask = (1 << (BLOCKS * BLOCK_BITS)) - 1
    stimulus = random_stimulus(args.seed, {})
    old_values = old.simulate(stimulus, mask)
    new_values = new.simulate(stimulus, mask)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    # Registers and macros of each netlist
    old_registers = {name for name in old.cells if old.kind(name) == "register"}
    new_registers = {name for name in new.cells if new.kind(name) == "register"}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    if removed:
        fail(f"registers removed by the change, which this plan does not handle: {', '.join(removed[:10])}")
    for name in sorted(old_registers & new_registers):
        if old.cells[name]["type"] != new.cells[name]["type"]:
            fail(f"register {name} changes from {old.cells[name]['type']} to {new.cells[name]['type']}")
    old_macros = {name for name in old.cells if old.kind(name) == "macro"}
    new_macros = {name for name in new.cells if new.kind(name) == "macro"}
    if old_macros != new_macros:
        fail("the macros differ between the netlists")

    # Changed sinks. A clock or reset pin must keep its source.
    changed = []
    for key, new_bit in sorted(new_sinks.items()):
        if key[0] == "register" and key[1] in added:
            changed.append(key)
            continue
        if key not in old_sinks:
            fail(f"sink {key} is new in a kept cell")
        old_bit = old_sinks[key]
        differs = old_values.get(old_bit) != new_values.get(new_bit)
        structural = old.source(old_bit) != new.source(new_bit)
        if key[0] == "register" and key[2] in ("CLK", "GATE", "RESET_B", "SET_B"):
            if structural and old.source(old_bit) is not None:
                fail(f"{key[1]}/{key[2]} changes its source")
            if differs:
                fail(f"{key[1]}/{key[2]} changes its value")
            continue
        if differs:
            changed.append(key)

    # Nets of the old netlist that the database still has, by value. A net
    # of the new cone with the same value over every vector is taken from
    # the database instead of being copied, if its value is far enough from
    # a constant to have been tested. Buffers are looked through: ABC's
    # fanout buffers would otherwise be copied with the logic.
    def is_buffer(netlist, name):
        cell = netlist.cells[name]
        entry = netlist.library.get(cell["type"])
        return netlist.kind(name) == "logic" and entry["pins"].get("X", {}).get("function") == "A"

    def settled(value):
        ones = bin(value).count("1")
        return min(ones, BLOCKS * BLOCK_BITS - ones) >= args.min_toggles

    existing = {}
    if args.reuse:
        for bit, driver in old.driver.items():
            if driver[0] != "cell" or old.kind(driver[1]) != "logic" or is_buffer(old, driver[1]):
                continue
            value = old_values.get(bit)
            if value is not None and settled(value):
                existing.setdefault(value, ("logic", driver[1], driver[2]))

    def through_buffers(bit):
        while True:
            driver = new.driver.get(bit)
            if driver is None or driver[0] != "cell" or not is_buffer(new, driver[1]):
                return bit
            bit = new.cells[driver[1]]["connections"]["A"][0]

    # The new netlist's cone of each changed sink
    cone = set()
    boundary = {}
    reused = 0
    stack = []
    for key in changed:
        stack.append(through_buffers(new_sinks[key]))
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = new.source(bit)
        if source is not None:
            if source[0] == "undriven":
                fail(f"an undriven net {new.names.get(bit, bit)} in a changed cone")
            boundary[bit] = source
            continue
        value = new_values.get(bit)
        if value in existing and settled(value):
            boundary[bit] = existing[value]
            reused += 1
            continue
        driver = new.driver[bit]
        cone.add(driver[1])
        cell = new.cells[driver[1]]
        for pin, bits in cell["connections"].items():
            if new.direction(cell, pin) == "input":
                stack.append(through_buffers(bits[0]))

    # The plan: new cells, new nets and the database object behind each
    # boundary net. Each changed sink is then driven from its net.
    net_names = {}

    def net_ref(bit):
        bit = through_buffers(bit)
        if bit in boundary:
            return "{" + " ".join(boundary[bit]) + "}"
        if bit not in net_names:
            net_names[bit] = f"{args.prefix}_net_{len(net_names)}"
        return "{net " + net_names[bit] + "}"

    lines = []
    cell_names = {}
    for index, name in enumerate(sorted(cone)):
        cell_names[name] = f"{args.prefix}_cell_{index}"
    for name in sorted(cone):
        cell = new.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            pins.append(f"{pin} {net_ref(bits[0])}")
        lines.append(f"eco_cell {cell_names[name]} {cell['type']} {{{' '.join(pins)}}}")
    # A new register takes its clock, reset and scan enable from a register
    # of the old netlist on the same clock and reset, a changed one if any
    changed_registers = [key[1] for key in changed if key[0] == "register" and key[1] not in added]
    for name in added:
        cell = new.cells[name]
        clock = new.source(cell["connections"]["CLK"][0])
        reset = new_values.get(cell["connections"].get("RESET_B", ["1"])[0])
        candidates = []
        for other in changed_registers + sorted(old_registers):
            other_cell = old.cells[other]
            if other_cell["type"] != cell["type"]:
                continue
            if old.source(other_cell["connections"]["CLK"][0]) != clock:
                continue
            if old_values.get(other_cell["connections"].get("RESET_B", ["1"])[0]) != reset:
                continue
            candidates.append(other)
            break
        if not candidates:
            fail(f"no register of the old netlist shares the clock and reset of {name}")
        lines.append(f"eco_register {{{name}}} {cell['type']} {{{candidates[0]}}}")
    for key in changed:
        if key[0] == "register" and key[1] in added and key[2] != "D":
            continue
        bit = new_sinks[key]
        lines.append(f"eco_sink {{{key[0]} {key[1]} {key[2]}}} {net_ref(bit)}")
    with open(args.tcl, "w") as file:
        file.write(f"# Generated by flow/scripts/eco_plan.py from {args.old} and {args.new}\n")
        file.write("\n".join(lines) + "\n")

    # Bounds for the ECO's own goals, from the plan alone. Old cells that
    # only fed the changed sinks go dead, each with up to as many buffers
    # again from placement and repair. Each new cell takes the fill under
    # it (one piece a site at most, plus one at each end), and the gaps
    # beside it get up to eight new pieces. Every net of a new or dead cell
    # is routed again. A further 20 cells and 40 nets are left for the
    # timing rounds and antenna diodes.
    dead = set()
    lost = {old_sinks[key] for key in changed if key in old_sinks}
    loads_left = {}
    for bit, loads in old.loads.items():
        loads_left[bit] = len(loads)
    for bit in lost:
        loads_left[bit] -= 1
    stack = list(lost)
    while stack:
        bit = stack.pop()
        if loads_left.get(bit, 0) > 0 or bit in ("0", "1"):
            continue
        driver = old.driver.get(bit)
        if driver is None or driver[0] != "cell" or old.kind(driver[1]) not in ("logic", "tie") or driver[1] in dead:
            continue
        dead.add(driver[1])
        for pin, bits in old.cells[driver[1]]["connections"].items():
            if old.direction(old.cells[driver[1]], pin) == "input":
                loads_left[bits[0]] = loads_left.get(bits[0], 0) - 1
                stack.append(bits[0])
    site_area = 0.48 * 3.78
    new_cells = sorted(cone) + added
    new_sites = sum(round(library[new.cells[name]["type"]].get("area", 0.0) / site_area) for name in new_cells)
    new_pins = sum(len(new.cells[name]["connections"]) for name in new_cells)
    dead_pins = sum(len(old.cells[name]["connections"]) for name in dead)
    bounds = {
        "cells_added": len(new_cells) * 9 + 20,
        "cells_removed": 2 * len(dead) + new_sites + 2 * len(new_cells),
        "nets_rerouted": new_pins + 2 * dead_pins + 40,
    }

    types = {}
    for name in cone:
        types[new.cells[name]["type"]] = types.get(new.cells[name]["type"], 0) + 1
    with open(args.report, "w") as file:
        file.write(f"old netlist      {args.old}: {len(old.cells)} cells, {len(old_registers)} registers\n")
        file.write(f"new netlist      {args.new}: {len(new.cells)} cells, {len(new_registers)} registers\n")
        file.write(f"random vectors   {BLOCKS * BLOCK_BITS} in {BLOCKS} blocks, seed {args.seed}\n")
        file.write(f"changed sinks    {len(changed)}\n")
        for key in changed:
            file.write(f"  {' '.join(key)}\n")
        file.write(f"new registers    {len(added)}\n")
        for name in added:
            file.write(f"  {name}\n")
        file.write(f"cone cells       {len(cone)}\n")
        for name, count in sorted(types.items()):
            file.write(f"  {name:24s} {count}\n")
        file.write(f"cone nets        {len(net_names)}\n")
        file.write(f"boundary nets    {len(boundary)}, {reused} of them nets of the database taken by value\n")
        file.write(f"dead old cells   {len(dead)}\n")
        file.write(f"new cell sites   {new_sites}\n")
        for name, value in bounds.items():
            file.write(f"bound {name:16s} {value}\n")
    print(f"eco_plan: {len(changed)} changed sinks, {len(added)} new registers, {len(cone)} cells, "
          f"{len(net_names)} nets, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
