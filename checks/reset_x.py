#!/usr/bin/env python3
"""Control outputs of the RTL after both resets, from an all-X start, in the four-state simulator."""

import argparse
import os
import re
import shlex
import subprocess
import sys

OUTPUTS = ("out_valid", "scan_out", "reg_ack", "reg_rdata")
MIN_COMPUTE_CYCLES = 500
MIN_CONFIG_CYCLES = 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design JSON whose files are simulated")
    parser.add_argument("--rtl", action="append", default=[], help="RTL in place of the design's files")
    parser.add_argument("--dut", help="module in place of the design's top")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a cell or macro")
    parser.add_argument("--bench", default="checks/reset_x_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    failures = 0

    def result(name, passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            failures += 1

    def verdict():
        print(f"RESET {'FAIL' if failures else 'PASS'}: {failures} failed")
        return 1 if failures else 0

    os.makedirs(args.out, exist_ok=True)
    simulation = os.environ.get("SIMULATION", "").strip()
    if not simulation:
        result("simulation", False, "SIMULATION is not set")
        return verdict()

    files = args.rtl
    dut = args.dut
    if not files:
        import json
        try:
            with open(args.design) as handle:
                design = json.load(handle)
            files = design["files"]
            dut = dut or design["top"]
        except (OSError, ValueError, KeyError) as error:
            result("design", False, f"{args.design}: {error}")
            return verdict()
    missing = [path for path in args.model + files + [args.bench] if not os.path.isfile(path)]
    if missing:
        result("sources", False, f"missing {', '.join(missing)}")
        return verdict()

    command = shlex.split(simulation) + args.model + files + [args.bench, "--top", "reset_x_tb"]
    if dut:
        command += ["-D", f"DUT={dut}"]
    log_path = os.path.join(args.out, "reset_sim.log")
    with open(os.path.join(args.out, "reset_sim.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    with open(log_path, errors="replace") as log:
        output = log.read()

    done = re.search(r"^RESET done", output, re.M) is not None
    result("simulation", status == 0 and done, f"{dut or 'design top'}, exit {status}, log {log_path}")

    watched = re.search(r"^RESET watched (\d+) compute cycles and (\d+) config cycles", output, re.M)
    unknown = re.search(r"^RESET unknown out_valid (\d+) scan_out (\d+) reg_ack (\d+) reg_rdata (\d+)", output, re.M)
    if not watched or not unknown:
        result("report", False, "no summary in the simulation log")
        return verdict()
    compute_cycles, config_cycles = int(watched.group(1)), int(watched.group(2))
    result("watch", compute_cycles >= MIN_COMPUTE_CYCLES and config_cycles >= MIN_CONFIG_CYCLES,
           f"{compute_cycles} clk cycles and {config_cycles} cfg_clk cycles after the resets")
    for output_name, count in zip(OUTPUTS, unknown.groups()):
        first = re.search(rf"^RESET first unknown {output_name} at (\w+) cycle (\d+)", output, re.M)
        text = f"unknown in {count} cycles"
        if first:
            text += f", first in {first.group(1)} cycle {first.group(2)} after reset"
        result(output_name, int(count) == 0, text)

    for register, meaning in (("CTRL", "read refused in the compute reset"),
                              ("STATUS", "read after it")):
        read = re.search(rf"^RESET read {register} (\d)$", output, re.M)
        value = re.search(rf"^RESET read {register} (\S+) after (\d+) cycles", output, re.M)
        text = f"{meaning}, " + (f"0x{value.group(1)} after {value.group(2)} cfg_clk cycles" if value else "no value")
        result(f"read {register}", bool(read) and read.group(1) == "1", text)

    print("NOTE xtc_tile: no control outputs (y_data is data; scan_out is tied low in the RTL)")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
