#!/usr/bin/env python3
import argparse
import os
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import Failure, fail, parse_netlist, prepare_cells, run  # noqa: E402

CORE_PERIOD = 1.25
RING_PERIOD = 10.0

# minimum reset lengths of the specification, in ns
CORE_RESET = 8 * CORE_PERIOD + 4 * RING_PERIOD
RING_RESET = 6 * RING_PERIOD


# the valid of the channel that a payload port belongs to, if any
def qualifier(module, port, direction):
    fields = port.split("_")
    for cut in range(len(fields) - 1, 0, -1):
        valid = "_".join(fields[:cut]) + "_valid"
        if valid != port and module.direction.get(valid) == direction:
            return valid
    return None


def classify(module):
    inputs = {}
    outputs = {}
    for port in module.ports:
        direction = module.direction.get(port)
        width = len(module.bits(port))
        if direction == "input":
            if port.endswith("_clk"):
                inputs[port] = "clock"
            elif port.endswith("_rst_n"):
                inputs[port] = "reset"
            elif port == "scan_en" or port.endswith("_strap"):
                inputs[port] = "low"
            elif port.endswith("_valid"):
                inputs[port] = "low"
            elif port.endswith("_ready"):
                inputs[port] = "random"
            elif port == "scan_in" or qualifier(module, port, "input"):
                inputs[port] = "unknown"
            else:
                fail(f"input {port} ({width} bits) is neither a clock, reset, strap, handshake nor payload")
        elif direction == "output":
            # scan_out shows the last register of each chain, a data register
            # without reset, and carries nothing in functional mode
            if port == "scan_out":
                continue
            if port.endswith("_valid") or port.endswith("_ready") or not qualifier(module, port, "output"):
                outputs[port] = "ring" if port.startswith("ring_") else "core"
        else:
            fail(f"port {port} has no direction")
    return inputs, outputs


def bench(module, inputs, outputs, cycles, seed):
    readies = [port for port, kind in inputs.items() if kind == "random"]
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        kind = inputs.get(port)
        if kind == "clock" or kind == "reset":
            expression = port
        elif kind == "low":
            expression = f"{{{width}{{1'b0}}}}"
        elif kind == "unknown":
            expression = f"{{{width}{{1'bx}}}}"
        elif kind == "random":
            expression = f"readies[{readies.index(port)}]"
        elif port in outputs:
            expression = f"out_{port}"
        else:
            expression = ""
        connections.append(f"    .{port}({expression})")

    declarations = "\n".join(f"  wire [{len(module.bits(port)) - 1}:0] out_{port};" for port in outputs)
    release = {"core": "core_released", "ring": "ring_released"}
    checks = "\n".join(
        f"      if (^out_{port} === 1'bx && !({release[domain]})) begin\n"
        f"        in_reset = in_reset + 1;\n"
        f"      end else if (^out_{port} === 1'bx) begin\n"
        f"        unknown = unknown + 1;\n"
        f"        if (reported < 40) begin\n"
        f"          $display(\"unknown {port} = %b at %0.3f ns\", out_{port}, $realtime);\n"
        f"          reported = reported + 1;\n"
        f"        end\n"
        f"      end"
        for port, domain in outputs.items())
    ready_width = max(len(readies), 1)
    ring_offset = 3.1
    ports = ",\n".join(connections)

    return f"""`timescale 1ns/1ps
module four_state_bench;
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  wire core_released = core_rst_n;
  wire ring_released = ring_rst_n;
  reg [{ready_width - 1}:0] readies = {ready_width}'d0;
  integer seed = {seed};
  integer cycle;
  integer unknown = 0;
  integer in_reset = 0;
  integer reported = 0;
{declarations}

  {module.name} dut (
{ports}
  );

  // the ring clock runs on its own phase, since the two clocks are asynchronous
  always #{CORE_PERIOD / 2} core_clk = ~core_clk;
  initial #{ring_offset} forever #{RING_PERIOD / 2} ring_clk = ~ring_clk;

  // inputs change 0.1 ns after a core edge, so no flop samples them at their edge
  always @(posedge core_clk) begin
    #0.1 readies <= $random(seed);
  end

  initial begin
    #{CORE_RESET + 0.1} core_rst_n = 1'b1;
  end

  initial begin
    #{RING_RESET + 0.1} ring_rst_n = 1'b1;
  end

  // every control output just ahead of each core edge
  always @(negedge core_clk) begin
    #{CORE_PERIOD / 2 - 0.05} begin
{checks}
    end
  end

  initial begin
    wait (core_released && ring_released);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) @(posedge core_clk);
    #0.1 $display("%0d samples of control outputs unknown before release", in_reset);
    $display("checked {len(outputs)} outputs over {cycles} cycles after reset, %0d unknown", unknown);
    $display("done");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[], required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cycles", type=int, default=800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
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
        module = modules[args.top]
        inputs, outputs = classify(module)
        for kind in ("clock", "reset", "low", "random", "unknown"):
            names = [port for port, value in inputs.items() if value == kind]
            print(f"reset: inputs {kind}: {' '.join(names)}")
        print(f"reset: control outputs: {' '.join(outputs)}")
        print(f"reset: core_rst_n low for {CORE_RESET:g} ns, ring_rst_n for {RING_RESET:g} ns")

        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                fail(f"{tool} is not installed (apt package iverilog)")
        (work / "bench.v").write_text(bench(module, inputs, outputs, args.cycles, args.seed))
        source, cells = prepare_cells(args.flow_home, work)
        print(f"reset: icarus with the cell models of {source}")
        sources = [str(work / "bench.v")] + [str(path) for path in args.netlist + args.model] + [str(path) for path in cells]
        run(["iverilog", "-g2012", "-o", str(work / "bench.vvp"), "-s", "four_state_bench"] + sources,
            args.timeout, work / "compile.log")
        run(["vvp", "-n", "bench.vvp"], args.timeout, work / "simulate.log", work)

        log = (work / "simulate.log").read_text().splitlines()
        for line in log:
            if line.startswith("unknown ") or line.endswith("before release"):
                print(f"reset: {line}")
        summary = [line for line in log if line.startswith("checked ")]
        if not summary or "done" not in log:
            fail(f"the simulation gave no result (see {work / 'simulate.log'})")
        print(f"reset: {summary[0]}")
        unknown = int(summary[0].split(",")[1].split()[0])
        if unknown:
            fail(f"{unknown} samples of control outputs are unknown after reset")
        print("reset: PASS")
    except Failure as error:
        print(f"reset: FAIL\n{error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
