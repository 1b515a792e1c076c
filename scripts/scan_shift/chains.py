#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHAINS = 8
DOMAINS = ["core_clk"] * 6 + ["sdi_clk", "ring_clk"]
CONTROLS = {
    "core_clk": "clock", "sdi_clk": "clock", "ring_clk": "clock",
    "core_rst_n": "reset_n", "sdi_rst_n": "reset_n", "ring_rst_n": "reset_n",
    "test_mode": "1'b1", "scan_en": "1'b1",
    "scan_in": "scan_in", "scan_out": "scan_out",
}
REPEATER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
# Cells without a function for shift: SRAM macros and physical-only cells.
STUBBED = re.compile(r"^(RM_IHPSG13_|sg13g2_(fill|decap|antenna|tap|sighold))")

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith(("//", "/*")):
            yield token


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError(f"expected '{wanted}', found '{token}' at token {self.position}")
        return token


# PORT DIRECTIONS OF CELL MODELS
# Both header styles occur: ANSI in the project model, declarations in the body
# in the Yosys output.
def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            stream = Stream(handle.read())
        while stream.peek() is not None:
            if stream.next() != "module":
                continue
            name = stream.next()
            pins = {}
            direction = None
            while True:
                token = stream.next()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif token == "[":
                    while stream.next() != "]":
                        pass
                elif direction and token not in ("wire", "logic", "reg", ","):
                    pins[token] = direction
            models[name] = pins
    return models


# NETLIST
def parse_range(stream):
    stream.expect("[")
    msb = int(stream.next())
    stream.expect(":")
    lsb = int(stream.next())
    stream.expect("]")
    return msb, lsb


def bits_of_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            stream = Stream(handle.read())
        self.modules = []
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        while stream.peek() is not None:
            token = stream.next()
            if token != "module":
                raise NetlistError(f"unexpected '{token}' outside a module")
            self.parse_module(stream)
        if len(self.modules) != 1:
            raise NetlistError(f"{len(self.modules)} modules; a flat netlist with one module is expected")

    def parse_module(self, stream):
        self.modules.append(name_of(stream.next()))
        stream.expect("(")
        while stream.next() != ")":
            pass
        stream.expect(";")
        while True:
            token = stream.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.parse_declaration(stream, token)
            elif token == "assign":
                left = self.parse_expression(stream)
                stream.expect("=")
                right = self.parse_expression(stream)
                stream.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    self.join(target, source)
            else:
                self.parse_instance(stream, name_of(token))

    def parse_declaration(self, stream, kind):
        span = parse_range(stream) if stream.peek() == "[" else None
        while True:
            name = name_of(stream.next())
            if span:
                self.ranges[name] = span
            if kind != "wire":
                self.ports[name] = kind
                self.port_order.append(name)
            token = stream.next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"unexpected '{token}' in a declaration of {name}")

    def parse_expression(self, stream):
        token = stream.next()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression(stream)
                token = stream.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation")
        match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if match:
            digits = match.group(2).replace("_", "").lower()
            width = int(match.group(1))
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if re.fullmatch(r"\d+'.*|\d+|\W", token):
            raise NetlistError(f"unsupported expression '{token}'")
        name = name_of(token)
        if stream.peek() == "[":
            stream.next()
            msb = int(stream.next())
            if stream.peek() == ":":
                stream.next()
                lsb = int(stream.next())
                stream.expect("]")
                return bits_of_range(name, msb, lsb)
            stream.expect("]")
            return [f"{name}[{msb}]"]
        if name in self.ranges:
            return bits_of_range(name, *self.ranges[name])
        return [name]

    def parse_instance(self, stream, cell):
        if stream.peek() == "#":
            raise NetlistError(f"parameters on an instance of {cell}")
        instance = name_of(stream.next())
        stream.expect("(")
        pins = {}
        while stream.peek() != ")":
            stream.expect(".")
            pin = stream.next()
            stream.expect("(")
            pins[pin] = [] if stream.peek() == ")" else self.parse_expression(stream)
            stream.expect(")")
            if stream.peek() == ",":
                stream.next()
        stream.expect(")")
        stream.expect(";")
        if instance in self.instances:
            raise NetlistError(f"instance {instance} appears twice")
        self.instances[instance] = (cell, pins)

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.aliases[second] = first

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def port_bits(self, name):
        if name in self.ranges:
            return bits_of_range(name, *self.ranges[name])
        return [name]


