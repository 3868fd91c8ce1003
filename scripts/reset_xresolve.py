#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xresolve.py  Proven flop captures for the netlist reset run
# ----------------------------------------------------------------------------

import argparse
import bisect
import gzip
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="mpv")
parser.add_argument("--bench", required=True)
parser.add_argument("--bench-top", default="reset_4state_tb")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_noc"])
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--runs", type=int, default=40)
parser.add_argument("plusargs", nargs="*")
args = parser.parse_args()

WIDTH    = 256
MASK     = (1 << WIDTH) - 1
SHOWN    = 8
Z3_LIMIT = 60

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
report = open(out / "resolution.txt", "w")


def note(text):
    print(text, flush=True)
    report.write(text + "\n")
    report.flush()


def finish(passed, text):
    note(text)
    report.close()
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            take()
        elif token in "01":
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = factor()
        while peek() is not None and peek() not in "+|^)":
            if peek() in "*&":
                take()
            node = ("and", node, factor())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return either()


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def smt(node, terms):
    kind = node[0]
    if kind == "var":
        return terms[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    return f"({kind} {' '.join(smt(child, terms) for child in node[1:])})"


class Cell:
    def __init__(self, chunk):
        self.inputs, self.outputs = [], {}
        self.next_state = self.clock = self.gate_clock = None
        for piece in re.split(r"\bpin\s*\(", chunk)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', piece).group(1)
            direction = re.search(r"\bdirection\s*:\s*(\w+)", piece)
            direction = direction.group(1) if direction else None
            function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', piece)
            if direction == "input":
                self.inputs.append(name)
                if re.search(r"\bclock_gate_clock_pin\s*:\s*true", piece):
                    self.gate_clock = name
            elif direction == "output":
                self.outputs[name] = parse_function(function.group(1)) if function else None
        register = re.search(r"\bff\s*\([^)]*\)\s*\{([^}]*)\}", chunk)
        if register:
            body = register.group(1)
            self.next_state = parse_function(re.search(r'next_state\s*:\s*"([^"]*)"', body).group(1))
            clocked_on = re.search(r'clocked_on\s*:\s*"([^"]*)"', body).group(1).strip()
            self.clock = clocked_on.lstrip("!")
            self.clock_active = "0" if clocked_on.startswith("!") else "1"
        self.combinational = bool(self.outputs) and all(
            node is not None and variables(node) <= set(self.inputs) for node in self.outputs.values())


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = Cell(text[start:end])
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(token):
    token = token.strip()
    if re.fullmatch(r"\d*'[bh]0", token):
        return "1'b0"
    if re.fullmatch(r"\d*'[bh]1", token):
        return "1'b1"
    return token[1:] if token.startswith("\\") else token


def net_reference(token):
    token = token.strip()
    return token + " " if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
        if not start:
            finish(False, f"no module {top} in {path}")
        body = text[start.start():text.index("endmodule", start.start())]
        body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S)
        body = re.sub(r"(^|\s)//.*$", " ", body, flags=re.M)

        self.instances, self.drivers, self.references, self.inputs = {}, {}, {}, set()
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words or words[0] in ("wire", "output", "inout", "reg"):
                continue
            if words[0] == "input":
                self.inputs.update(net_name(name) for name in re.findall(r"(\\\S+|\w+)\s*$", words[1]))
                continue
            if words[0] == "assign":
                target, source = (part.strip() for part in words[1].split("=", 1))
                inverted = source.startswith("~")
                source = source.lstrip("~").strip()
                if re.fullmatch(r"\\\S+|[\w']+(\[\d+\])?", source):
                    self.drivers[net_name(target)] = ("assign", net_name(source), inverted)
                else:
                    self.drivers[net_name(target)] = ("assign", None, False)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            pins = {}
            for pin, value in pin_pattern.findall(match.group(3)):
                nets = [part for part in value.strip("{} \n").split(",") if part.strip()]
                if len(nets) == 1:
                    pins[pin] = net_name(nets[0])
                    self.references.setdefault(pins[pin], net_reference(nets[0]))
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net_name(net)
            self.instances[net_name(match.group(2))] = (match.group(1), pins)

    def bind(self, cells):
        for name, (kind, pins) in self.instances.items():
            if kind in cells:
                for pin in cells[kind].outputs:
                    if pin in pins:
                        self.drivers.setdefault(pins[pin], (name, pin))

        # Macro pin directions are not read, so every macro net without a
        # cell driver or port is taken as a macro output
        for name, (kind, pins) in self.instances.items():
            if kind not in cells:
                for pin, net in pins.items():
                    if not self.is_input(net) and not net.startswith("1'b"):
                        self.drivers.setdefault(net, (name, pin))

    def is_input(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.inputs

    def ancestor(self, net, cells):
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return net
            if driver[0] == "assign":
                net = driver[1]
                continue
            kind, pins = self.instances[driver[0]]
            cell = cells.get(kind)
            if cell is None:
                return None
            if cell.gate_clock:
                net = pins.get(cell.gate_clock)
            elif cell.combinational and len(cell.inputs) == 1:
                net = pins.get(cell.inputs[0])
            else:
                return None
        return None


# ----------------------------------------------------------------------------
# Waveform
# ----------------------------------------------------------------------------

class Waveform:
    def __init__(self, path):
        self.nets, self.changes, self.unit = {}, {}, 1e-12
        with open(path) as handle:
            header = []
            for line in handle:
                header.append(line)
                if line.startswith("$enddefinitions"):
                    break
            scale = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(header))
            if scale:
                self.unit = int(scale.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9,
                                                   "ps": 1e-12, "fs": 1e-15}[scale.group(2)]
            for line in header:
                if line.startswith("$var"):
                    fields = line.split()
                    width, code, name = int(fields[2]), fields[3], fields[4].lstrip("\\")
                    if fields[5] == "$end":
                        self.nets[name] = (code, None, width)
                    else:
                        high, low = map(int, fields[5].strip("[]").split(":"))
                        for offset in range(width):
                            bit = high - offset if high >= low else high + offset
                            self.nets[f"{name}[{bit}]"] = (code, offset, width)
            time = 0
            for line in handle:
                if not line.strip():
                    continue
                first = line[0]
                if first == "#":
                    time = int(line[1:])
                elif first in "bB":
                    value, code = line[1:].split()
                    self.record(code, time, value)
                elif first in "01xzXZ":
                    self.record(line[1:].strip(), time, first.lower())
        self.end = time

    def record(self, code, time, value):
        times, values = self.changes.setdefault(code, ([], []))
        if times and times[-1] == time:
            values[-1] = value
        else:
            times.append(time)
            values.append(value)

    def value(self, net, time):
        if net in ("1'b0", "1'b1"):
            return net[-1]
        if net not in self.nets or self.nets[net][0] not in self.changes:
            return "x"
        code, offset, width = self.nets[net]
        times, values = self.changes[code]
        index = bisect.bisect_right(times, time) - 1
        if index < 0:
            return "x"
        word = values[index].lower()
        if offset is None:
            return word
        word = word.rjust(width, word[0] if word[0] in "xz" else "0")
        return word[offset]

    def history(self, net):
        if net not in self.nets or self.nets[net][0] not in self.changes:
            return []
        times, _ = self.changes[self.nets[net][0]]
        return [(time, self.value(net, time)) for time in times]

    def rising(self, net):
        history = self.history(net)
        return [time for (_, before), (time, after) in zip(history, history[1:])
                if before == "0" and after == "1"]


