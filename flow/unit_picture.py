#!/usr/bin/env python3
# ============================================================================
# unit_picture.py    Placed cells of the final DEF, shaded by unit
# ============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Shades
# ----------------------------------------------------------------------------

# Legend order, label and colour of each group of cells
GROUPS = [
    ("input_port",   "Input port",                   0xF28E2B),
    ("write_queue",  "Write queues, buffer ports",   0x2F6DB5),
    ("context",      "Context",                      0x8E44AD),
    ("scheduler",    "Scheduler",                    0xD62728),
    ("lane",         "Lanes",                        0x2CA02C),
    ("output_port",  "Output ports",                 0x17BECF),
    ("passthrough1", "Pass-through, first stage",    0x8C564B),
    ("passthrough2", "Pass-through, second stage",   0xE377C2),
    ("clocks",       "Clocks, resets, clock tree",   0x202020),
    ("added",        "Hold, repair and port buffers", 0xB4B4B4),
]

GROUP_KEYS = {key for key, label, color in GROUPS}

UNIT_GROUP = {
    "input_port": "input_port",
    "write_queue": "write_queue",
    "buffer_port": "write_queue",
    "context": "context",
    "scheduler": "scheduler",
    "lane": "lane",
    "output_port": "output_port",
    "clocks": "clocks",
    "resets": "clocks",
    "top": "clocks",
}
LAYOUT_GROUP = {
    "clock_tree": "clocks",
    "scan_gate": "clocks",
    "hold": "added",
    "repair": "added",
    "remap": "added",
    "port_buffer": "added",
}

SANS_FONT = 3
BOLD = 0.2
PHYSICAL_ONLY = re.compile(r"^(TAP_|PHY_EDGE_ROW_|FILLER_)")
MACRO_COLOR = 0xEDEDED
INK = 0x000000
PAPER = 0xFFFFFF


def group_of(kind, key, copy):
    if kind == "unit" and key == "passthrough":
        group = f"passthrough{copy}"
    elif kind == "unit":
        group = UNIT_GROUP.get(key)
    else:
        group = LAYOUT_GROUP.get(key)
    return group if group in GROUP_KEYS else None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_sizes(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "fakeram7_*.lef")))
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) > 3 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        raise PictureError(f"no cell sizes in {lef_dir}")
    return sizes


