"""A legible PNG of a level's final GDS: floorplan objects drawn over faint cells and wiring.

    klayout -zz -r scripts/layout_picture.py -rd in_gds=FILE -rd design=NAME -rd layers=PLATFORM.lyp
        -rd out_png=FILE [-rd width=PX] [-rd in_def=FILE] [-rd lefs="A.lef B.lef"]

or, with the klayout Python module, the same settings as arguments:

    python3 scripts/layout_picture.py in_gds=FILE design=NAME layers=PLATFORM.lyp out_png=FILE ...

Settings:
    in_gds   the level's GDS (6_final.gds)
    design   its top cell
    layers   the platform's layer properties (.lyp), read for the layer names only (M1 to M9, their pin labels,
             BOUNDARY); the colours are this script's own
    out_png  the picture
    width    picture width in pixels (default 1200)
    in_def   optional: the level's DEF, for the instance names of memories and hardened blocks and the die area;
             without it they are labelled by their cell names
    lefs     optional: LEF files with the SIZE of memories that have no layout in the GDS; by default the
             layer properties' sibling folder ../lef/CELL.lef is tried

What is drawn: the die outline; standard cells as a faint fill (fillers and tap cells left out, so the fill
shows placement density and the halos); M3 and M4 faint under the cells; on M5 to M9 only the level's own
shapes narrower than 0.1 um (signal wires: the power straps are 0.12 um and wider), fainter still; memories
(cells named fakeram*/sram*, or empty cells with a LEF size) as filled, outlined boxes labelled with the
instance (from the DEF, memory wrapper's name) or, inside a block, with their size; hardened blocks (cells of
at least 2% of the die) as filled, outlined boxes labelled with instance, cell and orientation, with the widths
of the channels between them; the ports (texts on the label layers, power left out) as one bar per bus and edge
outside the die with the bus name and range; a title line with design, die size and contents; a legend.
The picture covers the die plus those margins; its height follows from the width.
"""

import os
import re
import sys

try:
    import pya as db
    import pya as lay
except ImportError:  # the klayout Python module without its pya alias
    import klayout.db as db
    import klayout.lay as lay


# Colours (0xRRGGBB) and layer numbers of the drawn overlay; the overlay exists only in memory
BACKGROUND = 0xFFFFFF
STYLE = {  # name: (fill, frame or None for the fill colour, dither pattern)
    "cells": (0xE6D9B8, None, 0),
    "M3": (0xB4C7E7, None, 0),
    "M4": (0xC5E0B4, None, 0),
}
OVERLAY = {  # name: (layer number, fill, frame, frame width in px, dither pattern: 0 solid, 1 hollow)
    "block_fill": (9001, 0xDDEBF7, 0xDDEBF7, 1, 0),
    "block_frame": (9002, 0x1F4E79, 0x1F4E79, 3, 1),
    "macro_fill": (9003, 0xF8CBAD, 0xF8CBAD, 1, 0),
    "macro_frame": (9004, 0x843C0C, 0x843C0C, 2, 1),
    "die": (9005, 0x404040, 0x404040, 2, 1),
    "pins": (9006, 0xC00000, 0xC00000, 1, 0),
    "bars": (9007, 0xC00000, 0xC00000, 1, 0),
    "channel": (9008, 0x7F7F7F, 0x7F7F7F, 1, 0),
    "upper": (9009, 0xE1D0EC, 0xE1D0EC, 1, 0),
    "text_block": (9010, 0x1F4E79, 0x1F4E79, 1, 0),
    "text_macro": (9011, 0x5B2000, 0x5B2000, 1, 0),
    "text_pin": (9012, 0x7F0000, 0x7F0000, 1, 0),
    "text": (9013, 0x202020, 0x202020, 1, 0),
}
# Drawn in this order, each over the ones before it
ORDER = ["M3", "M4", "upper", "cells", "block_fill", "macro_fill", "die", "block_frame", "macro_frame",
         "channel", "bars", "pins", "text_block", "text_macro", "text_pin", "text"]
