#!/usr/bin/env python3
import argparse
import copy
import hashlib
import json
import re
import subprocess
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
FANOUT_LIMIT = 8


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = set()
        self.sequential = False


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        value = 0 if expression.strip() == "0" else MASK
        function = lambda values: value
        function.symbolic = compile("FALSE" if value == 0 else "TRUE", "<liberty>", "eval")
        return function
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    for name in names:
        if name not in pins:
            return None
    code = compile("(" + expression + ") & MASK", "<liberty>", "eval")
    function = lambda values: eval(code, {"MASK": MASK}, values)
    function.symbolic = compile(expression, "<liberty>", "eval")
    function.text = expression.strip()
    return function


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        pin_direction = None
        pin_function = None
        pin_clock = False
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                group = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind in ("pin", "bus") and len(stack) == 3 and cell:
                        pin = name
                        pin_direction = None
                        pin_function = None
                        pin_clock = False
                    elif kind in ("ff", "latch", "statetable", "memory") and cell:
                        cell.sequential = True
                    if line.endswith("}"):
                        stack.pop()
                    continue
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute and pin is not None and len(stack) == 3:
                    key, value = attribute.groups()
                    if key == "direction":
                        pin_direction = value.strip()
                    elif key == "function":
                        pin_function = value.strip()
                    elif key == "clock" and value.strip() == "true":
                        pin_clock = True
                    elif key == "clock_gate_clock_pin" and value.strip() == "true":
                        pin_clock = True
                elif attribute and cell and len(stack) == 2:
                    if attribute.group(1) == "clock_gating_integrated_cell":
                        cell.sequential = True
                if line.startswith("}") and stack:
                    kind = stack.pop()
                    if kind in ("pin", "bus") and len(stack) == 2 and cell and pin is not None:
                        if pin_direction == "input":
                            cell.inputs.append(pin)
                            if pin_clock:
                                cell.clocks.add(pin)
                        elif pin_direction == "output":
                            cell.outputs.append(pin)
                            if pin_function:
                                cell.functions[pin] = pin_function
                        pin = None
                    elif kind == "cell":
                        cell = None
    for cell in cells.values():
        compiled = {}
        for pin, text in cell.functions.items():
            if re.search(r"\bI?QN?\b|IQ", text):
                cell.sequential = True
                continue
            function = compile_function(text, cell.inputs)
            if function is None:
                cell.sequential = True
            else:
                compiled[pin] = function
        cell.functions = compiled
        if not cell.sequential and len(compiled) < len(cell.outputs):
            cell.sequential = True
    return cells


