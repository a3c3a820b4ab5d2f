#!/usr/bin/env python3
"""Finds the registers whose next state differs between two netlists of one
top, and writes their fan-in cones from the new netlist as an ECO change list."""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
WIDTH = 512
MASK = (1 << WIDTH) - 1


# Liberty functions

def liberty_functions(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in functions:
                continue
            body = block(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = (compile_function(function.group(1)), verilog_function(function.group(1)))
            functions[name] = pins
    return functions


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise SystemExit("cones: unbalanced Liberty block")


def verilog_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([A-Za-z]\w*)'", r"(~\1)", expression)
    if expression.strip() == "1":
        return "1'b1"
    if expression.strip() == "0":
        return "1'b0"
    return re.sub(r"(?<![\w'])([A-Za-z]\w*)", r"{\1}", expression)


def compile_function(text):
    tokens = re.findall(r"\w+|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left}^{parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M^{parse_unary()})"
        token = take()
        if token == "(":
            value = parse_or()
            take()
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    expression = parse_or()
    return eval(f"lambda v, M: {expression}")


# Netlists

def bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-F_xz]+)$", expression)
    if constant:
        width = int(constant.group(1))
        value = constant.group(3).replace("_", "")
        binary = value if constant.group(2) == "b" else bin(int(value, 16))[2:]
        return ["1'b" + bit for bit in binary.zfill(width)[-width:]]
    if re.match(r"^(\\\S+|[\w$]+)\s*\[\d+\]$", expression):
        return [re.sub(r"\s+", "", expression)]
    name = expression.split()[0]
    if widths.get(name) is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, macro_outputs):
        self.macro_outputs = macro_outputs
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.widths = {}
        self.inputs = set()
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                span = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for name in declaration.group(5).split(","):
                    name = name.strip()
                    self.widths[name] = span
                    if declaration.group(1) == "input":
                        self.inputs.update(bits(name, self.widths))
                    elif declaration.group(1) == "output":
                        self.outputs.extend(bits(name, self.widths))
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(bits(left, self.widths), bits(right, self.widths)):
                    self.aliases[target] = source
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"cones: cannot read statement: {statement[:120]}")
            kind, name, connections = match.groups()
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                nets = bits(expression, self.widths)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[name] = (kind, pins)
        self.by_plain = {plain(name): name for name in self.cells}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    self.driver[self.resolve(net)] = (name, pin)

    def is_output(self, kind, pin):
        base = pin.split("[")[0]
        if kind in self.macro_outputs:
            return base in self.macro_outputs[kind]
        return base in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

    def is_boundary(self, kind):
        return bool(BOUNDARY.match(kind)) or kind in self.macro_outputs

    def resolve(self, net):
        for _ in range(100):
            if net not in self.aliases:
                break
            net = self.aliases[net]
        return net


def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


def leaf(netlist, net):
    if net.startswith("1'b"):
        return ("const", net[-1])
    if net not in netlist.driver:
        if net in netlist.inputs:
            return ("port", net)
        raise SystemExit(f"cones: net {net} has no driver")
    name, pin = netlist.driver[net]
    kind, _ = netlist.cells[name]
    if netlist.is_boundary(kind):
        return ("inst", plain(name), pin)
    return None


def plain(name):
    return name[1:] if name.startswith("\\") else name


def evaluate(netlist, functions):
    values = {}

    def value(net):
        net = netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = leaf(netlist, current)
            if source is not None:
                if source[0] == "const":
                    values[current] = MASK if source[1] == "1" else 0
                else:
                    values[current] = random_word(source)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            kind, pins = netlist.cells[name]
            inputs = {p: netlist.resolve(n) for p, n in pins.items() if not netlist.is_output(kind, p)}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            if kind not in functions or pin not in functions[kind]:
                raise SystemExit(f"cones: no function for {kind}/{pin}")
            values[current] = functions[kind][pin][0]({p: values[n] for p, n in inputs.items()}, MASK)
            stack.pop()
        return values[net]

    endpoints = {}
    for name, (kind, pins) in netlist.cells.items():
        if not netlist.is_boundary(kind):
            continue
        for pin, net in pins.items():
            if not netlist.is_output(kind, pin):
                endpoints[(plain(name), pin)] = value(net)
    for port in netlist.outputs:
        endpoints[("port", port)] = value(port)
    return endpoints, values