CHAR_WIDTH = 0.92
SIGNAL_WIDTH = 0.1  # um: a wider shape on M5 to M9 counts as power  # advance of a character of that font, in units of the text size

SKIPPED_CELLS = re.compile(r"(FILLER|TAPCELL|DECAP|FILL).*")
MACRO_CELLS = re.compile(r"(fakeram|sram).*", re.IGNORECASE)
POWER_PORTS = re.compile(r"(VDD|VSS|VPWR|VGND|VCC|GND)", re.IGNORECASE)
ORIENT = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270",
          "m0": "MX", "m45": "MX90", "m90": "MY", "m135": "MY90"}


def setting(name, default=None):
    value = SETTINGS.get(name, default)
    if value is None:
        raise SystemExit(f"[ERROR] layout_picture: setting {name} is missing")
    return value


def lyp_layers(path):
    """Layer names of the platform's layer properties: 'M5 label' -> (50, 2)."""
    text = open(path).read()
    layers = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block, re.S)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            # Named like '19   / 0     M1 drawing'
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1))
            layers[" ".join(label.split())] = (int(source.group(1)), int(source.group(2)))
    return layers


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def def_components(path, masters):
    """Die area and the placed instances of the given masters: [(name, master, x, y)] in um."""
    die, units, found = None, 1000.0, []
    inside, statement = False, ""
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) > 2 and words[2] in masters:
                place = re.search(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                if place:
                    found.append((words[1], words[2], int(place.group(1)) / units, int(place.group(2)) / units))
    return die, found


def short_name(name):
    """u_readout.u_norm.u_vv_bank0.u_mem -> u_vv_bank0: the memory wrapper's instance."""
    parts = [p for p in re.split(r"[./]", name.replace("\\", "")) if p]
    while len(parts) > 1 and parts[-1] in ("u_mem", "mem", "u_ram", "ram", "macro"):
        parts.pop()
    return parts[-1] if parts else name


def bus_range(indices):
    if not indices:
        return ""
    if len(indices) == 1:
        return f"[{indices[0]}]"
    return f"[{max(indices)}:{min(indices)}]"


class Picture:
    def __init__(self):
        self.gds = setting("in_gds")
        self.design = setting("design")
        self.names = lyp_layers(setting("layers"))
        self.out_png = setting("out_png")
        self.width = int(setting("width", "1200"))
        self.view = lay.LayoutView()
        self.cv = self.view.load_layout(self.gds, True)
        self.layout = self.view.cellview(self.cv).layout()
        self.top = self.layout.cell(self.design)
        if self.top is None:
            raise SystemExit(f"[ERROR] layout_picture: {self.gds} has no cell {self.design}")
        self.die = self.top.dbbox()
        self.dbu = self.layout.dbu

    # Geometry of the floorplan objects
    def collect(self):
        die_area = self.die.width() * self.die.height()
        lefs = setting("lefs", "").split()
        if not lefs:
            lef_dir = os.path.join(os.path.dirname(os.path.abspath(setting("layers"))), "..", "lef")
            lefs = [os.path.join(lef_dir, c.name + ".lef") for c in self.layout.each_cell()
                    if MACRO_CELLS.fullmatch(c.name) or (c.is_empty() and not c.name.startswith("VIA"))]
            lefs = [path for path in lefs if os.path.exists(path)]
        self.sizes = lef_sizes(lefs)

        def cell_box(cell):
            if cell.name in self.sizes and (cell.is_empty() or MACRO_CELLS.fullmatch(cell.name)):
                w, h = self.sizes[cell.name]
                return db.DBox(0, 0, w, h)
            return None if cell.is_empty() else cell.dbbox()

        self.blocks, self.macros = [], []  # (instance label, cell name, DBox, orientation)
        block_cells = set()
        for inst in self.top.each_inst():
            cell = inst.cell
            if cell.name.startswith("VIA"):
                continue
            is_macro = MACRO_CELLS.fullmatch(cell.name) or (cell.is_empty() and cell.name in self.sizes)
            box = cell_box(cell)
            if box is None:
                if cell.is_empty() and not SKIPPED_CELLS.fullmatch(cell.name):
                    print(f"[WARNING] layout_picture: {cell.name} has no layout and no LEF size; not drawn")
                continue
            trans = inst.dcplx_trans
            placed = box.transformed(trans)
            orient = ORIENT.get(str(trans).split()[0], "")
            if is_macro:
                self.macros.append([cell.name, cell.name, placed, orient, 1])
            elif placed.width() * placed.height() >= 0.02 * die_area:
                block_cells.add(cell.cell_index())
                self.blocks.append([cell.name, cell.name, placed, orient])
                # The block's own memories, one level down
                for sub in cell.each_inst():
                    sub_box = cell_box(sub.cell)
                    if sub_box is not None and (MACRO_CELLS.fullmatch(sub.cell.name) or sub.cell.is_empty()):
                        self.macros.append([sub.cell.name, sub.cell.name,
                                            sub_box.transformed(sub.dcplx_trans).transformed(trans), "", 2])
        self.block_cells = block_cells
        self.macro_cells = {m[1] for m in self.macros}

        in_def = setting("in_def", "")
        if in_def:
            masters = {m[1] for m in self.macros if m[4] == 1} | {b[1] for b in self.blocks}
            die, components = def_components(in_def, masters)
            if die:
                self.die = db.DBox(*die)
            for item in self.macros + self.blocks:
                if len(item) == 5 and item[4] == 2:
                    continue
                for name, master, x, y in components:
                    if master == item[1] and abs(x - item[2].left) < 0.005 and abs(y - item[2].bottom) < 0.005:
                        item[0] = name
                        break
                else:
                    print(f"[WARNING] layout_picture: no DEF instance of {item[1]} at {item[2]}")

        # Ports: labels on the platform's label layers of the top cell
        self.ports = []
        for name, (layer, datatype) in self.names.items():
            if not name.lower().endswith(" label"):
                continue
            index = self.layout.find_layer(layer, datatype)
            if index is None:
                continue
            for shape in self.top.shapes(index).each(db.Shapes.STexts):
                if not POWER_PORTS.fullmatch(shape.text_string):
                    pos = shape.text_dpos
                    self.ports.append((shape.text_string, pos.x, pos.y))

    # Texts in KLayout's scalable sans font (text-font 2), so that they grow with the picture. A vertical text
    # reads upwards and its alignment turns with it: halign runs along y, and valign "bottom" puts it left of x
    def text(self, layer, string, x, y, height, halign="left", valign="bottom", vertical=False):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
        text.size = height
        text.halign = {"left": 0, "center": 1, "right": 2}[halign]
        text.valign = {"top": 0, "center": 1, "bottom": 2}[valign]
        self.top.shapes(self.layer(layer)).insert(text)
        return self.text_width(string, height), height

    @staticmethod
    def text_width(string, height):
        return CHAR_WIDTH * height * len(string)

    def layer(self, name):
        return self.layout.layer(OVERLAY[name][0], 0)

    def box(self, name, box):
        self.top.shapes(self.layer(name)).insert(box)

    # Ports grouped by bus and edge, placed in rows outside the die
    def port_groups(self):
        groups = {}
        die = self.die
        for name, x, y in self.ports:
            match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, None)
            distances = {"W": x - die.left, "E": die.right - x, "S": y - die.bottom, "N": die.top - y}
            edge = min(distances, key=distances.get)
            group = groups.setdefault((edge, base), [[], []])
            group[0].append(x if edge in "NS" else y)
            if index is not None:
                group[1].append(index)
        result = []
        for (edge, base), (positions, indices) in groups.items():
            label = base + bus_range(indices)
            if len(positions) > 1 and not indices:
                label += f" ({len(positions)})"
            result.append((edge, label, min(positions), max(positions)))
        return result

    def place_ports(self, scale, text_px):
        """Rows of port bars and labels per edge; returns the rows and each edge's depth in um."""
        height = text_px / scale
        gap = 3.0 / scale
        placed = {"N": [], "S": [], "E": [], "W": []}
        for edge, label, low, high in sorted(self.port_groups(), key=lambda g: (g[0], (g[2] + g[3]) / 2)):
            span = max(high - low, 2.0 / scale)
            length = self.text_width(label, height)
            # The label stays within the die's extent along the edge
            lo_limit, hi_limit = (self.die.left, self.die.right) if edge in "NS" else (self.die.bottom, self.die.top)
            centre = min(max((low + high) / 2, lo_limit + length / 2), hi_limit - length / 2)
            start, end = min(low, centre - length / 2) - gap, max(high, centre + length / 2) + gap
            row = 0
            while any(r == row and not (end <= s or start >= e) for r, s, e, *_ in placed[edge]):
                row += 1
            placed[edge].append((row, start, end, label, low, low + span, centre))
        row_depth = height + 4 * gap + 2.0 / scale
        depth = {edge: (max([p[0] for p in rows], default=-1) + 1) * row_depth + gap for edge, rows in placed.items()}
        return placed, depth, row_depth, height, gap

    def draw(self):
        self.collect()
        die = self.die
        text_px = 13 if self.width >= 1000 else 12
        # Margins in pixels: the title and legend above and below, the port rows on every side
        title_px, legend_px = 2.4 * text_px, 2.2 * text_px
        scale = self.width / (die.width() * 1.15)
        for _ in range(3):
            placed, depth, row_depth, height, gap = self.place_ports(scale, text_px)
            margin = {e: depth[e] * scale + 8 for e in depth}
            scale = (self.width - margin["W"] - margin["E"]) / die.width()
        placed, depth, row_depth, height, gap = self.place_ports(scale, text_px)
        px = 1.0 / scale
        frame = db.DBox(die.left - depth["W"] - 8 * px, die.bottom - depth["S"] - 8 * px - legend_px * px,
                        die.right + depth["E"] + 8 * px, die.top + depth["N"] + 8 * px + title_px * px)
        image_h = round(self.width * frame.height() / frame.width())

        # Title and legend
        counts = {}
        for name, master, box, orient, level in self.macros:
            counts[master] = counts.get(master, 0) + 1
        blocks = {}
        for name, master, box, orient in self.blocks:
            blocks[master] = blocks.get(master, 0) + 1
        title = f"{self.design}   die {die.width():.3f} x {die.height():.3f} um"
        contents = ", ".join([f"{n} x {m}" for m, n in sorted(blocks.items())]
                             + [f"{n} x {m}" for m, n in sorted(counts.items())])
        title_h = 1.25 * height
        if contents and self.text_width(f"{title}   {contents}", title_h) > frame.width() - 16 * px:
            contents = ", ".join([f"{n} x {m}" for m, n in sorted(blocks.items())]
                                 + ([f"{sum(counts.values())} memories"] if counts else []))
        if contents:
            title += "   " + contents
        self.text("text", title, frame.left + 8 * px, frame.top - 6 * px, title_h, valign="top")
        x = frame.left + 8 * px
        y = frame.bottom + 8 * px
        sw = 1.2 * height
        legend = [("cells", "standard cells"), ("M3", "M3"), ("M4", "M4"), ("upper", "M5-M9 signal"),
                  ("macro_fill", "memory"), ("block_fill", "block"), ("bars", "ports")]
        for style, label in legend:
            if style == "block_fill" and not self.blocks:
                continue
            if style == "macro_fill" and not self.macros:
                continue
            swatch = db.DBox(x, y, x + 2 * sw, y + sw)
            if style in STYLE:
                layer = self.names.get("BOUNDARY drawing") if style == "cells" else self.names.get(f"{style} drawing")
                self.top.shapes(self.layout.layer(*layer)).insert(swatch)
            else:
                self.box(style, swatch)
                if style == "macro_fill":
                    self.box("macro_frame", swatch)
                if style == "block_fill":
                    self.box("block_frame", swatch)
            w, _ = self.text("text", label, x + 2 * sw + 5 * px, y, height)
            x += 2 * sw + 5 * px + w + 18 * px

        self.box("die", die)

        # Signal wires on M5 to M9 of the level itself: its shapes there narrower than the power straps
        upper = db.Region()
        for number in range(5, 10):
            layer = self.names.get(f"M{number} drawing")
            index = self.layout.find_layer(*layer) if layer else None
            if index is not None:
                upper += db.Region(self.top.shapes(index)).with_bbox_min(0, round(SIGNAL_WIDTH / self.dbu))
        self.top.shapes(self.layer("upper")).insert(upper)

        # Hardened blocks and the channels between them
        for name, master, box, orient in self.blocks:
            self.box("block_fill", box)
            self.box("block_frame", box)
            label_h = 1.3 * height
            second = f"{master} {orient}"
            half_w = max(self.text_width(name, label_h), self.text_width(second, height)) / 2 + 4 * px
            half_h = label_h + height
            inner = [m[2] for m in self.macros if m[4] == 2 and box.contains(m[2].center())]
            x, y = box.center().x, box.center().y
            for fx in (0.5, 0.35, 0.65, 0.25, 0.75):
                for fy in (0.5, 0.35, 0.65):
                    cx, cy = box.left + fx * box.width(), box.bottom + fy * box.height()
                    area = db.DBox(cx - half_w, cy - half_h, cx + half_w, cy + half_h)
                    if box.contains(area.p1) and box.contains(area.p2) and not any(area.overlaps(m) for m in inner):
                        x, y = cx, cy
                        break
                else:
                    continue
                break
            self.text("text_block", name, x, y + 0.3 * label_h, label_h, "center", "bottom")
            self.text("text_block", second, x, y - 0.3 * label_h, height, "center", "top")
        for i, (_, _, a, _) in enumerate(self.blocks):
            for _, _, b, _ in self.blocks[i + 1:]:
                for first, second in ((a, b), (b, a)):
                    overlap_y = min(first.top, second.top) - max(first.bottom, second.bottom)
                    overlap_x = min(first.right, second.right) - max(first.left, second.left)
                    if overlap_y > 0 and 0 < second.left - first.right < 0.2 * die.width():
                        channel = second.left - first.right
                        mid_y = max(first.bottom, second.bottom) + overlap_y * 0.25
                        self.box("channel", db.DBox(first.right, mid_y - 0.5 * px, second.left, mid_y + 0.5 * px))
                        self.text("channel" if False else "text", f"{channel:.1f} um", first.right + channel / 2,
                                  mid_y + 3 * px, 0.85 * height, "center", "bottom", vertical=True)
                    if overlap_x > 0 and 0 < second.bottom - first.top < 0.2 * die.height():
                        channel = second.bottom - first.top
                        mid_x = max(first.left, second.left) + overlap_x * 0.25
                        self.box("channel", db.DBox(mid_x - 0.5 * px, first.top, mid_x + 0.5 * px, second.bottom))
                        self.text("text", f"{channel:.1f} um", mid_x + 3 * px, first.top + channel / 2,
                                  0.85 * height, "left", "center")

        # Memories: the label across the box if it fits, else along it, else beside it
        for name, master, box, orient, level in self.macros:
            self.box("macro_fill", box)
            self.box("macro_frame", box)
            # A block's own memories are named by their kind, the level's by their instance
            label = short_name(name) if level == 1 else re.sub(r"^(fakeram\d*|sram)_", "", master)
            tall = box.height() > box.width()
            for label_h in (height, 0.85 * height, 0.7 * height):
                across = self.text_width(label, label_h)
                fits_across = across <= box.width() - 4 * px and label_h <= box.height() - 4 * px
                fits_along = across <= box.height() - 4 * px and label_h <= box.width() - 4 * px
                if fits_along and (tall or not fits_across):
                    self.text("text_macro", label, box.center().x, box.center().y, label_h, "center", "center",
                              vertical=True)
                    break
                if fits_across:
                    self.text("text_macro", label, box.center().x, box.center().y, label_h, "center", "center")
                    break
            else:
                if level == 1:
                    self.text("text_macro", label, box.right + 3 * px, box.center().y, height, "left", "center")

        # Ports
        for edge, rows in placed.items():
            for row, start, end, label, low, high, centre in rows:
                offset = row * row_depth + gap
                bar = 2.0 * px
                if edge == "N":
                    y0 = die.top + offset
                    self.box("bars", db.DBox(low, y0, high, y0 + bar))
                    self.text("text_pin", label, centre, y0 + bar + gap, height, "center", "bottom")
                elif edge == "S":
                    y0 = die.bottom - offset
                    self.box("bars", db.DBox(low, y0 - bar, high, y0))
                    self.text("text_pin", label, centre, y0 - bar - gap, height, "center", "top")
                elif edge == "E":
                    x0 = die.right + offset
                    self.box("bars", db.DBox(x0, low, x0 + bar, high))
                    self.text("text_pin", label, x0 + bar + gap, centre, height, "center", "top", vertical=True)
                else:
                    x0 = die.left - offset
                    self.box("bars", db.DBox(x0 - bar, low, x0, high))
                    self.text("text_pin", label, x0 - bar - gap, centre, height, "center", "bottom", vertical=True)

        self.style()
        self.view.save_image_with_options(self.out_png, self.width, image_h, 0, 2, 0, frame, False)
        print(f"[INFO] layout_picture: wrote {self.out_png}: {self.width} x {image_h} px, "
              f"{len(self.blocks)} blocks, {len(self.macros)} memories, {len(self.ports)} ports")

    def style(self):
        view = self.view
        view.set_config("background-color", "#%06x" % BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "")  # each text layer's own colour
        view.set_config("cell-box-visible", "false")
        view.set_config("no-stipple", "false")
        view.max_hier()
        view.clear_layers()
        for name in ORDER:
            node = lay.LayerPropertiesNode()
            if name in OVERLAY:
                number, fill, frame, width, dither = OVERLAY[name]
                node.source = f"{number}/0@{self.cv + 1}"
            else:
                key = "BOUNDARY drawing" if name == "cells" else f"{name} drawing"
                if key not in self.names:
                    print(f"[WARNING] layout_picture: the layer properties have no '{key}'")
                    continue
                layer, datatype = self.names[key]
                node.source = f"{layer}/{datatype}@{self.cv + 1}"
                fill, frame, dither = STYLE[name]
                frame = fill if frame is None else frame
                width = 1
            node.fill_color = fill
            node.frame_color = frame
            node.width = width
            node.dither_pattern = dither
            node.visible = True
            view.insert_layer(view.end_layers(), node)
        # Fillers and taps would fill the rows evenly, and blocks and memories are drawn as boxes: their cells
        # leave the in-memory copy (a hidden cell would still be drawn, as a frame with its name)
        doomed = [cell.cell_index() for cell in self.layout.each_cell()
                  if SKIPPED_CELLS.fullmatch(cell.name) or cell.cell_index() in self.block_cells
                  or cell.name in self.macro_cells]
        for index in doomed:
            if self.layout.is_valid_cell_index(index):
                self.layout.prune_cell(index, -1)


if "in_gds" not in globals():  # run by Python, not by klayout -rd
    SETTINGS = dict(arg.split("=", 1) for arg in sys.argv[1:])
else:
    SETTINGS = {key: globals()[key] for key in
                ("in_gds", "design", "layers", "out_png", "width", "in_def", "lefs") if key in globals()}
Picture().draw()
