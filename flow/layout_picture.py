"""Picture of a placed esc database, drawn from its DEF: klayout -zz -r ... -rd layout_def=DEF -rd picture=PNG,
optionally with the overflowing cells of a global-routing congestion report (-rd congestion=RPT) or with the
markers of a detailed-routing report (-rd route_markers=RPT), each drawn as a 6 um square so that it shows at full size"""
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
views = os.environ["FLOW_VIEWS"]
lefs = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(views, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
    os.path.join(views, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
]

def fail(message):
    """Stop with an error. KLayout exits 0 on SystemExit with a text, so the message is printed and
    the exit code given as a number."""
    sys.stderr.write(message + "\n")
    sys.exit(1)


# Master sizes in um
sizes = {}
for path in lefs:
    with open(path) as handle:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
            sizes[name] = (float(width), float(height))

# Kinds of cell, each on a layer of its own colour
kinds = [
    ("macro", 0x6a5acd, lambda master, name: master.startswith("sky130_sram")),
    ("pin driver", 0xff2020, lambda master, name: name.startswith("sram_pin_driver")),
    ("flop", 0x20a040, lambda master, name: re.search(r"__s?e?df", master) is not None),
    ("clock gate", 0xffa000, lambda master, name: "dlclkp" in master),
    ("tap", 0xc0c0c0, lambda master, name: "tapvpwrvgnd" in master),
    ("logic", 0x3070e0, lambda master, name: True),
]

with open(layout_def) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("esc")
layers = {kind: layout.layer(index + 1, 0) for index, (kind, _, _) in enumerate(kinds)}
outline = layout.layer(100, 0)
top.shapes(outline).insert(pya.Box(*die))
fence = re.search(r"REGIONS.*?\( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.S)
if fence:
    top.shapes(outline).insert(pya.Box(*[int(value) for value in fence.groups()]))

pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
for name, master, x, y, orient in pattern.findall(components):
    width, height = sizes.get(master, (0.0, 0.0))
    width, height = int(width * units), int(height * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = next(kind for kind, _, test in kinds if test(master, name.replace("\\", "")))
    top.shapes(layers[kind]).insert(pya.Box(int(x), int(y), int(x) + width, int(y) + height))

# Global-routing overflow, one box per congested cell of the routing grid, darker where it overflows more
overflow_levels = [(1, 0xffb0b0), (4, 0xff6060), (10, 0xd00000)]
congestion_report = globals().get("congestion", "")
if congestion_report:
    with open(congestion_report) as handle:
        report = handle.read()
    for index in range(len(overflow_levels)):
        layers[f"overflow {index}"] = layout.layer(200 + index, 0)
    marker = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    markers = 0
    for amount, x0, y0, x1, y1 in marker.findall(report):
        level = max(index for index, (least, _) in enumerate(overflow_levels) if int(amount) >= least)
        box = pya.Box(*[int(float(value) * units) for value in (x0, y0, x1, y1)])
        top.shapes(layers[f"overflow {level}"]).insert(box)
        markers += 1
    if not markers:
        fail(f"layout_picture: no overflow markers read from {congestion_report}")
    kinds = [kind for kind in kinds if kind[0] in ("macro", "flop", "logic")]
    kinds += [(f"overflow {index}", color, None) for index, (_, color) in enumerate(overflow_levels)]

# Detailed-routing markers
marker_report = globals().get("route_markers", "")
if marker_report:
    with open(marker_report) as handle:
        report = handle.read()
    layers["marker"] = layout.layer(210, 0)
    marker = re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)")
    half = 3 * units
    markers = 0
    for x0, y0, x1, y1 in marker.findall(report):
        x = int((float(x0) + float(x1)) / 2 * units)
        y = int((float(y0) + float(y1)) / 2 * units)
        top.shapes(layers["marker"]).insert(pya.Box(x - half, y - half, x + half, y + half))
        markers += 1
    if not markers:
        fail(f"layout_picture: no markers read from {marker_report}")
    if report.count("violation type") != markers:
        fail(f"layout_picture: {report.count('violation type')} violations but {markers} boxes in {marker_report}")
    kinds = [kind for kind in kinds if kind[0] in ("macro", "flop", "logic")]
    kinds += [("marker", 0xd00000, None)]

view = pya.LayoutView()
view.show_layout(layout, False)
for kind, color, _ in kinds:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0"
    node.name = kind
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1800, 1240)
print(f"layout_picture: wrote {picture}")