# NETLISTS
# Names are kept in the database's spelling (an escaped Verilog name has its
# brackets escaped) and compared without the backslashes.
def canonical(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.places = {}
        self.status = {}
        self.aliases = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


TOKEN = re.compile(r"\\\S+|\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|[A-Za-z_$][\w$]*|\d+|\S",
                   re.S)


def verilog_tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("(*") or token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def constant_bits(token):
    size, rest = token.split("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return ["$const1" if (value >> bit) & 1 else "$const0" for bit in reversed(range(int(size)))]


def read_verilog(path):
    netlist = Netlist()
    tokens = list(verilog_tokens(open(path).read()))
    ranges = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def name_of(token):
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                token = take()
                if token == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = int(take())
            low = high
            if tokens[position] == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token in ("module", "endmodule"):
            if token == "module":
                while take() != ";":
                    pass
            continue
        if token in ("input", "output", "inout", "wire"):
            bounds = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                bounds = (high, low)
            while True:
                name = name_of(take())
                if bounds:
                    ranges[name] = bounds
                if token != "wire":
                    if bounds:
                        step = -1 if bounds[0] >= bounds[1] else 1
                        for bit in range(bounds[0], bounds[1] + step, step):
                            netlist.ports["%s[%d]" % (name, bit)] = token
                    else:
                        netlist.ports[name] = token
                if take() == ";":
                    break
            continue
        if token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            for target, source in zip(left, right):
                if target != source:
                    netlist.aliases[target] = source
            continue
        master = token
        name = name_of(take())
        take()
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            pin = take()
            take()
            if tokens[position] == ")":
                take()
                continue
            bits = expression()
            take()
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        take()
        netlist.instances[name] = (master, pins)
    resolve_port_aliases(netlist)
    return netlist


def resolve_port_aliases(netlist):
    # An output port driven through an assign keeps its own name as the net
    # that the port reads.
    for port, direction in netlist.ports.items():
        netlist.ports[port] = (direction, port)


def read_dump(path):
    netlist = Netlist()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "P":
            direction = {"INPUT": "input", "OUTPUT": "output"}.get(fields[2], "inout")
            netlist.ports[fields[1]] = (direction, fields[3])
        elif fields[0] == "I":
            name, master = fields[1], fields[2]
            pins = dict(zip(fields[6::2], fields[7::2]))
            netlist.instances[name] = (master, pins)
            netlist.places[name] = (int(fields[3]), int(fields[4]))
            netlist.status[name] = fields[5]
    return netlist


# CONNECTIVITY AND SIMULATION
class Design:
    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = {}
        self.port_net = {}
        for port, (direction, net) in netlist.ports.items():
            net = netlist.root(net)
            self.port_net[port] = net
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = netlist.root(net)
                pins[pin] = net
                base = pin.split("[")[0]
                if cell and base in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.stand_ins = {}

    def kind(self, name):
        master = self.netlist.instances[name][0]
        cell = self.cells.get(master)
        if cell is None:
            return "macro"
        if cell.sequential:
            return "sequential"
        return "logic"

    def value(self, net):
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current == "$const0":
                values[current] = 0
                stack.pop()
                continue
            if current == "$const1":
                values[current] = MASK
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                values[current] = self.stand_ins[current][1] if current in self.stand_ins else 0
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                values[current] = random_word("port " + canonical(pin))
                stack.pop()
                continue
            if self.kind(name) != "logic":
                values[current] = state_word(name, pin)
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: values[pins[p]] if p in pins else 0 for p in cell.inputs}
            for output, function in cell.functions.items():
                if output in pins:
                    values[pins[output]] = function(inputs)
            if current not in values:
                values[current] = 0
            stack.pop()
        return values[net]


# Counterexamples from z3 take the lowest bits of every word, so that a
# difference that random patterns miss shows in the signatures.
COUNTEREXAMPLES = []
COUNTEREXAMPLE_LIMIT = 256
RANDOM_WORDS = {}


def random_word(key):
    if key not in RANDOM_WORDS:
        seed = hashlib.sha256(key.encode()).digest()
        word = 0
        counter = 0
        while word.bit_length() < WIDTH:
            word = (word << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest(), "big")
            counter += 1
        RANDOM_WORDS[key] = word & MASK
    word = RANDOM_WORDS[key]
    for bit, pattern in enumerate(COUNTEREXAMPLES):
        if key in pattern:
            word = word | (1 << bit) if pattern[key] else word & ~(1 << bit)
    return word


def state_word(name, pin):
    # Registers and macros are cut points, keyed by name so that both
    # netlists see the same values. A complemented output reads the inverse.
    if pin.endswith("_N") or pin == "QN":
        return random_word("state " + canonical(name) + " Q") ^ MASK
    return random_word("state " + canonical(name) + " " + pin)


def scan_pins(design, name):
    master = design.netlist.instances[name][0]
    return {"SCD", "SCE"} if master.startswith("sg13g2_sdf") else set()


def endpoints(design):
    # Data inputs of registers, clock gates and macros, and output ports.
    points = {}
    for name, (master, pins) in design.netlist.instances.items():
        kind = design.kind(name)
        if kind == "logic":
            continue
        cell = design.cells.get(master)
        clocks = cell.clocks if cell else set()
        skipped = clocks | scan_pins(design, name)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if cell and base in cell.outputs:
                continue
            if kind == "macro" and design.driver.get(net) is None:
                continue
            if base in skipped or base in ("CLK", "A_CLK", "B_CLK"):
                continue
            points[(canonical(name), pin)] = net
    for port, net in design.port_net.items():
        if design.netlist.ports[port][0] == "output":
            points[("port", canonical(port))] = net
    return points


def split_family(name):
    # Clock gates are cloned after placement (name_splitN).
    return re.sub(r"_split\d+$", "", name)


# PROOF
# Equal signatures are only candidates. Each reused net and each end point
# taken as unchanged is proved with z3 over the shared cut points.
class Term:
    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term("(and %s %s)" % (self.text, other.text))

    def __or__(self, other):
        return Term("(or %s %s)" % (self.text, other.text))

    def __xor__(self, other):
        return Term("(xor %s %s)" % (self.text, other.text))

    def __invert__(self):
        return Term("(not %s)" % self.text)


class Prover:
    def __init__(self, designs, timeout_ms, processes):
        self.designs = designs
        self.timeout_ms = timeout_ms
        self.processes = processes
        self.symbols = {}
        self.cuts = {}
        self.lines = []
        self.results = {}
        self.verdicts = {}
        self.counterexamples = 0

    def cut(self, key):
        if key not in self.cuts:
            self.cuts[key] = "c%d" % len(self.cuts)
            self.lines.append("(declare-const %s Bool)" % self.cuts[key])
        return self.cuts[key]

    def cone_cuts(self, label, net):
        design = self.designs[label]
        names = set()
        seen = set()
        stack = [(label, net)]
        while stack:
            label_, current = stack.pop()
            if (label_, current) in seen:
                continue
            seen.add((label_, current))
            design = self.designs[label_]
            source = design.driver.get(current)
            if source is None:
                if current in design.stand_ins:
                    stack.append(("eco", design.stand_ins[current][0]))
                continue
            name, pin = source
            if name == "port":
                names.add(self.cut("port " + canonical(pin)))
            elif design.kind(name) != "logic":
                key = "Q" if pin.endswith("_N") or pin == "QN" else pin
                names.add(self.cut("state " + canonical(name) + " " + key))
            else:
                master, pins = design.netlist.instances[name]
                stack.extend((label_, pins[p]) for p in design.cells[master].inputs if p in pins)
        return names

    def leaf(self, design, net):
        if net == "$const0":
            return "false"
        if net == "$const1":
            return "true"
        source = design.driver.get(net)
        if source is None:
            if net in design.stand_ins:
                return self.symbol("eco", design.stand_ins[net][0])
            return "false"
        name, pin = source
        if name == "port":
            return self.cut("port " + canonical(pin))
        if design.kind(name) != "logic":
            if pin.endswith("_N") or pin == "QN":
                return "(not %s)" % self.cut("state " + canonical(name) + " Q")
            return self.cut("state " + canonical(name) + " " + pin)
        return None

    def symbol(self, label, net):
        design = self.designs[label]
        stack = [net]
        while stack:
            current = stack[-1]
            key = (label, current)
            if key in self.symbols:
                stack.pop()
                continue
            text = self.leaf(design, current)
            if text is not None:
                self.symbols[key] = text
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.netlist.instances[name]
            cell = design.cells[master]
            missing = [pins[p] for p in cell.inputs if p in pins and (label, pins[p]) not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: Term(self.symbols[(label, pins[p])]) if p in pins else Term("false") for p in cell.inputs}
            inputs.update(TRUE=Term("true"), FALSE=Term("false"))
            for output, function in cell.functions.items():
                if output in pins:
                    name_out = "n%d" % len(self.symbols)
                    self.lines.append("(define-fun %s () Bool %s)" % (name_out, eval(function.symbolic, {}, inputs).text))
                    self.symbols[(label, pins[output])] = name_out
            if key not in self.symbols:
                self.symbols[key] = "false"
            stack.pop()
        return self.symbols[(label, net)]

    def counterexample_claims(self, claims, path, timeout_ms):
        # Refuted claims again, one model each.
        for claim in claims:
            self.results.pop(claim, None)
        self.prove(claims, path, timeout_ms, models=True)

    def sides(self, claim):
        # A select claim: the ECO net equals its select net's choice between
        # a value net and the start net.
        if claim[0] == "select":
            _, eco_net, select, inverted, value, start_net = claim
            condition = self.symbol("eco", select)
            if inverted:
                condition = "(not %s)" % condition
            right = "(ite %s %s %s)" % (condition, self.symbol("eco", value), self.symbol("start", start_net))
            return (self.symbol("eco", eco_net), right,
                    [("eco", eco_net), ("eco", select), ("eco", value), ("start", start_net)])
        eco_net, start_net, inverted = claim
        right = self.symbol("start", start_net)
        if inverted:
            right = "(not %s)" % right
        return self.symbol("eco", eco_net), right, [("eco", eco_net), ("start", start_net)]

    def prove(self, claims, path, timeout_ms=None, models=False):
        # claims: (ECO net, start net, inverted) or select claims; the answer
        # is True only for unsat, so a time-out or an unknown is never taken
        # as equal.
        pending = [claim for claim in dict.fromkeys(claims) if claim not in self.results]
        if not pending:
            return
        queries = []
        for claim in pending:
            left, right, cones = self.sides(claim)
            values = ""
            if models:
                names = sorted(set().union(*(self.cone_cuts(label, net) for label, net in cones)))
                values = "(get-value (%s))\n" % " ".join(names) if names else ""
            queries.append("(push)\n(assert (not (= %s %s)))\n(check-sat)\n%s(pop)" % (left, right, values))
        # The claims are shared among a few z3 processes, each with all the
        # definitions.
        size = (len(queries) + self.processes - 1) // self.processes
        runs = []
        for index in range(0, len(queries), size):
            part = "%s.%d" % (path, index // size)
            with open(part, "w") as handle:
                handle.write("(set-option :timeout %d)\n" % (timeout_ms or self.timeout_ms))
                handle.write("\n".join(self.lines) + "\n")
                handle.write("\n".join(queries[index:index + size]) + "\n")
            answer = open(part + ".out", "w+")
            runs.append((subprocess.Popen(["z3", "-smt2", part], stdout=answer, stderr=subprocess.STDOUT,
                                          text=True), answer, len(queries[index:index + size])))
        verdicts = []
        names = {name: key for key, name in self.cuts.items()}
        found = []
        for process, answer, count in runs:
            process.wait()
            answer.seek(0)
            output = answer.read()
            errors = ""
            answer.close()
            answers = []
            lines = output.splitlines()
            index = 0
            while index < len(lines):
                line = lines[index].strip()
                index += 1
                if line not in ("sat", "unsat", "unknown"):
                    continue
                answers.append(line)
                if not models or index >= len(lines) or not lines[index].strip().startswith("("):
                    continue
                block = []
                depth = 0
                while index < len(lines):
                    block.append(lines[index])
                    depth += lines[index].count("(") - lines[index].count(")")
                    index += 1
                    if depth <= 0:
                        break
                text = "\n".join(block)
                if line == "sat" and not text.lstrip().startswith("(error"):
                    found.append({names[name]: value == "true" for name, value in
                                  re.findall(r"\((c\d+)\s+(true|false)\)", text) if name in names})
            if len(answers) != count:
                raise SystemExit("eco_patch: z3 answered %d of %d queries (exit %d): %s"
                                 % (len(answers), count, process.returncode, (errors or output)[-500:]))
            verdicts += answers
        for claim, verdict in zip(pending, verdicts):
            self.results[claim] = verdict == "unsat"
            self.verdicts[claim] = verdict
        room = COUNTEREXAMPLE_LIMIT - len(COUNTEREXAMPLES)
        COUNTEREXAMPLES.extend(found[:max(room, 0)])
        self.counterexamples = len(found[:max(room, 0)])
        counts = {verdict: verdicts.count(verdict) for verdict in set(verdicts)}
        print("eco_patch: z3 on %d claims: %s" % (len(pending), ", ".join("%d %s" % (n, v) for v, n in sorted(counts.items()))))


# PATCH
class Patch:
    def __init__(self, start, eco, cells, prefix, by_signature, results):
        self.start = start
        self.eco = eco
        self.cells = cells
        self.prefix = prefix
        self.by_signature = by_signature
        self.results = results
        self.pending = []
        self.new_cells = {}
        self.new_nets = []
        self.connect = []
        self.disconnect = []
        self.memo = {}
        self.counter = 0
        self.notes = []
        self.new_registers = set()
        self.exclude = set()

    def fresh(self, kind):
        self.counter += 1
        return "_%s_%s%d_" % (self.prefix, kind, self.counter)

    def location(self, net):
        source = self.start.driver.get(net)
        if source and source[0] != "port":
            return self.start.netlist.places.get(source[0])
        return None

    def ranked(self, nets, anchor):
        def distance(net):
            place = self.location(net)
            if place is None or anchor is None:
                return (1, 0, net)
            return (0, abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]), net)
        return sorted(nets, key=distance)[:3]

    def add_cell(self, master, anchor, name=None):
        name = name or self.fresh("g")
        self.new_cells[name] = [master, anchor]
        return name

    def add_net(self):
        name = self.fresh("n")
        self.new_nets.append(name)
        return name

    def claim(self, claim):
        verdict = self.results.get(claim)
        if verdict is None:
            self.pending.append(claim)
        return verdict

    def realize(self, net, anchor):
        # The start database's net for an ECO net's function: an equal net,
        # an inverter on a complemented one, a tie cell or a copy of the ECO
        # driver. A match not yet proved is used for now and proved before
        # the next round.
        if net in self.memo:
            return self.memo[net]
        word = self.eco.value(net)
        if word in (0, MASK):
            constant = "$const0" if word == 0 else "$const1"
            if self.claim((net, constant, False)) is not False:
                name = self.add_cell("sg13g2_tielo" if word == 0 else "sg13g2_tiehi", anchor)
                result = self.add_net()
                self.connect.append((name, "L_LO" if word == 0 else "L_HI", result))
                return result
        for inverted, key in ((False, word), (True, word ^ MASK)):
            candidates = self.ranked([other for other in self.by_signature.get(key, []) if other not in self.exclude],
                                     anchor)
            chosen = [net_ for net_ in candidates if self.results.get((net, net_, inverted)) is True]
            unknown = [net_ for net_ in candidates if (net, net_, inverted) not in self.results]
            for net_ in unknown:
                self.pending.append((net, net_, inverted))
            source = (chosen or unknown or [None])[0]
            if source is None:
                continue
            if not inverted:
                self.memo[net] = source
                return source
            name = self.add_cell("sg13g2_inv_1", anchor)
            result = self.add_net()
            self.connect += [(name, "A", source), (name, "Y", result)]
            self.memo[net] = result
            return result
        source = self.eco.driver.get(net)
        if source is None or source[0] == "port":
            raise SystemExit("eco_patch: ECO net %s has no equal in the start database" % net)
        name, pin = source
        if self.eco.kind(name) != "logic":
            return self.register_output(name, pin, net)
        master, pins = self.eco.netlist.instances[name]
        cell = self.cells[master]
        # A buffer is skipped; an inverter reads the same single name but is
        # copied like any other gate.
        if len(cell.inputs) == 1 and getattr(cell.functions[pin], "text", None) == cell.inputs[0]:
            result = self.realize(pins[cell.inputs[0]], anchor)
            self.memo[net] = result
            return result
        copy = self.add_cell(master, anchor)
        result = None
        for output in cell.outputs:
            if output in pins:
                created = self.add_net()
                self.memo[pins[output]] = created
                self.connect.append((copy, output, created))
                if pins[output] == net:
                    result = created
        for input_pin in cell.inputs:
            if input_pin in pins:
                self.connect.append((copy, input_pin, self.realize(pins[input_pin], anchor)))
        return result

    def register_output(self, name, pin, net):
        # A register that the start database lacks is created with its ECO
        # name; its inputs are connected with the end points.
        if name not in self.new_registers:
            raise SystemExit("eco_patch: %s/%s has no equal net in the start database" % (name, pin))
        result = self.add_net()
        self.memo[net] = result
        self.connect.append((name, pin, result))
        return result


