#!/usr/bin/env python3
"""Scan shift of every chain of a placed level, traced in its netlist and simulated."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MAX_CHAIN = 500
MARGIN_CYCLES = 100


class TraceError(Exception):
    pass


class Connectivity:
    """Loads of every net of one module, with its assigns taken as wires."""

    def __init__(self, module):
        self.module = module
        self.loads = {}
        self.alias = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((name, pin, index, len(nets)))
        for left, right in module.assigns:
            self.alias.setdefault(right, []).append(left)
        self.port_bit = {}
        for port, (direction, _) in module.ports.items():
            if direction == "output":
                for bit in module.port_bits(port):
                    self.port_bit[bit] = port

    def pin_bit(self, nets, index, width):
        # Concatenations list the highest bit first.
        return width - 1 - index


def follow(connectivity, net, is_stop):
    """The one chain element that a net leads to, through buffers and inverters.

    Returns (kind, place, parity, buffers), kind being 'flop', 'port' or 'block'."""
    found = []
    stack = [(net, 0, 0)]
    seen = set()
    module = connectivity.module
    while stack:
        current, parity, buffers = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for alias in connectivity.alias.get(current, []):
            stack.append((alias, parity, buffers))
        if current in connectivity.port_bit and current.startswith("scan_out["):
            found.append(("port", current, parity, buffers))
        for instance, pin, index, width in connectivity.loads.get(current, []):
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    found.append(("flop", instance, parity, buffers))
                continue
            if is_stop(cell):
                if pin == "scan_in":
                    found.append(("block", (instance, pin, width - 1 - index), parity, buffers))
                continue
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                invert = 1 if INVERTER.match(cell) else 0
                for output in pins.get("Y", []):
                    stack.append((output, parity ^ invert, buffers + 1))
    if len(found) != 1:
        places = ", ".join(str(item[1]) for item in found) or "nothing"
        raise TraceError(f"net {net} leads to {places}")
    return found[0]


def trace_chains(module, blocks):
    """Each chain from its scan_in bit: flops in order, inverting stages, the scan_out bit.

    blocks maps a hardened block's module name to its own traced chains."""
    connectivity = Connectivity(module)
    input_bits = module.port_bits("scan_in")
    chains = {}
    owner = {}
    for bit in input_bits:
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        net = bit
        flops = []
        parity = 0
        through = []
        while True:
            kind, place, stage_parity, _ = follow(connectivity, net, lambda cell: cell in blocks)
            parity ^= stage_parity
            if kind == "port":
                end = int(re.search(r"\[(\d+)\]", place).group(1))
                break
            if kind == "flop":
                if place in owner:
                    raise TraceError(f"chain {index} meets flop {place} of chain {owner[place]}")
                owner[place] = index
                flops.append(place)
                parity ^= 1
                net = module.instances[place][1]["QN"][0]
                continue
            instance, pin, bit_index = place
            cell, pins = module.instances[instance]
            inner = blocks[cell][bit_index]
            flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
            parity ^= inner["parity"]
            through.append(f"{instance}:{bit_index}")
            outputs = pins["scan_out"]
            net = outputs[len(outputs) - 1 - inner["end"]]
        chains[index] = {"flops": flops, "parity": parity, "end": end, "through": through}
    own_flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
    unchained = [name for name in own_flops if name not in owner]
    return chains, own_flops, unchained


def testbench(module, chains, period_ns, seed):
    order = sorted(chains)
    width = len(module.port_bits("scan_in"))
    cycles = max(len(chains[index]["flops"]) for index in order) + MARGIN_CYCLES
    generator = random.Random(seed)
    patterns = [generator.getrandbits(cycles) | 1 << (cycles - 1) for _ in range(width)]
    clocks = [port for port in ("clk", "cfg_clk") if port in module.ports]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam real HALF = {period_ns / 2};",
        "  logic shift_clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  logic [CHAINS-1:0] scan_out;",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  logic [CYCLES:0] observed [CHAINS];",
        "  always #(HALF) shift_clk = ~shift_clk;",
        "",
    ]
    for index in order:
        lines.append(f"  initial pattern[{index}] = {cycles}'h{patterns[index]:x};")
    connections = []
    for port, (direction, port_width) in module.ports.items():
        if port in clocks:
            connections.append(f".{port}(shift_clk)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines += [
        "",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];",
        "      @(posedge shift_clk);",
        "      #(HALF / 2);",
        "      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle + 1] = scan_out[chain];",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"SHIFT chain %0d %b\", chain, observed[chain]);",
        "    $display(\"SHIFT done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", cycles, patterns


