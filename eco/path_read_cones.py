#!/usr/bin/env python3
# ==============================================================================
# path_read_cones.py : changed endpoints and their cones
# ==============================================================================

import gzip
import hashlib
import heapq
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

netlist_a     = os.environ["HOOLOCK_NETLIST_A"]
netlist_b     = os.environ["HOOLOCK_NETLIST_B"]
lef_files     = os.environ["HOOLOCK_LEFS"].split()
liberty_files = os.environ["HOOLOCK_LIBERTY"].split()
plan_file     = os.environ["HOOLOCK_CONES"]
work          = os.environ["HOOLOCK_CONES_WORK"]
database_nets = os.environ.get("HOOLOCK_DATABASE_NETS", "")
reuse         = os.environ.get("HOOLOCK_PATH_READ_REUSE", "1") == "1"
substitute    = reuse and os.environ.get("HOOLOCK_PATH_READ_SUBSTITUTE", "1") == "1"
abc           = os.environ.get("HOOLOCK_ABC", "yosys-abc")

UNIFORM_BITS        = 4096
BIASED_BITS         = 2048
SIMULATION_BITS     = UNIFORM_BITS + 2 * BIASED_BITS
INVERTER            = "INVx1_ASAP7_75t_R"
NEAREST             = 3
SUBSTITUTION_REACH  = 4000
SUBSTITUTION_ROUNDS = 4
REGISTER            = re.compile(r"^(DFFHQN|SDFH)x")
CLOCK_GATE          = re.compile(r"^ICGx")
SYMMETRIC           = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")
FIRST_STAGE         = re.compile(r"(^|\.)meta($|[.\[$])")

os.makedirs(work, exist_ok=True)


def function_of(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL|SRAM)$", "", master)


def digest(*parts):
    return hashlib.sha1(repr(parts).encode()).hexdigest()[:20]


def tcl(word):
    return "{" + word + "}"


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

directions = defaultdict(dict)
blocks = set()
for lef in lef_files:
    macro = pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def pin_direction(master, pin):
    table = directions.get(master)
    if table is None:
        sys.exit(f"path_read_cones: no LEF for {master}")
    direction = table.get(pin, table.get(re.sub(r"\[\d+\]$", "", pin)))
    if direction is None:
        sys.exit(f"path_read_cones: {master} has no pin {pin}")
    return direction


# Output functions of the standard cells, as Python expressions over the
# input pin names on bit vectors
functions = {}
for path in liberty_files:
    if "fake" in os.path.basename(path):
        continue
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                expression = match.group(1).strip()
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = {"0": "ZERO", "1": "ONE"}.get(expression, expression)
                functions[(cell, pin)] = expression

# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

# Names follow the database: an escaped identifier keeps its brackets as
# escaped characters, a bit of a declared bus does not.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdh][0-9a-fA-F_xz]+)|(\d+)|(\S)")


def database_name(escaped):
    return escaped.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            raw = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", raw)
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, based, number, other = match.groups()
            if escaped is not None:
                self.tokens.append(("id", database_name(escaped)))
            elif word is not None:
                self.tokens.append(("id", word))
            elif based is not None:
                self.tokens.append(("const", based))
            elif number is not None:
                self.tokens.append(("num", int(number)))
            else:
                self.tokens.append(("sym", other))
        self.position = 0
        self.parse()
        del self.tokens
        self.index()

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, symbol):
        token = self.take()
        if token != ("sym", symbol):
            sys.exit(f"path_read_cones: expected {symbol}, found {token}")

    def parse(self):
        while self.peek() != ("id", "module"):
            self.take()
        while self.take() != ("sym", ";"):
            pass
        while True:
            value = self.take()[1]
            if value == "endmodule":
                return
            if value in ("input", "output", "wire", "inout"):
                self.declaration(value)
            elif value == "assign":
                sys.exit("path_read_cones: the netlist has an assign statement")
            else:
                self.instance(value)

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == ("sym", "["):
            self.take()
            msb = self.take()[1]
            self.expect(":")
            lsb = self.take()[1]
            self.expect("]")
        names = []
        while True:
            names.append(self.take()[1])
            if self.take() == ("sym", ";"):
                break
        for name in names:
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind in ("input", "output"):
                self.ports[name] = kind

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.take()
        if token == ("sym", "{"):
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == ("sym", "}"):
                    return bits
        if token[0] == "const":
            width, value = token[1].split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = token[1]
        if self.peek() == ("sym", "["):
            self.take()
            msb = self.take()[1]
            if self.peek() == ("sym", ":"):
                self.take()
                lsb = self.take()[1]
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def instance(self, master):
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek() != ("sym", ")"):
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            bits = [] if self.peek() == ("sym", ")") else self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self.peek() == ("sym", ","):
                self.take()
        self.expect(")")
        self.expect(";")
        self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        for port, kind in self.ports.items():
            if kind == "input":
                for bit in self.bits(port):
                    self.driver[bit] = ("port", bit, None)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net.startswith("const:") and pin_direction(master, pin) == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if pin_direction(master, pin) != "OUTPUT"]

    def outputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if pin_direction(master, pin) == "OUTPUT"]


