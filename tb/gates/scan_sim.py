"""Scan shift simulation of a netlist against its chain list, or of a copy with one chain link cut."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import icarus  # noqa: E402
from netlist import Netlist  # noqa: E402

CHAINS = 13


def read_chains(path):
    chains = [[] for _ in range(CHAINS)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                sys.exit(f"scan_sim: {path}:{number}: not a 'chain instance' line: {line.rstrip()}")
            chains[int(fields[0])].append(fields[1].replace("\\", ""))
    for chain, members in enumerate(chains):
        if not members:
            sys.exit(f"scan_sim: chain {chain} is empty in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut-chain", type=int,
                        help="bypass the middle flop of this chain and expect a failure")
    args = parser.parse_args()
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            sys.exit(f"scan_sim: FAIL {path} not found")

    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist)

    # Every listed flop is a scan flop of the netlist, and every scan flop is listed
    listed = [name for members in chains for name in members]
    scan_flops = netlist.scan_flops()
    missing = [name for name in listed if name not in scan_flops]
    unlisted = sorted(scan_flops - set(listed))
    if len(set(listed)) != len(listed):
        sys.exit("scan_sim: FAIL a flop is listed twice in the chain list")
    for name in missing[:10]:
        print(f"scan_sim: listed flop {name} is not a scan flop of the netlist")
    for name in unlisted[:10]:
        print(f"scan_sim: scan flop {name} is in no chain")
    if missing or unlisted:
        sys.exit(f"scan_sim: FAIL {len(missing)} listed flops missing, {len(unlisted)} scan flops unlisted")
    print(f"scan_sim: {len(listed)} scan flops, all listed in {CHAINS} chains")

    os.makedirs(args.out, exist_ok=True)
    netlist_path = args.netlist
    if args.cut_chain is not None:
        # The middle flop takes the scan input of the flop before it, which drops that flop
        # from the chain and leaves it one shorter
        members = chains[args.cut_chain]
        position = len(members) // 2
        before = members[position - 1]
        scan_input = netlist.spelling[before]["SCD"]
        netlist.reconnect(members[position], "SCD", scan_input)
        netlist_path = os.path.join(args.out, "esc_cut.v")
        netlist.save(netlist_path)
        print(f"scan_sim: chain {args.cut_chain} cut at flop {position}, {before} bypassed")
        print(f"scan_sim: cut netlist {netlist_path}")

    lengths = os.path.join(args.out, "chain_lengths.hex")
    with open(lengths, "w") as handle:
        handle.writelines(f"{len(members):x}\n" for members in chains)

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_tb.sv")
    log = icarus.simulate(bench, "scan_tb", netlist_path, args.out, [f"+lengths={lengths}"])

    # Verdict from the bench's lines, where a missing line fails
    results = {}
    for match in re.finditer(r"^scan: (pass|FAIL) chain (\d+) length (\d+)", log, re.M):
        results[int(match.group(2))] = match.group(1)
    summary = re.search(r"^scan: (PASS|FAIL) .*$", log, re.M)
    for line in log.splitlines():
        if line.startswith("scan:"):
            print(line)
    if sorted(results) != list(range(CHAINS)) or not summary:
        sys.exit("scan_sim: FAIL the bench did not report every chain")

    failed = sorted(chain for chain, result in results.items() if result == "FAIL")
    if args.cut_chain is None:
        if failed or summary.group(1) != "PASS":
            sys.exit(f"scan_sim: FAIL chains {failed}")
        print(f"scan_sim: PASS all {CHAINS} chains shift")
    else:
        if failed != [args.cut_chain]:
            sys.exit(f"scan_sim: FAIL the cut in chain {args.cut_chain} gave failing chains {failed}")
        print(f"scan_sim: PASS the cut chain {args.cut_chain} was caught and no other chain failed")


if __name__ == "__main__":
    main()
