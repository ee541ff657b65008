"""Holds the placed esc database and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit flow/check_floorplan.py ODB --stat STAT [--global-placement] [--mutate KIND]
With --mutate, one fault is planted in memory first and the check must then fail.
"""
import argparse
import math
import os
import re
import sys
import traceback

import odb
from openroad import Design, Tech

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
DIE = (2572.32, 1732.64)
ASPECT = 1.5
MACRO_HALO = 4.0
MACRO_GAP = 60.0
EDGE_CHANNEL = 40.0
PORT_STRIP = 300.0
FLASH_CHANNEL = 200.0
FENCE_INSET = 10.0
FENCE_HALF_HEIGHT = 8 * ROW_HEIGHT
# Legalization after the bands are dropped may push a cell centre this far over a band edge.
BAND_TOLERANCE = ROW_HEIGHT
DRIVER_REACH = 20.0
PLACED_UTILIZATION_MAX = 0.60
CHAIN_CLOCKS = ["clk_core"] * 8 + ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk"]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
SUPPLY_PINS = {"VPWR": "VDD", "VPB": "VDD", "vccd1": "VDD", "VGND": "VSS", "VNB": "VSS", "vssd1": "VSS"}

failures = []


def fail(message):
    failures.append(message)


def um(value):
    return value / 1000.0


def plain(name):
    return name.replace("\\", "")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


