# ============================================================================
# layout_picture.py : batch picture of a GDS layout
# ============================================================================

import argparse
import struct
import zlib
import colorsys
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"layout_picture: {message}")


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Render a GDS layout to a PNG picture.")
parser.add_argument("gds", help="input GDS")
parser.add_argument("png", help="output PNG")
parser.add_argument("width", type=int, help="picture width in pixels")
parser.add_argument("layers", nargs="*",
                    help="layers to show, as names of the layer properties (M1, V4, Active) "
                         "or as LAYER/DATATYPE; default every layer")
arguments = parser.parse_args()

if arguments.width <= 0:
    fail(f"width {arguments.width} is not a positive number of pixels")

# ----------------------------------------------------------------------------
# Layer properties of the kit
# ----------------------------------------------------------------------------

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
properties = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/KLayout/*.lyp")))
if len(properties) != 1:
    fail(f"expected one layer properties file under {flow_home}/platforms/asap7/KLayout, "
         f"found {len(properties)}")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if not os.path.isfile(arguments.gds):
    fail(f"no GDS at {arguments.gds}")

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds} has {len(tops)} top cells, not 1")
top = tops[0]
if top.bbox().empty():
    fail(f"top cell {top.name} of {arguments.gds} is empty")

# Empty cells
# A macro that the kit has only as an abstract is written as an empty cell,
# and nothing of it is drawn. Each such cell is named in the log.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        instances = db.RecursiveInstanceIterator(layout, top)
        instances.targets = [cell.cell_index()]
        count = sum(1 for _ in instances.each())
        if count:
            print(f"layout_picture: note: {cell.name} is empty, {count} instances not drawn")

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("drawing-workers", "2")
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")

index = view.show_layout(layout, False)
view.load_layer_props(properties[0], index, True)
view.max_hier()
view.zoom_fit()

# ----------------------------------------------------------------------------
# Layer selection
# ----------------------------------------------------------------------------


def layer_name(node):
    words = node.name.split()
    return words[3] if len(words) >= 4 else node.name


def vivid(color):
    channels = [((color >> shift) & 0xFF) / 255 for shift in (16, 8, 0)]
    hue, saturation, value = colorsys.rgb_to_hsv(*channels)
    channels = colorsys.hsv_to_rgb(hue, min(1.0, 5 * saturation), 0.95 * value)
    red, green, blue = [round(255 * channel) for channel in channels]
    return (red << 16) | (green << 8) | blue


def holds_shapes(layer_index):
    return layer_index >= 0 and not top.bbox_per_layer(layer_index).empty()


entries = []
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    entries.append((layer_name(node), f"{node.source_layer}/{node.source_datatype}",
                    node.layer_index(), node.dup()))
    iterator.next()

if arguments.layers:
    selected = []
    for request in arguments.layers:
        matches = [number for number, entry in enumerate(entries) if request in entry[:2]]
        if not matches:
            fail(f"no layer {request} in {properties[0]}")
        if not any(holds_shapes(entries[number][2]) for number in matches):
            fail(f"layer {request} holds no shape in {top.name}")
        selected += [number for number in matches if number not in selected]
else:
    selected = list(range(len(entries)))

# Layers are drawn in the order given, the last on top. The kit's colors are
# tints of under 20% saturation that all read as white, so each keeps its hue
# and has its saturation raised.
view.clear_layers()
shown = 0
for number in selected:
    node = entries[number][3]
    node.fill_color = vivid(node.eff_fill_color())
    node.frame_color = vivid(node.eff_frame_color())
    view.insert_layer(view.end_layers(), node)
    shown += holds_shapes(entries[number][2])
if shown == 0:
    fail(f"none of the layers shown holds a shape in {top.name}")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

box = top.dbbox()
height = max(1, round(arguments.width * box.height() / box.width()))
if os.path.exists(arguments.png):
    os.remove(arguments.png)
view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, box, False)
if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
    fail(f"no picture written to {arguments.png}")

# Origin note
# A tEXt chunk after IHDR names the generator and its input.
with open(arguments.png, "rb") as stream:
    picture = stream.read()
if picture[:8] != b"\x89PNG\r\n\x1a\n" or picture[12:16] != b"IHDR":
    fail(f"{arguments.png} is not a PNG")
note = (f"Comment\0Generated by flow/scripts/layout_picture.py from "
        f"{os.path.basename(arguments.gds)} of {top.name}").encode("latin-1")
chunk = struct.pack(">I", len(note)) + b"tEXt" + note
chunk += struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 12 + struct.unpack(">I", picture[8:12])[0]
with open(arguments.png, "wb") as stream:
    stream.write(picture[:header_end] + chunk + picture[header_end:])
print(f"layout_picture: {top.name} ({box.width():.1f} x {box.height():.1f} um) in "
      f"{arguments.png}, {arguments.width} x {height} pixels, "
      f"{os.path.getsize(arguments.png)} bytes, {shown} layers shown")