# CONNECTIVITY
class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.loads = {}
        self.drivers = {}
        self.output_ports = {}
        self.input_ports = {}
        for port, kind in netlist.ports.items():
            for bit in netlist.port_bits(port):
                target = self.output_ports if kind == "output" else self.input_ports
                target.setdefault(netlist.root(bit), []).append(bit)
        for instance, (cell, pins) in netlist.instances.items():
            directions = models.get(cell, {})
            for pin, bits in pins.items():
                if len(bits) != 1 or pin not in directions:
                    continue
                net = netlist.root(bits[0])
                if directions[pin] == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                elif directions[pin] == "output":
                    self.drivers[net] = (instance, pin)
        self.domain_cache = {}

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return self.netlist.root(bits[0]) if len(bits) == 1 else None

    def is_scan_flop(self, instance):
        pins = self.models.get(self.cell(instance), {})
        return "SCD" in pins and "SCE" in pins

    def is_flop(self, instance):
        pins = self.models.get(self.cell(instance), {})
        return "CLK" in pins and "D" in pins and not CLOCK_GATE.match(self.cell(instance))

    def repeater(self, instance):
        """Output pin and inversion of a buffer, delay cell or inverter."""
        cell = self.cell(instance)
        if REPEATER.match(cell):
            return "X", 0
        if INVERTER.match(cell):
            return "Y", 1
        return None

    def reach(self, net, parity):
        """Scan data pins and output ports that a net reaches through repeaters."""
        scan_loads, ports = [], []
        pending, seen = [(net, parity)], set()
        while pending:
            net, parity = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            ports += [(port, parity) for port in self.output_ports.get(net, [])]
            for instance, pin in self.loads.get(net, []):
                if pin == "SCD" and self.is_scan_flop(instance):
                    scan_loads.append((instance, parity))
                    continue
                repeater = self.repeater(instance)
                if repeater and pin == "A":
                    output, inversion = repeater
                    pending.append((self.net(instance, output), parity ^ inversion))
        return scan_loads, ports

    def domain(self, instance):
        """Clock port reaching a register through buffers, inverters and clock gates."""
        net = self.net(instance, "CLK")
        path = []
        domain = "unknown"
        for _ in range(256):
            if net is None:
                break
            if net in self.domain_cache:
                domain = self.domain_cache[net]
                break
            path.append(net)
            if net in self.input_ports:
                domain = self.input_ports[net][0]
                break
            if net not in self.drivers:
                break
            driver = self.drivers[net][0]
            if self.repeater(driver):
                net = self.net(driver, "A")
            elif CLOCK_GATE.match(self.cell(driver)):
                net = self.net(driver, "CLK")
            else:
                break
        for net in path:
            self.domain_cache[net] = domain
        return domain

    def trace(self, chain):
        result = self.follow(chain)
        if result.get("members") and "domains" not in result:
            result["domains"] = sorted({self.domain(instance) for instance in result["members"]})
        return result

    def follow(self, chain):
        start = self.netlist.root(f"scan_in[{chain}]")
        if start not in self.input_ports:
            return {"error": f"no port scan_in[{chain}]"}
        members = []
        on_chain = set()
        scan_loads, ports = self.reach(start, 0)
        while len(scan_loads) == 1:
            instance, parity = scan_loads[0]
            if instance in on_chain:
                return {"error": f"loops back to {instance}", "members": members}
            on_chain.add(instance)
            members.append(instance)
            scan_loads, ports = [], []
            for pin, inversion in (("Q", 0), ("Q_N", 1)):
                net = self.net(instance, pin)
                if net is not None:
                    more_loads, more_ports = self.reach(net, parity ^ inversion)
                    scan_loads += more_loads
                    ports += more_ports
        if len(scan_loads) > 1:
            where = members[-1] if members else f"scan_in[{chain}]"
            return {"error": f"{where} feeds {len(scan_loads)} scan inputs", "members": members}
        if not members:
            return {"error": f"scan_in[{chain}] reaches no scan register", "members": members}
        ends = [parity for port, parity in ports if port == f"scan_out[{chain}]"]
        if not ends:
            reached = ", ".join(port for port, _ in ports) or "no port"
            return {"error": f"{members[-1]} (register {len(members)}) reaches {reached}, not scan_out[{chain}]",
                    "members": members}
        domains = sorted({self.domain(instance) for instance in members})
        result = {"members": members, "inverted": ends[0], "domains": domains}
        if domains != [DOMAINS[chain]]:
            result["error"] = f"clocked by {' and '.join(domains)}, not {DOMAINS[chain]}"
        return result


