"""Four-state run of a netlist, or of a copy in which the flop behind one output has a floating reset."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import icarus  # noqa: E402
from netlist import Netlist  # noqa: E402

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)_")


def source(netlist, net):
    """The first cell behind a net that is not a buffer or inverter."""
    for _ in range(20):
        driver = netlist.driver(net)
        if driver is None:
            return None
        cell, pins, _ = netlist.instances[driver]
        if not BUFFER.match(cell):
            return driver
        net = pins["A"]
    return None


def explain(netlist_path, log):
    """Names the cell behind each unknown output bit, at most eight bits an output."""
    netlist = Netlist(netlist_path)
    for port, bits in re.findall(r"^xcheck: unknown (\w+) bits ([\d ]+) from", log, re.M):
        bus = re.search(r"^\s*output\s+\[\d+:\d+\]\s+" + port + r"\s*;", netlist.text, re.M)
        for bit in bits.split()[:8]:
            net = f"{port}[{bit}]" if bus else port
            driver = source(netlist, net)
            cell = netlist.instances[driver][0] if driver else "nothing"
            print(f"xcheck: {net} comes from {cell} {driver or ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--float-reset", metavar="PORT",
                        help="float the reset pin of the flop behind this output and expect it reported")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        sys.exit(f"xcheck: FAIL {args.netlist} not found")

    os.makedirs(args.out, exist_ok=True)
    netlist_path = args.netlist
    if args.float_reset:
        netlist = Netlist(args.netlist)
        flop = source(netlist, args.float_reset)
        pins = netlist.instances[flop][1] if flop else {}
        if "RESET_B" not in pins and "SET_B" not in pins:
            sys.exit(f"xcheck: {args.float_reset} does not come from a flop with a reset")
        pin = "RESET_B" if "RESET_B" in pins else "SET_B"
        netlist.reconnect(flop, pin, "floating_reset")
        netlist_path = os.path.join(args.out, "esc_floating_reset.v")
        netlist.save(netlist_path, extra_wires=["floating_reset"])
        print(f"xcheck: {pin} of {flop} (behind {args.float_reset}) left floating, netlist {netlist_path}")

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck_tb.sv")
    log = icarus.simulate(bench, "xcheck_tb", netlist_path, args.out)
    for line in log.splitlines():
        if line.startswith("xcheck:"):
            print(line)

    # Verdict from the bench's lines, where a missing line fails
    summary = re.search(r"^xcheck: (PASS|FAIL)\b", log, re.M)
    activity = re.search(r"^xcheck: (\d+) samples from .*, (\d+) accesses, (\d+) acknowledged,", log, re.M)
    if not summary or not activity:
        sys.exit("xcheck: FAIL the bench gave no verdict")
    unknown = re.findall(r"^xcheck: unknown (\w+) bits", log, re.M)

    if not args.float_reset:
        if int(activity.group(3)) == 0:
            sys.exit("xcheck: FAIL no access was acknowledged, so reg_rdata was never checked")
        if summary.group(1) != "PASS":
            explain(netlist_path, log)
            sys.exit(f"xcheck: FAIL unknown outputs {unknown}")
        print("xcheck: PASS")
    else:
        if summary.group(1) != "FAIL" or args.float_reset not in unknown:
            sys.exit(f"xcheck: FAIL the floating reset behind {args.float_reset} was not reported "
                     f"(unknown outputs {unknown})")
        print(f"xcheck: PASS the floating reset behind {args.float_reset} was reported")


if __name__ == "__main__":
    main()
