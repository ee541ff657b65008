#!/usr/bin/env python3
"""One-instance top for the read-back of the hand-off views: the block's ports, wired straight out."""
import argparse
import re
import sys


def block_ports(path, module):
    # The port declarations stand between the module line and the first wire, as write_verilog
    # puts them; reading the whole netlist is not needed for them.
    ports = []
    started = False
    with open(path) as handle:
        for line in handle:
            if not started:
                started = re.match(rf"\s*module\s+{module}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if declaration:
                ports.append((declaration.group(1), (declaration.group(2) or "").strip(), declaration.group(3)))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
    if not started:
        sys.exit(f"handoff_top: {path} has no module {module}")
    if not ports:
        sys.exit(f"handoff_top: module {module} in {path} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="esc")
    parser.add_argument("--top", default="esc_top")
    parser.add_argument("--instance", default="u_esc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.module)
    names = [name for _, _, name in ports]
    lines = [f"module {args.top} ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {args.module} {args.instance} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_top: {args.out} holds {args.module} as {args.instance} with {len(ports)} port declarations")


if __name__ == "__main__":
    main()