# ----------------------------------------------------------------------------
# Proof of one capture
# ----------------------------------------------------------------------------

class Cone:
    def __init__(self, roots, time):
        self.time, self.order, self.sources, seen = time, [], {}, set()
        stack = [(net, False) for net in roots]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                self.order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if known(net, time):
                continue
            inputs = combinational_inputs(net)
            if inputs is None:
                self.sources[net] = source_label(net)
                continue
            stack.append((net, True))
            stack.extend((input_net, False) for input_net in inputs)

    def simulate(self, assignment):
        values = dict(assignment)

        def get(net):
            if net in values:
                return values[net]
            return MASK if waveform.value(net, self.time) == "1" else 0

        for net in self.order:
            driver = netlist.drivers[net]
            if driver[0] == "assign":
                values[net] = get(driver[1]) ^ (MASK if driver[2] else 0)
                continue
            kind, pins = netlist.instances[driver[0]]
            pin_values = {pin: get(pins.get(pin, "1'b0")) for pin in cells[kind].inputs}
            values[net] = evaluate(cells[kind].outputs[driver[1]], pin_values)
        return get

    def terms(self):
        names = {net: f"n{index}" for index, net in enumerate(list(self.sources) + self.order)}

        def term(net):
            if net in names:
                return names[net]
            return "true" if waveform.value(net, self.time) == "1" else "false"

        lines = [f"(declare-const {names[net]} Bool)" for net in self.sources]
        for net in self.order:
            driver = netlist.drivers[net]
            if driver[0] == "assign":
                body = f"(not {term(driver[1])})" if driver[2] else term(driver[1])
            else:
                kind, pins = netlist.instances[driver[0]]
                pin_terms = {pin: term(pins.get(pin, "1'b0")) for pin in cells[kind].inputs}
                body = smt(cells[kind].outputs[driver[1]], pin_terms)
            lines.append(f"(define-fun {names[net]} () Bool {body})")
        return lines, term


