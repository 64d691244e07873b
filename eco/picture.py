#!/usr/bin/env python3
# Picture of the edited region

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file):
    units = 1000.0
    components = []
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section):
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=4.0)
    arguments = parser.parse_args()

    added = set()
    with open(arguments.changes) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "added":
                added.add(words[1].replace("\\", ""))
    if not added:
        raise SystemExit("picture: %s lists no added cell" % arguments.changes)
    sizes = read_sizes(arguments.lef)
    components = read_components(arguments.def_file)

    # Draw every cell as its outline, fill lighter than logic, macros and the added cells on layers of their own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pau")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("fill", "cell", "macro", "added"), 1)}
    found = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit("picture: no LEF size of %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in added:
            kind = "added"
            found.add(name)
        elif master.startswith("fakeregfile"):
            kind = "macro"
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            kind = "fill"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height).enlarged(-0.005, -0.005))
    missing = added - found
    if missing:
        raise SystemExit("picture: %d added cells are not in the layout, such as %s" % (len(missing), sorted(missing)[0]))

    # Frame the added cells
    box = db.DBox()
    for name, master, x, y, orient in components:
        if name in added:
            width, height = sizes[master]
            box += db.DBox(x, y, x + width, y + height)
    box = box.enlarged(arguments.margin, arguments.margin)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colours = {1: "#f0f0f0", 2: "#9aa4b1", 3: "#7fb3d5", 4: "#d62728"}
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        colour = int(colours[properties.source_layer][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_box(box)
    pixels_per_um = 12
    view.save_image(arguments.output, int(box.width() * pixels_per_um), int(box.height() * pixels_per_um))
    print("picture: %d added cells in %.1f x %.1f um at (%.1f, %.1f), drawn to %s" %
          (len(added), box.width(), box.height(), box.left, box.bottom, arguments.output))


if __name__ == "__main__":
    main()