def read_units(path):
    units = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise PictureError(f"bad line in {path}: {line.strip()}")
            name, kind, key, copy = fields
            units[name] = (kind, key, int(copy))
    if not units:
        raise PictureError(f"{path} holds no instances")
    return units


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    die = None
    scale = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    raise PictureError(f"unplaced or unread component: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if die is None or scale is None or not components:
        raise PictureError(f"{path} lacks the units, the die area or the components")
    return [value / scale for value in die], scale, components


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def add_text(cell, layer, cover, text, x, y, size, vertical=False):
    # The view's sans-serif stroke font, drawn four times a fraction of a
    # pixel apart to make its strokes heavy enough to read. The view marks
    # each text origin with a dot, which a box on the cover layer hides.
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    for dx, dy in ((0, 0), (BOLD, 0), (0, BOLD), (BOLD, BOLD)):
        cell.shapes(layer).insert(db.DText(text, db.DTrans(rotation, x + dx, y + dy), size, SANS_FONT))
    cell.shapes(cover).insert(db.DBox(x - 0.3, y - 0.3, x + BOLD + 0.3, y + BOLD + 0.3))


def text_length(text, size):
    return len(text) * 0.8 * size


def main():
    parser = argparse.ArgumentParser(description="Picture of the placed cells, shaded by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--units", required=True, help="unit map written by scripts/unit_cells.py")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms", "asap7", "lef"))
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef_dir)
        units = read_units(arguments.units)
        die, scale, components = read_def(arguments.def_file)
    except (OSError, PictureError) as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hunan_pce_units")
    layers = {key: layout.layer(index + 1, 0) for index, (key, label, color) in enumerate(GROUPS)}
    macro_layer = layout.layer(100, 0)
    ink_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)
    blank_layer = layout.layer(103, 0)
    paper_cover = layout.layer(104, 0)
    macro_cover = layout.layer(105, 0)

    # Cells and macros
    counts = {key: 0 for key in layers}
    missing = []
    macros = []
    for name, master, x, y, orient in components:
        if PHYSICAL_ONLY.match(name):
            continue
        if master not in sizes:
            missing.append(f"{name} ({master}, no LEF size)")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / scale, y / scale, x / scale + width, y / scale + height)
        if master.startswith("fakeram"):
            macros.append((name, box))
            top.shapes(macro_layer).insert(box)
            continue
        entry = units.get(name)
        group = group_of(*entry) if entry else None
        if group is None:
            missing.append(f"{name} ({master}, no unit)")
            continue
        top.shapes(layers[group]).insert(box)
        counts[group] += 1
    if missing:
        print(f"unit_picture: {len(missing)} placed cells can't be shaded, such as "
              + ", ".join(missing[:5]), file=sys.stderr)
        return 1
    if len(macros) != 8:
        print(f"unit_picture: {len(macros)} macros in the DEF, not 8", file=sys.stderr)
        return 1

    # Die outline
    die_box = db.DBox(*die)
    outer = db.Region(die_box.enlarged(0.6, 0.6).to_itype(layout.dbu))
    inner = db.Region(die_box.to_itype(layout.dbu))
    top.shapes(outline_layer).insert(outer - inner)

    # Macro names, along the tall buffer macros and above the context macro
    for name, box in macros:
        match = re.match(r"^(g_beam\[\d+\])", name)
        label = match.group(1) if match else name.split(".")[0]
        if box.height() > 2 * box.width():
            size = 0.36 * box.width()
            add_text(top, ink_layer, macro_cover, label, box.center().x + size / 2,
                     box.center().y - text_length(label, size) / 2, size, vertical=True)
        else:
            size = 4.2
            x = box.center().x - text_length(label, size) / 2
            y = box.top + 1.0
            top.shapes(blank_layer).insert(db.DBox(x - 1.0, y - 1.0, x + text_length(label, size) + 1.0,
                                                   y + size + 1.0))
            add_text(top, ink_layer, paper_cover, label, x, y, size)

    # Legend, in two columns under the die
    entries = [(layers[key], f"{label} ({counts[key]:,})") for key, label, color in GROUPS]
    entries.append((macro_layer, "Buffer and context macros"))
    swatch = 5.0
    size = 4.2
    columns = 2
    pitch = 7.5
    legend_top = die_box.bottom - 5.0
    for index, (layer, label) in enumerate(entries):
        x = die_box.left + (index % columns) * die_box.width() / columns
        y = legend_top - (index // columns) * pitch - swatch
        top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
        add_text(top, ink_layer, paper_cover, label, x + swatch + 2.0, y + 0.4, size)
    footer = legend_top - ((len(entries) + columns - 1) // columns) * pitch - 5.0
    add_text(top, ink_layer, paper_cover, "Generated by flow/unit_picture.py from the final DEF, "
             "cell counts in brackets", die_box.left, footer, 3.2)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    shades = [(layers[key], color, color) for key, label, color in GROUPS]
    shades += [(macro_layer, MACRO_COLOR, INK), (blank_layer, PAPER, PAPER),
               (outline_layer, INK, INK), (ink_layer, INK, INK),
               (paper_cover, PAPER, PAPER), (macro_cover, MACRO_COLOR, MACRO_COLOR)]
    for layer, fill, frame in shades:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 4.0
    target = db.DBox(die_box.left - margin, footer - margin,
                     die_box.right + margin, die_box.top + margin)
    pixels_high = int(round(arguments.width * target.height() / target.width()))
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    view.save_image_with_options(arguments.out, arguments.width, pixels_high, 0, 1, 0, target, False)
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        print(f"unit_picture: no picture written to {arguments.out}", file=sys.stderr)
        return 1
    placed = sum(counts.values())
    print(f"unit_picture: {placed:,} cells and {len(macros)} macros drawn, "
          f"{arguments.width} x {pixels_high} pixels, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
