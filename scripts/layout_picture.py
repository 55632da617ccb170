# Placement picture: die, SRAMs, fences and standard cells coloured by top-level unit.
# Run with: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd lefs="A.lef B.lef" -rd out=PNG
import re

import pya

units = [
    ("u_ingress", 0x1f77b4), ("u_config", 0x17becf), ("u_calendar", 0x9467bd), ("u_write_buffer", 0x2ca02c),
    ("u_window", 0xbcbd22), ("u_picker", 0xd62728), ("u_capture0", 0xff7f0e), ("u_capture1", 0xff7f0e),
    ("u_lane0", 0x8c564b), ("u_lane1", 0x8c564b), ("u_reorder", 0xe377c2), ("u_egress", 0x17becf),
]

sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
regions = re.search(r"\nREGIONS \d+ ;(.*?)\nEND REGIONS", text, re.S)

picture = pya.Layout()
picture.dbu = 1.0 / dbu
canvas = picture.create_cell("placement")
layers = {name: picture.layer(number, 0) for number, name in enumerate(["die", "macro", "fence", "other"] + [u for u, _ in units], 1)}
canvas.shapes(layers["die"]).insert(pya.Box(*die))
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
    name, master, x, y, orient = match.groups()
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    if width > 10 and height > 10:
        layer = "macro"
    else:
        layer = name.split(".")[0] if name.split(".")[0] in layers else "other"
    canvas.shapes(layers[layer]).insert(box)
if regions:
    for match in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1)):
        canvas.shapes(layers["fence"]).insert(pya.Box(*[int(value) for value in match.groups()]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()


def show(name, colour, pattern, frame=None):
    node = pya.LayerPropertiesNode()
    node.source = f"{list(layers).index(name) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


# the first layer in the list is drawn on top
show("fence", 0x000000, 1)
show("macro", 0x404040, 5, 0x000000)
for name, colour in units:
    show(name, colour, 0)
show("other", 0xb0b0b0, 0)
show("die", 0x000000, 1)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1200, 760)
