"""Copies the worst path of each of sign-off's setup and hold reports into a folder of short excerpts.

Usage: report_excerpts.py SIGNOFF_TIMING_FOLDER OUT_FOLDER RUN_NAME
"""
import os
import re
import sys

timing, out, run = sys.argv[1:4]
os.makedirs(out, exist_ok=True)
written = 0
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for kind in ("setup", "hold"):
            path = os.path.join(timing, mode, corner, f"{kind}.rpt")
            if not os.path.isfile(path):
                sys.exit(f"report excerpts: {path} is missing")
            worst = None
            for block in re.split(r"(?=^Startpoint:)", open(path).read(), flags=re.M):
                match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$", block, re.M)
                if match and (worst is None or float(match.group(1)) < worst[0]):
                    worst = (float(match.group(1)), block[:match.end()])
            if worst is None:
                sys.exit(f"report excerpts: no path with a slack in {path}")
            with open(os.path.join(out, f"{kind}_{mode}_{corner}.txt"), "w") as handle:
                handle.write(f"# worst path of sign-off's {kind} report, mode {mode}, corner {corner}, {run}; "
                             "written by scripts/report_excerpts.py\n")
                handle.write(worst[1].rstrip() + "\n")
            print(f"{mode} {corner} {kind}: {worst[0]:+.4f} ns")
            written += 1
print(f"report excerpts: {written} written to {out}")
