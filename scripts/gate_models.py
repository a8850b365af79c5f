#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(description="Verilator cell models for a gate-level netlist, made from "
                                 "the kit's RVT behavioural models with the netlist's threshold suffixes")
parser.add_argument("netlist", help="netlist whose cells are modelled, or - to name them with --cell")
parser.add_argument("output")
parser.add_argument("--cell", action="append", default=[], help="a cell to model, as NAME_ASAP7_75t_VT")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                  "platforms/asap7/verilog/stdcell"))
args = parser.parse_args()

netlist = ""
if args.netlist != "-":
    with open(args.netlist) as handle:
        netlist = handle.read()
netlist += "".join(f" {cell} \n" for cell in args.cell)
used = sorted(set(re.findall(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|SL|R)\s", netlist, re.M)))
if not used:
    sys.exit(f"no ASAP7 cells found in {args.netlist}")

# kit models by base name
kit_models = {}
for path in sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v"))):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        kit_models[match.group(1)] = match.group(0)
if not kit_models:
    sys.exit(f"no RVT models found under {args.kit}")

# The kit's flops and latches are UDP tables, which Verilator does not read, and their inputs reach
# the function through delayed_* nets that only a timing check drives. Both are rewritten here.
def convert(base, suffix):
    text = kit_models[base]
    head, _, _ = text.partition("// Timing")
    ports = set(re.match(r"module \w+ \(([^)]*)\)", text).group(1).replace(" ", "").split(","))
    lines = []
    count = 0
    for line in head.splitlines():
        line = re.sub(r"\bdelayed_(\w+)", r"\1", line)
        declared = re.match(r"\s*wire (.*);", line)
        if declared and set(declared.group(1).replace(" ", "").split(",")) <= ports:
            continue
        if line.strip().startswith("altos_dff_err"):
            continue
        udp = re.match(r"\s*(altos_\w+)\s*\((.*)\);", line)
        if udp:
            name, pins = udp.group(1), [pin.strip() for pin in udp.group(2).split(",")]
            if name == "altos_dff":
                line = f"\tgate_model_dff u_dff{count} ({pins[0]}, {pins[2]}, {pins[3]});"
            elif name == "altos_latch":
                line = f"\tgate_model_latch u_latch{count} ({pins[0]}, {pins[2]}, {pins[3]});"
            else:
                sys.exit(f"{base}: no model for {name}")
            count += 1
        lines.append(line)
    module = "\n".join(lines).rstrip() + "\nendmodule\n"
    return module.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{suffix}", 1)

models = ["""module gate_model_dff (output logic q, input logic clk, input logic d);
  always_ff @(posedge clk) q <= d;
endmodule
""", """module gate_model_latch (output logic q, input logic enable, input logic d);
  always_latch if (enable) q = d;
endmodule
"""]
missing = []
for base, suffix in used:
    if base in kit_models:
        models.append(convert(base, suffix))
    elif re.match(r"(TAPCELL|FILLER|DECAP)", base):
        models.append(f"module {base}_ASAP7_75t_{suffix};\nendmodule\n")
    else:
        missing.append(f"{base}_ASAP7_75t_{suffix}")
if missing:
    sys.exit("no kit model for: " + " ".join(missing))

with open(args.output, "w") as handle:
    handle.write("\n".join(models))
print(f"{len(used)} cell models written to {args.output}")