def suspicious_nets(design, by_signature):
    # Nets whose function is new, or whose signature is near constant, and
    # everything behind them up to the registers: equal signatures there
    # may hide a rare difference.
    limit = WIDTH // 64
    marked = {}
    def rare(word):
        count = bin(word).count("1")
        return count < limit or count > WIDTH - limit
    def own(net):
        word = design.value(net)
        return rare(word) or (word not in by_signature and word ^ MASK not in by_signature)
    def walk(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in marked:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None or source[0] == "port" or design.kind(source[0]) != "logic":
                marked[current] = own(current) if source is not None and source[0] != "port" else False
                stack.pop()
                continue
            master, pins = design.netlist.instances[source[0]]
            inputs = [pins[p] for p in design.cells[master].inputs if p in pins]
            missing = [other for other in inputs if other not in marked]
            if missing:
                stack.extend(missing)
                continue
            marked[current] = own(current) or any(marked[other] for other in inputs)
            stack.pop()
        return marked[net]
    return walk


def centroid(places):
    places = [place for place in places if place]
    if not places:
        return None
    return (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))


# RECTIFICATION
# A change that enters early (a new term in one net) reaches many registers,
# and copying their cones would take in all the logic in between. So a start
# database net X is sought whose loads, moved to one new gate of X and an
# existing net (or to an existing net alone), make every end point behind X
# compute its ECO function on all patterns.
GATE_FORMS = (
    ("sg13g2_and2_1", "A", "B", "X"),
    ("sg13g2_or2_1", "A", "B", "X"),
    ("sg13g2_nor2b_1", "B_N", "A", "Y"),
    ("sg13g2_nand2b_1", "A_N", "B", "Y"),
)


def add_instance(design, name, master, pins):
    design.netlist.instances[name] = (master, dict(pins))
    cell = design.cells[master]
    for pin, net in pins.items():
        if pin in cell.outputs:
            design.driver[net] = (name, pin)
        else:
            design.loads.setdefault(net, []).append((name, pin))


def move_load(design, name, pin, net):
    pins = design.netlist.instances[name][1]
    design.loads[pins[pin]].remove((name, pin))
    pins[pin] = net
    design.loads.setdefault(net, []).append((name, pin))


def topological_order(design):
    order = {}
    pending = {}
    ready = []
    for name in design.netlist.instances:
        if design.kind(name) != "logic":
            continue
        master, pins = design.netlist.instances[name]
        count = 0
        for pin in design.cells[master].inputs:
            source = design.driver.get(pins.get(pin))
            if source and source[0] != "port" and design.kind(source[0]) == "logic":
                count += 1
        pending[name] = count
        if count == 0:
            ready.append(name)
    while ready:
        name = ready.pop()
        order[name] = len(order)
        master, pins = design.netlist.instances[name]
        for pin in design.cells[master].outputs:
            for load, _ in design.loads.get(pins.get(pin), []):
                if load in pending:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    return order


