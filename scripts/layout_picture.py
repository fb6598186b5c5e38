# Layout picture by unit

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in legend order, with their colours
UNITS = [
    ("u_fm_interface", "u_fm_interface", "#4e79a7"),
    ("u_packer", "u_packer", "#f28e2b"),
    ("u_plane_reader", "u_plane_reader", "#59a14f"),
    ("u_prefetcher", "u_prefetcher", "#b07aa1"),
    ("u_code_memory", "u_code_memory", "#76b7b2"),
    ("g_lane.u_diffuser", "diffusers", "#e15759"),
    ("u_reset_sequencer", "u_reset_sequencer", "#59a14f"),
    ("sequencer_stations", "sequencer stations", "#8cd17d"),
    ("u_fm_arbiter", "u_fm_arbiter", "#4e79a7"),
    ("gen_station.u_write_station", "write stations", "#f28e2b"),
    ("gen_station.u_read_request_station", "read request stations", "#b07aa1"),
    ("gen_station.u_pixel_station", "pixel stations", "#e15759"),
    ("u_video_in", "u_video_in", "#9c755f"),
    ("u_dmd_port", "u_dmd_port", "#edc948"),
    ("u_register_ring", "u_register_ring", "#76b7b2"),
    ("clock_tree", "clock tree", "#000000"),
    ("other", "other cells and buffers", "#bab0ac"),
]
SEQUENCER_STATIONS = {"gen_station.u_fetch_register", "gen_station.u_load_register",
                      "gen_station.u_frame_register", "gen_station.u_status_register"}
KNOWN = {key for key, _, _ in UNITS}
FILL = re.compile(r"sg13g2_(fill|decap)_")
MACRO_COLOUR = "#303030"
PIN_COLOUR = "#c00000"


def fail(message):
    print(f"LAYOUT PICTURE FAILED: {message}", flush=True)
    sys.exit(1)


def unit_of(name):
    """The unit of a cell, from the first level of its hierarchical name."""
    name = name.replace("\\", "")
    if "/" not in name:
        if name.startswith(("clkbuf", "clkload", "clknet", "clk_tree")):
            return "clock_tree"
        return "other"
    head = re.sub(r"\[\d+\]", "", name.split("/")[0])
    if head in SEQUENCER_STATIONS:
        return "sequencer_stations"
    if head in KNOWN:
        return head
    return "other"



