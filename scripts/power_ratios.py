#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

RUNS = ["workload", "partial", "idle"]
SCOPE = "rop_power/bench/dut"

parser = argparse.ArgumentParser(description="standard-cell power of the bench's full, partial and idle "
                                 "runs on a gate-level netlist, and the two ratios to full load")
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--build", required=True)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--idle-max-pct", type=float, default=15.0)
parser.add_argument("--partial-max-pct", type=float, default=40.0)
parser.add_argument("--annotated-min-pct", type=float, default=95.0)
args = parser.parse_args()

started = time.time()
os.makedirs(os.path.join(args.build, "logs"), exist_ok=True)
os.makedirs(os.path.join(args.build, "reports"), exist_ok=True)


def fail(message):
    print(f"power-ratios: FAIL, {message}")
    sys.exit(1)


def step(name, since):
    print(f"{name}: {time.time() - since:.0f} s")


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    return result.returncode


for path in [args.netlist] + ([args.spef] if args.spef else []):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# bench whose instance of the top matches the netlist's ports
with open(args.netlist) as handle:
    netlist_text = handle.read()
header = re.search(r"^module rop_slice\s*\(([^;]*)\);", netlist_text, re.M)
if not header:
    fail(f"no module rop_slice in {args.netlist}")
netlist_ports = set(re.sub(r"\s", "", header.group(1)).split(","))


def write_if_changed(path, text):
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def bench_ports(text):
    instance = re.search(r"^\s*rop_slice\s+dut\s*\((.*?)\);", text, re.M | re.S)
    return set(re.findall(r"\.(\w+)\s*\(", instance.group(1))) if instance else set()


# A netlist made before a port change is simulated with the newest committed bench that still
# connects exactly its ports.
bench_dir = os.path.join(args.build, "bench")
os.makedirs(bench_dir, exist_ok=True)
history = subprocess.run(["git", "log", "--format=%h", "-n", "20", "--", "tb/rop_tb.sv"],
                         capture_output=True, text=True).stdout.split()
bench = None
for source in ["working tree", *history]:
    files = []
    for name in ["rop_model.sv", "rop_tb.sv"]:
        if source == "working tree":
            with open(os.path.join("tb", name)) as handle:
                text = handle.read()
        else:
            shown = subprocess.run(["git", "show", f"{source}:tb/{name}"], capture_output=True, text=True)
            if shown.returncode != 0:
                break
            text = shown.stdout
        path = os.path.join(bench_dir, f"{source.split()[0]}_{name}")
        write_if_changed(path, text)
        files.append(path)
    if len(files) == 2 and bench_ports(open(files[1]).read()) == netlist_ports:
        bench = (source, files)
        break
if bench is None:
    fail("no bench in the working tree or the last 20 commits connects the netlist's ports")
print(f"bench: {bench[0] if bench[0] == 'working tree' else 'commit ' + bench[0]}")

# cell models and the gate-level simulator
since = time.time()
cells = os.path.join(args.build, "cells.v")
if run([sys.executable, "scripts/gate_models.py", args.netlist, cells + ".new"],
       os.path.join(args.build, "logs", "cell_models.log")) != 0:
    fail("cell models, see logs/cell_models.log")
with open(cells + ".new") as handle:
    write_if_changed(cells, handle.read())
with open("design.json") as handle:
    design = json.load(handle)
period_ns = design["clocks"][0]["period_ns"]
plusargs = {}
for entry in design["bench"]["plusargs"]:
    match = re.match(r"\+test=(\w+)$", entry)
    if match and match.group(1) in RUNS:
        plusargs[match.group(1)] = entry.split()
if set(plusargs) != set(RUNS):
    fail("design.json lacks one of the runs " + ", ".join(RUNS))
simulator = os.path.join(args.build, "sim", "sim")
command = [sys.executable, "scripts/build_bench.py", "--top", "rop_power", "--saif",
           "--dir", os.path.join(args.build, "sim"), "--jobs", str(args.threads),
           "--timescale", design["bench"].get("timescale", "1ns/1ps"),
           "rtl/rop_pkg.sv", *bench[1], "tb/rop_power.sv", cells,
           *[f"models/{name}.sv" for name in design["macros"]], args.netlist]
sources = [path for path in command[2:] if path.endswith((".sv", ".v"))] + ["scripts/build_bench.py"]
if os.path.isfile(simulator) and all(os.path.getmtime(path) < os.path.getmtime(simulator) for path in sources):
    print("gate-level build: up to date")