def fanout(design, net, order):
    gates = set()
    ends = []
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        for name, pin in design.loads.get(current, []):
            if name == "port":
                ends.append((("port", canonical(pin)), current))
                continue
            if design.kind(name) != "logic":
                ends.append(((split_family(canonical(name)), pin), current))
                continue
            if name in gates:
                continue
            gates.add(name)
            master, pins = design.netlist.instances[name]
            for output in design.cells[master].outputs:
                if output in pins and pins[output] not in seen:
                    seen.add(pins[output])
                    stack.append(pins[output])
    return sorted(gates, key=order.get), ends, seen


def forced(design, net, value, gates):
    values = {net: value}
    for name in gates:
        master, pins = design.netlist.instances[name]
        cell = design.cells[master]
        inputs = {p: values[pins[p]] if pins.get(p) in values else design.value(pins[p]) if p in pins else 0
                  for p in cell.inputs}
        for output, function in cell.functions.items():
            if output in pins:
                values[pins[output]] = function(inputs)
    return values


def fan_in(design, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "port" or design.kind(source[0]) != "logic":
            continue
        master, pins = design.netlist.instances[source[0]]
        stack.extend(pins[p] for p in design.cells[master].inputs if p in pins)
    return seen


def rectify(start, eco, targets, changed_keys, prefix, rounds, candidates_per_round, least=1):
    # targets: end point key to the ECO signature; changed_keys: those that
    # the start database misses.
    cells_added = []
    connect = []
    disconnect = []
    old_nets = []
    counter = 0
    eco_words = set()
    eco_pool = {}
    for net in fan_in(eco, list(changed_keys.values())):
        eco_words.update((eco.value(net), eco.value(net) ^ MASK))
        source = eco.driver.get(net)
        if source and source[0] != "port" and eco.kind(source[0]) == "logic":
            eco_pool.setdefault(eco.value(net), net)
    costs = {}
    stand_ins = 0

    def copy_cost(net, table, limit=48):
        # Gates that a copy of an ECO net's cone would take, up to a limit.
        if net in costs:
            return costs[net]
        seen = set()
        stack = [net]
        count = 0
        while stack and count <= limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            word = eco.value(current)
            if current != net and (word in table or word ^ MASK in table or word in (0, MASK)):
                continue
            source = eco.driver.get(current)
            if source is None or source[0] == "port" or eco.kind(source[0]) != "logic":
                continue
            count += 1
            master, pins = eco.netlist.instances[source[0]]
            stack.extend(pins[p] for p in eco.cells[master].inputs if p in pins)
        costs[net] = count
        return count

    for round_ in range(rounds):
        if not changed_keys:
            break
        order = topological_order(start)
        reach = {}
        ends_of = endpoint_nets(start)
        for key in changed_keys:
            for net in fan_in(start, ends_of.get(key, [])):
                source = start.driver.get(net)
                if source and source[0] != "port" and start.kind(source[0]) == "logic":
                    reach[net] = reach.get(net, 0) + 1
        table = index_signatures(start)
        best = None
        pool = sorted(reach, key=lambda net: (-reach[net], net))[:candidates_per_round]
        pool += [net for key in changed_keys for net in ends_of.get(key, []) if net in reach and net not in pool]
        fresh = [(word, net) for word, net in eco_pool.items() if word not in table]
        for net in pool:
            gates, ends, cone = fanout(start, net, order)
            wanted = [(key, end_net) for key, end_net in ends if key in targets]
            if best and sum(1 for key, _ in wanted if key in changed_keys) <= best[0]:
                continue
            # A changed end point that X alone cannot mend is left to a later
            # round or to a copied cone; every other one must come out right.
            low = forced(start, net, 0, gates)
            high = forced(start, net, MASK, gates)
            ok_low = ok_high = MASK
            score = 0
            for key, end_net in wanted:
                right_low = ~(low.get(end_net, start.value(end_net)) ^ targets[key]) & MASK
                right_high = ~(high.get(end_net, start.value(end_net)) ^ targets[key]) & MASK
                if key in changed_keys:
                    if right_low | right_high != MASK:
                        continue
                    score += 1
                ok_low &= right_low
                ok_high &= right_high
            if score == 0 or (best and score <= best[0]) or (~ok_low & ~ok_high) & MASK:
                continue
            ones = ok_high & ~ok_low & MASK
            zeros = ok_low & ~ok_high & MASK
            if bin(ones).count("1") + bin(zeros).count("1") < WIDTH // 32:
                continue
            word = start.value(net)
            found = None
            for candidate_word, nets in table.items():
                if candidate_word not in eco_words:
                    continue
                usable = [other for other in nets if other not in cone]
                if not usable:
                    continue
                if (ones & ~candidate_word) == 0 and (candidate_word & zeros) == 0:
                    found = ("net", usable[0], None)
                    break
            if found is None:
                forms = []
                if (ones & ~word) == 0:
                    forms.append((GATE_FORMS[0], ones, word & zeros))
                    forms.append((GATE_FORMS[2], word & zeros, ones))
                if (zeros & word) == 0:
                    forms.append((GATE_FORMS[1], ones & ~word & MASK, zeros))
                    forms.append((GATE_FORMS[3], zeros, ones & ~word & MASK))
                for form, must_one, must_zero in forms:
                    for candidate_word, nets in table.items():
                        if candidate_word not in eco_words or candidate_word == word:
                            continue
                        if (must_one & ~candidate_word) == 0 and (candidate_word & must_zero) == 0:
                            usable = [other for other in nets if other not in cone]
                            if usable:
                                found = ("gate", usable[0], form)
                                break
                    if found:
                        break
            if found is None:
                # A new function of the ECO netlist, copied later, as the
                # net or as the gate's second input.
                options = [("net", None, ones, zeros)] + [("gate", form, one, zero) for form, one, zero in forms]
                cheapest = None
                for kind, form, must_one, must_zero in options:
                    for candidate_word, eco_net in fresh:
                        if (must_one & ~candidate_word) == 0 and (candidate_word & must_zero) == 0:
                            cost = copy_cost(eco_net, table) + (kind == "gate")
                            if cheapest is None or cost < cheapest[0]:
                                cheapest = (cost, kind, eco_net, form)
                if cheapest and cheapest[0] <= 48:
                    found = (cheapest[1], ("eco", cheapest[2]), cheapest[3])
            if found:
                best = (score, net, found)
        if best is None or best[0] < least:
            break
        score, net, (kind, other, form) = best
        if isinstance(other, tuple):
            stand_ins += 1
            eco_net = other[1]
            other = "_%s_s%d_" % (prefix, stand_ins)
            start.stand_ins[other] = (eco_net, eco.value(eco_net))
        loads = [item for item in start.loads.get(net, []) if item[0] != "port"]
        if kind == "net":
            target = other
            old_nets.append(net)
        else:
            counter += 1
            gate = "_%s_r%d_" % (prefix, counter)
            target = "_%s_rn%d_" % (prefix, counter)
            master, first, second, output = form
            add_instance(start, gate, master, {first: net, second: other, output: target})
            driver = start.driver.get(net)
            start.netlist.places[gate] = start.netlist.places.get(driver[0]) if driver and driver[0] != "port" else None
            cells_added.append((gate, master, target))
            connect += [(gate, first, net), (gate, second, other), (gate, output, target)]
        for name, pin in loads:
            disconnect.append((name, pin))
            connect.append((name, pin, target))
            move_load(start, name, pin, target)
        start.values = {}
        print("eco_patch: rectified %s with %s %s (%d changed end points behind it)"
              % (net, kind, form[0] if form else other, score))
        ends_of = endpoint_nets(start)
        changed_keys = {key: net_ for key, net_ in changed_keys.items()
                        if any(start.value(end_net) != targets[key] for end_net in ends_of.get(key, []))}
    return cells_added, connect, disconnect, old_nets


# SELECTS
# An end point that no shared net mends keeps its start net behind one new
# gate: where an ECO net (the select) is set, the pin reads another ECO net
# or a constant, elsewhere the start net. A read mux that gains an address
# takes its decode and the new register this way, where a copy of its ECO
# cone would take the whole restructured mux.
SELECT_FORMS = {
    ("$const1", False): ("sg13g2_or2_1", "B", "A", "X"),
    ("$const1", True): ("sg13g2_nand2b_1", "B", "A_N", "Y"),
    ("$const0", False): ("sg13g2_nor2b_1", "A", "B_N", "Y"),
    ("$const0", True): ("sg13g2_and2_1", "B", "A", "X"),
}
SELECT_CANDIDATES = 6
SELECT_VALUES = 2
SELECT_ROUNDS = 12


def refresh_values(start, eco):
    # Stand-ins hold their ECO words, which new patterns change too.
    eco.values = {}
    start.values = {}
    for net, (eco_net, _) in start.stand_ins.items():
        start.stand_ins[net] = (eco_net, eco.value(eco_net))


def eco_copy(eco, net, table, free, limit=48):
    # ECO nets that realizing a net would copy; a complement of a start
    # database net costs its inverter.
    seen = set()
    stack = [net]
    copied = []
    while stack and len(copied) <= limit:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        word = eco.value(current)
        if word in free or word in table or word in (0, MASK):
            continue
        if word ^ MASK in table:
            copied.append(current)
            continue
        source = eco.driver.get(current)
        if source is None or source[0] == "port" or eco.kind(source[0]) != "logic":
            continue
        master, pins = eco.netlist.instances[source[0]]
        cell = eco.cells[master]
        if not (len(cell.inputs) == 1 and getattr(cell.functions[source[1]], "text", None) == cell.inputs[0]):
            copied.append(current)
        stack.extend(pins[p] for p in cell.inputs if p in pins)
    return copied


def select_options(start, eco, eco_net, start_net, values, mates, refuted, bound):
    # Few patterns set a decode, and many values agree on them; a value that
    # shares a gate with the select in the ECO netlist is tried first.
    target = eco.value(eco_net)
    difference = target ^ start.value(start_net)
    options = []
    for cost, select, word in values:
        if cost + 1 >= bound:
            break
        for inverted in (False, True):
            care = word ^ MASK if inverted else word
            if difference & ~care & MASK:
                continue
            picks = []
            if target & care == 0:
                picks.append((0, "$const0"))
            if target & care == care:
                picks.append((0, "$const1"))
            near = mates.get(word, set())
            constants = len(picks)
            for value_cost, value, value_word in sorted(values, key=lambda entry: (entry[2] not in near, entry)):
                if cost + value_cost + 1 >= bound or len(picks) - constants >= SELECT_VALUES:
                    continue
                claim = ("select", eco_net, select, inverted, value, start_net)
                if (value_word ^ target) & care == 0 and claim not in refuted:
                    picks.append((value_cost, value))
            for value_cost, value in picks:
                claim = ("select", eco_net, select, inverted, value, start_net)
                if claim not in refuted:
                    options.append((cost + value_cost + 1, bin(care).count("1"), claim))
        options.sort()
        if len(options) >= SELECT_CANDIDATES:
            bound = min(bound, options[SELECT_CANDIDATES - 1][0] + 1)
    return options[:SELECT_CANDIDATES]


def mend_by_selects(start, eco, changed, prefix, arguments, label):
    # A refuted candidate's counterexample goes into the next round's
    # patterns. A site settles when its cheapest candidate is proved or no
    # candidate cheaper than its best proved one is left.
    sites = {}
    for key, (eco_net, targets) in sorted(changed.items()):
        if key[0] == "port":
            continue
        for target in targets:
            start_net = start.netlist.instances[target][1].get(key[1])
            if start_net is not None and start.value(start_net) != eco.value(eco_net):
                sites.setdefault((eco_net, start_net), []).append((target, key[1]))
    best = {}
    chosen = {}
    free = set()
    refuted = set()
    table = index_signatures(start)

    def mark(claim):
        for net in (claim[2], claim[4]):
            free.update(eco.value(other) for other in eco_copy(eco, net, table, free, 400))

    for round_ in range(SELECT_ROUNDS):
        open_sites = [site for site in sites if site not in chosen]
        if not open_sites:
            break

        # One ECO net for each function, so that sites share a decode
        pool = {}
        mates = {}
        for net in fan_in(eco, [eco_net for eco_net, _ in open_sites]):
            word = eco.value(net)
            source = eco.driver.get(net)
            if source and source[0] != "port" and eco.kind(source[0]) == "logic":
                master, pins = eco.netlist.instances[source[0]]
                inputs = {eco.value(pins[p]) for p in eco.cells[master].inputs if p in pins}
                for input_word in inputs:
                    for key in (input_word, input_word ^ MASK):
                        mates.setdefault(key, set()).update(inputs - {input_word})
            if net.startswith("$const") or word in (0, MASK):
                continue
            entry = (len(eco_copy(eco, net, table, free)), net)
            if word not in pool or entry < pool[word]:
                pool[word] = entry
        values = sorted((cost, net, word) for word, (cost, net) in pool.items())

        # Candidates cheaper than a copy of the site's cone
        options = {}
        for site in open_sites:
            bound = len(eco_copy(eco, site[0], table, free, 400))
            if site in best:
                bound = min(bound, best[site][0])
            options[site] = select_options(start, eco, site[0], site[1], values, mates, refuted, bound)
        claims = [claim for entries in options.values() for _, _, claim in entries]
        if claims:
            prover = Prover({"eco": eco, "start": start}, arguments.timeout_ms, arguments.processes)
            prover.prove(claims, "%s/%s_%d.smt2" % (arguments.work, label, round_),
                         arguments.endpoint_timeout_ms, models=True)
            refuted.update(claim for claim in claims if not prover.results[claim])
        for site, entries in options.items():
            proved = [entry for entry in entries if prover.results[entry[2]]]
            if proved and (site not in best or proved[0] < best[site]):
                best[site] = proved[0]
            if site in best and (not entries or entries[0] == best[site]):
                chosen[site] = best[site]
                mark(chosen[site][2])
        if claims and prover.counterexamples:
            refresh_values(start, eco)
            table = index_signatures(start)
            free = set()
            for _, _, claim in chosen.values():
                mark(claim)
        if not claims:
            break
    for site in best:
        chosen.setdefault(site, best[site])
    if sites:
        print("eco_patch: %d of %d end point sites mended by selects" % (len(chosen), len(sites)))

    # Gates and stand-ins
    cells_added = []
    connect = []
    disconnect = []
    stand_ins = {}

    def stand_in(net):
        if net.startswith("$const"):
            return None
        if net not in stand_ins:
            stand_ins[net] = "_%s_ms%d_" % (prefix, len(stand_ins) + 1)
            start.stand_ins[stand_ins[net]] = (net, eco.value(net))
        return stand_ins[net]

    for count, (site, (_, _, claim)) in enumerate(sorted(chosen.items()), 1):
        _, eco_net, select, inverted, value, start_net = claim
        gate = "_%s_m%d_" % (prefix, count)
        output = "_%s_mn%d_" % (prefix, count)
        if value.startswith("$const"):
            master, select_pin, start_pin, output_pin = SELECT_FORMS[(value, inverted)]
            pins = {select_pin: stand_in(select), start_pin: start_net, output_pin: output}
        else:
            master, output_pin = "sg13g2_mux2_1", "X"
            pins = {"S": stand_in(select), "A0": stand_in(value) if inverted else start_net,
                    "A1": start_net if inverted else stand_in(value), "X": output}
        add_instance(start, gate, master, pins)
        start.netlist.places[gate] = start.netlist.places.get(sites[site][0][0])
        cells_added.append((gate, master, output))
        connect += [(gate, pin, net) for pin, net in pins.items()]
        for name, pin in sites[site]:
            disconnect.append((name, pin))
            connect.append((name, pin, output))
            move_load(start, name, pin, output)
        print("eco_patch: mended %s/%s with %s on %s%s" % (canonical(sites[site][0][0]), sites[site][0][1], master,
                                                        "~" if inverted else "", select))
    start.values = {}
    return cells_added, connect, disconnect, []


def endpoint_nets(design):
    nets = {}
    for (name, pin), net in endpoints(design).items():
        nets.setdefault((split_family(name), pin), []).append(net)
    return nets


def index_signatures(design):
    clock_nets = set()
    for name, (master, pins) in design.netlist.instances.items():
        cell = design.cells.get(master)
        if cell:
            for pin in cell.clocks:
                if pin in pins:
                    clock_nets.add(pins[pin])
    table = {}
    for net, (name, pin) in design.driver.items():
        if net in clock_nets or net.startswith("$const"):
            continue
        if name != "port":
            master = design.netlist.instances[name][0]
            if master.startswith("sg13g2_tie") or master.startswith("sg13g2_slgcp"):
                continue
        table.setdefault(design.value(net), []).append(net)
    return table


def matches(patterns, name):
    return any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)
               for pattern in patterns)