class Layout:
    def __init__(self, block):
        self.block = block
        core = block.getCoreArea()
        self.core = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
        die = block.getDieArea()
        self.die = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
        self.insts = list(block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]

    def box(self, inst):
        box = inst.getBBox()
        return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))

    def pin_center(self, bterm):
        boxes = [pin.getBBox() for pin in bterm.getBPins()]
        if not boxes:
            return None
        box = boxes[0]
        return (um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def fill_or_decap(master):
    return master.isFiller() or master.getType() == "CORE_SPACER" or \
        re.search(r"__(fill|decap|lpflow_decapkapwr)_", master.getName()) is not None


# Floorplan
def check_core(layout, stat_file):
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    if abs(die_width - DIE[0]) > 0.005 or abs(die_height - DIE[1]) > 0.005:
        fail(f"die is {die_width:.2f} x {die_height:.2f} um, not the freeze outline {DIE[0]} x {DIE[1]} um")
    x0, y0, x1, y1 = layout.core
    width, height = x1 - x0, y1 - y0
    if abs(width / height - ASPECT) > 0.01:
        fail(f"core is {width:.1f} x {height:.1f} um, not {ASPECT}:1")
    if width < height:
        fail("the core's long side is not east-west")
    with open(stat_file) as handle:
        match = re.search(r"Chip area for module '\\esc': ([\d.]+)", handle.read())
    if not match:
        fail(f"{stat_file} gives no chip area")
        return
    start = float(match.group(1)) / (width * height)
    # Fill and decap cells come after routing and are not counted; taps are, as at placement.
    area = 0.0
    for inst in layout.insts:
        if fill_or_decap(inst.getMaster()):
            continue
        box = layout.box(inst)
        area += (box[2] - box[0]) * (box[3] - box[1])
    placed = area / (width * height)
    print(f"check: core {width:.2f} x {height:.2f} um, starting utilization {start:.3f}, placed {placed:.3f}")
    if placed > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {placed:.3f} leaves too little room for the tree and repair")


def macro_rows(layout):
    middle = (layout.core[1] + layout.core[3]) / 2
    north = sorted([m for m in layout.macros if layout.box(m)[1] > middle], key=lambda m: layout.box(m)[0])
    south = sorted([m for m in layout.macros if layout.box(m)[1] <= middle], key=lambda m: layout.box(m)[0])
    return north, south


def check_macros(layout):
    masters = sorted(m.getMaster().getName() for m in layout.macros)
    expected = sorted(["sky130_sram_2kbyte_1rw1r_32x512_8"] * 4 + ["sky130_sram_1kbyte_1rw1r_32x256_8"] * 2)
    if masters != expected:
        fail(f"macros are {masters}")
    north, south = macro_rows(layout)
    x0, y0, x1, y1 = layout.core
    for row, side in ((north, "north"), (south, "south")):
        if len(row) != 3:
            fail(f"the {side} row holds {len(row)} macros, not 3")
        for inst in row:
            name = plain(inst.getName())
            box = layout.box(inst)
            # banks turn port 0 to the band, mailboxes port 1
            bank = inst.getMaster().getName() == "sky130_sram_2kbyte_1rw1r_32x512_8"
            facing_port = 0 if bank else 1
            orient = ("R0" if side == "north" else "MX") if bank else ("MX" if side == "north" else "R0")
            if inst.getOrient() != orient:
                fail(f"{name} is {inst.getOrient()}, not {orient}, so port {facing_port} misses the central band")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
                fail(f"{name} is not fixed ({inst.getPlacementStatus()})")
            if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
                fail(f"{name} lies outside the core")
            location = inst.getLocation()
            if location[0] % 5 or location[1] % 5:
                fail(f"{name} is off the manufacturing grid")
            if abs(round((box[1] - y0) / ROW_HEIGHT) * ROW_HEIGHT - (box[1] - y0)) > 1e-3:
                fail(f"{name} is off the row grid")
            channel = (y1 - box[3]) if side == "north" else (box[1] - y0)
            if channel < EDGE_CHANNEL - 1e-3:
                fail(f"{name} leaves a {channel:.1f} um edge channel, less than {EDGE_CHANNEL}")
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                if pin.startswith(f"{'din0' if bank else 'dout1'}["):
                    pin_y = um(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2
                    facing = pin_y < (box[1] + box[3]) / 2 if side == "north" else pin_y > (box[1] + box[3]) / 2
                    if not facing:
                        fail(f"{name} port {facing_port} does not face the central band")
                    break
        for left, right in zip(row, row[1:]):
            gap = layout.box(right)[0] - layout.box(left)[2]
            if gap < MACRO_GAP - 1e-3:
                fail(f"{plain(left.getName())} and {plain(right.getName())} are {gap:.1f} um apart")
    for i, a in enumerate(layout.macros):
        for b in layout.macros[i + 1:]:
            if overlaps(layout.box(a), layout.box(b)):
                fail(f"{plain(a.getName())} overlaps {plain(b.getName())}")


def check_keepouts(layout, legal):
    # Global placement leaves cells overlapping the halos by a little; legalization puts them
    # on rows. So there the rows and the fixed cells are judged in place of the movable cells.
    north, south = macro_rows(layout)
    keepouts = []
    for inst in layout.macros:
        b = layout.box(inst)
        keepouts.append((b[0] - MACRO_HALO + 1e-3, b[1] - MACRO_HALO + 1e-3, b[2] + MACRO_HALO - 1e-3,
                         b[3] + MACRO_HALO - 1e-3, f"the halo of {plain(inst.getName())}"))
    # rows within four rows of an address or mask pin on a macro's side stay, for its driver
    side_rows = []
    for inst in layout.macros:
        b = layout.box(inst)
        for iterm in inst.getITerms():
            if not re.match(r"(addr[01]|wmask0)\[", iterm.getMTerm().getName()):
                continue
            p = iterm.getBBox()
            if um(p.xMin()) > b[0] + 1e-3 and um(p.xMax()) < b[2] - 1e-3:
                continue
            y = um(p.yMin() + p.yMax()) / 2
            side_rows.append((y - 4 * ROW_HEIGHT, y + 4 * ROW_HEIGHT))
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            a, b = layout.box(left), layout.box(right)
            keepouts.append((a[2], min(a[1], b[1]), b[0], max(a[3], b[3]), "a macro channel"))
    objects = []
    for inst in layout.insts:
        if inst.getMaster().isBlock() or (not legal and inst.getPlacementStatus() == "PLACED"):
            continue
        objects.append((plain(inst.getName()), layout.box(inst)))
    if not legal:
        for row in layout.block.getRows():
            box = row.getBBox()
            objects.append((f"row {row.getName()}", (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))))
    hits = 0
    for name, box in objects:
        for keepout in keepouts:
            beside_pin = keepout[4] == "a macro channel" and any(
                box[1] < high and low < box[3] for low, high in side_rows)
            if overlaps(box, keepout[:4]) and not beside_pin:
                hits += 1
                if hits <= 5:
                    fail(f"{name} lies in {keepout[4]}")
                break
    if hits > 5:
        fail(f"{hits} cells lie in keep-outs")


# Pins
def check_pins(layout):
    x0, y0, x1, y1 = layout.die
    core = layout.core
    band = (core[3] - core[1]) / 4
    sides = {}
    centers = {}
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        center = layout.pin_center(bterm)
        if center is None:
            fail(f"pin {name} is not placed")
            continue
        centers[name] = center
        edge = min((center[0] - x0, "west"), (x1 - center[0], "east"), (center[1] - y0, "south"),
                   (y1 - center[1], "north"))[1]
        sides[name] = edge
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    fail(f"pin {name} is on {layer}")

    def expect(pattern, edge):
        matched = [name for name in sides if re.fullmatch(pattern, name)]
        if not matched:
            fail(f"no pin matches {pattern}")
        for name in matched:
            if sides[name] != edge:
                fail(f"pin {name} is on the {sides[name]} edge, not {edge}")

    expect(r"mii\d_.*|rx_clk\d|rst_rx\d_n|tx_clk|rst_tx_n", "west")
    expect(r"reg_.*|latch_in.*|sync_out.*|irq|rst_core_n", "east")
    expect(r"flash_in\[\d+\]|clk_core", "north")
    expect(r"flash_out\[\d+\]", "south")
    expect(r"test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south")

    # MII ports in port order, port 0 to the north
    for name, center in centers.items():
        match = re.fullmatch(r"(?:mii(\d)_.*|rx_clk(\d)|rst_rx(\d)_n)", name)
        if match:
            port = int(next(group for group in match.groups() if group is not None))
            top = core[3] - port * band
            if not top - band - 1e-3 <= center[1] <= top + 1e-3:
                fail(f"pin {name} lies outside the port {port} band")

    # flash bus at equal x on both edges, in bit order
    flash_x = []
    for bit in range(140):
        north = centers.get(f"flash_in[{bit}]")
        south = centers.get(f"flash_out[{bit}]")
        if north is None or south is None:
            fail(f"flash bit {bit} has no pair of pins")
            return
        if abs(north[0] - south[0]) > 1e-3:
            fail(f"flash bit {bit} is at x {north[0]:.2f} north and {south[0]:.2f} south")
        flash_x.append(north[0])
    if flash_x != sorted(flash_x):
        fail("the flash pins are not in bit order")
    if min(flash_x) < core[0] + PORT_STRIP:
        fail("the flash pins reach into the port strip")
    for name, center in centers.items():
        if re.fullmatch(r"test_mode|scan_en|scan_(in|out)\[\d+\]", name) and center[0] <= max(flash_x):
            fail(f"test pin {name} is not east of the flash bus")


# Placement of units
def check_units(layout):
    core = layout.core
    band = (core[3] - core[1]) / 4
    outside = 0
    members = 0
    worst_overshoot = 0.0
    for inst in layout.insts:
        name = plain(inst.getName())
        match = re.match(r"(receive|transmit|rx_reset)\[(\d)\]\.", name)
        if not match:
            continue
        members += 1
        port = int(match.group(2))
        box = layout.box(inst)
        top = core[3] - port * band
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        overshoot = max(x - core[0] - PORT_STRIP, y - top, top - band - y)
        if overshoot > BAND_TOLERANCE:
            outside += 1
            worst_overshoot = max(worst_overshoot, overshoot)
    if not members:
        fail("no port unit cells found")
    elif outside:
        fail(f"{outside} of {members} named port-unit cells lie outside their band, up to {worst_overshoot:.1f} um")

    # Global routing removes every region, so that repair buffers may use the fence's sites. From
    # then on the flash flops are held to the box that the floorplan derives for the fence.
    derived = fence_box(layout)
    regions = {region.getName(): region for region in layout.block.getRegions()}
    fence = regions.get("flash_fence")
    if fence is not None:
        if fence.getRegionType() != "EXCLUSIVE":
            fail("the flash fence is not exclusive")
        box = fence.getBoundaries()[0]
        area = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
        if max(abs(a - b) for a, b in zip(area, derived)) > 2e-3:
            fail(f"the flash fence is {format_box(area)}, not {format_box(derived)} as the floorplan derives it")
        source = "region"
    elif routed(layout.block):
        area = derived
        source = "derived box, the region being removed at global routing"
    else:
        fail("there is no flash fence, and the database is not routed")
        return
    flops = 0
    for bit in range(140):
        driver = flash_flop(layout.block, bit)
        if driver is None:
            fail(f"flash_out[{bit}] is not driven by a flop")
            continue
        b = layout.box(driver)
        if b[0] < area[0] or b[1] < area[1] or b[2] > area[2] or b[3] > area[3]:
            fail(f"the flop of flash bit {bit} lies outside the fence")
        flops += 1
    print(f"check: {flops} flash flops in the fence {format_box(area)} ({source}), "
          f"{members - outside} of {members} port-unit cells in their bands")


def fence_box(layout):
    """The flash fence as the floorplan derives it from the core and the west ends of the macro rows."""
    x0, y0, x1, y1 = layout.core
    north, south = macro_rows(layout)
    if not north or not south:
        raise ValueError("a macro row is empty")
    flash_west = x0 + PORT_STRIP
    flash_east = min(flash_west + FLASH_CHANNEL, min(layout.box(north[0])[0], layout.box(south[0])[0]) - FENCE_INSET)
    middle = y0 + (y1 - y0) / 2
    return (flash_west + FENCE_INSET, middle - FENCE_HALF_HEIGHT, flash_east - FENCE_INSET, middle + FENCE_HALF_HEIGHT)


def format_box(box):
    return "({:.2f} {:.2f}) to ({:.2f} {:.2f}) um".format(*box)


def routed(block):
    for net in block.getNets():
        if not net.isSpecial() and (net.getWire() is not None or net.getGuides()):
            return True
    return False


def flash_flop(block, bit):
    """The flop behind flash_out[bit] and any buffers, or None."""
    net = block.findBTerm(f"flash_out[{bit}]").getNet()
    driver = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
    while driver is not None and "__buf" in driver.getMaster().getName():
        driver = driver.findITerm("A").getNet()
        driver = next((i.getInst() for i in driver.getITerms() if i.isOutputSignal()), None)
    if driver is None or "df" not in driver.getMaster().getName():
        return None
    return driver


# SRAM pin drivers
def check_drivers(layout):
    count = 0
    for inst in layout.macros:
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if not re.match(r"(addr[01]|wmask0)\[", pin):
                continue
            count += 1
            net = iterm.getNet()
            label = f"{plain(inst.getName())}/{pin}"
            if net is None:
                fail(f"{label} is unconnected")
                continue
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            # an antenna diode on the pin net is no load (flow/antenna.tcl puts them there)
            loads = [i for i in net.getITerms() if i.isInputSignal()
                     and not i.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__diode")]
            if len(drivers) != 1 or len(loads) != 1 or drivers[0].getInst().getMaster().getName() != "sky130_fd_sc_hd__buf_8":
                fail(f"{label} has no driver of its own")
                continue
            if not net.isDoNotTouch():
                fail(f"the net of {label} is not dont_touch")
            driver = drivers[0].getInst()
            d = layout.box(driver)
            p = iterm.getBBox()
            distance = math.hypot((d[0] + d[2]) / 2 - um(p.xMin() + p.xMax()) / 2,
                                  (d[1] + d[3]) / 2 - um(p.yMin() + p.yMax()) / 2)
            if distance > DRIVER_REACH:
                fail(f"the driver of {label} is {distance:.1f} um from the pin")
    if count != 4 * 22 + 2 * 20:
        fail(f"found {count} SRAM address and mask pins, not 128")


# Scan chains
def driver_of(net):
    return net.getFirstOutput()


def through_buffers(net):
    """The net behind any chain of buffers, seen from a load."""
    for _ in range(50):
        driver = driver_of(net)
        if driver is None or not re.search(r"__(clk)?buf_|__dlygate", driver.getInst().getMaster().getName()):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return net


clock_roots = {}


def clock_root(iterm):
    # Clock nets reach thousands of pins before the tree, so each net is traced once.
    net = iterm.getNet()
    if net is None:
        return None
    key = net.getId()
    if key not in clock_roots:
        clock_roots[key] = trace_clock(net)
    return clock_roots[key]


def trace_clock(net):
    for _ in range(60):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if re.search(r"__s?dlclkp_", master):
            net = driver.getInst().findITerm("CLK").getNet()
        elif re.search(r"__(clk)?(buf|inv)_|__clkdlybuf", master):
            net = driver.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def loads_through_buffers(net, depth=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.search(r"__(clk)?buf_|__dlygate", master) and depth < 50:
            out = iterm.getInst().findITerm("X").getNet()
            if out is not None:
                found.extend(loads_through_buffers(out, depth + 1))
        else:
            found.append(iterm)
    return found


def check_scan(layout):
    block = layout.block
    flops = [i for i in layout.insts if re.match(r"sky130_fd_sc_hd__s(e?)df", i.getMaster().getName())]
    flop_ids = {inst.getId() for inst in flops}
    plain_flops = [i for i in layout.insts if re.match(r"sky130_fd_sc_hd__e?df", i.getMaster().getName())]
    if plain_flops:
        fail(f"{len(plain_flops)} flops are not scan flops, {plain(plain_flops[0].getName())} first")
    enable = block.findBTerm("scan_en").getNet()
    for inst in flops:
        sce = inst.findITerm("SCE").getNet()
        if sce is None or through_buffers(sce) != enable:
            fail(f"{plain(inst.getName())} SCE is not on scan_en")
            break

    # Chains, followed from scan_out back to scan_in
    chained = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = block.findBTerm(f"scan_out[{chain}]")
        net = through_buffers(port.getNet()) if port.getNet() else None
        members = []
        while net is not None:
            if any(b.getName() == f"scan_in[{chain}]" for b in net.getBTerms()):
                break
            driver = driver_of(net)
            if driver is None or driver.getInst().getId() not in flop_ids or driver.getMTerm().getName() != "Q":
                fail(f"chain {chain} breaks at net {plain(net.getName())}")
                members = []
                break
            inst = driver.getInst()
            if inst.getId() in chained or len(members) > len(flops):
                fail(f"chain {chain} loops or shares {plain(inst.getName())}")
                members = []
                break
            members.append(inst)
            chained.add(inst.getId())
            scd = inst.findITerm("SCD").getNet()
            net = through_buffers(scd) if scd is not None else None
        if not members:
            fail(f"chain {chain} has no flops")
            continue
        roots = {clock_root(inst.findITerm("CLK")) for inst in members}
        if roots != {clock}:
            fail(f"chain {chain} runs on {sorted(map(str, roots))}, not {clock} alone")
        # the last flop must not be a synchronizer stage (sync_2ff and reset_sync name them
        # stage, all but the last) that feeds the next stage alone
        last = members[0]
        functional = [i for i in loads_through_buffers(last.findITerm("Q").getNet())
                      if i.getMTerm().getName() == "D"]
        if len(functional) == 1 and functional[0].getInst().getId() in flop_ids \
                and re.search(r"\.stage(\[\d+\])*\$", plain(last.getName())) \
                and clock_root(functional[0].getInst().findITerm("CLK")) == clock:
            fail(f"chain {chain} ends on the synchronizer stage {plain(last.getName())}")
        print(f"check: chain {chain} on {clock}, {len(members)} flops")
    if len(chained) != len(flops):
        fail(f"{len(flops) - len(chained)} scan flops are in no chain")


# Supplies and routing layers
def check_supplies(layout):
    unconnected = 0
    for inst in layout.insts:
        for iterm in inst.getITerms():
            net_name = SUPPLY_PINS.get(iterm.getMTerm().getName())
            if net_name is None:
                continue
            net = iterm.getNet()
            if net is None or net.getName() != net_name:
                unconnected += 1
                if unconnected <= 5:
                    fail(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} is not on {net_name}")
    if unconnected > 5:
        fail(f"{unconnected} supply pins are unconnected")
    for name in ("VDD", "VSS"):
        net = layout.block.findNet(name)
        if net is None or not net.isSpecial():
            fail(f"there is no special net {name}")
            continue
        layers = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                # via landings on met2 and met3 are short; straps and rails are long
                if not box.isVia() and max(box.getDX(), box.getDY()) > 5000:
                    layers.add(box.getTechLayer().getName())
        if layers != SUPPLY_LAYERS:
            fail(f"{name} straps are on {sorted(layers)}, not {sorted(SUPPLY_LAYERS)}")
        if not net.getBTerms():
            fail(f"{name} has no pins to feed it")


def check_settings(flow_dir):
    with open(os.path.join(flow_dir, "common.tcl")) as handle:
        text = handle.read()
    if "set_routing_layers -signal met1-met4" not in text:
        fail("the flow does not keep signals on met1 to met4")


def plant(layout, kind):
    """One fault, in memory only."""
    north, south = macro_rows(layout)
    if kind == "macro_orientation":
        north[0].setPlacementStatus("PLACED")
        north[0].setOrient("MX")
        north[0].setPlacementStatus("FIRM")
    elif kind == "macro_overlap":
        box = layout.box(north[1])
        north[0].setPlacementStatus("PLACED")
        north[0].setLocation(int((box[0] - 100) * 1000), north[0].getLocation()[1])
        north[0].setPlacementStatus("FIRM")
    elif kind == "supply":
        cell = next(i for i in layout.insts if not i.getMaster().isBlock() and i.findITerm("VPWR") is not None)
        cell.findITerm("VPWR").disconnect()
    elif kind == "chain":
        flop = next(i for i in layout.insts if re.match(r"sky130_fd_sc_hd__sdf", i.getMaster().getName()))
        flop.findITerm("SCD").disconnect()
    elif kind == "keepout":
        # a cell and a row in the channel between the first two macros of the south row
        cell = next(i for i in layout.insts if i.getMaster().getName() == "sky130_fd_sc_hd__buf_4")
        box = layout.box(south[0])
        cell.setLocation(int((box[2] + 10) * 1000), int((box[1] + 300) * 1000))
        row = next(iter(layout.block.getRows()))
        y = layout.block.getCoreArea().yMin() + round((box[1] + 300 - layout.core[1]) / ROW_HEIGHT) * int(ROW_HEIGHT * 1000)
        odb.dbRow_create(layout.block, "planted_row", row.getSite(), int((box[2] + 10) * 1000), y, "R0",
                         "HORIZONTAL", 20, row.getSite().getWidth())
    elif kind == "fence":
        # the flop of flash bit 0 a fence height south of its place
        flop = flash_flop(layout.block, 0)
        x, y = flop.getLocation()
        # the flash flops are FIRM from global routing on, and a FIRM cell cannot be moved
        flop.setPlacementStatus("PLACED")
        flop.setLocation(x, y - int(2 * FENCE_HALF_HEIGHT * 1000))
    elif kind == "sram_load":
        # a buffer's input moved onto the net of an SRAM address pin, as a second load
        sram = next(iter(layout.macros))
        net = next(i.getNet() for i in sram.getITerms() if i.getMTerm().getName().startswith("addr0["))
        cell = next(i for i in layout.insts if i.getMaster().getName() == "sky130_fd_sc_hd__buf_4")
        net.setDoNotTouch(False)
        cell.findITerm("A").disconnect()
        cell.findITerm("A").connect(net)
        net.setDoNotTouch(True)
    elif kind == "outline":
        die = layout.block.getDieArea()
        layout.block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 46000, die.yMax()))
    else:
        sys.exit(f"check_floorplan: unknown fault {kind}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--stat", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--mutate")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is placed globally, not yet legalized")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    layout = Layout(design.getBlock())
    if args.mutate:
        plant(layout, args.mutate)
        layout = Layout(design.getBlock())

    for check in (lambda: check_core(layout, args.stat), lambda: check_macros(layout),
                  lambda: check_keepouts(layout, not args.global_placement), lambda: check_pins(layout),
                  lambda: check_units(layout),
                  lambda: check_drivers(layout), lambda: check_scan(layout), lambda: check_supplies(layout),
                  lambda: check_settings(args.flow)):
        try:
            check()
        except Exception as error:  # a check that can't run fails
            traceback.print_exc()
            fail(f"{check.__code__.co_names} could not run: {error!r}")

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"check_floorplan: {len(failures)} misses in {args.odb}" + (f" with {args.mutate}" if args.mutate else ""))
        sys.exit(1)
    print(f"check_floorplan: {args.odb} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