# GENERATED FILES
def write_stubs(netlist, models, path):
    missing = {}
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in models:
            widths = missing.setdefault(cell, {})
            for pin, bits in pins.items():
                widths[pin] = max(widths.get(pin, 1), len(bits))
    unknown = sorted(cell for cell in missing if not STUBBED.match(cell))
    if unknown:
        raise NetlistError(f"no simulation model for {', '.join(unknown)}")
    with open(path, "w") as handle:
        for cell, widths in sorted(missing.items()):
            handle.write(f"module {cell} (")
            handle.write(", ".join(widths))
            handle.write(");\n")
            for pin, width in widths.items():
                span = f"[{width - 1}:0] " if width > 1 else ""
                handle.write(f"  input {span}{pin};\n")
            handle.write("endmodule\n\n")
    return sorted(missing)


def write_testbench_include(netlist, results, pattern_bits, shift_cycles, path):
    lengths = [len(result["members"]) if "error" not in result else -1 for result in results]
    inverted = [result.get("inverted", 0) for result in results]
    connections = []
    for port in netlist.port_order:
        kind = netlist.ports[port]
        if port in CONTROLS:
            connections.append(f".{port}({CONTROLS[port]})")
        elif kind == "input":
            connections.append(f".{port}('0)")
    with open(path, "w") as handle:
        for name, values in (("length", lengths), ("inverted", inverted)):
            handle.write(f"function automatic int {name}(int chain);\n  case (chain)\n")
            for chain, value in enumerate(values):
                handle.write(f"    {chain}: return {value};\n")
            handle.write("    default: return -1;\n  endcase\nendfunction\n\n")
        handle.write(f"localparam int PATTERN_BITS = {pattern_bits};\n")
        handle.write(f"localparam int SHIFT_CYCLES = {shift_cycles};\n\n")
        handle.write(f"{netlist.modules[0]} dut (\n  ")
        handle.write(",\n  ".join(connections))
        handle.write("\n);\n")


def trace_command(arguments):
    models = read_models(arguments.models)
    netlist = Netlist(arguments.netlist)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in netlist.ports:
            raise NetlistError(f"the top has no port {port}")
    design = Design(netlist, models)
    stubs = write_stubs(netlist, models, arguments.stubs)
    results = [design.trace(chain) for chain in range(CHAINS)]

    scan_flops = [name for name in netlist.instances if design.is_scan_flop(name)]
    plain_flops = [name for name in netlist.instances if design.is_flop(name) and not design.is_scan_flop(name)]
    chained = sum(len(result.get("members", [])) for result in results if "error" not in result)

    longest = max([len(result.get("members", [])) for result in results] + [1])
    pattern_bits = longest + 48
    shift_cycles = pattern_bits + longest
    write_testbench_include(netlist, results, pattern_bits, shift_cycles, arguments.include)

    summary = {
        "netlist": arguments.netlist,
        "instances": len(netlist.instances),
        "stubs": stubs,
        "scan_flops": len(scan_flops),
        "plain_flops": plain_flops[:10],
        "plain_flop_count": len(plain_flops),
        "chained": chained,
        "pattern_bits": pattern_bits,
        "shift_cycles": shift_cycles,
        "chains": results,
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"trace: {len(netlist.instances)} instances, {len(scan_flops)} scan registers, "
          f"{chained} on traced chains, stubs for {', '.join(stubs) or 'no cell'}")
    for chain, result in enumerate(results):
        status = result.get("error", f"{len(result['members'])} registers")
        print(f"trace: chain {chain}: {status}")