def new_registers_plan(patch, base, start, eco, new_registers):
    # Each new register joins a clock leaf of registers that share its clock
    # net in the ECO netlist (the same clock and gate), with room under the
    # fanout limit, and goes into the scan chain ahead of a register on it.
    start_names = {canonical(name): name for name in start.netlist.instances}
    scan_masters = {}
    for name, (master, pins) in base.netlist.instances.items():
        other = start_names.get(canonical(name))
        if other and base.kind(name) == "sequential" and "CLK" in pins:
            counts = scan_masters.setdefault(master, {})
            counts[start.netlist.instances[other][0]] = counts.get(start.netlist.instances[other][0], 0) + 1
    leaf_sinks = {}
    for name, (master, pins) in start.netlist.instances.items():
        if "CLK" in pins and "SCD" in pins:
            leaf_sinks.setdefault(pins["CLK"], []).append(name)
    leaf_load = {net: len(start.loads.get(net, [])) for net in leaf_sinks}
    taken = set()
    plan = []
    for name in sorted(new_registers):
        master, pins = eco.netlist.instances[name]
        peers = [start_names[canonical(load)] for load, pin in eco.loads.get(pins.get("CLK"), [])
                 if pin == "CLK" and canonical(load) in start_names
                 and "SCD" in start.netlist.instances[start_names[canonical(load)]][1]]
        if not peers:
            raise SystemExit("eco_patch: new register %s shares its clock net with no register of the start database" % name)
        prefix = canonical(name).rsplit(".", 1)[0] + "."
        related = [peer for peer in peers if canonical(peer).startswith(prefix)] or peers
        anchor = centroid([start.netlist.places[peer] for peer in related])
        leaves = sorted({start.netlist.instances[peer][1]["CLK"] for peer in peers})

        def distance(leaf):
            place = centroid([start.netlist.places[sink] for sink in leaf_sinks[leaf]])
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        open_leaves = [leaf for leaf in leaves if leaf_load[leaf] < FANOUT_LIMIT]
        leaf = min(open_leaves or leaves, key=lambda leaf: (distance(leaf), leaf))
        if not open_leaves:
            patch.notes.append("clock leaf %s takes %s beyond %d sinks" % (leaf, name, FANOUT_LIMIT))
        leaf_load[leaf] += 1
        place = centroid([start.netlist.places[sink] for sink in leaf_sinks[leaf]])
        sinks = [sink for sink in leaf_sinks[leaf] if sink not in taken] or leaf_sinks[leaf]
        follower = min(sinks, key=lambda sink: (abs(start.netlist.places[sink][0] - place[0])
                                                + abs(start.netlist.places[sink][1] - place[1]), sink))
        taken.add(follower)
        choices = scan_masters.get(master, {})
        plan.append((name, max(choices, key=choices.get) if choices else master, place, leaf, follower))
    return plan


