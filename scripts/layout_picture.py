# Layout picture for the README
"""Draw the placed or routed sousse_ard from its DEF as a small PNG, one colour per unit.

Usage: layout_picture.py DEF PNG [WIDTH_PX]
Macros are filled grey; standard cells are filled in the colour of the unit whose instance name they carry.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_lane0", "#1f77b4"), ("u_lane1", "#ff7f0e"), ("u_lane2", "#2ca02c"), ("u_lane3", "#d62728"),
    ("u_seq", "#9467bd"), ("u_requant", "#8c564b"), ("u_softmax", "#e377c2"), ("u_topk", "#17becf"),
    ("u_copy", "#bcbd22"), ("u_enc", "#7f7f7f"), ("u_axi", "#000000"), ("u_wbuf_ctrl", "#000000"),
    ("u_regs", "#aec7e8"), ("u_bridge", "#aec7e8"),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py DEF PNG [WIDTH_PX]")
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 480
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram_256x128.lef")])

    # Read the die and the placed components
    print(f"layout_picture: reading {def_path}")
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

    # Build a layout with one layer per unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sousse_ard")
    die_layer = layout.layer(0, 0)
    macro_layer = layout.layer(1, 0)
    other_layer = layout.layer(2, 0)
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
    top.shapes(die_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))
    placed = 0
    for record in section.splitlines():
        match = place.search(record)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
        if master.startswith("fakeram"):
            layer = macro_layer
        else:
            layer = other_layer
            for index, (prefix, _) in enumerate(UNITS):
                if name.startswith(prefix) or name.startswith("\\" + prefix):
                    layer = unit_layers[index]
                    break
        top.shapes(layer).insert(box)
        placed += 1
    print(f"layout_picture: {placed} instances")

    # Draw the layers in their colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    styles = [(die_layer, "#ffffff", "#000000"), (macro_layer, "#606060", "#303030"), (other_layer, "#c8c8c8", "#c8c8c8")]
    styles += [(unit_layers[i], UNITS[i][1], UNITS[i][1]) for i in range(len(UNITS))]
    for layer, fill, frame in styles:
        props = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)
    print(f"layout_picture: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main()
