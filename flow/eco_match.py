#!/usr/bin/env python3
"""Functional patch of the routed netlist: the changed registers' cones of the resynthesized netlist, down to
the first nets that the routed netlist already has.

usage: eco_match.py BASE.v NEW.v WORK_DIR

Both netlists are cut at registers, macros and ports, which match by name. ABC's SAT sweep (dump_equiv) proves
which nets of the two are equal or opposite, and a sink that it leaves open gets a SAT call of its own. The
spare cells of the base (names starting spare_) take no part in the match. The copied logic is then mapped
again by ABC onto the kinds of the spare gate groups, so that each gate can be a spare. Where a base net that
the patch reads has other base nets equal to it (the copies of a buffer tree, say), the patch lists them, and the
layout stage taps the copy nearest each spare. The patch goes to
WORK_DIR/patch.tcl and a report to WORK_DIR/match.rpt.
"""
import gzip
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

ABC = os.environ.get("ABC", "yosys-abc")
SAT_SOLVER = os.environ.get("SAT_SOLVER", "yices-sat")
INVERTER = "INVx1_ASAP7_75t_R"
HELD_LOW = {"scan_en"}
SPARE_PREFIX = "spare_"
INSERTED_PORTS = ("scan_out[",)


# liberty

def read_liberty(paths):
    cells = {}
    opening = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'\s*(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.read().splitlines()
        stack = []
        cell = pin = None
        for line in lines:
            if "{" in line:
                match = opening.search(line)
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "sequential": False, "buses": {}})
                elif kind == "bus" and cell is not None and len(stack) == 3:
                    pin = cell["buses"].setdefault(name, {"direction": None})
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                    cell["sequential"] = True
                if "}" in line.split("{", 1)[1]:
                    stack.pop()
            elif "}" in line:
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
            elif pin is not None and stack and stack[-1] in ("pin", "bus") and ":" in line:
                match = attribute.match(line)
                if not match:
                    continue
                key, value = match.groups()
                if key == "direction":
                    pin["direction"] = value.strip()
                elif key == "function" and "function" in pin:
                    pin["function"] = value.strip()
                elif key == "clock" and "clock" in pin:
                    pin["clock"] = value.strip() == "true"
    return cells