def known(net, time):
    return waveform.value(net, time) in "01"


def combinational_inputs(net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return None
    if driver[0] == "assign":
        return None if driver[1] is None else [driver[1]]
    kind, pins = netlist.instances[driver[0]]
    cell = cells.get(kind)
    if cell is None or not cell.combinational:
        return None
    return [pins.get(pin, "1'b0") for pin in cell.inputs]


def source_label(net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return f"input {net}" if netlist.is_input(net) else f"undriven {net}"
    if driver[0] == "assign":
        return f"assign {net}"
    return driver[0]


def sensitive_sources(cone, output, assignment):
    baseline = output(cone.simulate(assignment))
    found = []
    for net, label in sorted(cone.sources.items()):
        flipped = dict(assignment)
        flipped[net] ^= MASK
        if output(cone.simulate(flipped)) != baseline and label not in found:
            found.append(label)
    return found or sorted(set(cone.sources.values()))


def prove(flop, time, name):
    """Returns (value, proof text, sources) for the state captured after time."""
    kind, pins = netlist.instances[flop]
    cell = cells[kind]
    pin_nets = {pin: pins.get(pin, "1'b0") for pin in variables(cell.next_state)}
    cone = Cone(pin_nets.values(), time)
    generator = random.Random(f"{flop}@{time}")
    assignment = {net: generator.getrandbits(WIDTH) for net in cone.sources}

    def captured(get):
        return evaluate(cell.next_state, {pin: get(net) for pin, net in pin_nets.items()})

    state = captured(cone.simulate(assignment))
    if state not in (0, MASK):
        return None, "varies over the source values", sensitive_sources(cone, captured, assignment)

    value = 1 if state else 0
    lines, term = cone.terms()
    query = "\n".join(lines + [
        f"(assert (not (= {smt(cell.next_state, {pin: term(net) for pin, net in pin_nets.items()})} "
        f"{'true' if value else 'false'})))",
        "(check-sat)"]) + "\n"
    try:
        result = subprocess.run(["z3", "-in", f"-T:{Z3_LIMIT}"], input=query, capture_output=True,
                                text=True, timeout=Z3_LIMIT + 10)
        answer = result.stdout.strip().splitlines()[0] if result.stdout.strip() else result.stderr.strip()
    except subprocess.TimeoutExpired:
        answer = "timeout"
    if answer == "unsat":
        return value, f"z3 unsat over {len(cone.sources)} sources", []
    if answer == "sat":
        return None, "z3 sat, not fixed", sorted(set(cone.sources.values()))
    finish(False, f"{name}: z3 gave no answer ({answer or 'no output'})")


def force_target(flop, state, time):
    """Returns the one unknown input pin net and the value that gives state."""
    kind, pins = netlist.instances[flop]
    cell = cells[kind]
    pin_nets = {pin: pins.get(pin, "1'b0") for pin in variables(cell.next_state)}
    unknown = [pin for pin, net in pin_nets.items() if not known(pin_nets[pin], time)]
    values = {pin: MASK if waveform.value(net, time) == "1" else 0 for pin, net in pin_nets.items()}

    # A scan flop's SI is unknown too before reset, but with SE low the next
    # state does not depend on it, so only the inputs that matter count
    def matters(pin):
        others = [other for other in unknown if other != pin]
        for combination in range(1 << len(others)):
            trial = dict(values)
            for bit, other in enumerate(others):
                trial[other] = MASK if combination >> bit & 1 else 0
            trial[pin] = 0
            low = evaluate(cell.next_state, trial)
            trial[pin] = MASK
            if evaluate(cell.next_state, trial) != low:
                return True
        return False

    unknown = [pin for pin in unknown if matters(pin)]
    if len(unknown) != 1:
        return None, None
    for value in (0, 1):
        values[unknown[0]] = MASK if value else 0
        if evaluate(cell.next_state, values) == (MASK if state else 0):
            return pin_nets[unknown[0]], value
    return None, None


# ----------------------------------------------------------------------------
# Simulation with forces
# ----------------------------------------------------------------------------

def simulate(run, forces):
    generated = out / "reset_xresolve.v"
    scale = waveform_unit / 1e-9
    blocks = ["`timescale 1ns/1ps", "", "module reset_xresolve;", "",
              "  initial begin",
              f'    $dumpfile("{out / "dump.vcd"}");',
              f"    $dumpvars(1, {args.bench_top}.dut);",
              "  end"]
    for time, net, value in sorted(forces):
        target = f"{args.bench_top}.dut.{netlist.references.get(net, net)}"
        blocks += ["",
                   "  initial begin",
                   f"    #{(time - 1) * scale:.4f} force {target} = 1'b{value};",
                   f"    #{2 * scale:.4f} release {target};",
                   "  end"]
    generated.write_text("\n".join(blocks + ["", "endmodule", ""]))

    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(out / "sim.vvp"), "-s", args.bench_top,
               "-s", "reset_xresolve", args.bench, str(generated), args.netlist,
               *args.models, *args.cells]
    with open(compile_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            finish(False, f"run {run}: compile failed, see {compile_log}")

    sim_log = out / "sim.log"
    with open(sim_log, "w") as log:
        status = subprocess.run(["timeout", str(args.timeout), "vvp", "-n", str(out / "sim.vvp"),
                                 *args.plusargs], stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        finish(False, f"run {run}: simulation failed (exit status {status}), see {sim_log}")
    return sim_log.read_text().splitlines()


# ----------------------------------------------------------------------------
# Captures to prove
# ----------------------------------------------------------------------------

def reset_edges(lines):
    """Returns {clock: (first reset edge, release edge)} from the testbench summary."""
    edges = {}
    for line in lines:
        core = re.match(r"core: E (\d+) R (\d+),", line)
        fabric = re.match(r"fabric: N (\d+) M (\d+),", line)
        if core:
            edges[args.clocks[0]] = (int(core.group(1)), int(core.group(2)))
        if fabric and len(args.clocks) > 1:
            edges[args.clocks[1]] = (int(fabric.group(1)), int(fabric.group(2)))
    return edges


def captures(edges, after):
    """Returns (time, clock, edge, flop, kind) for every unknown capture past after."""
    found = []
    for clock, domain in flops.items():
        first, release = edges[clock]
        times = waveform.rising(clock)
        if len(times) < release:
            continue
        index = {time: number for number, time in enumerate(times, 1)}
        for flop, clock_net, output, active in domain:

            def fired(time):
                return (waveform.value(clock_net, time - 1) not in (active, "x", "z")
                        and waveform.value(clock_net, time) == active)

            for number in range(first, release):
                time = times[number - 1]
                if time > after and fired(time) and not known(output, time):
                    found.append((time, clock, number, flop, "reset"))

            history = waveform.history(output)
            for (_, before), (time, value) in zip(history, history[1:]):
                if before in "01" and value not in "01" and time > after and time >= times[release - 1]:
                    clean = index.get(time, 0) >= release and fired(time)
                    found.append((time, clock, index.get(time, 0), flop, "release" if clean else "clock"))
    return sorted(found)


def resolve(edges, after):
    """Returns forces for the earliest fixed captures, noting those not fixed."""
    new, group = [], None
    for time, clock, number, flop, kind in captures(edges, after):
        if new and time > group:
            break
        group = time
        name = f"edge {number} {clock} {flop}"
        if kind == "clock":
            unfixed.setdefault(f"{name}: captured unknown without a clean clock edge")
            continue
        if (time, flop) in forced:
            finish(False, f"{name}: still unknown after its force")
        value, proof, sources = prove(flop, time - 1, name)
        if value is None:
            if kind == "release":
                unfixed.setdefault(f"{name}: {proof}, sources {shown(sources)}")
            continue
        net, level = force_target(flop, value, time - 1)
        if net is None:
            unfixed.setdefault(f"{name}: {proof}, but no single input to force")
            continue
        new.append((time, net, level))
        forced.add((time, flop))
        note(f"{name}: input {net} fixed at {level} ({proof}), forced")
    return new


def shown(sources):
    return ", ".join(sources[:SHOWN]) + (" ..." if len(sources) > SHOWN else "")


def explain(error):
    """Names the unknown sources of the control output in the first error."""
    match = re.search(r"(\w+) unknown after edge (\d+)", error)
    if not match:
        return
    port, number = match.group(1), int(match.group(2))
    time = waveform.rising(args.clocks[0])[number - 1]
    roots = [net for net in waveform.nets
             if re.fullmatch(rf"{port}(\[\d+\])?", net) and not known(net, time)]
    sources = sorted(set(Cone(roots, time).sources.values()))
    note(f"{port} after edge {number} depends on {shown(sources)}")


# ----------------------------------------------------------------------------
# Resolution loop
# ----------------------------------------------------------------------------

for tool in ("iverilog", "vvp", "z3", "timeout"):
    if shutil.which(tool) is None:
        finish(False, f"{tool} not found")

netlist = Netlist(args.netlist, args.top)
cells = read_liberty(args.liberty, {kind for kind, _ in netlist.instances.values()})
netlist.bind(cells)

flops = {clock: [] for clock in args.clocks}
for name, (kind, pins) in netlist.instances.items():
    cell = cells.get(kind)
    if cell is None or cell.next_state is None:
        continue
    root = netlist.ancestor(pins.get(cell.clock), cells)
    output = next((pins[pin] for pin in cell.outputs if pin in pins), None)
    if root in flops and output is not None:
        flops[root].append((name, pins[cell.clock], output, cell.clock_active))
missing = sorted({kind for kind, _ in netlist.instances.values()} - set(cells))
note("flops checked: " + ", ".join(f"{len(flops[clock])} on {clock}" for clock in args.clocks)
     + f", outputs of {' '.join(missing) or 'no cell'} taken as sources")

waveform_unit = 1e-12
forces, forced, unfixed, settled = [], set(), {}, -1
for run in range(1, args.runs + 1):
    lines = simulate(run, forces)
    errors = [line for line in lines if line.startswith("ERROR")]
    verdict = next((line for line in lines if line in ("PASS", "FAIL")), "no verdict")
    note(f"run {run}: {len(forces)} forces, {len(errors)} errors, {verdict}")
    if verdict == "PASS" and not errors:
        finish(True, f"resolved with {len(forces)} forces")

    waveform = Waveform(out / "dump.vcd")
    waveform_unit = waveform.unit
    edges = reset_edges(lines)
    if set(edges) != set(args.clocks):
        finish(False, f"run {run}: no reset edges in the simulation log")

    # Forces change nothing before their edge, so earlier captures are not
    # proved again. The last forced edge is, to catch a force that failed.
    # A capture that is not fixed stays unknown, as a real unknown would.
    new = resolve(edges, settled)
    if not new:
        for line in list(unfixed)[:SHOWN]:
            note(line)
        if len(unfixed) > SHOWN:
            note(f"{len(unfixed) - SHOWN} more captures not fixed")
        for error in errors[:1]:
            note(error)
            explain(error)
        finish(False, f"{len(errors)} errors remain, no capture left that is proven fixed")
    forces += new
    settled = max(time for time, _, _ in new) - 1

finish(False, f"still failing after {args.runs} runs")
