#!/usr/bin/env python3
"""Maps the metal-only fix onto spare gates of the routed base.

Reads the base's final netlist, the synthesised netlist of the patched RTL and the mapping, finds where each
changed register's next-state logic takes the extra term, and checks by simulation that the mapped logic gives
the patched register inputs. Writes the gates and connections for the layout stage.
"""

import argparse
import glob
import random
import re
import subprocess
import sys

VECTOR_BITS = 8192
SPARE_CELLS = {
    "nand2": ("NAND2x1_ASAP7_75t_L", ["A", "B"]),
    "nor2": ("NOR2x1_ASAP7_75t_L", ["A", "B"]),
    "aoi21": ("AOI21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
    "oai21": ("OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
    "aoi22": ("AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "oai22": ("OAI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "ao22": ("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "xor2": ("XOR2x2_ASAP7_75t_L", ["A", "B"]),
    "xnor2": ("XNOR2x2_ASAP7_75t_L", ["A", "B"]),
    "inv2": ("INVx2_ASAP7_75t_L", ["A"]),
    "inv4": ("INVx4_ASAP7_75t_L", ["A"]),
    "buf4": ("BUFx4_ASAP7_75t_L", ["A"]),
}


class PlanError(Exception):
    pass


# liberty functions of the combinational cells, as python expressions over pin names
def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch)\s*\(", line) and cell:
                    sequential.add(cell)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1).strip()
    for cell in sequential:
        functions.pop(cell, None)
    return functions, sequential


PYTHON_EXPRESSIONS = {}


def python_expression(text):
    if text not in PYTHON_EXPRESSIONS:
        PYTHON_EXPRESSIONS[text] = compile(text.replace("!", "~").replace("*", "&").replace("+", "|"), text, "eval")
    return PYTHON_EXPRESSIONS[text]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        self.ports = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                declaration = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                name = unescape(declaration.group(5))
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(low, high), max(low, high) + 1):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)
                continue
            if words[0] in ("wire", "inout"):
                continue
            if words[0] == "assign":
                match = re.match(r"assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;{]+)\s*$", statement + " ")
                if match:
                    self.alias[unescape(match.group(1))] = unescape(match.group(2))
                continue
            match = re.match(r"(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise PlanError(f"{path}: statement not read: {statement[:80]}")
            cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                if net.strip():
                    pins[pin] = unescape(net)
            self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self, functions):
        for name, (cell, pins) in self.instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin in outputs or pin in ("QN", "Q", "H", "L"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


class Simulator:
    """Bit-parallel evaluation of a netlist cone; leaves are register outputs, ports and constants."""

    def __init__(self, netlist, functions, sequential, leaves, overrides=None):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.leaves = leaves
        self.overrides = overrides or {}
        self.values = {}
        self.mask = (1 << VECTOR_BITS) - 1

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(VECTOR_BITS)
        return self.leaves[key]

    def pin_value(self, instance, pin):
        if (instance, pin) in self.overrides:
            return self.overrides[(instance, pin)](self)
        return self.net(self.netlist.instances[instance][1][pin])

    def net(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net not in self.netlist.ports:
                raise PlanError(f"net {net} has no driver")
            value = self.leaf(("port", net))
        else:
            instance, pin = driver
            cell, pins = self.netlist.instances[instance]
            if cell.startswith("TIEHI"):
                value = self.mask
            elif cell.startswith("TIELO"):
                value = 0
            elif cell in self.sequential or cell.startswith(("DFF", "SDF")) or cell.startswith("fakeram"):
                # a register reads as its state; QN is its inverse
                state = self.leaf(("register", instance, "" if pin in ("Q", "QN") else pin))
                value = (~state & self.mask) if pin == "QN" else state
            else:
                names = {input_pin: self.pin_value(instance, input_pin) for input_pin in pins if input_pin != pin}
                value = eval(python_expression(self.functions[cell][pin]), {"__builtins__": {}}, names) & self.mask
        self.values[net] = value
        return value


def smt_expression(text, inputs):
    """A Liberty function as an SMT-LIB term, inputs given as terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|\S", text)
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
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise PlanError(f"function not read: {text}")
            return term
        if token in inputs:
            return inputs[token]
        if token in ("1", "0"):
            return "true" if token == "1" else "false"
        raise PlanError(f"function not read: {text}")

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")") and peek() != "*"):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if peek() is not None:
        raise PlanError(f"function not read: {text}")
    return term


class Smt:
    """Definitions of a netlist cone as SMT-LIB terms; leaves are shared between netlists."""

    def __init__(self, netlist, functions, sequential, prefix, leaves, lines, overrides=None):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.prefix = prefix
        self.leaves = leaves
        self.lines = lines
        self.overrides = overrides or {}
        self.names = {}

    def leaf(self, key):
        if key not in self.leaves:
            name = f"leaf{len(self.leaves)}"
            self.leaves[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return self.leaves[key]

    def pin(self, instance, pin):
        if (instance, pin) in self.overrides:
            return self.overrides[(instance, pin)](self)
        return self.net(self.netlist.instances[instance][1][pin])

    def net(self, net):
        net = self.netlist.resolve(net)
        if net in self.names:
            return self.names[net]
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net not in self.netlist.ports:
                raise PlanError(f"net {net} has no driver")
            term = self.leaf(("port", net))
        else:
            instance, pin = driver
            cell, pins = self.netlist.instances[instance]
            if cell.startswith("TIEHI"):
                term = "true"
            elif cell.startswith("TIELO"):
                term = "false"
            elif cell in self.sequential or cell.startswith(("DFF", "SDF", "fakeram")):
                state = self.leaf(("register", instance, "" if pin in ("Q", "QN") else pin))
                term = f"(not {state})" if pin == "QN" else state
            else:
                inputs = {input_pin: self.pin(instance, input_pin) for input_pin in pins if input_pin != pin}
                term = smt_expression(self.functions[cell][pin], inputs)
        name = f"{self.prefix}{len(self.names)}"
        self.lines.append(f"(define-fun {name} () Bool {term})")
        self.names[net] = name
        return name


def equivalent(build, leaves):
    """True when the two terms that build() defines are equal for every leaf value (z3)."""
    lines = []
    first, second = build(lines)
    declarations = [line for line in lines if line.startswith("(declare-const")]
    definitions = [line for line in lines if not line.startswith("(declare-const")]
    text = "\n".join(declarations + definitions + [f"(assert (not (= {first} {second})))", "(check-sat)"]) + "\n"
    result = subprocess.run(["z3", "-in", "-T:600"], input=text, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    raise PlanError(f"z3 gave no answer: {answer or result.stderr.strip()}")


def cone_pins(netlist, functions, net, limit=400):
    """Input pins of the combinational cells in the fan-in of a net, nearest first."""
    order = []
    queue = [netlist.resolve(net)]
    seen = set()
    while queue and len(order) < limit:
        net = queue.pop(0)
        driver = netlist.drivers.get(net)
        if not driver:
            continue
        instance, _ = driver
        cell, pins = netlist.instances[instance]
        if cell not in functions:
            continue
        for pin, input_net in pins.items():
            if pin in functions[cell]:
                continue
            if (instance, pin) not in seen:
                seen.add((instance, pin))
                order.append((instance, pin))
                queue.append(netlist.resolve(input_net))
    return order


def fanout_endpoints(netlist, functions, instance):
    """Register and port pins reached from the output of a combinational cell."""
    endpoints = set()
    stack = [instance]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin not in functions.get(cell, {}):
                continue
            net = netlist.resolve(net)
            for load, load_pin in netlist.loads.get(net, []):
                load_cell = netlist.instances[load][0]
                if load_cell in functions:
                    stack.append(load)
                else:
                    endpoints.add((load, load_pin))
            if net in netlist.ports or any(target == net for target in netlist.alias.values()):
                endpoints.add(("port", net))
    return endpoints


def read_mapping(path):
    changes = []
    change = None
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "register":
            change = {"register": words[1], "signals": {}, "gates": [], "term": None}
            changes.append(change)
        elif change is None:
            raise PlanError(f"{path}:{number}: '{words[0]}' before a register")
        elif words[0] == "signal" and len(words) == 3:
            change["signals"][words[1]] = words[2]
        elif words[0] == "gate" and len(words) >= 4 and words[1] in SPARE_CELLS:
            inputs = dict(word.split("=", 1) for word in words[3:])
            if sorted(inputs) != sorted(SPARE_CELLS[words[1]][1]):
                raise PlanError(f"{path}:{number}: {words[1]} takes {' '.join(SPARE_CELLS[words[1]][1])}")
            change["gates"].append((words[2], words[1], inputs))
        elif words[0] == "term" and len(words) == 3 and words[2] in ("true", "inverted"):
            change["term"] = (words[1], words[2] == "inverted")
        else:
            raise PlanError(f"{path}:{number}: line not read: {line}")
    for change in changes:
        if not change["gates"] or change["term"] is None:
            raise PlanError(f"{path}: {change['register']} needs gates and a term")
    return changes


def gate_terms(gates, values, functions, evaluate):
    """Values of the mapped gates, given the values of their signals."""
    values = dict(values)
    for name, kind, inputs in gates:
        cell, _ = SPARE_CELLS[kind]
        values[name] = evaluate(functions[cell]["Y"], {pin: values[source] for pin, source in inputs.items()})
    return values


def join_gates(term_gates, term, inverted, join, inverse):
    """The mapped gates with the join of the term into the joined net: net | term, or net & !term."""
    gates = list(term_gates)
    last_name, last_kind, last_inputs = gates[-1]
    inverse_signal = "joined_inverse_base" if inverse else "joined_inverse"
    inverter = [] if inverse else [("joined_inverse", "inv2", {"A": "joined"})]

    # a term that is the inverted AND of two signals joins in one gate: ao22 with a tied input, or aoi21
    if last_name == term and last_kind == "nand2" and inverted:
        first, second = last_inputs["A"], last_inputs["B"]
        if join == "or":
            return gates[:-1] + [("join", "ao22", {"A1": first, "A2": second, "B1": "joined", "B2": "tie_high"})]
        return gates[:-1] + inverter + [("join", "aoi21", {"A1": first, "A2": second, "B": inverse_signal})]

    # net | term = nand(!net, !term); net & !term = nor(!net, term)
    if (join == "or") != inverted:
        gates.append((f"{term}_inverse", "inv2", {"A": term}))
        term = f"{term}_inverse"
    return gates + inverter + [("join", "nand2" if join == "or" else "nor2", {"A": inverse_signal, "B": term})]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--choice", type=int, default=0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    random.seed(1)

    libraries = [path for pattern in arguments.liberty for path in glob.glob(pattern)]
    if not libraries:
        raise PlanError("no Liberty files")
    functions, sequential = read_functions(libraries)
    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    base.index(functions)
    patched.index(functions)
    report = []
    plan = []
    leaves = {}

    def simulate_expression(simulator):
        return lambda text, inputs: eval(python_expression(text), {"__builtins__": {}}, inputs) & simulator.mask

    def smt_evaluate(text, inputs):
        return smt_expression(text, inputs)

    for change in read_mapping(arguments.mapping):
        register = change["register"]
        for netlist, label in ((base, "base"), (patched, "patched")):
            if register not in netlist.instances:
                raise PlanError(f"{register} is not in the {label} netlist")
        data_net = base.instances[register][1]["D"]
        patched_net = patched.instances[register][1]["D"]
        reference = Simulator(patched, functions, sequential, leaves).net(patched_net)

        def compare(overrides):
            def build(lines):
                shared = {}
                first = Smt(base, functions, sequential, "b", shared, lines, overrides).net(data_net)
                second = Smt(patched, functions, sequential, "r", shared, lines).net(patched_net)
                return first, second
            return equivalent(build, leaves)

        if compare({}):
            raise PlanError(f"{register}: the base already gives the patched next state")

        # signals of the term: nets of the base, ports through their input buffers
        signals = {}
        for label, name in change["signals"].items():
            net = base.resolve(name)
            if net in base.ports:
                buffers = [load for load, _ in base.loads.get(net, []) if base.instances[load][0].startswith("BUF")]
                if len(buffers) != 1:
                    raise PlanError(f"port {name} has no single input buffer")
                net = base.instances[buffers[0]][1]["Y"]
            elif net not in base.drivers:
                raise PlanError(f"{register}: no net {name} in the base")
            signals[label] = net
        term_name, inverted = change["term"]

        def joined_value(kind, instance, pin, join, evaluate, negate, disjoin, conjoin, gates, signals):
            values = {label: kind.net(net) for label, net in signals.items()}
            term = gate_terms(gates, values, functions, evaluate)[term_name]
            if inverted:
                term = negate(term)
            net = kind.net(base.instances[instance][1][pin])
            return disjoin(net, term) if join == "or" else conjoin(net, negate(term))

        def simulation_override(instance, pin, join, gates=change["gates"], signals=signals):
            return lambda simulator: joined_value(
                simulator, instance, pin, join, simulate_expression(simulator), lambda value: ~value & simulator.mask,
                lambda first, second: first | second, lambda first, second: first & second, gates, signals)

        def smt_override(instance, pin, join, gates=change["gates"], signals=signals):
            return lambda smt: joined_value(
                smt, instance, pin, join, smt_evaluate, lambda term: f"(not {term})",
                lambda first, second: f"(or {first} {second})", lambda first, second: f"(and {first} {second})",
                gates, signals)

        # join points: a pin whose cell reaches only this register, where the net OR the term (or AND its
        # inverse) gives the patched next state
        candidates = []
        for level, (instance, pin) in enumerate(cone_pins(base, functions, data_net)):
            if fanout_endpoints(base, functions, instance) != {(register, "D")}:
                continue
            for join in ("or", "and_not"):
                simulator = Simulator(base, functions, sequential, leaves, {(instance, pin): simulation_override(instance, pin, join)})
                if simulator.net(data_net) != reference:
                    continue
                if compare({(instance, pin): smt_override(instance, pin, join)}):
                    candidates.append((level, instance, pin, join))
        if not candidates:
            raise PlanError(f"{register}: no pin of its next-state logic takes the term")

        # the join gate for each join point, fewest spares first; an inverse of the joined net found in the base
        # saves an inverter
        simulator = Simulator(base, functions, sequential, leaves)
        cone_nets = [base.resolve(base.instances[name][1][input_pin]) for name, input_pin in cone_pins(base, functions, data_net)]
        ranked = []
        for level, instance, pin, join in candidates:
            joined_net = base.resolve(base.instances[instance][1][pin])
            target = simulator.net(joined_net)
            inverse = next((net for net in cone_nets if simulator.net(net) == (~target & simulator.mask)), None)
            gates = join_gates(change["gates"], term_name, inverted, join, inverse is not None)
            ranked.append((len(gates), level, instance, pin, join, joined_net, inverse, gates))
        ranked.sort(key=lambda entry: entry[:2])
        if arguments.choice >= len(ranked):
            raise PlanError(f"{register}: choice {arguments.choice} of {len(ranked)} join points")
        _, level, instance, pin, join, joined_net, inverse, gates = ranked[arguments.choice]
        mapped_signals = dict(signals, joined=joined_net, tie_high="1'b1")
        if inverse is not None:
            mapped_signals["joined_inverse_base"] = inverse

        # the whole mapping against the patched netlist, proved
        def mapped_smt(smt, gates=gates, mapped_signals=mapped_signals):
            values = {label: smt.net(net) for label, net in mapped_signals.items()}
            return gate_terms(gates, values, functions, smt_evaluate)["join"]
        if not compare({(instance, pin): mapped_smt}):
            raise PlanError(f"{register}: the mapped logic does not give the patched next state")

        prefix = "metal_eco_" + register.split(".")[-1].replace("[", "_").replace("]", "").replace("_reg", "")
        report.append(f"{register}: {len(candidates)} join points, chosen {arguments.choice}: {instance}/{pin} "
                      f"({base.instances[instance][0]}, input {level} of the cone from D) on {joined_net}, {join}; "
                      f"{len(gates)} gates, equal to the patched next state (z3)")
        for number, (count, _, other_instance, other_pin, other_join, other_net, _, _) in enumerate(ranked):
            report.append(f"  join point {number}: {other_instance}/{other_pin} ({base.instances[other_instance][0]}) on "
                          f"{other_net}, {other_join}, {count} gates")
        for name, kind, inputs in gates:
            connections = " ".join(f"{pin_name}={mapped_signals.get(source, prefix + '_' + source)}"
                                   for pin_name, source in inputs.items())
            plan.append(f"gate {prefix}_{name} {kind} {connections}")
        plan.append(f"connect {instance} {pin} {prefix}_join")

    with open(arguments.output, "w") as file:
        file.write("\n".join(plan) + "\n")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"metal_eco_plan: {error}", file=sys.stderr)
        sys.exit(1)