def compile_function(text):
    """Liberty expression to a Python expression over v[pin], in bit-parallel form."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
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
            result = f"(M ^ {primary()})"
        elif token == "(":
            result = expression()
            take()
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        result = primary()
        while peek() in ("*", "&", "^") or (peek() not in (None, "+", "|", ")")):
            if peek() == "^":
                take()
                result = f"({result} ^ {primary()})"
                continue
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def expression():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    code = expression()
    inputs = sorted(set(re.findall(r"v\['([^']+)'\]", code)))
    return eval(f"lambda v, M: {code}"), inputs


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.#=]")


def odb_name(token):
    """A Verilog identifier as the layout database spells it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(odb_name(tokens[index + 1]))
            modules[module.name] = module
            end = tokens.index(";", index)
            module.ports = [odb_name(t) for t in tokens[index + 2:end] if t not in "(),"]
            index = end + 1
        elif token == "endmodule":
            module = None
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", index)
            body = tokens[index + 1:end]
            bits = None
            if body and body[0] == "[":
                bits = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                name = odb_name(name)
                if bits:
                    module.ranges[name] = bits
                if token != "wire":
                    module.directions[name] = token
            index = end + 1
        else:
            master = odb_name(token)
            name = odb_name(tokens[index + 1])
            end = tokens.index(";", index)
            body = tokens[index + 3:end - 1]
            connections = {}
            position = 0
            while position < len(body):
                if body[position] != ".":
                    position += 1
                    continue
                pin = body[position + 1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    if body[position] == "(":
                        depth += 1
                    elif body[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                connections[pin] = body[start:position]
                position += 1
            module.instances.append((master, name, connections))
            index = end + 1
    return modules


def expression_bits(module, parts):
    """Bits of a connection, most significant first; constants as '0' and '1'."""
    bits = []
    position = 0
    while position < len(parts):
        token = parts[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits.extend(str((number >> shift) & 1) for shift in reversed(range(int(width))))
            position += 1
            continue
        name = odb_name(token)
        if position + 1 < len(parts) and parts[position + 1] == "[":
            bits.append(f"{name}[{parts[position + 2]}]")
            position += 4
        elif name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
            position += 1
        else:
            bits.append(name)
            position += 1
    return bits


class Netlist:
    """A flat netlist: cells with pin-to-net maps, ports, and the driver of each net."""

    def __init__(self, path, top, library, exclude=None):
        modules = read_verilog(path)
        self.library = library
        self.cells = {}
        self.excluded = []
        self.inputs = []
        self.outputs = []
        top_module = modules[top]
        for port in top_module.ports:
            direction = top_module.directions.get(port)
            bits = expression_bits(top_module, [port])
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.flatten(modules, top_module, "", {})
        if exclude:
            self.excluded = sorted(name for name in self.cells if name.startswith(exclude))
            for name in self.excluded:
                del self.cells[name]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def flatten(self, modules, module, prefix, mapping):
        def net(bit):
            if bit in ("0", "1"):
                return bit
            return mapping.get(bit, prefix + bit)

        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                child_map = {}
                for pin, parts in connections.items():
                    formal = expression_bits(child, [pin])
                    actual = expression_bits(module, parts)
                    for f, a in zip(formal, actual):
                        child_map[f] = net(a)
                self.flatten(modules, child, prefix + name + "/", child_map)
                continue
            if master not in self.library:
                sys.exit(f"cell {master} of {prefix}{name} is in no library")
            pins = {}
            for pin, parts in connections.items():
                bits = [net(b) for b in expression_bits(module, parts)]
                if len(bits) == 1 and pin in self.library[master]["pins"]:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            self.cells[prefix + name] = (master, pins)

    def direction(self, master, pin):
        cell = self.library[master]
        if pin in cell["pins"]:
            return cell["pins"][pin]["direction"]
        return cell["buses"].get(pin.split("[")[0], {}).get("direction")

    def is_cut(self, master):
        cell = self.library[master]
        return cell["sequential"] or any(
            p["direction"] == "output" and not p["function"] for p in cell["pins"].values()) or bool(cell["buses"])

    def order(self, functions):
        """Combinational cells, each after the drivers of its inputs."""
        if hasattr(self, "_order"):
            return self._order
        known = set(self.inputs) | {"0", "1"}
        for name, (master, pins) in self.cells.items():
            if self.is_cut(master):
                known.update(net for pin, net in pins.items() if self.direction(master, pin) == "output")
        waiting = {}
        followers = defaultdict(list)
        ready = []
        for name, (master, pins) in self.cells.items():
            if self.is_cut(master):
                continue
            inputs = {net for pin, net in pins.items()
                      if self.direction(master, pin) == "input" and net not in known and net in self.driver}
            waiting[name] = len(inputs)
            for net in inputs:
                followers[net].append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    for follower in followers.pop(net, []):
                        waiting[follower] -= 1
                        if not waiting[follower]:
                            ready.append(follower)
        stuck = [name for name, count in waiting.items() if count]
        if stuck:
            sys.exit(f"{len(stuck)} cells are on a combinational loop, such as {stuck[:3]}")
        self._order = order
        return order

    def sinks(self):
        """Pins where a cycle's logic ends: data inputs of registers and macros, and output ports."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_cut(master):
                continue
            cell = self.library[master]
            for pin, net in pins.items():
                info = cell["pins"].get(pin)
                if self.direction(master, pin) != "input" or (info and info["clock"]):
                    continue
                found[(name, pin)] = net
        for port in self.outputs:
            if not port.startswith(INSERTED_PORTS):
                found[("port", port)] = port
        return found


# proofs

class Prover:
    """SAT on cones of both netlists down to their shared cut points."""

    def __init__(self, base, new, functions):
        self.sides = {"base": base, "new": new}
        self.functions = functions
        self.tables = {}
        self.calls = 0

    def truth(self, master, pin):
        key = (master, pin)
        if key not in self.tables:
            function, inputs = self.functions[master][pin]
            self.tables[key] = [function({p: (row >> i) & 1 for i, p in enumerate(inputs)}, 1) & 1
                                for row in range(1 << len(inputs))]
        return self.tables[key]

    def cone(self, side, net, variables, clauses):
        netlist = self.sides[side]
        stack = [net]
        while stack:
            net = stack[-1]
            key = (side, net)
            if key in variables:
                stack.pop()
                continue
            if net in ("0", "1") or net not in netlist.driver:
                variables[key] = len(variables) + 1
                clauses.append([variables[key] if net == "1" else -variables[key]])
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            if name == "port" or netlist.is_cut(netlist.cells[name][0]):
                cut = ("cut", pin if name == "port" else f"{name}/{pin}")
                if cut not in variables:
                    variables[cut] = len(variables) + 1
                    if cut[1] in HELD_LOW:
                        clauses.append([-variables[cut]])
                variables[key] = variables[cut]
                stack.pop()
                continue
            master, pins = netlist.cells[name]
            inputs = self.functions[master][pin][1]
            missing = [pins[p] for p in inputs if (side, pins[p]) not in variables]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            variables[key] = output = len(variables) + 1
            ins = [variables[(side, pins[p])] for p in inputs]
            for row, value in enumerate(self.truth(master, pin)):
                clause = [-ins[i] if (row >> i) & 1 else ins[i] for i in range(len(ins))]
                clause.append(output if value else -output)
                clauses.append(clause)
        return variables[(side, net)]

    def solve(self, variables, clauses):
        self.calls += 1
        with tempfile.NamedTemporaryFile("w", suffix=".cnf") as cnf:
            cnf.write(f"p cnf {len(variables) + 1} {len(clauses)}\n")
            cnf.write("".join(" ".join(map(str, c)) + " 0\n" for c in clauses))
            cnf.flush()
            result = subprocess.run([SAT_SOLVER, cnf.name], capture_output=True, text=True)
        answer = result.stdout.split()[:1]
        if answer not in (["sat"], ["unsat"]):
            sys.exit(f"{SAT_SOLVER} gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        return answer == ["sat"]

    def equal(self, new_net, base_net):
        """Whether SAT proves a net of the new netlist equal to one of the base."""
        variables = {}
        clauses = []
        a = self.cone("new", new_net, variables, clauses)
        b = self.cone("base", base_net, variables, clauses)
        # the miter asks for a difference
        clauses += [[a, b], [-a, -b]]
        return not self.solve(variables, clauses)


# equivalence classes

def buffer_root(netlist, functions, net):
    """The net behind a chain of buffers and inverters, and whether the chain inverts."""
    inverted = 0
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        if name == "port" or netlist.is_cut(netlist.cells[name][0]):
            break
        master, pins = netlist.cells[name]
        function, inputs = functions[master][pin]
        if len(inputs) != 1:
            break
        if function({inputs[0]: 1}, 1) & 1 == 0:
            inverted ^= 1
        net = pins[inputs[0]]
    return net, inverted


def write_blif(netlist, side, functions, prover, cut_names, path):
    """The netlist's logic between its cut points, with the cut points as inputs and its sinks as outputs."""
    names = {}
    lines = []

    def name(net):
        if net in names:
            return names[net]
        if net in ("0", "1") or net not in netlist.driver:
            names[net] = f"{side}_const{net if net == '1' else '0'}"
            return names[net]
        driver, pin = netlist.driver[net]
        if driver == "port" or netlist.is_cut(netlist.cells[driver][0]):
            key = pin if driver == "port" else f"{driver}/{pin}"
            if key in HELD_LOW:
                names[net] = f"{side}_const0"
            else:
                names[net] = cut_names.setdefault(key, f"c{len(cut_names)}")
            return names[net]
        names[net] = f"{side}{len(names)}"
        return names[net]

    for cell in netlist.order(functions):
        master, pins = netlist.cells[cell]
        for pin, (function, inputs) in functions[master].items():
            if pin not in pins:
                continue
            output = name(pins[pin])
            ins = [name(pins[p]) for p in inputs]
            rows = [format(row, f"0{len(inputs)}b")[::-1] if inputs else ""
                    for row, value in enumerate(prover.truth(master, pin)) if value]
            lines.append(f".names {' '.join(ins)} {output}")
            lines.extend(f"{row} 1" if inputs else "1" for row in rows)
    outputs = sorted({name(net) for net in netlist.sinks().values()})
    inputs = sorted({n for n in names.values() if n.startswith("c")}, key=lambda n: int(n[1:]))
    with open(path, "w") as handle:
        handle.write(f".model {side}\n.inputs {' '.join(inputs)}\n.outputs {' '.join(outputs)}\n")
        handle.write(f".names {side}_const0\n.names {side}_const1\n1\n")
        handle.write("\n".join(lines) + "\n.end\n")
    return {value: key for key, value in names.items()}


def equivalences(base, new, functions, prover, work):
    """For each net of the new netlist, the base nets that ABC proves equal (0) or opposite (1) to it."""
    cut_names = {}
    nets = {
        "base": write_blif(base, "base", functions, prover, cut_names, f"{work}/base.blif"),
        "new": write_blif(new, "new", functions, prover, cut_names, f"{work}/new.blif"),
    }
    result = subprocess.run([ABC, "-c", f"dump_equiv -C 10000 {work}/base.blif {work}/new.blif {work}/equiv.txt"],
                            capture_output=True, text=True)
    if result.returncode or not os.path.exists(f"{work}/equiv.txt"):
        sys.exit(f"{ABC} failed: {result.stdout[-400:]} {result.stderr[-400:]}")
    with open(f"{work}/abc.log", "w") as log:
        log.write(result.stdout + result.stderr)
    classes = defaultdict(list)
    with open(f"{work}/equiv.txt") as handle:
        for line in handle:
            parts = line.strip().split(":")
            if len(parts) < 3 or line.startswith("#"):
                continue
            number, side, node = parts[0], parts[1], parts[-1]
            net = nets[side].get(node)
            if net is not None:
                classes[number].append((side, net, int(parts[2] == "NOT")))
    equal = defaultdict(list)
    for members in classes.values():
        for side, net, polarity in members:
            if side != "new":
                continue
            for other_side, other, other_polarity in members:
                if other_side == "base":
                    equal[net].append((other, polarity ^ other_polarity))
    return equal


# patch

def liberty_files():
    """The slow corner's Liberty of every threshold and the macros', from the flow's settings."""
    settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
    script = f"source {{{settings}}}\nputs [join [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode or not result.stdout.split():
        sys.exit(f"no Liberty files from {settings}: {result.stderr[-300:]}")
    return result.stdout.split()


def spare_kinds():
    """The gate kinds that the patch may use, with their Liberty files, from the flow's settings."""
    settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
    script = (f"source {{{settings}}}\nputs [join $::env(SPARE_MAP_CELLS)]\n"
              f"puts [join $::env(LIB_FILES)]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) < 2 or not lines[0].split():
        sys.exit(f"no spare kinds from {settings}: {result.stderr[-300:]}")
    return lines[0].split(), lines[1].split()


def spare_liberty(kinds, paths, out):
    """A Liberty file of the spare kinds alone, cut from the kit's slow corner, for ABC's mapper."""
    blocks = {}
    header = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, flags=re.M)]
        if header is None and starts:
            header = text[:starts[0]]
        for start in starts:
            name = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", text[start:]).group(1)
            if name not in kinds or name in blocks:
                continue
            depth = 0
            position = text.index("{", start)
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if not depth:
                        break
                position += 1
            blocks[name] = text[start:position + 1]
    missing = [kind for kind in kinds if kind not in blocks]
    if missing or header is None:
        sys.exit(f"spare kinds without a Liberty cell: {missing}")
    with open(out, "w") as handle:
        handle.write(header + "\n".join(blocks[kind] for kind in kinds) + "\n}\n")


def map_to_spares(logic, external, functions, library, work):
    """The copied gates mapped again by ABC onto the spare kinds: the same function of the same base nets at
    each net that the registers and the rewired pins read."""
    kinds, paths = spare_kinds()
    spare_liberty(kinds, paths, f"{work}/spares.lib")
    names = {}

    def node(ref):
        if ref not in names:
            names[ref] = f"n{len(names)}"
        return names[ref]

    outputs = set()
    inputs = set()
    lines = []
    for name, master, connections in logic:
        for pin, direction, ref in connections:
            if direction != "output":
                continue
            function, pins = functions[master][pin]
            refs = {p: r for p, d, r in connections if d == "input"}
            ins = [node(refs[p]) for p in pins]
            outputs.add(ref)
            table = [format(row, f"0{len(pins)}b")[::-1]
                     for row in range(1 << len(pins))
                     if function({p: (row >> i) & 1 for i, p in enumerate(pins)}, 1) & 1]
            lines.append(f".names {' '.join(ins)} {node(ref)}")
            lines.extend(f"{row} 1" for row in table)
            inputs.update(refs[p] for p in pins)
    primary = sorted(inputs - outputs)
    if not external <= outputs | inputs:
        sys.exit(f"the patch reads nets that no copied gate drives: {sorted(external - outputs - inputs)[:3]}")
    with open(f"{work}/patch.blif", "w") as handle:
        handle.write(".model patch\n")
        handle.write(f".inputs {' '.join(node(ref) for ref in primary)}\n")
        # Every copied gate's output stays an output, so that each gate is mapped on its own and the patch keeps
        # the structure that synthesis gave it for the arrivals of its inputs.
        handle.write(f".outputs {' '.join(node(ref) for ref in sorted(outputs))}\n")
        handle.write("\n".join(lines) + "\n.end\n")

    script = (f"read_lib -w {work}/spares.lib; read_blif {work}/patch.blif; strash; dch; map; "
              f"write_blif {work}/patch_mapped.blif; print_gates")
    result = subprocess.run([ABC, "-c", script], capture_output=True, text=True)
    with open(f"{work}/abc_map.log", "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode or not os.path.exists(f"{work}/patch_mapped.blif"):
        sys.exit(f"{ABC} could not map the patch onto the spare kinds: {result.stdout[-400:]}")

    refs = {value: key for key, value in names.items()}
    mapped = []
    with open(f"{work}/patch_mapped.blif") as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == ".names":
            sys.exit(f"ABC left logic outside the spare kinds: {line}")
        if words[0] != ".gate":
            continue
        master = words[1]
        if master not in kinds:
            sys.exit(f"ABC used {master}, which is no spare kind")
        connections = []
        for pair in words[2:]:
            pin, net = pair.split("=")
            direction = "output" if library[master]["pins"][pin]["direction"] == "output" else "input"
            ref = refs.get(net)
            if ref is None:
                ref = f"new {tcl('eco_map_' + net)}"
            connections.append((pin, direction, ref))
        mapped.append((f"spare_map_{len(mapped)}", master, connections))
    if not mapped:
        sys.exit("ABC mapped the patch onto no gate")
    return mapped


def tcl(word):
    return "{" + word + "}"


def main():
    base_path, new_path, work = sys.argv[1:4]
    library = read_liberty(liberty_files())
    functions = {}
    for master, cell in library.items():
        functions[master] = {pin: compile_function(info["function"])
                             for pin, info in cell["pins"].items()
                             if info["direction"] == "output" and info["function"]}
    base = Netlist(base_path, "pcg", library, SPARE_PREFIX)
    new = Netlist(new_path, "pcg", library)
    prover = Prover(base, new, functions)
    equal = equivalences(base, new, functions, prover, work)

    new_cuts = sorted(name for name, (master, _) in new.cells.items()
                      if new.is_cut(master) and name not in base.cells)
    lost = sorted(name for name, (master, _) in base.cells.items()
                  if library[master]["sequential"] and name not in new.cells)
    if lost:
        sys.exit(f"{len(lost)} registers of the base are not in the new netlist, such as {lost[:3]}")

    def cut_key(netlist, net):
        root, inverted = buffer_root(netlist, functions, net)
        if root in ("0", "1"):
            return root, inverted
        driver, pin = netlist.driver.get(root, (None, None))
        if driver is None:
            return "0", inverted
        return (pin if driver == "port" else f"{driver}/{pin}"), inverted

    # sinks that ABC did not prove equal are decided by SAT
    base_sinks = base.sinks()
    new_sinks = new.sinks()
    changed = []
    by_sat = 0
    for key, net in sorted(new_sinks.items()):
        if key[0] in new_cuts:
            changed.append(key)
            continue
        if key not in base_sinks:
            sys.exit(f"sink {key} of the new netlist has no counterpart in the base")
        other = base_sinks[key]
        if (other, 0) in equal.get(net, []) or cut_key(new, net) == cut_key(base, other):
            continue
        by_sat += 1
        if not prover.equal(net, other):
            changed.append(key)

    # cones of the changed sinks, down to nets with an equal in the base
    matched = {}
    inverted = {}
    copied = {}
    alternatives = defaultdict(set)

    def base_cut_net(net):
        name, pin = new.driver[net]
        if name == "port":
            return net if net in base.driver else None
        if name not in base.cells:
            return None
        return base.cells[name][1].get(pin)

    def preference(candidate):
        net, flip = candidate
        driver = base.driver.get(net, ("port", ""))[0]
        master = base.cells[driver][0] if driver in base.cells else ""
        return flip, master.startswith(("BUF", "HB", "INV")), net

    def resolve(net):
        if net in matched or net in copied or net in inverted:
            return
        name, pin = new.driver[net]
        if name == "port" or new.is_cut(new.cells[name][0]):
            found = base_cut_net(net)
            if found is not None:
                matched[net] = found
            elif name == "port":
                sys.exit(f"port {net} is not in the base")
            else:
                copied[net] = name
            return
        candidates = sorted(equal.get(net, []), key=preference)
        if candidates:
            other, flip = candidates[0]
            (inverted if flip else matched)[net] = other
            # The other base nets of the same polarity carry the same signal elsewhere, such as the copies of a
            # buffer tree: the layout stage may tap whichever copy lies nearest the spare.
            alternatives[other].update(candidate for candidate, candidate_flip in candidates[1:]
                                       if candidate_flip == flip and not candidate.startswith(SPARE_PREFIX))
            return
        copied[net] = name
        master, pins = new.cells[name]
        for input_pin in functions[master][pin][1]:
            if pins[input_pin] not in ("0", "1"):
                resolve(pins[input_pin])

    for name, pin in changed:
        if name in new_cuts:
            master, pins = new.cells[name]
            copied[f"{name}/"] = name
            for other_pin, net in pins.items():
                if (name, other_pin) in new_sinks and net not in ("0", "1"):
                    resolve(net)
        else:
            resolve(new_sinks[(name, pin)])

    # the patch: cells in the new netlist's names, nets named after it with a prefix
    new_cells = sorted(set(copied.values()))

    def net_ref(net):
        if net in ("0", "1"):
            sys.exit("a copied cell has a constant input")
        if net in matched:
            return f"base {tcl(matched[net])}"
        if net in inverted:
            return f"new {tcl('eco_' + net + '_n')}"
        return f"new {tcl('eco_' + net)}"

    cell_rows = []
    clock_rows = []
    logic = []
    for name in new_cells:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            info = library[master]["pins"].get(pin)
            if info and info["clock"]:
                clock_rows.append(f"  {{{tcl(name)} {pin} {tcl(cut_key(new, net)[0])}}}")
            elif new.direction(master, pin) == "output":
                connections.append((pin, "output", f"new {tcl('eco_' + net)}"))
            else:
                connections.append((pin, "input", net_ref(net)))
        if library[master]["sequential"]:
            text = " ".join(f"{pin} {{{ref}}}" for pin, _, ref in connections)
            cell_rows.append(f"  {{{tcl(name)} {master} register {{{text}}}}}")
        else:
            logic.append((name, master, connections))
    for net, base_net in sorted(inverted.items()):
        logic.append((net + "_inv", INVERTER, [("A", "input", f"base {tcl(base_net)}"),
                                              ("Y", "output", f"new {tcl('eco_' + net + '_n')}")]))
    rewires = [(name, pin, net_ref(new_sinks[(name, pin)])) for name, pin in changed if name not in new_cuts]
    external = {ref for _, _, ref in rewires}
    for name in new_cells:
        master, pins = new.cells[name]
        if library[master]["sequential"]:
            external.update(net_ref(net) for pin, net in pins.items()
                            if new.direction(master, pin) == "input" and not library[master]["pins"][pin]["clock"])
    external = {ref for ref in external if ref.startswith("new ")}
    copied_kinds = sorted(master for _, master, _ in logic)
    mapped = map_to_spares(logic, external, functions, library, work)
    for name, master, connections in mapped:
        text = " ".join(f"{pin} {{{ref}}}" for pin, _, ref in connections)
        cell_rows.append(f"  {{{tcl(name)} {master} logic {{{text}}}}}")
    rewires = [f"  {{{tcl(name)} {pin} {{{ref}}}}}" for name, pin, ref in rewires]

    with open(f"{work}/patch.tcl", "w") as handle:
        handle.write("# generated by flow/eco_match.py from the base's routed netlist and the new synthesized one\n")
        used = {net for net in list(matched.values()) + list(inverted.values())}
        alternative_rows = [f"  {tcl(net)} {{{' '.join(tcl(other) for other in sorted(alternatives[net]))}}}"
                            for net in sorted(used) if alternatives.get(net)]
        for variable, rows in (("eco_cells", cell_rows), ("eco_clocks", clock_rows), ("eco_rewires", rewires),
                               ("eco_alternatives", alternative_rows)):
            handle.write(f"set {variable} {{\n" + "".join(row + "\n" for row in rows) + "}\n")

    with open(f"{work}/match.rpt", "w") as report:
        rows = [
            ("base cells", len(base.cells)),
            ("new netlist cells", len(new.cells)),
            ("new nets with a base equal", len(equal)),
            ("sinks decided by SAT", by_sat),
            ("changed sinks", len(changed)),
            ("nets matched", len(matched)),
            ("nets matched inverted", len(inverted)),
            ("other equal base nets", sum(len(alternatives[net]) for net in
                                                  set(matched.values()) | set(inverted.values()))),
            ("cells copied", len(new_cells)),
            ("inverters added", len(inverted)),
            ("base spare cells left out", len(base.excluded)),
            ("gates before mapping", len(logic)),
            ("gates on spare kinds", len(mapped)),
        ]
        report.writelines(f"{label:28s}{value}\n" for label, value in rows)
        report.write("\nchanged sinks\n")
        report.writelines(f"  {name}/{pin}{'  (new)' if name in new_cuts else ''}\n" for name, pin in changed)
        report.write("\nmatches\n")
        report.writelines(f"  {net} = {base_net}\n" for net, base_net in sorted(matched.items()))
        report.writelines(f"  {net} = !{base_net}\n" for net, base_net in sorted(inverted.items()))
        report.write("\ncopied cells\n")
        report.writelines(f"  {name} {new.cells[name][0]}\n" for name in new_cells)
        report.write("\ngates by kind, before and after mapping onto the spare kinds\n")
        before = defaultdict(int)
        after = defaultdict(int)
        for master in copied_kinds:
            before[master] += 1
        for _, master, _ in mapped:
            after[master] += 1
        for master in sorted(set(before) | set(after)):
            report.write(f"  {master:28s}{before[master]:5d}{after[master]:5d}\n")
    print(f"{len(changed)} changed sinks, {len(matched)} nets matched, {len(inverted)} inverted, "
          f"{len(new_cells)} cells copied, {by_sat} sinks by SAT, {len(mapped)} gates on spare kinds")


if __name__ == "__main__":
    main()