def comb_module(netlist, functions, module, prefix, named, extra_inputs=()):
    """The netlist's logic between its leaves and the endpoints, as assigns."""
    names = {}

    def wire(net):
        net = netlist.resolve(net)
        source = leaf(netlist, net)
        if source is not None:
            if source[0] == "const":
                return "1'b" + source[1]
            return "\\" + "/".join(source) + " "
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    inputs, lines = set(), []
    outputs = [("\\" + name + " ", net) for name, net in named]
    done = set()
    stack = [netlist.resolve(net) for _, net in outputs]
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        source = leaf(netlist, net)
        if source is not None:
            if source[0] != "const":
                inputs.add(wire(net))
            continue
        name, pin = netlist.driver[net]
        kind, pins = netlist.cells[name]
        template = functions[kind][pin][1]
        fields = {p: wire(n) for p, n in pins.items() if not netlist.is_output(kind, p)}
        lines.append(f"  assign {wire(net)} = {template.format(**fields)};")
        stack.extend(netlist.resolve(n) for p, n in pins.items() if not netlist.is_output(kind, p))
    inputs |= set(extra_inputs)
    text = [f"module {module}(" + ", ".join(sorted(inputs) + [o for o, _ in outputs]) + ");"]
    text += [f"  input {name};" for name in sorted(inputs)]
    text += [f"  output {name};" for name, _ in outputs]
    text += [f"  wire {name};" for name in names.values()]
    text += lines
    # Each output gets a gate of its own: the proof replaces a matched
    # signal everywhere it is used, so an output that is also an inner net
    # would let one unproved pair stand in the proof of another.
    text += [f"  assign {name} = ~(~{wire(net)});" for name, net in outputs]
    text.append("endmodule")
    return "\n".join(text) + "\n"


def endpoint_nets(netlist, keys):
    named = []
    for key in keys:
        if key[0] == "port":
            named.append(("/".join(key), key[1]))
        else:
            kind, pins = netlist.cells[netlist.by_plain[key[0]]]
            named.append(("/".join(key), pins[key[1]]))
    return named


