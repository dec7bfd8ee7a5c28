#!/usr/bin/env python3
"""Functional ECO patch from a new synthesis and the routed netlist."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
CONSTANT = re.compile(r"(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)")
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1

# Pins that only scan or clocks use; they are never compared
SCAN_PINS = re.compile(r"^(SE|SI|scan_.*)$")
CLOCK_PINS = re.compile(r"^(CLK|clk|core_clk|ring_clk|rx_clk.*)$")


def log(message):
    print(f"eco_cones: {message}", flush=True)


# Cell views
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(paths, wanted):
    """Output functions of the combinational cells named in wanted."""
    functions = {}
    sequential = set()
    cell_start = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in cell_start.finditer(text):
            name = match.group(1)
            if name not in wanted or name in functions or name in sequential:
                continue
            depth = 0
            index = match.end() - 1
            while True:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            body = text[match.end():index]
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]", body):
                sequential.add(name)
                continue
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                start = pin_match.end()
                block_depth = 1
                position = start
                while block_depth:
                    if body[position] == "{":
                        block_depth += 1
                    elif body[position] == "}":
                        block_depth -= 1
                    position += 1
                pin_body = body[start:position]
                head = re.sub(r"\{[^{}]*\}", "", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if re.search(r"direction\s*:\s*output", head) and function:
                    outputs[pin_match.group(1)] = function.group(1)
            functions[name] = outputs
    return functions, sequential


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    expression = re.sub(r"(?<![\w'\]])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'\]])0(?![\w'])", "0", expression)
    return compile(expression, text, "eval")


# Netlist
class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.parse(open(path).read())
        self.index()

    def parse(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
        position = 0

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def peek():
            return tokens[position]

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def bits(expect_close):
            # One connection expression, as bit nets from the most significant
            result = []
            token = take()
            if token == "{":
                while True:
                    if peek() == "}":
                        take()
                        break
                    result.extend(bits(False))
                    if peek() == ",":
                        take()
                return result
            constant = CONSTANT.fullmatch(token)
            if constant:
                size = int(constant.group(1))
                value = int(constant.group(3).replace("_", ""),
                            {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
                return [f"1'b{(value >> i) & 1}" for i in reversed(range(size))]
            name = name_of(token)
            if peek() == "[":
                take()
                high = int(take())
                if peek() == ":":
                    take()
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return [f"{name}[{i}]" for i in range(high, low + step, step)]
                take()
                return [f"{name}[{high}]"]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = take()
            if token == "module":
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = name_of(take())
                    if width:
                        self.widths[name] = width
                    if token in ("input", "output", "inout"):
                        self.ports[name] = token
                    separator = take()
                    if separator == ";":
                        break
            elif token == "assign":
                raise SystemExit(f"eco_cones: {self.path} has an assign, which this reader does not take")
            elif token == "endmodule":
                break
            else:
                master = token
                instance = name_of(take())
                take()
                pins = {}
                while peek() != ")":
                    if peek() == ",":
                        take()
                        continue
                    take()
                    pin = take()
                    take()
                    if peek() == ")":
                        connection = []
                    else:
                        connection = bits(True)
                    take()
                    if len(connection) == 1:
                        pins[pin] = connection[0]
                    else:
                        for offset, net in enumerate(connection):
                            pins[f"{pin}[{len(connection) - 1 - offset}]"] = net
                take()
                take()
                self.instances[instance] = (master, pins)

    def index(self):
        self.port_bits = {}
        for name, direction in self.ports.items():
            if name in self.widths:
                high, low = self.widths[name]
                for i in range(min(high, low), max(high, low) + 1):
                    self.port_bits[f"{name}[{i}]"] = direction
            else:
                self.port_bits[name] = direction


def classify(netlist, directions, functions, sequential):
    """Drivers and loads of each net, with each instance's kind."""
    drivers = {}
    loads = defaultdict(list)
    kinds = {}
    for name, direction in netlist.port_bits.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for instance, (master, pins) in netlist.instances.items():
        if master not in directions:
            raise SystemExit(f"eco_cones: no LEF for {master} ({instance})")
        if master in functions and functions[master]:
            kinds[instance] = "logic"
        elif master.startswith("TIE"):
            kinds[instance] = "logic"
        elif master in sequential or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
            kinds[instance] = "register"
        else:
            kinds[instance] = "macro"
        for pin, net in pins.items():
            if net.startswith("1'b"):
                continue
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = directions[master].get(pin, directions[master].get(base))
            if direction is None:
                raise SystemExit(f"eco_cones: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"eco_cones: {net} has two drivers in {netlist.path}")
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return drivers, loads, kinds


def simulate(netlist, drivers, kinds, functions, seeds):
    """Random values of every net, from cut points named alike in both netlists."""
    compiled = {}
    values = {}

    def cut_value(key):
        if key not in seeds:
            seeds[key] = random.getrandbits(WIDTH)
        return seeds[key]

    def value_of(net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                values[current] = cut_value(f"port/{pin}")
                stack.pop()
                continue
            if kinds[instance] != "logic":
                values[current] = cut_value(f"{instance}/{pin}")
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            if master.startswith("TIEHI"):
                values[current] = MASK
                stack.pop()
                continue
            if master.startswith("TIELO"):
                values[current] = 0
                stack.pop()
                continue
            missing = [source for name, source in pins.items()
                       if name not in functions[master] and not source.startswith("1'b") and source not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: value_of(source) for name, source in pins.items() if name not in functions[master]}
            for output, function in functions[master].items():
                if output not in pins:
                    continue
                code = compiled.setdefault(function, compile_function(function))
                values[pins[output]] = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
            if current not in values:
                values[current] = 0
            stack.pop()
        return values[net]

    return value_of


def endpoints(netlist, kinds):
    """Compared inputs: register data, gate enables, macro inputs and output ports."""
    result = {}
    for instance, (master, pins) in netlist.instances.items():
        kind = kinds[instance]
        if kind == "logic":
            continue
        for pin, net in pins.items():
            if kind == "register" and pin not in ("D", "ENA"):
                continue
            if SCAN_PINS.match(re.sub(r"\[\d+\]$", "", pin)) or CLOCK_PINS.match(pin):
                continue
            result[f"{instance}/{pin}"] = net
    for name, direction in netlist.port_bits.items():
        if direction == "output" and not name.startswith("scan_"):
            result[f"port/{name}"] = name
    return result


def tcl_word(text):
    if re.search(r"[{}\s\\]", text) and not re.fullmatch(r"[^{}]*", text):
        raise SystemExit(f"eco_cones: name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def db_name(name):
    # The database escapes the brackets of a flat hierarchical name
    if "." in name or "$" in name:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL, from synthesis")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--lefs", required=True, help="cell and macro LEF files")
    parser.add_argument("--libs", required=True, help="Liberty files of the cells")
    parser.add_argument("--prefix", default="eco_skew_", help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True, help="register comparison")
    args = parser.parse_args()
    random.seed(1)

    # Read both netlists
    log(f"reading {args.new} and {args.routed}")
    new = Netlist(args.new)
    routed = Netlist(args.routed)
    directions = read_lef_directions(args.lefs.split())
    masters = {master for netlist in (new, routed) for master, _ in netlist.instances.values()}
    functions, sequential = read_liberty_functions(args.libs.split(), masters)
    log(f"{len(new.instances)} and {len(routed.instances)} instances, {len(functions)} logic cells")
    new_drivers, new_loads, new_kinds = classify(new, directions, functions, sequential)
    routed_drivers, routed_loads, routed_kinds = classify(routed, directions, functions, sequential)

    # Compare every endpoint on the same random cut values
    seeds = {}
    new_value = simulate(new, new_drivers, new_kinds, functions, seeds)
    routed_value = simulate(routed, routed_drivers, routed_kinds, functions, seeds)
    new_ends = endpoints(new, new_kinds)
    routed_ends = endpoints(routed, routed_kinds)
    changed = sorted(key for key in new_ends if key in routed_ends
                     and new_value(new_ends[key]) != routed_value(routed_ends[key]))
    added = sorted(key for key in new_ends if key not in routed_ends)
    removed = sorted(key for key in routed_ends if key not in new_ends)
    unchanged = len(new_ends) - len(changed) - len(added)
    log(f"{len(new_ends)} endpoints: {unchanged} unchanged, {len(changed)} changed, {len(added)} new, "
        f"{len(removed)} gone")
    if removed:
        raise SystemExit(f"eco_cones: endpoints of the release are gone: {removed[:5]}")
    for key in added:
        instance = key.split("/")[0]
        if instance == "port" or new_kinds[instance] != "register":
            raise SystemExit(f"eco_cones: new endpoint {key} is not a register")

    # Take the fan-in cones of the changed and new endpoints
    cone_cells = []
    cone_seen = set()
    new_registers = sorted({key.split("/")[0] for key in added})
    cut_nets = {}
    pending = [new_ends[key] for key in changed + added]
    while pending:
        net = pending.pop()
        if net.startswith("1'b") or net in cut_nets:
            continue
        driver = new_drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: {net} has no driver in {args.new}")
        instance, pin = driver
        if instance != "port" and new_kinds[instance] == "logic":
            if instance not in cone_seen:
                cone_seen.add(instance)
                cone_cells.append(instance)
                master, pins = new.instances[instance]
                pending.extend(source for name, source in pins.items() if name not in functions.get(master, {}))
            continue
        cut_nets[net] = driver

    # Name the nets of the patch
    # A cut net is found in the layout by the pin or port that drives it.
    def net_word(net):
        if net.startswith("1'b"):
            raise SystemExit(f"eco_cones: constant {net} on a cone cell")
        if net in cut_nets:
            instance, pin = cut_nets[net]
            if instance == "port":
                return f"port {tcl_word(db_name(pin))}"
            if instance in new_registers:
                return f"new {tcl_word(args.prefix + 'q_' + str(new_registers.index(instance)))}"
            if instance not in routed.instances:
                raise SystemExit(f"eco_cones: cut point {instance} is not in the routed netlist")
            return f"pin {tcl_word(db_name(instance))} {tcl_word(pin)}"
        return f"new {tcl_word(args.prefix + 'n_' + str(internal[net]))}"

    internal = {}
    for instance in cone_cells:
        for name, net in new.instances[instance][1].items():
            if net not in cut_nets and not net.startswith("1'b") and net not in internal:
                internal[net] = len(internal)

    # Write the patch
    with open(args.tcl, "w") as out:
        out.write(f"# ECO patch, written by scripts/eco_cones.py from {args.new} and {args.routed}\n")
        out.write("set eco_cells {\n")
        for number, instance in enumerate(cone_cells):
            master, pins = new.instances[instance]
            connections = " ".join(f"{{{pin} {net_word(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{args.prefix}{number} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for number, instance in enumerate(new_registers):
            master, pins = new.instances[instance]
            clock_net = pins.get("CLK")
            clock_driver = new_drivers.get(clock_net, ("", ""))
            clock_source = clock_driver[1] if clock_driver[0] == "port" else clock_driver[0]
            siblings = sorted(other for other, (other_master, other_pins) in new.instances.items()
                              if other_pins.get("CLK") == clock_net and other in routed.instances
                              and new_kinds[other] == "register")
            if not siblings:
                raise SystemExit(f"eco_cones: {instance} shares its clock with no register of the release")
            out.write(f"  {{{tcl_word(db_name(instance))} {master} {{{net_word(pins['D'])}}} "
                      f"{{new {tcl_word(args.prefix + 'q_' + str(number))}}} {tcl_word(db_name(clock_source))} "
                      f"{{{' '.join(tcl_word(db_name(s)) for s in siblings)}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for key in changed:
            instance, pin = key.split("/")
            if instance == "port":
                raise SystemExit(f"eco_cones: output port {pin} changed, which the patch does not take")
            out.write(f"  {{{tcl_word(db_name(instance))} {pin} {{{net_word(new_ends[key])}}}}}\n")
        out.write("}\n")

    # Report the comparison
    with open(args.report, "w") as out:
        out.write(f"Register comparison of {args.new} with {args.routed}\n\n")
        out.write(f"endpoints          {len(new_ends)}\n")
        out.write(f"unchanged          {unchanged}\n")
        out.write(f"changed            {len(changed)}\n")
        out.write(f"new                {len(added)}\n")
        out.write(f"gone               {len(removed)}\n")
        out.write(f"cone cells         {len(cone_cells)}\n")
        out.write(f"new registers      {len(new_registers)}\n")
        out.write(f"cut nets           {len(cut_nets)}\n\n")
        for key in changed:
            out.write(f"changed  {key}\n")
        for key in added:
            out.write(f"new      {key}\n")
    log(f"{len(cone_cells)} cone cells, {len(new_registers)} new registers, {len(changed)} pins to reconnect")
    log(f"wrote {args.tcl} and {args.report}")


if __name__ == "__main__":
    sys.exit(main())
