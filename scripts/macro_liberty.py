"""Writes run-time copies of the macros' Liberty with their internal power removed.

The specification counts each macro at a fixed power, which sign-off adds to what the Liberty gives,
so the clock and access energy in the kit's views would be counted twice.
"""

import argparse
import os
import re
import sys


def strip_groups(text, name):
    """Removes every group `name (...) { ... }`, braces matched, and returns the text and the count."""
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    out = []
    position = 0
    count = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"unbalanced braces in a {name} group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
        count += 1
    return "".join(out), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("macros", nargs="+")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    for macro in args.macros:
        source = os.path.join(args.lib_dir, f"{macro}.lib")
        with open(source) as handle:
            text = handle.read()
        stripped, count = strip_groups(text, "internal_power")
        if count == 0:
            sys.exit(f"macro_liberty: {source} has no internal_power group")
        if "internal_power" in stripped or stripped.count("{") != stripped.count("}"):
            sys.exit(f"macro_liberty: {source} did not strip cleanly")
        with open(os.path.join(args.out_dir, f"{macro}.lib"), "w") as handle:
            handle.write(stripped)
        print(f"macro_liberty: {macro}, {count} internal_power groups removed")


if __name__ == "__main__":
    main()