def prove(old_named, new_named, old, new, functions, folder):
    """Pairs of functions that simulation found equal, proved by SAT; returns the names not proved."""
    os.makedirs(folder, exist_ok=True)
    texts = [comb_module(netlist, functions, "cones", "w", named) for netlist, named in ((old, old_named), (new, new_named))]
    inputs = set()
    for text in texts:
        inputs |= {line.strip()[len("input "):-1] for line in text.splitlines() if line.strip().startswith("input ")}
    with open(os.path.join(folder, "old.v"), "w") as handle:
        handle.write(comb_module(old, functions, "cones_old", "o", old_named, inputs))
    with open(os.path.join(folder, "new.v"), "w") as handle:
        handle.write(comb_module(new, functions, "cones_new", "n", new_named, inputs))
    script = ("read_verilog old.v new.v; equiv_make cones_old cones_new equiv; hierarchy -top equiv; "
              "equiv_simple; equiv_status")
    result = subprocess.run(["yosys", "-q", "-l", "prove.log", "-p", script], cwd=folder,
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    log = open(os.path.join(folder, "prove.log")).read()
    total = re.search(r"Found (\d+) \$equiv cells", log)
    proven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if total and int(total.group(1)) != len(new_named):
        raise SystemExit(f"cones: {total.group(1)} equivalence points for {len(new_named)} pairs")
    if proven is None:
        if result.returncode == 0 and total and "Equivalence successfully proven" in log:
            return []
        raise SystemExit(f"cones: the proof did not run to its end, see {folder}/prove.log")
    unproven = []
    for line in log.splitlines():
        match = re.search(r"Unproven \$equiv \S+: \\(\S+)_gold ", line)
        if match:
            unproven.append(match.group(1))
    if len(unproven) != int(proven.group(2)):
        raise SystemExit(f"cones: {proven.group(2)} unproven points, {len(unproven)} read from {folder}/prove.log")
    return unproven


def cone(netlist, nets, reusable=None, ends=()):
    """Cells behind the nets, down to leaves and to nets that an old net can stand for."""
    reusable = reusable or {}
    cells, seen, stack, reused = [], set(), [netlist.resolve(n) for n in nets], set()
    ends = {netlist.resolve(n) for n in ends}
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if leaf(netlist, net) is not None:
            continue
        if net in reusable and net not in ends:
            reused.add(net)
            continue
        name, _ = netlist.driver[net]
        if name in cells:
            continue
        cells.append(name)
        kind, pins = netlist.cells[name]
        stack.extend(netlist.resolve(n) for p, n in pins.items() if not netlist.is_output(kind, p))
    return cells, reused


def reference(netlist, net, internal, reused=None):
    net = netlist.resolve(net)
    if net in internal:
        return "{new " + tcl_word("eco_" + plain(net)) + "}"
    if reused and net in reused:
        return "{inst " + tcl_word(reused[net][0]) + " " + reused[net][1] + "}"
    source = leaf(netlist, net)
    if source is None:
        raise SystemExit(f"cones: net {net} is neither a leaf nor in the cone")
    return "{" + " ".join(tcl_word(part) for part in source) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[], help="CELL=OUTPUT,OUTPUT")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prove-dir", required=True)
    parser.add_argument("--available", help="instances of the routed database, one a line")
    parser.add_argument("--no-reuse", action="store_true", help="copy every cone whole")
    args = parser.parse_args()
    macro_outputs = {}
    for entry in args.macro:
        cell, names = entry.split("=")
        macro_outputs[cell] = set(names.split(","))
    sys.setrecursionlimit(100000)

    old = Netlist(args.old, macro_outputs)
    new = Netlist(args.new, macro_outputs)
    kinds = {kind for netlist in (old, new) for kind, _ in netlist.cells.values() if kind not in macro_outputs}
    functions = liberty_functions(args.liberty, kinds)
    old_values, old_nets = evaluate(old, functions)
    new_values, new_nets = evaluate(new, functions)

    changed = sorted(key for key in new_values if key in old_values and new_values[key] != old_values[key])
    same = [key for key in new_values if key in old_values and key not in changed]
    unproven = set(prove(endpoint_nets(old, same), endpoint_nets(new, same), old, new, functions,
                         os.path.join(args.prove_dir, "endpoints")))
    changed = sorted(set(changed) | {key for key in same if "/".join(key) in unproven})
    added_registers = sorted({plain(name) for name, (kind, _) in new.cells.items()
                              if new.is_boundary(kind) and (plain(name), ) and
                              not any(key[0] == plain(name) for key in old_values)})
    removed_registers = sorted({key[0] for key in old_values if key[0] != "port"} -
                               {key[0] for key in new_values if key[0] != "port"})
    if removed_registers:
        raise SystemExit(f"cones: registers without a counterpart in the new netlist: {removed_registers[:10]}")
    new_by_plain = {plain(name): name for name in new.cells}

    endpoints = [key for key in changed]
    for register in added_registers:
        kind, pins = new.cells[new_by_plain[register]]
        endpoints.extend((register, pin) for pin in pins if not new.is_output(kind, pin) and pin != "CLK")

    def endpoint_net(key):
        if key[0] == "port":
            return new.resolve(key[1])
        kind, pins = new.cells[new_by_plain[key[0]]]
        return new.resolve(pins[key[1]])

    # Old nets that can stand for nets of the new cones
    # Simulation pairs them by value; a pair is used only once SAT proves it.
    available = None
    if args.available:
        available = set(line.split()[0] for line in open(args.available) if line.strip())
    old_by_value = {}
    for net, value in sorted(old_nets.items()):
        if value in (0, MASK) or leaf(old, net) is not None:
            continue
        name, pin = old.driver[net]
        if available is not None and plain(name) not in available:
            continue
        old_by_value.setdefault(value, net)
    reusable = {net: old_by_value[value] for net, value in new_nets.items()
                if value in old_by_value and leaf(new, net) is None and not args.no_reuse}
    ends = [endpoint_net(key) for key in endpoints]
    proved = set()
    for attempt in range(30):
        cells, reused = cone(new, ends, reusable, ends)
        trial = sorted(reused - proved)
        if not trial:
            break
        refused = set(prove([(f"pair{i}", reusable[n]) for i, n in enumerate(trial)],
                            [(f"pair{i}", n) for i, n in enumerate(trial)], old, new, functions,
                            os.path.join(args.prove_dir, f"pairs{attempt}")))
        for index, net in enumerate(trial):
            if f"pair{index}" in refused:
                del reusable[net]
            else:
                proved.add(net)
    else:
        raise SystemExit("cones: the reused nets did not settle")
    reused_from = {net: (plain(old.driver[reusable[net]][0]), old.driver[reusable[net]][1]) for net in reused}
    internal = set()
    for name in cells:
        kind, pins = new.cells[name]
        internal.update(new.resolve(n) for p, n in pins.items() if new.is_output(kind, p))

    with open(args.out, "w") as out:
        out.write(f"# ECO change list, written by eco/cones.py from {args.old} and {args.new}\n")
        for register in added_registers:
            name = new_by_plain[register]
            kind, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if new.is_output(kind, pin):
                    connections.append(f"{pin} {{own}}")
                elif pin == "CLK":
                    connections.append(f"{pin} {reference(new, net, set())}")
            clock = new.resolve(pins["CLK"])
            siblings = sorted(plain(other) for other, (other_kind, other_pins) in new.cells.items()
                              if BOUNDARY.match(other_kind) and other_kind.startswith("DFF")
                              and plain(other) not in added_registers
                              and new.resolve(other_pins.get("CLK", "")) == clock)
            out.write(f"eco_register {tcl_word(register)} {kind} {{{' '.join(connections)}}} "
                      f"{{{' '.join(tcl_word(s) for s in siblings)}}}\n")
        for name in cells:
            kind, pins = new.cells[name]
            connections = [f"{pin} {reference(new, net, internal, reused_from)}" for pin, net in sorted(pins.items())]
            out.write(f"eco_cell {tcl_word('eco_' + plain(name))} {kind} {{{' '.join(connections)}}}\n")
        for key in endpoints:
            target = f"{{port {tcl_word(key[1])}}}" if key[0] == "port" else f"{{inst {tcl_word(key[0])} {key[1]}}}"
            out.write(f"eco_endpoint {target} {reference(new, endpoint_net(key), internal, reused_from)}\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints compared: {len(new_values)} over {WIDTH} random states\n")
        report.write(f"changed endpoints: {len(changed)}\n")
        for key in changed:
            report.write(f"  changed {key[0]}/{key[1]}\n")
        report.write(f"added registers: {len(added_registers)}\n")
        for register in added_registers:
            report.write(f"  added {register}\n")
        report.write(f"cone cells from the new netlist: {len(cells)}\n")
        report.write(f"old nets reused, each proved equal: {len(reused)}\n")
    print(f"cones: {len(new_values)} endpoints, {len(changed)} changed, {len(added_registers)} registers added, "
          f"{len(cells)} cells in their cones, {len(reused)} old nets reused")


if __name__ == "__main__":
    main()