elif run(command, os.path.join(args.build, "logs", "verilator.log")) != 0:
    fail("gate-level build, see logs/verilator.log")
else:
    step("gate-level build", since)


def simulate(name, extra, log):
    code = run([simulator, *plusargs[name], f"+period_ns={period_ns}", *extra], log)
    with open(log) as handle:
        text = handle.read()
    return code, text


# whole runs for the bench verdict and the windows
since = time.time()
windows = {}
with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
    jobs = {name: pool.submit(simulate, name, [], os.path.join(args.build, "logs", f"{name}.log"))
            for name in RUNS}
for name, job in jobs.items():
    code, text = job.result()
    lines = [line for line in text.splitlines() if line.startswith(("BENCH ", "check failed"))]
    if code != 0 or not lines or lines[-1] != "BENCH PASS":
        fail(f"the {name} run does not pass on the netlist, see logs/{name}.log")
    edges = dict(re.findall(r"^FIGURE window_(start|end)_ns (\d+)", text, re.M))
    if set(edges) != {"start", "end"} or int(edges["end"]) <= int(edges["start"]):
        fail(f"the {name} run prints no measured window")
    windows[name] = (int(edges["start"]), int(edges["end"]))
    print(f"{name}: BENCH PASS, window {windows[name][0]} to {windows[name][1]} ns")
step("gate-level runs", since)

# activity at both ends of each window
since = time.time()
activity_dir = os.path.join(args.build, "activity")
os.makedirs(activity_dir, exist_ok=True)
with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
    jobs = {}
    for name in RUNS:
        for edge, stop in zip(["start", "end"], windows[name]):
            saif = os.path.join(activity_dir, f"{name}_{edge}.saif")
            log = os.path.join(args.build, "logs", f"{name}_{edge}.log")
            jobs[(name, edge)] = pool.submit(simulate, name, [f"+saif={saif}", f"+stop_ns={stop}"], log)
for (name, edge), job in jobs.items():
    code, text = job.result()
    if code != 0 or f"POWER stop_ns {windows[name][0 if edge == 'start' else 1]}" not in text:
        fail(f"the {name} run did not stop at the window's {edge}")
step("activity runs", since)

net_line = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) "
                      r"\(TC (\d+)\)\)$")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Activity reaches OpenSTA by the cell pins that a SAIF names, not by nets, so each net's counts
# are written again for every pin on it.
cell_pins = {}
for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                         netlist_text[header.end():], re.M | re.S):
    if match.group(1) in ("module", "input", "output", "inout", "wire"):
        continue
    pins = []
    for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", match.group(3), re.S):
        if value.startswith("{"):
            items = [item for item in value[1:-1].split(",")]
            pins += [(f"{pin}[{len(items) - 1 - i}]", plain(item)) for i, item in enumerate(items)]
        elif value:
            pins.append((pin, plain(value)))
    cell_pins[plain(match.group(2))] = pins
if not cell_pins:
    fail(f"no instances found in {args.netlist}")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# A SAIF of the window holds the counts at its end less those at its start. Nets outside the
