#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--build", required=True)
parser.add_argument("--cycles", type=int, default=1000)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
macro_models = sorted(glob.glob(os.path.join(root, "models/*.sv")))


def fail(message):
    print(f"xcheck: FAIL, {message}")
    sys.exit(1)


def run(step, log_name):
    log_path = os.path.join(args.build, log_name)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(step, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{os.path.basename(step[0])}: {error}")
    if result.returncode:
        fail(f"{os.path.basename(step[0])} exited with {result.returncode}, see {log_path}")
    print(f"{log_name.split('.')[0]}: {time.time() - start:.0f} s")
    return log_path


try:
    with open(args.netlist) as handle:
        header = handle.read(200000)
except OSError as error:
    fail(str(error))
if not re.search(r"^\s*module rop_slice\b", header, re.M):
    fail(f"{args.netlist} has no module rop_slice")

# the bench checks l2_active only where the netlist has the port
defines = []
if re.search(r"^\s*output\s+l2_active\s*;", header, re.M):
    defines.append("-DL2_ACTIVE")
print(f"{args.netlist}: l2_active {'present' if defines else 'absent'}")

os.makedirs(args.build, exist_ok=True)
models = os.path.join(args.build, "cells.v")
image = os.path.join(args.build, "xcheck_tb.vvp")
run([sys.executable, os.path.join(root, "scripts/gate_models.py"), args.netlist, models], "models.log")
run(["iverilog", "-g2012", "-s", "xcheck_tb", f"-Pxcheck_tb.CYCLES={args.cycles}", "-o", image] + defines
    + [os.path.join(root, "tb/gate/xcheck_tb.sv"), args.netlist, models] + macro_models, "compile.log")
log_path = run(["vvp", "-n", image], "simulation.log")

with open(log_path) as handle:
    output = handle.read()
print(output.rstrip())
summary = re.search(r"checked (\d+) clk and (\d+) reg_clk cycles, (\d+) with an unknown control output", output)
if not summary or int(summary.group(1)) != args.cycles:
    fail("the simulation did not reach the end of its window")
if int(summary.group(3)):
    fail(f"{summary.group(3)} cycles with an unknown control output")
print(f"xcheck: PASS, {args.cycles} clk cycles after power-up with no unknown control output")