def build(base, start, eco, cells, arguments, by_signature, results, changed, new_registers, outputs):
    patch = Patch(start, eco, cells, arguments.prefix, by_signature, results)
    patch.new_registers = set(new_registers)
    plan = new_registers_plan(patch, base, start, eco, new_registers)
    # Stand-ins left by rectification become copies of their ECO nets, never
    # of a net behind them, which would close a loop.
    patch.realized = {}
    if start.stand_ins:
        order = topological_order(start)
        for stand_in in start.stand_ins:
            patch.exclude |= fanout(start, stand_in, order)[2]
        for stand_in, (eco_net, _) in sorted(start.stand_ins.items()):
            anchor = centroid([start.netlist.places.get(name) for name, _ in start.loads.get(stand_in, [])])
            patch.realized[stand_in] = patch.realize(eco_net, anchor)
    for name, master, place, leaf, follower in plan:
        patch.add_cell(master, place, name=name)
        patch.connect.append((name, "Q", outputs[name]))
        patch.new_nets.append(outputs[name])
    # New registers ahead of the same follower go into the chain one after
    # the other, so that the chain stays one path.
    previous = {}
    for name, master, place, leaf, follower in plan:
        follower_pins = start.netlist.instances[follower][1]
        patch.connect.append((name, "CLK", leaf))
        patch.connect.append((name, "SCE", follower_pins["SCE"]))
        patch.connect.append((name, "SCD", previous.get(follower, follower_pins["SCD"])))
        if follower not in previous:
            patch.disconnect.append((follower, "SCD"))
        previous[follower] = patch.realize(eco.netlist.instances[name][1]["Q"], place)
        patch.connect.append((follower, "SCD", previous[follower]))
    old_nets = []
    for (name, pin), (net, targets) in sorted(changed.items()):
        if name == "port":
            port_net = targets[0]
            driver = start.driver[port_net]
            anchor = start.netlist.places.get(driver[0])
            buffer = patch.add_cell("sg13g2_buf_2", anchor)
            patch.disconnect.append(driver)
            patch.connect += [(buffer, "A", patch.realize(net, anchor)), (buffer, "X", port_net)]
            old_nets.append(port_net)
            continue
        if not targets:
            eco_name = [other for other in new_registers if canonical(other) == name][0]
            patch.connect.append((eco_name, pin, patch.realize(net, patch.new_cells[eco_name][1])))
            continue
        for target in targets:
            anchor = start.netlist.places.get(target)
            source = patch.realize(net, anchor)
            old = start.netlist.instances[target][1].get(pin)
            if old == source:
                continue
            if old is not None:
                patch.disconnect.append((target, pin))
                old_nets.append(old)
            patch.connect.append((target, pin, source))
    return patch, plan, old_nets


