#!/usr/bin/env python3
# ==============================================================================
# path_read_cones.py : changed endpoints and their cones
# ==============================================================================

import gzip
import hashlib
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
abc           = os.environ.get("HOOLOCK_ABC", "yosys-abc")

SIMULATION_BITS = 4096
REGISTER   = re.compile(r"^(DFFHQN|SDFH)x")
CLOCK_GATE = re.compile(r"^ICGx")
SYMMETRIC  = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")
FIRST_STAGE = re.compile(r"(^|\.)meta($|[.\[$])")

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
MASK = (1 << SIMULATION_BITS) - 1
leaf_vectors = {}


def leaf_vector(leaf):
    if leaf == "const:0":
        return 0
    if leaf == "const:1":
        return MASK
    if leaf not in leaf_vectors:
        leaf_vectors[leaf] = random.Random(leaf).getrandbits(SIMULATION_BITS)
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


# Equal signatures are equal logic and differing vectors differing logic.
# Every other endpoint goes to the proof.
changed = {}
proofs = []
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
    proofs.append(("endpoint", key, old[3], endpoint[3]))

# ------------------------------------------------------------------------------
# Nets of the database that revision B can take
# ------------------------------------------------------------------------------

# A logic net of revision B that equals a named logic net of revision A is
# taken from the database under that name, when the database still has it:
# the repairs keep a named net's function (sizing, buffering, swaps of
# threshold voltage and of like pins).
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
for name in design_b.order:
    for _, net in design_b.netlist.outputs(name):
        if design_b.signature[net] in by_signature:
            reusable[net] = by_signature[design_b.signature[net]]
        elif design_b.vector[net] in by_vector:
            proofs.append(("net", net, by_vector[design_b.vector[net]], net))

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Both revisions go into one combinational network over the shared leaves,
# with one output for each pair that the simulation could not tell apart.
# ABC's SAT sweeping turns every proven pair's output into constant 0; a pair
# that it leaves open counts as different.
def write_network(path):
    identifiers = {}

    def identifier(prefix, design, net):
        if net.startswith("const:"):
            return f"c{net[6:]}"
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
                body.append(f".names {names} {identifier(prefix, design, net)}")
                body.extend(f"{r} 1" if used else "1" for r in rows)
    outputs = []
    for index, (_, _, net_a, net_b) in enumerate(proofs):
        output = f"m{index}"
        outputs.append(output)
        left = identifier("a", design_a, net_a)
        right = identifier("b", design_b, net_b)
        body.append(f".names {left} {right} {output}\n10 1\n01 1")
    leaves = sorted(v for k, v in identifiers.items() if k[0] == "leaf")
    with open(path, "w") as network:
        network.write(".model pair\n")
        network.write(".inputs " + " ".join(leaves) + "\n")
        network.write(".outputs " + " ".join(outputs) + "\n")
        network.write(".names c0\n.names c1\n1\n")
        network.write("\n".join(body) + "\n.end\n")


def prove_alone(indexes, log_name):
    """Tries each open output alone on the swept network."""
    script = os.path.join(work, f"{log_name}.abc")
    with open(script, "w") as handle:
        handle.write(f"read_blif {swept}\nstrash\nwrite_aiger {swept}.aig\n")
        for index in indexes:
            handle.write(f"read_aiger {swept}.aig\ncone -O {index}\niprove\n")
    run = subprocess.run([abc, "-F", script], capture_output=True, text=True)
    with open(os.path.join(work, f"{log_name}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", run.stdout, re.M)
    if run.returncode != 0 or len(verdicts) != len(indexes):
        sys.exit(f"path_read_cones: ABC failed on single outputs, see {work}/{log_name}.log")
    for index, verdict in zip(indexes, verdicts):
        if verdict == "UNSATISFIABLE":
            proven.add(index)


proven = set()
swept = os.path.join(work, "pair_swept.blif")
if proofs:
    network = os.path.join(work, "pair.blif")
    write_network(network)
    run = subprocess.run([abc, "-c", f"read_blif {network}; strash; fraig; write_blif {swept}"],
                         capture_output=True, text=True)
    with open(os.path.join(work, "pair_abc.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(swept):
        sys.exit(f"path_read_cones: ABC failed, see {work}/pair_abc.log")
    with open(swept) as handle:
        text = handle.read()
    for match in re.finditer(r"^\.names (m\d+)\n(?!\.|1)", text + "\n.end", re.M):
        proven.add(int(match.group(1)[1:]))

    # The sweep gives up on some equal endpoints (a wide tag compare behind
    # the arbiter's counters took 10 s of plain SAT and stayed open at a
    # million conflicts), so each endpoint that it leaves open is tried alone
    # on the swept network, where ABC's iprove takes well under a second.
    # One that stays open counts as changed.
    prove_alone([i for i, proof in enumerate(proofs) if proof[0] == "endpoint" and i not in proven], "pair_endpoints")

for index, (kind, key, net_a, net_b) in enumerate(proofs):
    if kind == "endpoint" and index not in proven:
        changed[key] = "logic"

# Nets that the sweep left open are tried alone too, but only those inside
# the cones that would otherwise be copied.
region = set()
pending_nets = [endpoints_b[key][3] for key in changed if endpoints_b[key][3]]
while pending_nets:
    net = pending_nets.pop()
    if net in region or net.startswith("const:") or design_b.leaf(net) is not None:
        continue
    region.add(net)
    pending_nets.extend(n for _, n in design_b.netlist.inputs(design_b.netlist.driver[net][1]))
open_nets = [i for i, proof in enumerate(proofs) if proof[0] == "net" and i not in proven and proof[3] in region]
if open_nets:
    prove_alone(open_nets, "pair_nets")
for index, (kind, key, net_a, net_b) in enumerate(proofs):
    if kind == "net" and index in proven:
        reusable[net_b] = net_a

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
            reused.add(reusable[net])
            return f"net {tcl(reusable[net])}"
        name = netlist_b.driver[net][1]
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
    for line in cells + plan:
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
print(f"Proof: {len(proofs)} pairs sent, {len(proven)} proven equal")
print(f"Endpoints of revision A that revision B lacks: {len(removed)}")
for endpoint in removed[:20]:
    print(f"  {endpoint[0]} {endpoint[1]}")
counts = defaultdict(int)
for name in new_cells:
    counts[function_of(netlist_b.cells[name][0])] += 1
print(f"Cone cells to create: {len(cells)}, nets to create: {len(new_nets)}, "
      f"database nets taken: {len(reused)}{'' if known_nets else ' (reuse off)'}")
print("Cone cells by function:", ", ".join(f"{f} {c}" for f, c in sorted(counts.items(), key=lambda i: -i[1])))
print(f"Plan written to {plan_file}")