# netlist are left out.
def window_saif(name):
    with open(os.path.join(activity_dir, f"{name}_start.saif")) as handle:
        first = handle.read().splitlines()
    with open(os.path.join(activity_dir, f"{name}_end.saif")) as handle:
        last = handle.read().splitlines()
    if len(first) != len(last):
        fail(f"the two {name} SAIF files differ in shape")
    preamble = []
    out = []
    path = []
    for early, late in zip(first, last):
        a = net_line.match(early)
        b = net_line.match(late)
        if a and b and a.group(2) == b.group(2):
            if "/".join(scope for kind, scope in path if kind == "INSTANCE") != SCOPE:
                continue
            counts = [int(b.group(i)) - int(a.group(i)) for i in range(3, 9)]
            if min(counts) < 0:
                fail(f"{name}: counts fall between the window's ends at {a.group(2)}")
            out.append(f"({b.group(2)} (T0 {counts[0]}) (T1 {counts[1]}) (TZ {counts[2]}) "
                       f"(TX {counts[3]}) (TB {counts[4]}) (TC {counts[5]}))")
            continue
        if early != late and not early.strip().startswith("(DURATION"):
            fail(f"the two {name} SAIF files differ at: {early.strip()}")
        group = re.match(r"\s*\((INSTANCE|NET)\s*(\S*)", early)
        if group:
            path.append((group.group(1), group.group(2)))
        elif early.strip() == ")" and path:
            path.pop()
        elif early.strip().startswith("(DURATION"):
            duration = int(re.search(r"\d+", late).group()) - int(re.search(r"\d+", early).group())
            preamble.append(f"(DURATION {duration})")
        elif not path and early.strip() != "(SAIFILE" and early.startswith("("):
            preamble.append(early)
    if not out:
        fail(f"no nets of {SCOPE} in the {name} SAIF files")
    counts_of = {}
    for line in out:
        net, _, rest = line[1:].partition(" ")
        counts_of[plain(net)] = rest
    scopes = SCOPE.split("/")
    text = ["(SAIFILE", *preamble] + [f"(INSTANCE {scope}" for scope in scopes] + ["(NET", *out, ")"]
    for instance, pins in cell_pins.items():
        lines = [f"({escape(pin)} {counts_of[net]}" for pin, net in pins if net in counts_of]
        if lines:
            text += [f"(INSTANCE {escape(instance)}", "(NET", *lines, ")", ")"]
    text += [")"] * len(scopes) + [")"]
    with open(os.path.join(activity_dir, f"{name}.saif"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    nets = len(out)
    return nets


for name in RUNS:
    print(f"{name}: {window_saif(name)} nets in the window's activity")

# power at the typical corner
since = time.time()
env = dict(os.environ, NETLIST=args.netlist, SPEF=args.spef, ACTIVITY_DIR=activity_dir,
           ACTIVITY_SCOPE=SCOPE, BUILD=args.build)
env.setdefault("FUNC_SDC", "constraints/func.sdc")
env.setdefault("SHIFT_SDC", "constraints/shift.sdc")
if run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", "scripts/power_ratios.tcl"],
       os.path.join(args.build, "logs", "power.log"), env) != 0:
    fail("OpenSTA, see logs/power.log")
step("power analysis", since)

figures = {}
for name in RUNS:
    base = os.path.join(args.build, "reports", f"power_{name}")
    try:
        with open(base + ".json") as handle:
            report = json.load(handle)
        with open(base + "_annotation.txt") as handle:
            annotation = handle.read()
    except (OSError, ValueError) as error:
        fail(f"unreadable power report of the {name} run: {error}")
    groups = {key.lower(): value for key, value in report.items()}
    try:
        total = groups["total"]["total"]
        macro = groups["macro"]["total"]
        pad = groups["pad"]["total"]
    except (KeyError, TypeError):
        fail(f"the {name} power report lacks the total, macro or pad group")
    rows = {source: int(count) for source, count in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", annotation, re.M)}
    if "unannotated" not in rows or sum(rows.values()) == 0:
        fail(f"unreadable activity annotation of the {name} run")
    pins = sum(rows.values())
    annotated = pins - rows["unannotated"]
    figures[name] = {"cells_mw": 1e3 * (total - macro - pad), "macros_mw": 1e3 * macro,
                     "annotated_pct": 100.0 * annotated / pins, "window_ns": windows[name][1] - windows[name][0]}

print()
print(f"{'run':10} {'window ns':>10} {'cells mW':>10} {'macros mW':>10} {'annotated':>10}")
for name in RUNS:
    f = figures[name]
    print(f"{name:10} {f['window_ns']:>10} {f['cells_mw']:>10.3f} {f['macros_mw']:>10.3f} "
          f"{f['annotated_pct']:>9.1f}%")
print("corner TT; macro power is the kit's Liberty estimate and is left out of the ratios")
print("parasitics: " + (args.spef if args.spef else "none, pin loads only"))

status = 0
for name in RUNS:
    if figures[name]["annotated_pct"] < args.annotated_min_pct:
        print(f"power-ratios: {name} annotates {figures[name]['annotated_pct']:.1f}% of pins, "
              f"below {args.annotated_min_pct}%")
        status = 1
full = figures["workload"]["cells_mw"]
if full <= 0:
    fail("full-load power is not positive")
for name, limit in [("idle", args.idle_max_pct), ("partial", args.partial_max_pct)]:
    ratio = 100.0 * figures[name]["cells_mw"] / full
    verdict = "pass" if ratio <= limit else "FAIL"
    status |= ratio > limit
    print(f"ratio {name}/full {ratio:.1f}% (limit {limit:g}%) {verdict}")
print(f"power-ratios: {'pass' if status == 0 else 'FAIL'} in {time.time() - started:.0f} s")
sys.exit(status)
