#!/usr/bin/env python3
"""Hold the block abstract's pins to the routing layers: signals on met1 to met4, supplies on met5."""
import re
import sys

SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met5"}


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S)
    if not pins:
        sys.exit(f"handoff_lef: {path} has no pins")

    problems = []
    uses = {}
    for name, body in pins:
        use = re.search(r"^\s*USE (\S+) ;", body, re.M)
        use = use.group(1) if use else "SIGNAL"
        layers = set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
        allowed = SUPPLY_LAYERS if use in ("POWER", "GROUND") else SIGNAL_LAYERS
        if not layers:
            problems.append(f"pin {name} has no shape")
        elif not layers <= allowed:
            problems.append(f"{use.lower()} pin {name} is on {', '.join(sorted(layers - allowed))}")
        uses[use] = uses.get(use, 0) + 1

    for use in ("POWER", "GROUND"):
        if use not in uses:
            problems.append(f"no {use.lower()} pin")
    for problem in problems[:20]:
        print(f"{path}: {problem}")
    if problems:
        sys.exit(f"handoff_lef: {len(problems)} problems in {path}")
    counts = ", ".join(f"{count} {use.lower()}" for use, count in sorted(uses.items()))
    print(f"handoff_lef: {path}: {counts} pins on their layers")


if __name__ == "__main__":
    main()
