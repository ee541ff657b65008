"""Picture of a GDS, every layer in KLayout's default colours:
klayout -zz -r flow/gds_picture.py -rd gds=GDS -rd picture=PNG [-rd layers=68/20,69/20,70/20,71/20]"""
import sys

import pya


def fail(message):
    """Stop with an error. KLayout exits 0 on SystemExit with a text, so the message is printed and
    the exit code given as a number."""
    sys.stderr.write(message + "\n")
    sys.exit(1)


layout_file = globals().get("gds", "")
picture_file = globals().get("picture", "")
if not layout_file or not picture_file:
    fail("gds_picture: give -rd gds=GDS and -rd picture=PNG")

view = pya.LayoutView()
view.load_layout(layout_file, 0)
if view.cellview(0).layout().top_cells() == []:
    fail(f"gds_picture: {layout_file} has no top cell")
wanted = globals().get("layers", "")
if wanted:
    keep = set(wanted.split(","))
    node = view.begin_layers()
    shown = 0
    while not node.at_end():
        props = node.current().dup()
        props.visible = f"{props.source_layer}/{props.source_datatype}" in keep
        shown += props.visible
        view.set_layer_properties(node, props)
        node.next()
    if not shown:
        fail(f"gds_picture: none of the layers {wanted} is in {layout_file}")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 1800, 1240)
print(f"gds_picture: wrote {picture_file}")
