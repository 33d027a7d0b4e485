#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")
PLAIN_FLOPS = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATES = re.compile(r"^ICG")
TOKENS = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKENS.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        elif token == "endmodule":
            yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


# an escaped name that is also a plain one names the same net
def identifier(token):
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token[1:]):
        return token[1:]
    return token


# bits of one expression, most significant first, and the position after it
def parse_expression(module, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                count = int(tokens[position])
                inner, position = parse_expression(module, tokens, position + 1)
                bits.extend(inner * count)
                continue
            inner, position = parse_expression(module, tokens, position)
            bits.extend(inner)
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
        else:
            binary = f"{int(digits):b}"
        binary = binary.rjust(int(width), "0")[-int(width):]
        return [f"constant {bit}" for bit in binary], position + 1
    name = identifier(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            position += 5
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], position
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def parse_netlist(path, modules):
    tokens = tokenize(Path(path).read_text())
    module = None
    for statement in split_statements(tokens):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            module.ports = [identifier(token) for token in statement[3:-1] if token != ","]
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if statement[1] == "[":
                width = (int(statement[2]), int(statement[4]))
                position = 6
            for token in statement[position:]:
                if token == ",":
                    continue
                name = identifier(token)
                if width is not None:
                    module.ranges[name] = width
                if keyword != "wire":
                    module.direction[name] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            left, _ = parse_expression(module, statement, 1)
            right, _ = parse_expression(module, statement, equals + 1)
            module.assigns.append((left, right))
        else:
            cell = keyword
            position = 1
            if statement[position] == "#":
                depth = 0
                position += 1
                while True:
                    if statement[position] == "(":
                        depth += 1
                    elif statement[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            name = statement[position]
            position += 2
            pins = {}
            while statement[position] == ".":
                pin = statement[position + 1]
                position += 3
                if statement[position] == ")":
                    bits = []
                else:
                    bits, position = parse_expression(module, statement, position)
                pins[pin] = bits
                position += 1
                if statement[position] == ",":
                    position += 1
            module.instances.append((cell, name, pins))
    return modules


def cell_directions(cell_dir):
    directions = {}
    for file_name in CELL_FILES:
        if not (cell_dir / file_name).is_file():
            fail(f"cell model {cell_dir / file_name} is missing")
        current = None
        for line in (cell_dir / file_name).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\b", line)
            if match:
                current = {}
                directions[match.group(1)] = current
                continue
            match = re.match(r"\s*(input|output)\s+(.*);", line)
            if match and current is not None:
                for pin in match.group(2).split(","):
                    current[pin.strip()] = match.group(1)
    return directions


# chain tracing

class Connectivity:
    def __init__(self, module, modules, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for bit_left, bit_right in zip(left, right):
                self.union(bit_left, bit_right)
        self.inputs = {self.find(bit): bit for port in module.ports if module.direction.get(port) == "input" for bit in module.bits(port)}
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                pin_bits = self.pin_bits(cell, pin, bits, modules)
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    self.pin_net[(name, pin_bit)] = net
                    if self.is_output(cell, pin, modules, directions):
                        self.drivers.setdefault(net, []).append((cell, name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((cell, name, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def pin_bits(cell, pin, bits, modules):
        if cell in modules:
            return modules[cell].bits(pin)[-len(bits):] if bits else []
        return [pin] * len(bits)

    @staticmethod
    def is_output(cell, pin, modules, directions):
        if cell in modules:
            return modules[cell].direction.get(pin) == "output"
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
        if base in directions:
            return directions[base].get(pin) == "output"
        return pin in ("rd_out", "rdata_out")


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


# back through buffers, inverters and clock gates to an input port
def clock_port(net_of, connectivity, net):
    ports = connectivity.inputs
    for _ in range(256):
        if net in ports:
            return ports[net]
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        cell, name, _ = drivers[0]
        base = base_name(cell)
        if PASS_CELLS.match(base):
            net = net_of(name, "A")
        elif CLOCK_GATES.match(base):
            net = net_of(name, "CLK")
        else:
            return None
    return None


# every chain of a module from its scan_in bit to a scan_out bit
def summarize(module_name, modules, directions, summaries, report):
    module = modules[module_name]
    connectivity = Connectivity(module, modules, directions)
    net_of = lambda instance, pin: connectivity.pin_net.get((instance, pin))

    scan_flops = 0
    plain_flops = []
    instances = {}
    for cell, name, pins in module.instances:
        instances[name] = cell
        base = base_name(cell)
        if SCAN_FLOPS.match(base):
            scan_flops += 1
        elif PLAIN_FLOPS.match(base):
            plain_flops.append(name)
        elif cell in modules and cell in summaries:
            scan_flops += summaries[cell]["flops"]
    if plain_flops:
        report.append(f"{module_name}: {len(plain_flops)} flops have no scan input, first {plain_flops[:3]}")

    outputs = {connectivity.find(bit): bit for bit in module.bits("scan_out")}
    chains = {}
    visited = set()
    for scan_in in module.bits("scan_in"):
        net = connectivity.find(scan_in)
        members = []
        length = 0
        parity = 0
        clocks = set()
        end = None
        while end is None:
            # loads reached through buffers and inverters
            found = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, inversion = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                drivers = connectivity.drivers.get(current, [])
                if len(drivers) + (current in connectivity.inputs) > 1:
                    names = ", ".join(f"{name}/{pin}" for _, name, pin in drivers)
                    report.append(f"{module_name}: {scan_in} passes net {current}, which has several drivers: {names}")
                if current in outputs:
                    found.append(("port", outputs[current], inversion))
                for cell, name, pin in connectivity.loads.get(current, []):
                    base = base_name(cell)
                    if PASS_CELLS.match(base) and pin == "A":
                        frontier.append((net_of(name, "Y"), inversion ^ bool(INVERTING_CELLS.match(base))))
                    elif SCAN_FLOPS.match(base) and pin == "SI":
                        found.append(("flop", name, inversion))
                    elif cell in summaries and pin.startswith("scan_in["):
                        found.append(("block", (name, pin), inversion))
            if not found:
                report.append(f"{module_name}: {scan_in} has no path to a scan output, it stops after {length} flops")
                break
            if len(found) > 1:
                report.append(f"{module_name}: {scan_in} branches after {length} flops into {[item[1] for item in found[:4]]}")
                break
            kind, target, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                end = target
            elif kind == "flop":
                if target in visited:
                    report.append(f"{module_name}: {scan_in} reaches {target} a second time")
                    break
                visited.add(target)
                members.append(target)
                length += 1
                parity ^= 1
                clock = clock_port(net_of, connectivity, net_of(target, "CLK"))
                if clock is None:
                    report.append(f"{module_name}: clock pin of {target} is reached from no input port")
                    break
                clocks.add(clock)
                net = net_of(target, "QN")
            else:
                name, pin = target
                inner = summaries[instances[name]]["chains"].get(pin)
                if inner is None:
                    report.append(f"{module_name}: {scan_in} enters {name} at {pin}, which has no chain")
                    break
                length += inner["length"]
                parity ^= inner["parity"]
                members.extend(f"{name}/{member}" for member in inner["members"])
                for inner_clock in inner["clocks"]:
                    clock = clock_port(net_of, connectivity, net_of(name, inner_clock))
                    if clock is None:
                        report.append(f"{module_name}: {inner_clock} of {name} is reached from no input port")
                        break
                    clocks.add(clock)
                net = net_of(name, inner["end"])
                if net is None:
                    report.append(f"{module_name}: {name}.{inner['end']} is not connected")
                    break
        if end is None:
            continue
        if len(clocks) > 1:
            report.append(f"{module_name}: {scan_in} to {end} mixes {' and '.join(sorted(clocks))}")
        chains[scan_in] = {"end": end, "length": length, "parity": parity, "clocks": sorted(clocks), "members": members}

    chained = sum(chain["length"] for chain in chains.values())
    summaries[module_name] = {"chains": chains, "flops": scan_flops, "chained": chained}
    return summaries[module_name]


# simulation

# The kit models only the R flavor, so run-time copies are renamed for L and
# SL. Every flop output gets 20 ps of delay, because a flop behind a clock
# gate or buffer otherwise sees its edge a few zero-delay events after its
# neighbour's output changed, and takes the new value.
def prepare_cells(flow_home, work):
    source = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    target = work / "cells"
    target.mkdir(parents=True, exist_ok=True)
    files = []
    for file_name in CELL_FILES:
        path = source / file_name
        if not path.is_file():
            fail(f"cell model {path} is missing")
        text = path.read_text()
        text, flops = re.subn(r"(\n\s*module (?:DFF|SDF)\w+.*?\n\s*buf) (\(QN?, int_fwire_IQN?\);)", r"\1 #0.02 \2", text, flags=re.S)
        if "SEQ" in file_name and flops == 0:
            fail(f"no flop output found in {path}")
        for flavor in FLAVORS:
            copy = target / f"{flavor}_{file_name}"
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
            files.append(copy)
    return source, files


def bench_ports(module, values):
    lines = []
    for port in module.ports:
        width = len(module.bits(port))
        if port in values:
            lines.append(f"    .{port}({values[port]})")
        elif module.direction.get(port) == "input":
            lines.append(f"    .{port}({{{width}{{1'b0}}}})")
        else:
            lines.append(f"    .{port}()")
    return ",\n".join(lines)


def stream_bits(count, seed):
    generator = random.Random(seed)
    return [0, 0, 1, 1] + [generator.getrandbits(1) for _ in range(count - 4)]


def run(command, timeout, log, folder=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=folder)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (see {log})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-10:]
        fail(f"{command[0]} stopped with status {result.returncode} (see {log}):\n" + "\n".join(tail))


def simulate(args, module, summary, work):
    chains = summary["chains"]
    width = len(module.bits("scan_in"))
    longest = max(chain["length"] for chain in chains.values())
    count = longest + 64
    cycles = count + longest
    streams = {}
    for index, scan_in in enumerate(module.bits("scan_in")):
        streams[scan_in] = stream_bits(count, args.seed + index) + [0] * longest

    # stream file, most significant chain first
    order = module.bits("scan_in")
    with open(work / "stream.mem", "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(streams[bit][cycle]) for bit in order) + "\n")

    # both clocks at 10 ns, ring_clk a quarter period behind, so each chain's
    # input changes away from its own edge
    ports = bench_ports(module, {
        "core_clk": "core_clk",
        "ring_clk": "ring_clk",
        "core_rst_n": args.reset_level,
        "ring_rst_n": args.reset_level,
        "scan_en": "1'b1",
        "scan_in": "scan_in",
        "scan_out": "scan_out",
    })
    bench = f"""`timescale 1ns/10ps
module scan_flush_bench;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stream [0:{cycles - 1}];
  integer cycle;
  integer file;

  {module.name} dut (
{ports}
  );

  always #5 core_clk = ~core_clk;
  initial #2.5 forever #5 ring_clk = ~ring_clk;

  initial begin
    $readmemb("stream.mem", stream);
    file = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = stream[cycle];
      #8 $fdisplay(file, "%b", scan_out);
      #1;
    end
    $fdisplay(file, "done");
    $fclose(file);
    $finish;
  end
endmodule
"""
    (work / "bench.v").write_text(bench)

    (work / "scan_out.txt").unlink(missing_ok=True)
    source, cells = prepare_cells(args.flow_home, work)
    sources = [str(work / "bench.v")] + [str(Path(path).resolve()) for path in args.netlist + args.model] + [str(path.resolve()) for path in cells]
    print(f"scan: {args.simulator} with the cell models of {source}")
    if args.simulator == "icarus":
        run(["iverilog", "-g2012", "-o", str(work / "bench.vvp"), "-s", "scan_flush_bench"] + sources, args.timeout, work / "compile.log")
        run(["vvp", "-n", "bench.vvp"], args.timeout, work / "simulate.log", work)
    else:
        # Each hardened block is compiled once for all its instances. Inlined
        # eight times, the slices kept Verilator busy for over 20 minutes
        # before any C++ was written.
        config = work / "blocks.vlt"
        config.write_text("`verilator_config\n" + "".join(f'no_inline -module "{name}"\n' for name in summary["blocks"]))
        sources[0] = str((work / "bench.v").resolve())

        # -O1 compiles the generated C++ in two thirds of the time of the
        # default -Os. Verilator otherwise joins the C++ into one file a
        # build job, which left a single compiler running for the top.
        run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_flush_bench",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--Mdir", "verilated", "-o", "bench",
             "--output-groups", "64", "-MAKEFLAGS", "OPT_FAST=-O1", str(config.resolve())] + sources,
            args.timeout, work / "compile.log", work)
        run([str((work / "verilated/bench").resolve())], args.timeout, work / "simulate.log", work)

    lines = (work / "scan_out.txt").read_text().split()
    if not lines or lines[-1] != "done" or len(lines) != cycles + 1:
        fail(f"simulation output {work / 'scan_out.txt'} is incomplete ({len(lines)} lines for {cycles} cycles)")
    samples = lines[:-1]
    mismatches = 0
    for scan_in, chain in chains.items():
        out_index = order.index(chain["end"].replace("scan_out", "scan_in", 1))
        latency = max(chain["length"] - 1, 0)
        first = None
        wrong = 0
        for cycle in range(latency, latency + count):
            expected = streams[scan_in][cycle - latency] ^ chain["parity"]
            seen = samples[cycle][out_index]
            if seen != str(expected):
                wrong += 1
                if first is None:
                    first = (cycle, seen, expected)
        if wrong:
            mismatches += wrong
            print(f"scan: {scan_in} to {chain['end']}: {wrong} of {count} bits wrong, first at shift {first[0]} (saw {first[1]}, expected {first[2]})")
        else:
            print(f"scan: {scan_in} to {chain['end']}: {count} bits flushed")
    return mismatches, count, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[], required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--reset-level", default="1'b1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        modules = {}
        for path in args.netlist:
            if not Path(path).is_file():
                fail(f"netlist {path} is missing")
            parse_netlist(path, modules)
        if args.top not in modules:
            fail(f"no module {args.top} in {', '.join(args.netlist)}")
        directions = cell_directions(Path(args.flow_home) / "platforms/asap7/verilog/stdcell")

        # blocks first, so the top can step through their chains
        report = []
        summaries = {}
        used = {instance[0] for instance in modules[args.top].instances}
        for name in modules:
            if name != args.top and name in used:
                summarize(name, modules, directions, summaries, report)
        summary = summarize(args.top, modules, directions, summaries, report)
        summary["blocks"] = [name for name in summaries if name != args.top]

        module = modules[args.top]
        print(f"scan: {args.top} has {len(summary['chains'])} chains and {summary['flops']} scan flops")
        for scan_in, chain in summary["chains"].items():
            print(f"scan: {scan_in} to {chain['end']} on {','.join(chain['clocks']) or 'no clock'}, "
                  f"{chain['length']} flops, {'inverting' if chain['parity'] else 'not inverting'}")
        if len(summary["chains"]) != len(module.bits("scan_in")):
            report.append(f"{args.top}: {len(summary['chains'])} of {len(module.bits('scan_in'))} scan inputs reach a scan output")
        if summary["chained"] != summary["flops"]:
            report.append(f"{args.top}: {summary['chained']} flops in chains, {summary['flops']} scan flops in the netlist")
        ends = [chain["end"] for chain in summary["chains"].values()]
        if len(set(ends)) != len(ends):
            report.append(f"{args.top}: two chains end on one scan output")
        with open(work / "chains.txt", "w") as output:
            for scan_in, chain in summary["chains"].items():
                output.write(f"{scan_in} {chain['end']} {' '.join(chain['members'])}\n")
        if report:
            fail("\n".join(report))

        if args.trace_only:
            print("scan: chains traced, no simulation asked for")
            return 0
        mismatches, count, cycles = simulate(args, module, summary, work)
        if mismatches:
            fail(f"{mismatches} bits differ after {cycles} shift cycles")
        print(f"scan: PASS, {len(summary['chains'])} chains flushed with {count} bits each over {cycles} shift cycles")
    except Failure as error:
        print(f"scan: FAIL\n{error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
