#!/usr/bin/env python3
# Change-order cones

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"^\d+'[sS]?[bBhHdDoO]([0-9a-fA-FxXzZ_]+)$")


def fail(message):
    print(f"eco cones: FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"eco cones: {message}", flush=True)


# Liberty: pin directions and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            depth = 1
            position = match.end()
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", body[pin.end():pin.end() + 600])
                pins[pin.group(2)] = direction.group(1) if direction else "internal"
            state = re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body) is not None
            cells[match.group(1)] = {"pins": pins, "state": state}
    if not cells:
        fail("no cell read from the Liberty files")
    return cells


# Netlist: the flat top module, with escaped names written without their backslash
def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens) and not (tokens[index] == "module" and name_of(tokens[index + 1]) == top):
        index += 1
    if index == len(tokens):
        fail(f"{path} has no module {top}")
    while tokens[index] != ";":
        index += 1
    index += 1

    ports = {}
    instances = {}

    def signal(position):
        # one net, bit select or constant; returns (list of bit names, MSB first), next position
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = signal(position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        constant = CONSTANT.match(token)
        if constant:
            width = int(token.split("'")[0])
            digits = constant.group(1).replace("_", "")
            base = token.split("'")[1].lstrip("sS")[0].lower()
            if base == "b":
                value = digits
            elif base == "h":
                value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
            else:
                fail(f"{path}: constant {token} is not binary or hex")
            value = value.rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in value], position + 1
        name = name_of(token)
        position += 1
        if tokens[position] == "[":
            high = tokens[position + 1]
            if tokens[position + 2] == ":":
                low = tokens[position + 3]
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                return bits, position + 5
            return [f"{name}[{high}]"], position + 3
        return [name], position

    while index < len(tokens):
        token = tokens[index]
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            kind = token
            index += 1
            width = None
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = name_of(tokens[index])
                    if kind in ("input", "output", "inout"):
                        if width:
                            high, low = width
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                ports[f"{name}[{bit}]"] = kind
                        else:
                            ports[name] = kind
                index += 1
            index += 1
            continue
        if token == "assign":
            fail(f"{path}: assign statements are not handled")
        master = token
        name = name_of(tokens[index + 1])
        index += 2
        if tokens[index] == "#":
            fail(f"{path}: parameterized instance {name}")
        if tokens[index] != "(":
            fail(f"{path}: unparsed statement at {master} {name}")
        index += 1
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                fail(f"{path}: instance {name} connects by position")
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == ")":
                pins[pin] = []
            else:
                pins[pin], index = signal(index)
            index += 1
        index += 1
        if tokens[index] != ";":
            fail(f"{path}: no semicolon after instance {name}")
        index += 1
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, top, library):
        self.path = path
        self.ports, self.instances = read_netlist(path, top)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, 0)
            else:
                self.loads[port].append(("port", port, 0))
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{path}: {name} is a {master}, which no Liberty file describes")
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin} ({name})")
                for position, bit in enumerate(reversed(bits)):
                    key = (name, pin, position)
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.driver[bit] = key
                    else:
                        self.loads[bit].append(key)

    def master(self, name):
        return self.instances[name][0]

    def holds_state(self, name):
        return self.library[self.master(name)]["state"] or self.master(name).startswith("RM_")

    def net(self, name, pin, position=0):
        bits = self.instances[name][1].get(pin, [])
        if position >= len(bits):
            return None
        return list(reversed(bits))[position]


def tcl_word(text):
    return "{" + text + "}"


def read_patterns(settings, variable, eco, required=True):
    script = (f"source {settings}\nif {{[dict exists ${variable} {eco}]}} {{\n"
              f"  foreach {{pattern reason}} [dict get ${variable} {eco}] {{ puts $pattern }}\n}}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{settings}: {variable} can't be read: {result.stderr.strip()}")
    patterns = result.stdout.split()
    if required and not patterns:
        fail(f"{settings} lists no register for {eco} in {variable}")
    return patterns


