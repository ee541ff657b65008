"""Outline, areas, utilization and cell counts of an esc database, run inside openroad -python."""
import argparse
import re
import sys

import odb
from openroad import Design, Tech

ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
CLASSES = [
    ("flops", re.compile(r"__s?e?df")),
    ("clock gates", re.compile(r"__s?dlclkp")),
    ("clock buffers and inverters", re.compile(r"__clk(buf|inv|dlybuf)")),
    ("buffers, inverters and delays", re.compile(r"__(buf|inv|dlygate|dlymetal)")),
    ("antenna diodes", re.compile(r"__diode")),
    ("ties", re.compile(r"__conb")),
]


def area(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def physical(master):
    name = master.getName()
    return master.getType() in PHYSICAL_TYPES or master.isFiller() or re.search(r"__(tap|fill|decap)", name)


def plant_aspect(block):
    # The die and core are squared in memory, keeping their height.
    for getter, setter in ((block.getDieArea, block.setDieArea), (block.getCoreArea, block.setCoreArea)):
        box = getter()
        height = box.yMax() - box.yMin()
        setter(odb.Rect(box.xMin(), box.yMin(), box.xMin() + height, box.yMax()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--report", required=True)
    parser.add_argument("--min", type=float, required=True, help="least utilization, cells and macros over core")
    parser.add_argument("--max", type=float, required=True, help="greatest utilization, cells and macros over core")
    parser.add_argument("--mutate", choices=["aspect"])
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if args.mutate == "aspect":
        plant_aspect(block)
        print("utilization: planted fault, die and core squared")
    dbu = block.getDbUnitsPerMicron()

    # Outline
    die = block.getDieArea()
    core = block.getCoreArea()
    die_size = ((die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu)
    core_size = ((core.xMax() - core.xMin()) / dbu, (core.yMax() - core.yMin()) / dbu)
    core_area = area(core, dbu)

    # Areas and counts
    macro_area = 0.0
    macro_count = 0
    cell_area = 0.0
    physical_area = 0.0
    physical_count = 0
    counts = {name: 0 for name, _ in CLASSES}
    other = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += size
            macro_count += 1
        elif physical(master):
            physical_area += size
            physical_count += 1
        else:
            cell_area += size
            for name, pattern in CLASSES:
                if pattern.search(master.getName()):
                    counts[name] += 1
                    break
            else:
                other += 1
    cells = sum(counts.values()) + other
    total = (cell_area + macro_area) / core_area
    free = cell_area / (core_area - macro_area)

    failures = []
    for label, (width, height) in (("die", die_size), ("core", core_size)):
        ratio = width / height
        if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
            failures.append(f"{label} aspect ratio {ratio:.3f} is not {ASPECT} +- {ASPECT_TOLERANCE}")
    if not args.min <= total <= args.max:
        failures.append(f"utilization {total:.3f} lies outside {args.min:.3f} to {args.max:.3f}")
    if not cells or not macro_count:
        failures.append(f"{args.odb} holds {cells} cells and {macro_count} macros")

    rows = [
        ("die", f"{die_size[0]:.2f} x {die_size[1]:.2f} um"),
        ("core", f"{core_size[0]:.2f} x {core_size[1]:.2f} um"),
        ("die aspect ratio", f"{die_size[0] / die_size[1]:.3f}"),
        ("core aspect ratio", f"{core_size[0] / core_size[1]:.3f}"),
        ("core area", f"{core_area:,.0f} um2"),
        ("macro area", f"{macro_area:,.0f} um2, {macro_count} macros"),
        ("standard-cell area", f"{cell_area:,.0f} um2, {cells:,} cells"),
        ("tap, fill and decap area", f"{physical_area:,.0f} um2, {physical_count:,} cells, not counted"),
        ("utilization, cells and macros over core", f"{total:.3f} (limits {args.min:.3f} to {args.max:.3f})"),
        ("utilization, cells over core less macros", f"{free:.3f}"),
    ]
    rows += [(f"cells: {name}", f"{count:,}") for name, count in counts.items()]
    rows.append(("cells: other logic", f"{other:,}"))
    width = max(len(label) for label, _ in rows)
    lines = [f"Outline and utilization of {args.odb}", ""]
    lines += [f"{label:<{width}}  {value}" for label, value in rows]
    lines += [f"FAIL {failure}" for failure in failures]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failures:
        sys.exit(f"utilization: {len(failures)} misses in {args.odb}")
    print(f"utilization: {args.odb} meets the outline and utilization limits")


if __name__ == "__main__":
    main()
