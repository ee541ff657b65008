#!/usr/bin/env python3
"""Join the per-corner timing of each mode into one report with a section per clock."""
import argparse
import os
import sys

CHECKS = ("setup", "hold")
UNCLOCKED = "-"


def fail(message):
    sys.exit(f"handoff_report: {message}")


def read_fragment(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {}
    crossings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack" and len(fields) == 7 and fields[2] in CHECKS:
                    _, clock, check, worst, total, failing, endpoints = fields
                    if worst != "-":
                        float(worst)
                    slacks[clock, check] = (worst, float(total), int(failing), int(endpoints))
                elif fields[0] == "crossing" and len(fields) == 7:
                    _, clock, start, end, arrival, required, slack = fields
                    crossings[clock, end] = (start, float(arrival), float(required), float(slack))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not slacks:
        fail(f"{path} has no slack lines")
    return slacks, crossings


def slack_rows(data, clock, mode, corners):
    rows = []
    worst = {}
    for corner in corners:
        slacks = data[mode, corner][0]
        for check in CHECKS:
            wns, tns, failing, endpoints = slacks[clock, check]
            rows.append(f"{mode:6} {corner:6} {check:6} {wns:>9} {tns:>10.3f} {failing:>8} {endpoints:>9}")
            if wns != "-" and (check not in worst or float(wns) < worst[check][0]):
                worst[check] = (float(wns), corner)
    return rows, worst


def crossing_rows(data, clock, mode, corners):
    crossings = {}
    for corner in corners:
        for (capture, end), row in data[mode, corner][1].items():
            if capture == clock:
                crossings.setdefault(end, {})[corner] = row
    rows = []
    worst = None
    for end, by_corner in sorted(crossings.items(), key=lambda item: min(row[3] for row in item[1].values())):
        for corner in corners:
            if corner not in by_corner:
                fail(f"the crossing to {end} in {mode} is missing at {corner}")
        start, arrival, required, _ = by_corner[corners[0]]
        slacks = [by_corner[corner][3] for corner in corners]
        worst = min(slacks) if worst is None else min(worst, *slacks)
        rows.append(f"{arrival:>7.3f} {required:>8.3f} " + " ".join(f"{slack:>9.3f}" for slack in slacks)
                    + f"  {start} -> {end}")
    return rows, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The database's own hash, from the line of the stamp that names it
    digest = None
    with open(args.stamp) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[1] == args.database:
                digest = fields[0][:12]
    if digest is None:
        fail(f"{args.stamp} does not name {args.database}")

    data = {}
    for mode in args.modes:
        for corner in args.corners:
            data[mode, corner] = read_fragment(os.path.join(args.work, f"timing_{mode}_{corner}.tsv"))

    # Every mode and corner must report the same clocks, each for setup and hold.
    clocks = []
    for slacks, _ in data.values():
        for clock, _check in slacks:
            if clock not in clocks:
                clocks.append(clock)
    for (mode, corner), (slacks, _) in data.items():
        for clock in clocks:
            for check in CHECKS:
                if (clock, check) not in slacks:
                    fail(f"no {check} line for {clock} in {mode} at {corner}")
    if any(capture == UNCLOCKED for _, crossings in data.values() for capture, _end in crossings):
        clocks.append(UNCLOCKED)

    lines = [
        "esc timing and crossings per clock",
        "",
        f"Database:    {args.database} (sha256 {digest})",
        f"Parasitics:  {args.parasitics}",
        f"Clocks:      {args.clocks}",
        f"Corners:     {', '.join(args.corners)}, one openroad session each",
        f"Modes:       {', '.join(args.modes)}, each from its own SDC under constraints/",
        "",
        "Slack is in ns. TNS sums the negative slack of each endpoint's worst path. The SRAMs have a",
        "typical view only, which every corner uses, so paths through them are estimates.",
    ]

    summary = ["", "Summary", "",
               f"{'clock':10} {'mode':6} {'setup WNS':>10} {'at':4} {'hold WNS':>10} {'at':4} {'crossings':>9} {'worst':>8}"]
    sections = []
    for clock in clocks:
        title = "Asynchronous inputs without a capture clock" if clock == UNCLOCKED else clock
        sections += ["", title, "=" * len(title)]
        if clock != UNCLOCKED:
            sections += ["", f"{'mode':6} {'corner':6} {'check':6} {'WNS':>9} {'TNS':>10} {'failing':>8} {'endpoints':>9}"]
        for mode in args.modes:
            worst = {}
            if clock != UNCLOCKED:
                rows, worst = slack_rows(data, clock, mode, args.corners)
                sections += rows
            rows, worst_crossing = crossing_rows(data, clock, mode, args.corners)
            figures = []
            for check in CHECKS:
                slack, corner = worst.get(check, (None, ""))
                figures.append(f"{'-' if slack is None else format(slack, '.3f'):>10} {corner:4}")
            crossing = "-" if worst_crossing is None else f"{worst_crossing:.3f}"
            summary.append(f"{clock:10} {mode:6} {' '.join(figures)} {len(rows):>9} {crossing:>8}")
            if rows:
                sections += ["", f"Paths under set_max_delay in {mode}, one row per endpoint; arrival and required time at {args.corners[0]}", "",
                             f"{'arrival':>7} {'required':>8} " + " ".join(f"{'slack ' + corner:>9}" for corner in args.corners)
                             + "  startpoint -> endpoint"]
                sections += rows

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines + summary + sections) + "\n")
    print(f"handoff_report: wrote {args.out}, {len(clocks)} clocks")


if __name__ == "__main__":
    main()