def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF at {path}")
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    macros[name] = {"size": None, "block": False}
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["block"] = words[1] == "BLOCK"
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_def(path):
    """Die, components and signal pins of a DEF."""
    if not os.path.exists(path):
        fail(f"no DEF at {path}")
    units = None
    die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "signal": True, "layer": None, "box": None}
                    pins.append(pin)
                if "USE POWER" in line or "USE GROUND" in line:
                    pin["signal"] = False
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and pin["box"] is None:
                    pin["layer"] = match.group(1)
                    pin["box"] = tuple(int(match.group(index)) for index in range(2, 6))
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["location"] = (int(match.group(2)), int(match.group(3)))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return units, die, components, [pin for pin in pins if pin["signal"] and "location" in pin]


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # Read the kit's and the design's LEF views
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    lefs = [os.path.join(platform, "lef", name) for name in
            ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
    macros = read_lef(lefs + arguments.lef)

    # Read the layout
    print(f"reading {arguments.def_file}", flush=True)
    units, die, components, pins = read_def(arguments.def_file)
    die_box = db.Box(*die)
    print(f"read {len(components)} components and {len(pins)} signal pins", flush=True)

    picture = db.Layout()
    picture.dbu = 1.0 / units
    canvas = picture.create_cell("picture")
    layers = {key: picture.layer(index + 10, 0) for index, (key, _, _) in enumerate(UNITS)}
    die_layer = picture.layer(1, 0)
    macro_layer = picture.layer(2, 0)
    pin_layer = picture.layer(3, 0)
    text_layer = picture.layer(4, 0)
    canvas.shapes(die_layer).insert(die_box)

    # Sort the cells by unit, leaving out fill
    # ECO cells are a few microns wide, so they are drawn 3 pixels across.
    wide = die_box.width() > 1.6 * die_box.height()
    legend_pixels = 0 if wide else 270
    pixel = die_box.width() / (arguments.width - legend_pixels - 20)
    counts = {key: 0 for key in layers}
    skipped = 0
    blocks = []
    for name, master, x, y, orient in components:
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF size for {master} ({name})")
        width, height = (round(size * units) for size in macros[master]["size"])
        box = placed_box(x, y, orient, width, height)
        if macros[master]["block"]:
            blocks.append((name, master, box))
            continue
        if FILL.match(master):
            skipped += 1
            continue
        unit = unit_of(name)
        canvas.shapes(layers[unit]).insert(box)
        counts[unit] += 1
    print(f"drew {sum(counts.values())} cells, left out {skipped} fill cells", flush=True)
    for key, label, _ in UNITS:
        if counts[key]:
            print(f"  {label:40s} {counts[key]:7d}", flush=True)

    # Outline and label the macros
    for name, master, box in sorted(blocks):
        canvas.shapes(macro_layer).insert(box)
        plain = name.replace("\\", "")
        match = re.search(r"g_macro\[(\d+)\]", plain)
        label = f"SRAM {match.group(1)}" if match else plain
        text = db.Text(label, db.Trans(box.center()))
        text.halign = 1
        text.valign = 1
        canvas.shapes(text_layer).insert(text)
    print(f"outlined {len(blocks)} macros", flush=True)

    # Mark the pins a few pixels across
    mark = round(3 * pixel)
    for pin in pins:
        x, y = pin["location"]
        canvas.shapes(pin_layer).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    # Draw the legend beside a tall die or under a wide one
    shown = [(key, label, colour) for key, label, colour in UNITS if counts[key]]
    shown += [("macro", "SRAM" if all(master.startswith("RM_") for _, master, _ in blocks) else "partition", None),
              ("pin", "signal pin", None)]
    swatch = round(10 * pixel)
    step = round(16 * pixel)
    if wide:
        columns = 4
        column_width = die_box.width() // columns
        origin_x = die_box.left
        origin_y = die_box.bottom - round(24 * pixel)
    else:
        columns = 1
        column_width = 0
        origin_x = die_box.right + round(24 * pixel)
        origin_y = die_box.top - step
    for index, (key, label, _) in enumerate(shown):
        column, row = index % columns, index // columns
        x = origin_x + column * column_width
        y = origin_y - row * step
        box = db.Box(x, y, x + swatch, y + swatch)
        layer = layers.get(key, macro_layer if key == "macro" else pin_layer)
        canvas.shapes(layer).insert(box)
        canvas.shapes(text_layer).insert(db.Text(label, db.Trans(db.Vector(x + swatch + round(6 * pixel), y))))
    legend_width = round(legend_pixels * pixel)
    legend_height = (len(shown) + columns - 1) // columns * step + round(30 * pixel) if wide else 0
    frame = db.Box(die_box.left - round(10 * pixel), die_box.bottom - legend_height - round(10 * pixel),
                   die_box.right + legend_width + round(10 * pixel), die_box.top + round(10 * pixel))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.show_layout(picture, False)
    view.clear_layers()
    styles = [(text_layer, "#000000", 1, 1), (pin_layer, PIN_COLOUR, 0, 1), (macro_layer, MACRO_COLOUR, 1, 2),
              (die_layer, "#000000", 1, 1)]
    styles += [(layers[key], colour, 0, 0) for key, _, colour in UNITS]
    for layer, colour, pattern, width in styles:
        info = picture.get_info(layer)
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = round(arguments.width * frame.height() / frame.width())
    view.zoom_box(db.DBox(frame.left * picture.dbu, frame.bottom * picture.dbu,
                          frame.right * picture.dbu, frame.top * picture.dbu))
    view.save_image(arguments.out, arguments.width, height)
    size = os.path.getsize(arguments.out)
    print(f"wrote {arguments.out} ({arguments.width} x {height}, {size // 1024} kB)", flush=True)
    if size > 300 * 1024:
        fail(f"{arguments.out} is {size // 1024} kB, over 300 kB")


if __name__ == "__main__":
    main()