def sweep(start, cells, patch, old_nets, removable, new_cells):
    # Gates that drive nothing once the end points have moved are removed,
    # with the diodes on their nets. Only names that the frozen placement
    # check lets go are removed; other dead buffers stay where they are.
    def diode(name):
        return start.netlist.instances.get(name, ("",))[0].startswith("sg13g2_antenna")
    loads = {net: set(items) for net, items in start.loads.items()}
    for name, pin in patch.disconnect:
        pins = start.netlist.instances.get(name, (None, {}))[1]
        if pin in pins:
            loads[pins[pin]].discard((name, pin))
    for name, pin, net in patch.connect:
        loads.setdefault(patch.realized.get(net, net), set()).add((name, pin))
    for stand_in, net in patch.realized.items():
        loads.setdefault(net, set()).update(loads.pop(stand_in, set()))
    removed = set()
    work = list(old_nets)
    while work:
        net = work.pop()
        if any(item[0] == "port" or (item[0] not in removed and not diode(item[0])) for item in loads.get(net, ())):
            continue
        source = start.driver.get(net)
        if source is None or source[0] == "port" or source[0] in removed or start.kind(source[0]) != "logic":
            continue
        if not matches(removable, canonical(source[0])) and source[0] not in new_cells:
            continue
        master, pins = start.netlist.instances[source[0]]
        outputs = [pins[p] for p in cells[master].outputs if p in pins]
        if any(other != net and loads.get(other) for other in outputs):
            continue
        removed.add(source[0])
        removed.update(item[0] for item in loads.get(net, ()) if item[0] != "port" and diode(item[0]))
        for input_pin in cells[master].inputs:
            if input_pin in pins:
                net_in = patch.realized.get(pins[input_pin], pins[input_pin])
                loads.setdefault(net_in, set()).discard((source[0], input_pin))
                work.append(net_in)
    return sorted(removed), loads


def place(start, patch, plan, loads, removed):
    # New gates start at the mean place of what they connect to, over a few
    # rounds, with the start database's cells and the new registers fixed.
    fixed = dict(start.netlist.places)
    for name, master, place_, leaf, follower in plan:
        fixed[name] = place_
    places = {name: cell[1] for name, cell in patch.new_cells.items()}
    members = {}
    pins_of = {}
    for name, pin, net in patch.connect:
        members.setdefault(net, set()).add(name)
        pins_of.setdefault(name, []).append(net)
    for net in members:
        members[net].update(item[0] for item in loads.get(net, ()) if item[0] != "port")
        source = start.driver.get(net)
        if source and source[0] != "port":
            members[net].add(source[0])
    removed = set(removed)
    for _ in range(20):
        for name in patch.new_cells:
            if name in fixed:
                continue
            near = [fixed.get(other) or places.get(other) for net in pins_of.get(name, [])
                    for other in members[net] if other != name and other not in removed]
            middle = centroid(near)
            if middle:
                places[name] = middle
    default = centroid(list(start.netlist.places.values()))
    return {name: places.get(name) or fixed.get(name) or default for name in patch.new_cells}


def compare(start, eco, eco_points, family_members, arguments, label):
    # End points whose signatures differ have changed. Equal ones are proved
    # where the ECO cone holds a new or near-constant function.
    families = endpoint_nets(start)
    by_signature = index_signatures(start)
    suspicious = suspicious_nets(eco, by_signature)
    prover = Prover({"eco": eco, "start": start}, arguments.timeout_ms, arguments.processes)
    claims = []
    candidates = {}
    for key, net in eco_points.items():
        name, pin = key
        if name == "port":
            targets = [start.port_net[port] for port in start.port_net if canonical(port) == pin]
            nets = targets
        elif key in families:
            targets = [member for member in family_members[name] if pin in start.netlist.instances[member][1]]
            nets = families[key]
        else:
            candidates[key] = (net, [])
            continue
        if any(eco.value(net) != start.value(other) for other in nets):
            candidates[key] = (net, targets)
        elif suspicious(net):
            claims.append((net, nets[0], False))
            candidates[key] = (net, targets, claims[-1])
    prover.prove(claims, "%s/%s.smt2" % (arguments.work, label), arguments.endpoint_timeout_ms)
    refuted = [claim for claim in dict.fromkeys(claims) if prover.verdicts[claim] == "sat"]
    if refuted and len(COUNTEREXAMPLES) < COUNTEREXAMPLE_LIMIT:
        prover.counterexample_claims(refuted[:COUNTEREXAMPLE_LIMIT - len(COUNTEREXAMPLES)],
                                     "%s/%s_models.smt2" % (arguments.work, label), arguments.endpoint_timeout_ms)
    changed = {}
    for key, entry in candidates.items():
        if len(entry) == 3 and prover.verdicts[entry[2]] != "sat":
            continue
        changed[key] = entry[:2]
    open_claims = sum(1 for claim in set(claims) if prover.verdicts[claim] == "unknown")
    print("eco_patch: %d end points changed; of %d suspicious, %d proved unchanged and %d left to signatures"
          % (len(changed), len(set(claims)), sum(prover.results[claim] for claim in set(claims)), open_claims))
    return changed, prover, by_signature, open_claims


UNNAMED = re.compile(r"^_\d+_$")


