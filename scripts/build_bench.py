#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="Verilator build of a bench top with its sources")
parser.add_argument("--top", required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--saif", action="store_true")
parser.add_argument("--timescale", default="1ns/1ps")
parser.add_argument("sources", nargs="+")
args = parser.parse_args()

command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", args.timescale,
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "--top-module", args.top, "--Mdir", args.dir, "-o", "sim",
           "--output-split", "20000", "--output-split-cfuncs", "2000"]
if args.saif:
    command += ["--trace-saif", "--trace-depth", "3", "--trace-underscore"]
if subprocess.run(command + args.sources).returncode != 0:
    sys.exit("verilator failed")

# The bench's main initial block becomes one coroutine of some 300,000 lines, which the compiler
# takes over twenty minutes to optimize. Its files are built like the model's slow files, without
# optimization and with their precompiled header, and the design's files with optimization.
slow = []
for path in glob.glob(os.path.join(args.dir, f"V{args.top}___024root__*.cpp")):
    with open(path) as handle:
        if "_eval_initial__TOP__Vtiming" in handle.read():
            slow.append(os.path.basename(path).replace(".cpp", ".o"))
with open(os.path.join(args.dir, "bench_files.mk"), "w") as handle:
    if slow:
        targets = " ".join(sorted(slow))
        handle.write(f"{targets}: override OPT_FAST = $(OPT_SLOW)\n")
        handle.write(f"{targets}: override VK_PCH_I_FAST = $(VK_PCH_I_SLOW)\n")
        handle.write(f"{targets}: V{args.top}__pch.h.slow.gch\n")

make = ["make", "-C", args.dir, "-f", f"V{args.top}.mk", "-f", "bench_files.mk", f"-j{args.jobs}",
        "OPT_FAST=-O1", "OPT_SLOW=-O0"]
if subprocess.run(make).returncode != 0:
    sys.exit("compilation failed")