# BAD INPUT
# The scan enable of one register in the middle of a chain is tied low, so the
# chain still traces but captures functional data instead of shifting. The
# link variant disconnects one scan data pin, so the chain no longer traces.
def mutate_command(arguments):
    models = read_models(arguments.models)
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, models)
    result = design.trace(arguments.chain)
    if "error" in result:
        raise NetlistError(f"chain {arguments.chain} does not trace in the good netlist: {result['error']}")
    members = result["members"]
    victim = members[len(members) // 2]
    pin = "SCE" if arguments.kind == "enable" else "SCD"
    with open(arguments.netlist) as handle:
        text = handle.read()
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else victim
    start = re.search(re.escape(escaped) + r"\s*\(", text)
    if not start:
        raise NetlistError(f"instance {victim} not found in the text")
    end = text.index(";", start.end())
    body = text[start.end():end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", body)
    if count != 1:
        raise NetlistError(f"pin {pin} of {victim} not found")
    with open(arguments.output, "w") as handle:
        handle.write(text[:start.end()] + changed + text[end:])
    print(f"mutate: chain {arguments.chain} register {len(members) // 2 + 1} of {len(members)} "
          f"({victim}): {pin} tied low")


# VERDICT
RESULT = re.compile(r"^chain (\d+): compared (\d+) bits, (\d+) wrong(?:, first wrong bit (-?\d+) "
                    r"at cycle (\d+): expected (\S+), got (\S+))?$")


def report_command(arguments):
    with open(arguments.summary) as handle:
        summary = json.load(handle)
    runs = {}
    for path in arguments.logs:
        chains = {}
        done = False
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                match = RESULT.match(line)
                if match:
                    chains[int(match.group(1))] = match.groups()
                elif line == "scan_shift_tb: done":
                    done = True
        runs[path] = (done, chains)

    failures = 0
    for chain, result in enumerate(summary["chains"]):
        length = len(result.get("members", []))
        clock = " and ".join(result.get("domains", [])) or DOMAINS[chain]
        problem = result.get("error")
        if problem is None:
            for path, (done, chains) in runs.items():
                run = path.rsplit("/", 1)[-1].removesuffix(".log")
                if not done or chain not in chains:
                    problem = f"the {run} run did not finish" if not done else f"no result from the {run} run"
                    break
                _, compared, wrong, bit, cycle, expected, got = chains[chain]
                needed = summary["shift_cycles"] - length
                if int(compared) != needed or int(compared) < length + 16:
                    problem = f"{compared} bits compared in the {run} run, {needed} needed"
                    break
                if int(wrong):
                    problem = (f"{wrong} wrong bits in the {run} run, first wrong bit {bit} "
                               f"at cycle {cycle}: expected {expected}, got {got}")
                    break
        inversion = " inverted" if result.get("inverted") else ""
        if problem:
            failures += 1
            print(f"FAIL  chain {chain}  {clock:<9} {length:5d} registers{inversion}  {problem}")
        else:
            print(f"PASS  chain {chain}  {clock:<9} {length:5d} registers{inversion}  "
                  f"{summary['shift_cycles'] - length} bits at scan_out as shifted in, "
                  f"{len(runs)} run{'s' if len(runs) > 1 else ''}")

    problems = []
    if summary["chained"] != summary["scan_flops"]:
        problems.append(f"{summary['chained']} of {summary['scan_flops']} scan registers on traced chains")
    if summary["plain_flop_count"]:
        problems.append(f"{summary['plain_flop_count']} registers without scan, first "
                        f"{', '.join(summary['plain_flops'][:3])}")
    for path, (done, _) in runs.items():
        if not done:
            problems.append(f"{path} did not finish")
    if problems:
        failures += 1
        print(f"FAIL  registers  {'; '.join(problems)}")
    else:
        print(f"PASS  registers  all {summary['scan_flops']} scan registers on the 8 chains")
    print(f"scan_shift: {'FAIL' if failures else 'PASS'}, {failures} failed, {summary['netlist']}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--stubs", required=True)
    trace.add_argument("--include", required=True)
    trace.add_argument("--summary", required=True)
    mutate = commands.add_parser("mutate")
    mutate.add_argument("netlist")
    mutate.add_argument("--models", nargs="+", required=True)
    mutate.add_argument("--kind", choices=["enable", "link"], required=True)
    mutate.add_argument("--chain", type=int, required=True)
    mutate.add_argument("--output", required=True)
    report = commands.add_parser("report")
    report.add_argument("summary")
    report.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            trace_command(arguments)
        elif arguments.command == "mutate":
            mutate_command(arguments)
        else:
            return report_command(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL  {arguments.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