def main():
    parser = argparse.ArgumentParser(description="Copy the fan-in cones of changed registers from a new netlist into a routed one.")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--settings", required=True, help="Tcl file with the dict eco_registers")
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", default="udc_remap")
    parser.add_argument("--out", required=True, help="Tcl edit list")
    options = parser.parse_args()

    prefix = options.eco
    patterns = read_patterns(options.settings, "eco_registers", options.eco)
    restorable = read_patterns(options.settings, "eco_restored", options.eco, required=False)
    library = read_liberty(options.lib)
    progress(f"{len(library)} library cells")
    new = Netlist(options.new, options.top, library)
    progress(f"new netlist {options.new}: {len(new.instances)} instances")
    base = Netlist(options.base, options.top, library)
    progress(f"base netlist {options.base}: {len(base.instances)} instances")

    # Registers that the change order rewires or adds
    targets = []
    for pattern in patterns:
        matched = [name for name in new.instances if fnmatch.fnmatchcase(name, pattern) and new.holds_state(name)]
        if not matched:
            fail(f"pattern {pattern} matches no register of the new netlist")
        progress(f"{pattern}: {len(matched)} registers")
        targets.extend(name for name in sorted(matched) if name not in targets)
    added = [name for name in targets if name not in base.instances]
    rewired = [name for name in targets if name in base.instances]
    for name in rewired:
        if not base.holds_state(name):
            fail(f"{name} is a register in the new netlist and a {base.master(name)} in the base")
        if "D" not in new.instances[name][1]:
            fail(f"{name} has no D pin")

    # Walk each cone back to register outputs, ports, macro pins and constants. D of every target starts a
    # cone, and RESET_B of a new register too where no register of the base shares its net. A register that
    # the base dropped as unread and the change reads again is added, with its own cone, if it is listed
    copied = set()
    boundary = {}
    siblings = {}
    seen = set()
    pending = list(targets)
    restored = []
    while pending:
        queue = deque()
        for name in pending:
            master, pins = new.instances[name]
            for pin in pins:
                direction = library[master]["pins"][pin]
                if direction != "input" or pin in ("CLK", "SCD", "SCE"):
                    continue
                if name in rewired and pin != "D":
                    continue
                net = new.net(name, pin)
                if net is None:
                    continue
                if name not in rewired and pin != "D":
                    sharing = sorted(load[0] for load in new.loads.get(net, [])
                                     if load[1] == pin and load[0] in base.instances and load[0] not in targets)
                    if not net.startswith("1'b") and sharing:
                        siblings[(name, pin)] = sharing
                        continue
                queue.append(net)
        pending = []
        while queue:
            net = queue.popleft()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            driver = new.driver.get(net)
            if driver is None:
                fail(f"net {net} of the new netlist has no driver")
            if driver[0] == "port":
                boundary[net] = driver
                continue
            instance = driver[0]
            master = new.master(instance)
            if new.holds_state(instance) or master.startswith("sg13g2_tie"):
                boundary[net] = driver
                if new.holds_state(instance) and instance not in base.instances and instance not in targets:
                    if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in restorable):
                        fail(f"{instance} drives {net} in the new netlist and is missing from the base")
                    targets.append(instance)
                    added.append(instance)
                    restored.append(instance)
                    pending.append(instance)
                continue
            if instance not in copied:
                copied.add(instance)
                for pin, bits in new.instances[instance][1].items():
                    if library[master]["pins"][pin] == "input":
                        queue.extend(bits)
    if restored:
        progress(f"{len(restored)} registers that the base dropped are added again: {' '.join(restored)}")

    # Find each boundary net in the base: a port through its input buffer, a register's or macro's pin
    # by instance name, a new register's output by its new net
    net_map = {}
    constants = {}
    for net, driver in sorted(boundary.items()):
        kind = driver[0]
        if kind == "port":
            if net not in base.driver:
                fail(f"port {net} is not an input of the base")
            mapped = net
            loads = base.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] != "port" and base.master(loads[0][0]).startswith("sg13g2_buf"):
                buffer = loads[0][0]
                mapped = base.net(buffer, "X")
            net_map[net] = mapped
            continue
        instance, pin, position = driver
        master = new.master(instance)
        if master.startswith("sg13g2_tie"):
            constants[net] = "1" if "hi" in master else "0"
            continue
        if instance in added:
            net_map[net] = net
            continue
        mapped = base.net(instance, pin, position)
        if mapped is None:
            fail(f"{instance}/{pin} is unconnected in the base")
        net_map[net] = mapped

    # New registers may feed only what is copied here
    copied_set = set(copied) | set(targets)
    for name in added:
        q_net = new.net(name, "Q")
        for load in new.loads.get(q_net, []):
            if load[0] == "port":
                fail(f"new register {name} drives port {load[1]}, which the edit list can't reach")
            if load[0] not in copied_set:
                fail(f"new register {name} feeds {load[0]}, which is not in the register list of {prefix}")

    # Name the new nets and cells after the synthesized ones; a new register's output keeps its own name
    created = set()

    def new_net(net):
        if net in net_map:
            return net_map[net]
        name = f"{prefix}_{net}"
        created.add(name)
        return name

    for name in added:
        q_net = new.net(name, "Q")
        if q_net in base.driver or q_net in base.loads:
            fail(f"the new register {name} drives {q_net}, a net name the base already has")

    lines = [
        f"# Edit list of {prefix}, written by scripts/eco_cones.py",
        f"# new netlist {options.new}",
        f"# base netlist {options.base}",
        "",
    ]
    cells = []
    ties = []
    tie_count = 0

    def connect(master, pins):
        nonlocal tie_count
        connections = []
        for pin, bits in sorted(pins.items()):
            if len(bits) != 1:
                fail(f"bus pin {pin} on a copied {master}")
            bit = bits[0]
            if library[master]["pins"][pin] == "output":
                connections += [pin, new_net(bit)]
                continue
            if bit.startswith("1'b") or bit in constants:
                value = bit[-1] if bit.startswith("1'b") else constants[bit]
                tie_count += 1
                tie_net = f"{prefix}_tie_{tie_count}"
                ties.append((f"{prefix}_tie_{tie_count}", "sg13g2_tiehi" if value == "1" else "sg13g2_tielo", tie_net))
                connections += [pin, tie_net]
                continue
            connections += [pin, new_net(bit)]
        return connections

    for instance in sorted(copied):
        master, pins = new.instances[instance]
        cells.append((f"{prefix}_{instance}", master, connect(master, pins)))

    rewires = []
    for name in rewired:
        net = new.net(name, "D")
        if net.startswith("1'b") or net in constants:
            connection = connect(new.master(name), {"D": [net]})
            rewires.append((name, "D", connection[1]))
        else:
            rewires.append((name, "D", new_net(net)))

    flops = []
    for name in added:
        master, pins = new.instances[name]
        clock = new.net(name, "CLK")
        if clock not in new.ports:
            fail(f"new register {name} is clocked by {clock}, not by a clock port")
        connections = []
        for pin, bits in sorted(pins.items()):
            if pin in ("CLK",) or (name, pin) in siblings:
                continue
            bit = bits[0]
            if library[master]["pins"][pin] == "output":
                created.add(bit)
                connections += [pin, bit]
            else:
                connections += connect(master, {pin: [bit]})[0:2]
        shared = [[pin, siblings[(name, pin)]] for (flop, pin) in siblings if flop == name]
        flops.append((name, master, clock, connections, shared))

    new_nets = created | {tie[2] for tie in ties}
    lines.append("set eco_new_nets {")
    lines += [f"  {tcl_word(net)}" for net in sorted(new_nets)]
    lines.append("}")
    lines.append("set eco_cells {")
    for name, master, connections in cells + [(tie[0], tie[1], ["L_HI" if tie[1].endswith("hi") else "L_LO", tie[2]]) for tie in ties]:
        lines.append(f"  {{{tcl_word(name)} {master} {{{' '.join(tcl_word(item) for item in connections)}}}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    lines += [f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}" for name, pin, net in rewires]
    lines.append("}")
    lines.append("set eco_flops {")
    for name, master, clock, connections, shared in flops:
        shared_text = " ".join(f"{{{pin} {{{' '.join(tcl_word(item) for item in names)}}}}}" for pin, names in shared)
        lines.append(f"  {{{tcl_word(name)} {master} {clock} {{{' '.join(tcl_word(item) for item in connections)}}} {{{shared_text}}}}}")
    lines.append("}")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Summary
    progress(f"{len(rewired)} registers rewired, {len(added)} added: {' '.join(added) if added else 'none'}")
    progress(f"{len(copied)} cells copied, {len(ties)} tie cells, {len(boundary)} cone inputs "
             f"({sum(1 for d in boundary.values() if d[0] == 'port')} ports, {len(constants)} constants)")
    masters = defaultdict(int)
    for instance in copied:
        masters[new.master(instance)] += 1
    progress("copied cells: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items(), key=lambda item: -item[1])))
    progress(f"wrote {options.out}")


if __name__ == "__main__":
    main()