def shift_delay(observed, pattern, cycles, parity):
    """The one delay after which the output repeats the pattern to the end, or -1.

    observed[cycle] is scan_out after that many edges; at least 64 cycles are compared."""
    for delay in range(0, cycles - 63):
        if all(observed[cycle] == str(((pattern >> (cycle - delay)) & 1) ^ parity)
               for cycle in range(delay, cycles + 1)):
            return delay
    return -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a cell or macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, default=5.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--flow-log", help="placement log whose chain lengths are compared too")
    args = parser.parse_args()

    failures = 0

    def result(name, passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            failures += 1

    simulation = os.environ.get("SIMULATION", "").strip()
    os.makedirs(args.out, exist_ok=True)
    try:
        top_modules = netlist.read(args.netlist)
        block_modules = {}
        for path in args.block:
            block_modules.update(netlist.read(path))
    except (OSError, netlist.NetlistError) as error:
        result("netlist", False, str(error))
        print("SCAN FAIL")
        return 1

    # the top module is the one that no other instantiates
    used = {cell for module in top_modules.values() for cell, _ in module.instances.values()}
    tops = [name for name in top_modules if name not in used]
    if len(tops) != 1:
        result("netlist", False, f"top module not found among {sorted(top_modules)}")
        print("SCAN FAIL")
        return 1
    module = top_modules[tops[0]]

    # chains, traced in each netlist
    blocks = {}
    try:
        for name, block in block_modules.items():
            chains, flops, unchained = trace_chains(block, {})
            blocks[name] = chains
            result(f"trace {name}", not unchained,
                   f"{len(chains)} chains, {len(flops)} scan flops, {len(unchained)} on no chain")
        chains, flops, unchained = trace_chains(module, blocks)
    except (KeyError, TraceError) as error:
        result("trace", False, str(error))
        print("SCAN FAIL")
        return 1
    result(f"trace {module.name}", not unchained,
           f"{len(chains)} chains, {len(flops)} own scan flops, {len(unchained)} on no chain"
           + (f" (first {unchained[0]})" if unchained else ""))
    for index in sorted(chains):
        chain = chains[index]
        length = len(chain["flops"])
        text = f"{length} flops to scan_out[{chain['end']}]"
        if chain["through"]:
            text += f" through {', '.join(chain['through'])}"
        result(f"chain {index} ports", chain["end"] == index and 0 < length <= MAX_CHAIN, text)

    # lengths that the flow reported at stitching
    if args.flow_log:
        reported = {}
        try:
            with open(args.flow_log) as log:
                for line in log:
                    match = re.match(r"scan chain (\d+): (\S+), (\d+) flops", line)
                    if match:
                        reported[int(match.group(1))] = int(match.group(3))
        except OSError as error:
            result("flow log", False, str(error))
        own = {index: len(chain["flops"]) for index, chain in chains.items() if not chain["through"]}
        result("flow log", reported == own, f"{len(reported)} chains reported, {len(own)} traced"
               + ("" if reported == own else f", first difference at chain "
                  f"{min(i for i in set(reported) | set(own) if reported.get(i) != own.get(i))}"))

    # shift simulation
    bench, cycles, patterns = testbench(module, chains, args.period_ns, args.seed)
    bench_path = os.path.join(args.out, "scan_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench)
    log_path = os.path.join(args.out, "scan_sim.log")
    if not simulation:
        result("simulation", False, "SIMULATION is not set")
        print("SCAN FAIL")
        return 1
    command = shlex.split(simulation) + args.model + args.block + [args.netlist, bench_path, "--top", "scan_tb"]
    with open(os.path.join(args.out, "scan_sim.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = run.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    with open(log_path, errors="replace") as log:
        output = log.read()
    latencies = {}
    for chain, bits in re.findall(r"^SHIFT chain (\d+) ([01xzXZ]+)\s*$", output, re.M):
        index = int(chain)
        if index in chains and len(bits) == cycles + 1:
            observed = bits[::-1].lower()
            latencies[index] = shift_delay(observed, patterns[index], cycles, chains[index]["parity"])
    done = re.search(r"^SHIFT done", output, re.M) is not None
    result("simulation", status == 0 and done and len(latencies) == len(chains),
           f"exit {status}, {cycles} shift cycles at {args.period_ns:g} ns, {len(latencies)} chains reported"
           + f", log {log_path}")
    for index in sorted(chains):
        length = len(chains[index]["flops"])
        latency = latencies.get(index)
        if latency is None:
            result(f"chain {index} shift", False, "no result")
        elif latency < 0:
            result(f"chain {index} shift", False, f"pattern never seen at scan_out[{index}] (length {length})")
        else:
            result(f"chain {index} shift", latency == length,
                   f"pattern out after {latency} cycles, netlist holds {length} flops")

    print(f"SCAN {'FAIL' if failures else 'PASS'}: {module.name}, {len(chains)} chains, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