# ------------------------------------------------------------------------------
# Leaves and order
# ------------------------------------------------------------------------------

def register_keys(netlist):
    """Registers go by name without Yosys's cell suffix. Anonymous ones go by
    their order of creation, which pairs them between the two netlists; a
    wrong pair only makes their cones differ."""
    keys = {}
    anonymous = []
    for name, (master, _) in netlist.cells.items():
        if not REGISTER.match(master):
            continue
        stripped = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
        if re.fullmatch(r"_\d+_", stripped):
            anonymous.append(name)
        else:
            keys[name] = stripped
    for ordinal, name in enumerate(sorted(anonymous, key=lambda n: int(n.strip("_")))):
        keys[name] = f"anonymous:{ordinal}"
    return keys


class Design:
    def __init__(self, path):
        self.netlist = Netlist(path)
        self.keys = register_keys(self.netlist)
        self.order = self.topological()

    def leaf(self, net):
        """Leaf name of a net, or None for the output of a logic cell."""
        if net.startswith("const:"):
            return net
        source = self.netlist.driver.get(net)
        if source is None:
            return f"undriven:{net}"
        kind, name, pin = source
        if kind == "port":
            return f"port:{name}"
        master = self.netlist.cells[name][0]
        if REGISTER.match(master):
            return f"register:{self.keys[name]}"
        if master in blocks:
            return f"macro:{name}:{pin}"
        if CLOCK_GATE.match(master):
            return f"gate:{name}"
        function = function_of(master)
        if function == "TIEHI":
            return "const:1"
        if function == "TIELO":
            return "const:0"
        return None

    def topological(self):
        logic = [name for name, (master, _) in self.netlist.cells.items()
                 if not (REGISTER.match(master) or CLOCK_GATE.match(master) or master in blocks
                         or function_of(master) in ("TIEHI", "TIELO"))]
        waiting = {}
        users = defaultdict(list)
        for name in logic:
            count = 0
            for _, net in self.netlist.inputs(name):
                if self.leaf(net) is None:
                    users[self.netlist.driver[net][1]].append(name)
                    count += 1
            waiting[name] = count
        ready = [name for name in logic if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            sys.exit("path_read_cones: the netlist has a combinational loop")
        return order


print("Reading revision A", netlist_a)
design_a = Design(netlist_a)
print("Reading revision B", netlist_b)
design_b = Design(netlist_b)

# ------------------------------------------------------------------------------
# Structural signatures and simulation
# ------------------------------------------------------------------------------

# A signature holds the cell functions back to the leaves, without sizes or
# threshold voltages, so equal signatures mean equal logic. The simulation
# drives every leaf of both revisions with the same random vectors.
# Uniform vectors almost never match a wide compare (the tag compare against
# the macros' words), which then looks constant and is never paired with
# the database. Two biased blocks, with leaves mostly 0 and mostly 1, make
# such compares hit.
MASK = (1 << SIMULATION_BITS) - 1
leaf_vectors = {}


def leaf_vector(leaf):
    if leaf == "const:0":
        return 0
    if leaf == "const:1":
        return MASK
    if leaf not in leaf_vectors:
        source = random.Random(leaf)
        uniform = source.getrandbits(UNIFORM_BITS)
        sparse = dense = (1 << BIASED_BITS) - 1
        for _ in range(5):
            sparse &= source.getrandbits(BIASED_BITS)
            dense &= source.getrandbits(BIASED_BITS)
        dense ^= (1 << BIASED_BITS) - 1
        leaf_vectors[leaf] = uniform | sparse << UNIFORM_BITS | dense << (UNIFORM_BITS + BIASED_BITS)
    return leaf_vectors[leaf]


compiled = {}


def evaluate(master, pin, values):
    key = (master, pin)
    if key not in compiled:
        if key not in functions:
            sys.exit(f"path_read_cones: no Liberty function for {master}/{pin}")
        compiled[key] = compile(functions[key], key[0], "eval")
    values["ZERO"] = 0
    values["ONE"] = MASK
    return eval(compiled[key], {}, values) & MASK


def analyse(design):
    netlist = design.netlist
    signature = {}
    vector = {}

    def value_of(net):
        if net in vector:
            return signature[net], vector[net]
        leaf = design.leaf(net)
        signature[net] = digest("leaf", leaf)
        vector[net] = leaf_vector(leaf)
        return signature[net], vector[net]

    for name in design.order:
        master, _ = netlist.cells[name]
        inputs = netlist.inputs(name)
        pairs = [value_of(net) for _, net in inputs]
        function = function_of(master)
        parts = sorted(p[0] for p in pairs) if SYMMETRIC.match(function) else \
            [f"{pin}={p[0]}" for (pin, _), p in zip(inputs, pairs)]
        values = {pin: p[1] for (pin, _), p in zip(inputs, pairs)}
        for pin, net in netlist.outputs(name):
            signature[net] = digest(function, pin, *parts)
            vector[net] = evaluate(master, pin, dict(values))
    design.signature = signature
    design.vector = vector
    design.value_of = value_of


analyse(design_a)
analyse(design_b)

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

def clock_root(design, cell):
    """Clock port and clock gates behind a clock pin, as one string."""
    netlist = design.netlist
    gates = []
    net = netlist.cells[cell][1].get("CLK")
    while net is not None:
        kind, name, _ = netlist.driver.get(net, ("undriven", net, None))
        if kind == "port":
            return "/".join([name] + list(reversed(gates)))
        master, pins = netlist.cells.get(name, ("", {}))
        inputs = netlist.inputs(name) if kind == "cell" else []
        if kind == "cell" and CLOCK_GATE.match(master):
            gates.append(name)
            net = pins.get("CLK")
        elif kind == "cell" and function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
            net = inputs[0][1]
        else:
            return f"(logic at {net})"
    return "(open)"


def endpoints(design):
    """Key -> (kind, cell or port, pin, net, clock)"""
    netlist = design.netlist
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if REGISTER.match(master):
            found[("register", design.keys[name])] = ("register", name, "D", pins.get("D"), clock_root(design, name))
        elif CLOCK_GATE.match(master):
            found[("gate", name)] = ("gate", name, "ENA", pins.get("ENA"), clock_root(design, name))
        elif master in blocks:
            for pin, net in pins.items():
                if pin_direction(master, pin) == "OUTPUT" or re.search(r"clk$", pin):
                    continue
                found[("macro", name, pin)] = ("macro", name, pin, net, "")
    for port, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.bits(port):
                found[("port", bit)] = ("port", bit, "", bit, "")
    return found


endpoints_a = endpoints(design_a)
endpoints_b = endpoints(design_b)


def net_value(design, net):
    if net is None:
        return digest("open"), 0
    return design.value_of(net)


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Both revisions go into one combinational network over the shared leaves,
# with one output for each pair that the simulation could not tell apart,
# the difference of the pair or of a net and a complement. ABC's SAT sweeping
# turns every proven pair's output into constant 0; a pair that it leaves
# open counts as different. Revision A's nets in substitutions are read
# from revision B's nets that replace them.
def write_network(path, pairs, substitutions):
    identifiers = {}

    def identifier(prefix, design, net, load=True):
        if net.startswith("const:"):
            return f"c{net[6:]}"
        if prefix == "a" and load and net in substitutions:
            replacement, inverted = substitutions[net]
            return f"{'t' if inverted else 's'}{identifier('b', design_b, replacement)}"
        leaf = design.leaf(net)
        key = ("leaf", leaf) if leaf is not None else (prefix, net)
        if key not in identifiers:
            identifiers[key] = f"{'l' if leaf is not None else prefix}{len(identifiers)}"
        return identifiers[key]

    body = []
    for prefix, design in (("a", design_a), ("b", design_b)):
        netlist = design.netlist
        for name in design.order:
            master, _ = netlist.cells[name]
            inputs = netlist.inputs(name)
            for pin, net in netlist.outputs(name):
                expression = functions[(master, pin)]
                used = [(p, n) for p, n in inputs if re.search(rf"\b{re.escape(p)}\b", expression)]
                rows = []
                for row in range(1 << len(used)):
                    values = {p: (MASK if (row >> i) & 1 else 0) for i, (p, _) in enumerate(used)}
                    if evaluate(master, pin, values) & 1:
                        rows.append("".join(str((row >> i) & 1) for i in range(len(used))))
                names = " ".join(identifier(prefix, design, n) for _, n in used)
                body.append(f".names {names} {identifier(prefix, design, net, False)}")
                body.extend(f"{r} 1" if used else "1" for r in rows)
    for replacement, inverted in set(substitutions.values()):
        source = identifier("b", design_b, replacement)
        body.append(f".names {source} {'t' if inverted else 's'}{source}\n{0 if inverted else 1} 1")
    outputs = []
    for index, (_, _, net_a, net_b, inverted) in enumerate(pairs):
        output = f"m{index}"
        outputs.append(output)
        left = identifier("a", design_a, net_a)
        right = identifier("b", design_b, net_b)
        body.append(f".names {left} {right} {output}\n" + ("11 1\n00 1" if inverted else "10 1\n01 1"))
    leaves = sorted(v for k, v in identifiers.items() if k[0] == "leaf")
    with open(path, "w") as network:
        network.write(".model pair\n")
        network.write(".inputs " + " ".join(leaves) + "\n")
        network.write(".outputs " + " ".join(outputs) + "\n")
        network.write(".names c0\n.names c1\n1\n")
        network.write("\n".join(body) + "\n.end\n")
    return {v: k[1] for k, v in identifiers.items() if k[0] == "leaf"}


def prove(pairs, name, alone, substitutions=None):
    """Indexes of the pairs proven equal, and counterexamples of the pairs
    tried alone, as leaf values. alone(index) picks the pairs that the sweep
    leaves open and that are worth a proof of their own."""
    proven = set()
    counterexamples = []
    if not pairs:
        return proven, counterexamples
    network = os.path.join(work, f"{name}.blif")
    swept = os.path.join(work, f"{name}_swept.blif")
    leaves = write_network(network, pairs, substitutions or {})
    run = subprocess.run([abc, "-c", f"read_blif {network}; strash; fraig; write_blif {swept}"],
                         capture_output=True, text=True)
    with open(os.path.join(work, f"{name}_abc.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(swept):
        sys.exit(f"path_read_cones: ABC failed, see {work}/{name}_abc.log")
    with open(swept) as handle:
        text = handle.read()
    for match in re.finditer(r"^\.names (m\d+)\n(?!\.|1)", text + "\n.end", re.M):
        proven.add(int(match.group(1)[1:]))
    inputs = re.search(r"^\.inputs((?:.*\\\n)*.*)$", text, re.M).group(1).replace("\\\n", " ").split()

    # The sweep gives up on some equal endpoints (a wide tag compare behind
    # the arbiter's counters took 10 s of plain SAT and stayed open at a
    # million conflicts), so each pair that it leaves open is tried alone
    # on the swept network, where ABC's iprove takes well under a second.
    # One that stays open counts as different.
    indexes = [index for index in range(len(pairs)) if index not in proven and alone(index)]
    if not indexes:
        return proven, counterexamples
    script = os.path.join(work, f"{name}_alone.abc")
    with open(script, "w") as handle:
        handle.write(f"read_blif {swept}\nstrash\nwrite_aiger {swept}.aig\n")
        for index in indexes:
            handle.write(f"read_aiger {swept}.aig\ncone -O {index}\niprove\nwrite_cex -n {work}/{name}_{index}.cex\n")
    run = subprocess.run([abc, "-F", script], capture_output=True, text=True)
    with open(os.path.join(work, f"{name}_alone.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", run.stdout, re.M)
    if run.returncode != 0 or len(verdicts) != len(indexes):
        sys.exit(f"path_read_cones: ABC failed on single outputs, see {work}/{name}_alone.log")
    for index, verdict in zip(indexes, verdicts):
        if verdict == "UNSATISFIABLE":
            proven.add(index)
        elif verdict == "SATISFIABLE" and os.path.exists(f"{work}/{name}_{index}.cex"):
            with open(f"{work}/{name}_{index}.cex") as handle:
                values = re.findall(r"^pi(\d+)@0=([01])", handle.read(), re.M)
            counterexamples.append({leaves[inputs[int(pi)]]: int(value) for pi, value in values
                                    if inputs[int(pi)] in leaves})
    return proven, counterexamples


# ------------------------------------------------------------------------------
# Changed endpoints
# ------------------------------------------------------------------------------

def endpoint_pair(key):
    old, new = endpoints_a[key], endpoints_b[key]
    return ("endpoint", key, old[3] or "const:0", new[3] or "const:0", False)


# Equal signatures are equal logic and differing vectors differing logic.
# Every other endpoint goes to the proof.
changed = {}
pairs = []
for key, endpoint in endpoints_b.items():
    if key not in endpoints_a:
        changed[key] = "new"
        continue
    old = endpoints_a[key]
    if old[4] != endpoint[4]:
        changed[key] = "clock"
        continue
    signature_a, vector_a = net_value(design_a, old[3])
    signature_b, vector_b = net_value(design_b, endpoint[3])
    if signature_a == signature_b:
        continue
    if vector_a != vector_b:
        changed[key] = "logic"
        continue
    pairs.append(endpoint_pair(key))
proven, counterexamples = prove(pairs, "pair_endpoints", lambda index: True)
for index, (_, key, _, _, _) in enumerate(pairs):
    if index not in proven:
        changed[key] = "logic"
proof_count = [len(pairs), len(proven)]

# The simulation misses the changes that only a rare state shows (a forced
# path read needs the wait count at its limit), so the counterexamples of
# the changed endpoints are added to the vectors of every leaf.
def refine(counterexamples):
    global MASK, SIMULATION_BITS
    if not counterexamples:
        return
    width = SIMULATION_BITS
    SIMULATION_BITS += len(counterexamples)
    MASK = (1 << SIMULATION_BITS) - 1
    for leaf, vector in list(leaf_vectors.items()):
        extra = sum(counterexample.get(leaf, (vector >> bit) & 1) << bit
                    for bit, counterexample in enumerate(counterexamples))
        leaf_vectors[leaf] = vector | extra << width
    analyse(design_a)
    analyse(design_b)


refine(counterexamples)

# ------------------------------------------------------------------------------
# Nets of the database that revision B can take
# ------------------------------------------------------------------------------

# A logic net of revision B that equals a named logic net of revision A is
# taken from the database under that name, when the database still has it:
# the repairs keep a named net's function (sizing, buffering, swaps of
# threshold voltage and of like pins). One that equals the complement of such
# a net is taken through a new inverter, which is cheaper than its cone.
known_nets = set()
if reuse and database_nets:
    with open(database_nets) as handle:
        known_nets = {line.rstrip("\n") for line in handle}

by_signature = {}
by_vector = {}
for name in design_a.order:
    for _, net in design_a.netlist.outputs(name):
        if net not in known_nets:
            continue
        by_signature.setdefault(design_a.signature[net], net)
        if design_a.vector[net] not in (0, MASK):
            by_vector.setdefault(design_a.vector[net], net)

reusable = {}
pairs = []
for name in design_b.order:
    for _, net in design_b.netlist.outputs(name):
        vector = design_b.vector[net]
        if design_b.signature[net] in by_signature:
            reusable[net] = (by_signature[design_b.signature[net]], False)
        elif vector in by_vector:
            pairs.append(("net", net, by_vector[vector], net, False))
        elif vector ^ MASK in by_vector:
            pairs.append(("net", net, by_vector[vector ^ MASK], net, True))


def cone_nets(design, roots, stop=lambda net: False):
    """Logic nets behind the roots, up to leaves and stop nets."""
    found = set()
    pending_nets = [net for net in roots if net]
    while pending_nets:
        net = pending_nets.pop()
        if net in found or net.startswith("const:") or design.leaf(net) is not None or stop(net):
            continue
        found.add(net)
        pending_nets.extend(n for _, n in design.netlist.inputs(design.netlist.driver[net][1]))
    return found


# Nets that the sweep leaves open are tried alone too, but only those inside
# the cones that would otherwise be copied.
region = cone_nets(design_b, [endpoints_b[key][3] for key in changed])
proven, _ = prove(pairs, "pair_nets", lambda index: pairs[index][3] in region)
for index, (_, net_b, net_a, _, inverted) in enumerate(pairs):
    if index in proven:
        reusable[net_b] = (net_a, inverted)
proof_count[0] += len(pairs)
proof_count[1] += len(proven)

# ------------------------------------------------------------------------------
# Substitutions
# ------------------------------------------------------------------------------

# Where the change sits inside revision A's logic (the slot choice gains the
# forced path read), a net of revision A is replaced at its loads by a net of
# revision B, so that only that net's cone is copied and not every changed
# endpoint behind it. A substitution is tried on the simulation first: it
# must mend some changed endpoint and change no other. Each endpoint behind
# a substitution is then proven again, and one that stays open is copied.
users_a = defaultdict(list)
loads_a = defaultdict(list)
for name, (master, pins) in design_a.netlist.cells.items():
    for pin, net in design_a.netlist.inputs(name):
        loads_a[net].append((name, pin))
for name in design_a.order:
    for _, net in design_a.netlist.inputs(name):
        users_a[net].append(name)
position_a = {name: index for index, name in enumerate(design_a.order)}
endpoint_keys_a = defaultdict(list)
for key, endpoint in endpoints_a.items():
    if key in endpoints_b and endpoint[3] and changed.get(key) != "clock":
        endpoint_keys_a[endpoint[3]].append(key)


def effective_loads(net):
    """Loads of a net of revision A through its buffers, which the floorplan
    removes from the database."""
    found = []
    for name, pin in loads_a[net]:
        master, _ = design_a.netlist.cells[name]
        if function_of(master) == "BUF" and name in position_a:
            for _, output in design_a.netlist.outputs(name):
                if output in design_a.netlist.ports:
                    return None
                found.extend(effective_loads(output) or [(None, None)])
        else:
            found.append((name, pin))
    return found


def substitutable(net):
    """A database net whose every load is a logic cell, a register's data or
    a clock gate's or macro's input; its loads are rewired."""
    if net not in known_nets or design_a.leaf(net) is not None or net in design_a.netlist.ports:
        return False
    loads = effective_loads(net)
    if not loads or (None, None) in loads:
        return False
    for name, pin in loads:
        master = design_a.netlist.cells[name][0]
        if REGISTER.match(master) and pin != "D" or CLOCK_GATE.match(master) and pin != "ENA":
            return False
        if master in blocks and re.search(r"clk$", pin):
            return False
    return True


def substituted(current, net, vector):
    """Vectors of revision A's nets that change when the loads of net take
    vector, and the changed endpoints that this mends; None where an equal
    endpoint breaks or the change spreads too far."""
    changes = {}
    mended = 0
    queue = [(position_a[user], user) for user in set(users_a[net])]
    heapq.heapify(queue)
    waiting = {user for _, user in queue}
    for_net = [(net, vector)]
    while for_net or queue:
        for output, value in for_net:
            for key in endpoint_keys_a.get(output, ()):
                target = net_value(design_b, endpoints_b[key][3])[1]
                before = current.get(output, design_a.vector[output]) == target
                if before and value != target and key not in changed:
                    return None, 0
                mended += value == target and not before
        for_net = []
        if not queue:
            break
        if len(waiting) > SUBSTITUTION_REACH:
            return None, 0
        _, name = heapq.heappop(queue)
        master, _ = design_a.netlist.cells[name]
        values = {}
        for pin, input_net in design_a.netlist.inputs(name):
            if input_net == net:
                values[pin] = vector
            elif input_net in changes:
                values[pin] = changes[input_net]
            elif input_net in current:
                values[pin] = current[input_net]
            else:
                values[pin] = design_a.value_of(input_net)[1]
        for pin, output in design_a.netlist.outputs(name):
            value = evaluate(master, pin, dict(values))
            if output in substitutions or value == current.get(output, design_a.vector[output]):
                continue
            changes[output] = value
            for_net.append((output, value))
            for user in users_a[output]:
                if user not in waiting:
                    waiting.add(user)
                    heapq.heappush(queue, (position_a[user], user))
    changes[net] = vector
    return changes, mended


def copy_cost(net):
    return len(cone_nets(design_b, [net], lambda n: n in reusable))


def search():
    """Substitutions chosen on the simulation, most endpoints mended first."""
    substitutions.clear()
    region_a = cone_nets(design_a, [endpoints_a[key][3] for key in changed if key in endpoints_a])
    pool = [net for net in region_a if substitutable(net)]
    candidates = []
    for net_b in cone_nets(design_b, [endpoints_b[key][3] for key in changed], lambda n: n in reusable):
        vector = design_b.vector[net_b]
        if vector in (0, MASK):
            continue
        nearest = []
        limit = SIMULATION_BITS // 8
        for net_a in pool:
            difference = (vector ^ design_a.vector[net_a]).bit_count()
            for distance, inverted in ((difference, False), (SIMULATION_BITS - difference, True)):
                if distance <= limit:
                    nearest.append((distance, net_a, inverted))
        for _, net_a, inverted in heapq.nsmallest(NEAREST, nearest):
            candidates.append((net_a, net_b, inverted))

    current = {}
    ranked = []
    for net_a, net_b, inverted in candidates:
        changes, mended = substituted(current, net_a, design_b.vector[net_b] ^ (MASK if inverted else 0))
        if mended:
            ranked.append((-mended, copy_cost(net_b), net_a, net_b, inverted))
    for _, _, net_a, net_b, inverted in sorted(ranked):
        if net_a in substitutions:
            continue
        changes, mended = substituted(current, net_a, design_b.vector[net_b] ^ (MASK if inverted else 0))
        if mended:
            substitutions[net_a] = (net_b, inverted)
            current.update(changes)


def behind(substitutions):
    """Nets of revision A behind the substitutions."""
    tainted = set()
    pending_nets = [output for net in substitutions for name in users_a[net]
                    for _, output in design_a.netlist.outputs(name)]
    while pending_nets:
        net = pending_nets.pop()
        if net in tainted:
            continue
        tainted.add(net)
        pending_nets.extend(output for name in users_a[net] for _, output in design_a.netlist.outputs(name))
    return tainted


# A substitution that the proof breaks an endpoint of shows a state that the
# simulation missed: its counterexamples join the vectors and the search is
# made again. After the last round such endpoints are copied.
substitutions = {}
tainted = set()
for attempt in range(SUBSTITUTION_ROUNDS if substitute else 0):
    search()
    tainted = behind(substitutions)
    reached = set()
    for net in tainted | set(substitutions):
        reached.update(key for key in endpoint_keys_a.get(net, ()) if key not in changed)
    pairs = [endpoint_pair(key) for key in sorted(reached, key=repr)]
    pairs += [endpoint_pair(key) for key in sorted(changed, key=repr) if changed[key] == "logic"]
    proven, counterexamples = prove(pairs, f"pair_substituted_{attempt}", lambda index: True, substitutions)
    broken = [key for index, (_, key, _, _, _) in enumerate(pairs) if index not in proven and key in reached]
    print(f"Substitution round {attempt + 1}: {len(substitutions)} substitutions, "
          f"{sum(1 for i, p in enumerate(pairs) if i in proven and p[1] in changed)} changed endpoints mended, "
          f"{len(broken)} endpoints broken")
    if not broken or attempt == SUBSTITUTION_ROUNDS - 1:
        break
    refine(counterexamples)

# Nets behind a substitution carry new logic: none of them is taken for
# revision B, which also keeps the copies free of loops.
if substitutions:
    reusable = {net: value for net, value in reusable.items() if value[0] not in tainted}
    for index, (_, key, _, _, _) in enumerate(pairs):
        if index not in proven:
            changed[key] = "logic"
        elif changed.get(key) == "logic":
            del changed[key]

# Database names of the registers of revision A
database_register = {}
for key, endpoint in endpoints_a.items():
    if key[0] == "register":
        database_register[key[1]] = endpoint[1]

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

netlist_b = design_b.netlist
new_cells = {}
new_nets = {}
reused = set()
pending = []
inverters = []
buffers_skipped = set()


def new_net(net):
    if net not in new_nets:
        new_nets[net] = f"path_read_net_{len(new_nets)}"
    return new_nets[net]


def reference(net):
    """The database net that stands for a net of revision B."""
    if net is None:
        return "open"
    leaf = design_b.leaf(net)
    if leaf is None:
        if reuse and net in reusable:
            database_net, inverted = reusable[net]
            reused.add(database_net)
            if not inverted:
                return f"net {tcl(database_net)}"
            complement = ("complement", database_net)
            if complement not in new_nets:
                inverters.append(f"cell path_read_inverter_{len(inverters)} {INVERTER} "
                                 f"{{A {{net {tcl(database_net)}}} Y {{new {new_net(complement)}}}}}")
            return f"new {new_net(complement)}"
        name = netlist_b.driver[net][1]
        master = netlist_b.cells[name][0]

        # Synthesis buffers are not copied: the repair on the new cells
        # buffers the copied cones again where their loads need it.
        if function_of(master) == "BUF":
            buffers_skipped.add(name)
            return reference(netlist_b.inputs(name)[0][1])
        if name not in new_cells:
            new_cells[name] = f"path_read_cell_{len(new_cells)}"
            pending.append(name)
        return f"new {new_net(net)}"
    kind, _, value = leaf.partition(":")
    if kind == "const":
        return f"const {value}"
    if kind == "port":
        return f"port {tcl(value)}"
    if kind == "macro":
        instance, pin = netlist_b.driver[net][1:]
        return f"macro {tcl(instance)} {tcl(pin)}"
    if kind == "register" and value in database_register:
        return f"register {tcl(database_register[value])}"
    if kind in ("register", "gate"):
        return f"new {new_net(net)}"
    sys.exit(f"path_read_cones: net {net} of revision B is undriven")


plan = []
summary = defaultdict(lambda: defaultdict(int))
for key, endpoint in endpoints_b.items():
    summary[key[0]]["total"] += 1
for key in sorted(changed, key=repr):
    state = changed[key]
    kind, name, pin, net, clock = endpoints_b[key]
    summary[kind][state] += 1
    target = reference(net)
    master, pins = netlist_b.cells.get(name, ("", {}))
    if kind == "register" and key[1] in database_register:
        database = database_register[key[1]]
        plan.append(f"endpoint register {tcl(database)} D {{{target}}}")
        if state == "clock":
            plan.append(f"reclock {tcl(database)} {tcl(clock)}")
    elif kind == "register":
        output = f"new {new_net(pins['QN'])}" if pins.get("QN") else "open"
        first = int(bool(FIRST_STAGE.search(name)))
        plan.append(f"register {tcl(name)} {master} {tcl(clock)} {first} {{{target}}} {{{output}}}")
    elif kind == "gate" and state == "new":
        plan.append(f"gate {tcl(name)} {master} {tcl(clock)} {{{target}}} {{new {new_net(pins['GCLK'])}}}")
    elif kind == "gate":
        plan.append(f"endpoint gate {tcl(name)} ENA {{{target}}}")
        if state == "clock":
            plan.append(f"reclock {tcl(name)} {tcl(clock)}")
    elif kind == "macro":
        plan.append(f"endpoint macro {tcl(name)} {tcl(pin)} {{{target}}}")
    else:
        plan.append(f"endpoint port {tcl(name)} {{{target}}}")

for net_a, (net_b, inverted) in sorted(substitutions.items()):
    target = reference(net_b)
    if inverted:
        complement = ("substitution", net_a)
        inverters.append(f"cell path_read_inverter_{len(inverters)} {INVERTER} "
                         f"{{A {{{target}}} Y {{new {new_net(complement)}}}}}")
        target = f"new {new_net(complement)}"
    loads = " ".join(f"{tcl(name)} {pin}" for name, pin in sorted(effective_loads(net_a)))
    plan.append(f"substitute {tcl(net_a)} {{{target}}} {{{loads}}}")

cells = []
while pending:
    name = pending.pop()
    master, pins = netlist_b.cells[name]
    connections = []
    for pin, net in sorted(pins.items()):
        if pin_direction(master, pin) == "OUTPUT":
            connections.append(f"{pin} {{new {new_net(net)}}}")
        else:
            connections.append(f"{pin} {{{reference(net)}}}")
    cells.append(f"cell {new_cells[name]} {master} {{{' '.join(connections)}}}")

with open(plan_file, "w") as handle:
    for line in cells + inverters + plan:
        handle.write(line + "\n")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

removed = [endpoints_a[key] for key in endpoints_a if key not in endpoints_b]
print()
print(f"{'Endpoints':<10} {'total':>7} {'logic':>7} {'clock':>7} {'new':>7}")
for kind in ("register", "gate", "macro", "port"):
    row = summary[kind]
    print(f"{kind:<10} {row['total']:>7} {row['logic']:>7} {row['clock']:>7} {row['new']:>7}")
print(f"Proof: {proof_count[0]} pairs sent, {proof_count[1]} proven equal")
print(f"Endpoints of revision A that revision B lacks: {len(removed)}")
for endpoint in removed[:20]:
    print(f"  {endpoint[0]} {endpoint[1]}")
counts = defaultdict(int)
for name in new_cells:
    counts[function_of(netlist_b.cells[name][0])] += 1
print(f"Cone cells to create: {len(cells) + len(inverters)} ({len(inverters)} inverters on database nets), "
      f"nets to create: {len(new_nets)}, database nets taken: {len(reused)}{'' if known_nets else ' (reuse off)'}, "
      f"synthesis buffers left out: {len(buffers_skipped)}")
print("Cone cells by function:", ", ".join(f"{f} {c}" for f, c in sorted(counts.items(), key=lambda i: -i[1])))
print(f"Plan written to {plan_file}")