def name_registers_as_start(design, start, cells):
    # Synthesis numbers a register that it merged with an equal one (the top
    # bits of a binary and a Gray count), and which of the two keeps its name
    # can change from one netlist to the next. A register takes the name of
    # the start register that drives the same named net. A logic cell that
    # held that name is renumbered.
    by_output = {}
    for name, (master, pins) in start.netlist.instances.items():
        if start.kind(name) == "sequential" and "Q" in pins:
            by_output[canonical(pins["Q"])] = name
    renames = {}
    for name, (master, pins) in design.netlist.instances.items():
        if design.kind(name) != "sequential" or "Q" not in pins:
            continue
        output = canonical(pins["Q"])
        target = by_output.get(output)
        if target and canonical(target) != canonical(name) and not UNNAMED.match(output):
            renames[name] = target
    instances = design.netlist.instances
    design_names = {canonical(name): name for name in instances}
    moved = {}
    for source, target in sorted(renames.items()):
        holder = design_names.get(canonical(target))
        if holder is None:
            continue
        if design.kind(holder) == "sequential":
            print("eco_patch: %s register %s keeps its name, %s is taken" % (design.label, source, target))
            renames.pop(source)
            continue
        moved[holder] = "_renumbered_%d_" % len(moved)
    if not renames:
        return design
    result = {}
    for name, entry in instances.items():
        result[renames.get(name, moved.get(name, name))] = entry
    design.netlist.instances = result
    for name, target in sorted(renames.items()):
        print("eco_patch: %s register %s named %s as in the start database (output %s)"
              % (design.label, name, target, canonical(result[target][1]["Q"])))
    return Design(design.netlist, cells, design.label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--start", required=True, help="start database, as written by eco_dump.tcl")
    parser.add_argument("--eco", required=True, help="ECO synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="ports that scan rewired")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--removable", nargs="*", default=["_*"], help="cells that may be removed")
    parser.add_argument("--processes", type=int, default=4, help="z3 processes")
    parser.add_argument("--rectify-rounds", type=int, default=40)
    parser.add_argument("--timeout-ms", type=int, default=20000, help="z3's limit for each net claim")
    parser.add_argument("--endpoint-timeout-ms", type=int, default=5000,
                        help="z3's limit for each end point with equal signatures")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--output", required=True, help="patch for eco_apply.tcl")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Design(read_verilog(arguments.base), cells, "base")
    start = Design(read_dump(arguments.start), cells, "start")
    eco = Design(read_verilog(arguments.eco), cells, "eco")
    base = name_registers_as_start(base, start, cells)
    eco = name_registers_as_start(eco, start, cells)

    # START AGAINST BASE
    # Every end point of the base netlist must have its function in the start
    # database, or the database is not this base's.
    def points(design):
        return {key: net for key, net in endpoints(design).items()
                if not (key[0] == "port" and matches(arguments.inserted, key[1]))}
    base_points = points(base)
    start_points = points(start)
    families = {}
    for (name, pin), net in start_points.items():
        families.setdefault((split_family(name), pin), []).append(net)
    family_members = {}
    for name in start.netlist.instances:
        family_members.setdefault(split_family(canonical(name)), []).append(name)
    mismatched = [key for key, net in base_points.items()
                  if any(base.value(net) != start.value(other) for other in families.get(key, []))]
    missing = [key for key in base_points if key not in families]
    print("eco_patch: %d end points in the base netlist, %d missing from the start database, %d differ"
          % (len(base_points), len(missing), len(mismatched)))
    if mismatched or missing:
        for key in (mismatched + missing)[:20]:
            print("  %s/%s" % key)
        raise SystemExit("eco_patch: FAIL, the start database does not implement the base netlist")

    # CHANGED END POINTS
    eco_points = points(eco)
    new_registers = {name for name in eco.netlist.instances
                     if eco.kind(name) != "logic" and canonical(name) not in family_members}
    gone = sorted({key[0] for key in base_points if key[0] != "port"} - {key[0] for key in eco_points})
    if gone:
        print("eco_patch: %d registers of the base are not in the ECO netlist, first %s" % (len(gone), gone[0]))
    changed, prover, by_signature, open_claims = compare(start, eco, eco_points, family_members, arguments,
                                                         "endpoints")

    # New registers stand in the start database from here on, with their
    # outputs only, so that rectification and the copied cones can use them.
    outputs = {}
    for index, name in enumerate(sorted(new_registers)):
        outputs[name] = "_%s_q%d_" % (arguments.prefix, index + 1)
        add_instance(start, name, eco.netlist.instances[name][0], {"Q": outputs[name]})
    start.values = {}

    # RECTIFICATION ROUNDS
    # Each stage starts from signatures that hold z3's counterexamples so far.
    rectified = ([], [], [], [])
    # A stage after which z3 finds more changed end points than before (a
    # rectification right only on the patterns) is taken back; its
    # counterexamples stay.
    # In the first stage a net that mends one end point only is left to the
    # selects, which cost less than its copied cone where a decode mends it.
    refresh = bool(prover.counterexamples)
    for stage in range(4):
        if refresh:
            refresh_values(start, eco)
        saved = copy.deepcopy((start.netlist.instances, start.netlist.places, start.driver, start.loads,
                               start.stand_ins))
        targets = {key: eco.value(net) for key, net in eco_points.items()}
        result = rectify(start, eco, targets, {key: entry[0] for key, entry in changed.items() if entry[1]},
                         "%s_%d" % (arguments.prefix, stage), arguments.rectify_rounds, 120, least=2 if stage == 0 else 1)
        mended = mend_by_selects(start, eco, changed, "%s_%d" % (arguments.prefix, stage), arguments,
                                 "selects%d" % stage)
        result = tuple(part + more for part, more in zip(result, mended))
        if not (result[0] or result[3] or (stage == 0 and outputs)):
            break
        checked = compare(start, eco, eco_points, family_members, arguments, "rectified%d" % stage)
        refresh = bool(checked[1].counterexamples)
        if stage > 0 and len(checked[0]) > len(changed):
            print("eco_patch: stage %d taken back (%d end points changed after it, %d before)"
                  % (stage, len(checked[0]), len(changed)))
            (start.netlist.instances, start.netlist.places, start.driver, start.loads, start.stand_ins) = saved
            continue
        for total, part in zip(rectified, result):
            total.extend(part)
        changed, prover, by_signature, open_claims = checked
    if refresh:
        refresh_values(start, eco)
        by_signature = index_signatures(start)
    print("eco_patch: %d counterexamples in the signatures" % len(COUNTEREXAMPLES))

    # PATCH ROUNDS
    for round_ in range(40):
        patch, plan, old_nets = build(base, start, eco, cells, arguments, by_signature, prover.results,
                                      changed, new_registers, outputs)
        if not patch.pending:
            break
        prover.prove(patch.pending, "%s/round%d.smt2" % (arguments.work, round_))
    else:
        raise SystemExit("eco_patch: FAIL, claims still open after 40 rounds")
    rectify_cells, rectify_connect, rectify_disconnect, rectify_old = rectified
    rectify_gates = {gate for gate, _, _ in rectify_cells}
    removed, loads = sweep(start, cells, patch, old_nets + rectify_old, arguments.removable, rectify_gates)
    places = place(start, patch, plan, loads, removed)
    # A rectifying gate that z3 refuted everywhere is swept again; it is
    # then never made.
    for gate, master, net in rectify_cells:
        patch.new_nets.append(net)
        if gate in removed:
            removed.remove(gate)
            continue
        patch.new_cells[gate] = [master, start.netlist.places[gate]]
        places[gate] = start.netlist.places[gate]

    # OUTPUT
    # The last connection of a pin wins, and pins of removed cells drop out.
    connections = {}
    for name, pin, net in rectify_connect + patch.connect:
        connections[(name, pin)] = patch.realized.get(net, net)
    gone_cells = set(removed) | {gate for gate, _, _ in rectify_cells if gate not in patch.new_cells}
    disconnections = [item for item in dict.fromkeys(rectify_disconnect + patch.disconnect)
                      if item[0] not in gone_cells and item[0] not in patch.new_cells]
    with open(arguments.output, "w") as handle:
        handle.write("# Generated by flow/scripts/eco_patch.py from %s, %s and %s.\n"
                     % (arguments.base, arguments.start, arguments.eco))
        handle.write("set ::eco_nets {\n%s\n}\n" % "\n".join("  {%s}" % net for net in patch.new_nets))
        handle.write("set ::eco_cells {\n%s\n}\n" % "\n".join(
            "  {{%s} %s %d %d}" % (name, cell[0], places[name][0], places[name][1])
            for name, cell in patch.new_cells.items()))
        handle.write("set ::eco_disconnect {\n%s\n}\n" % "\n".join(
            "  {{%s} %s}" % (name, pin) for name, pin in disconnections))
        handle.write("set ::eco_connect {\n%s\n}\n" % "\n".join(
            "  {{%s} %s {%s}}" % (name, pin, net) for (name, pin), net in connections.items()
            if name not in gone_cells))
        handle.write("set ::eco_remove {\n%s\n}\n" % "\n".join("  {%s}" % name for name in removed))
    masters = {}
    for cell in patch.new_cells.values():
        masters[cell[0]] = masters.get(cell[0], 0) + 1
    summary = {
        "changed_end_points": sorted("%s/%s" % key for key in changed),
        "new_registers": sorted(canonical(name) for name in new_registers),
        "registers": [{"name": canonical(name), "leaf": leaf, "ahead_of": follower} for name, _, _, leaf, follower in plan],
        "cells_added": len(patch.new_cells),
        "cells_removed": len(removed),
        "masters_added": masters,
        "nets_added": len(patch.new_nets),
        "end_points_left_to_signatures": open_claims,
        "claims_proved": sum(1 for verdict in prover.results.values() if verdict),
        "claims_refuted_or_open": sum(1 for verdict in prover.results.values() if not verdict),
        "notes": patch.notes,
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("eco_patch: %d cells added (%d registers), %d removed, %d new nets"
          % (len(patch.new_cells), len(plan), len(removed), len(patch.new_nets)))
    for note in patch.notes:
        print("  note: %s" % note)


if __name__ == "__main__":
    main()
