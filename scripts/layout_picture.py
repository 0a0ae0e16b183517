import itertools
import os
import re

import pya

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd picture=FILE
# for the signal metals of a GDS file, or for the cells coloured by unit from a list of
# boxes (written by scripts/layout_picture.tcl or the placement stage) as
#   QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py
#     -rd boxes=FILE -rd picture=FILE [-rd title=TEXT]


def draw_metals():
    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    view = pya.LayoutView()
    view.load_layout(gds, 0)
    view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
    view.set_config("background-color", "#000000")
    view.max_hier()

    # Signal metals M4 to M7 only: the rails, the dense lower metals and the M8 and M9 mesh
    # and the cells' boundaries would cover them
    shown = {"M4", "M5", "M6", "M7"}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        words = node.name.split()
        node.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
        view.set_layer_properties(layer, node)
        layer.next()

    view.zoom_fit()
    view.save_image(picture, 1600, 1000)


# UNIT PICTURE
width = 1400
margin = 16
title_height = 34
legend_row = 22
legend_columns = 5

unit_colors = {
    "g_bank[0]": 0xe6194b, "g_bank[1]": 0xf58231, "g_bank[2]": 0xffe119, "g_bank[3]": 0xbfef45,
    "g_bank[4]": 0x3cb44b, "g_bank[5]": 0x42d4f4, "g_bank[6]": 0x4a7bff, "g_bank[7]": 0xb05cff,
    "g_bank": 0xe6194b, "g_lane": 0xf032e6, "u_crossbar": 0xf2f2f2, "u_egress": 0xc8b4ff,
    "u_expander": 0xc47f3a, "u_group_lookup": 0x2aa198, "u_ingress": 0xffd8b1,
    "u_core_access": 0xaaffc3, "u_reg_port": 0xb8b800,
}
spare_colors = [0x9a6324, 0x808000, 0x469990, 0xe6beff, 0x800000]
neutral_cells = {
    "buffer": ("hold and repair buffers", 0x606060),
    "clock": ("clock tree", 0xa0a0a0),
    "fill": ("fill, decap, tap", 0x242424),
    "other": ("other", 0x808080),
}
macro_color = 0x505050
pin_edge_color = 0xffd700
pin_color = 0x00e5ff
keepout_color = 0xff3030
mark_color = 0xffffff
outline_color = 0xa0a0a0

# Units with fewer cells than this cannot be seen and share one legend entry
small_unit = 50


def label(tag):
    name = re.sub(r"^[gu]_", "", tag)
    name = re.sub(r"\[([0-9]+)\]", r" \1", name)
    return name.replace("_", " ")


def color(value):
    return pya.QColor((value >> 16) & 0xff, (value >> 8) & 0xff, value & 0xff)


def pen(value, line_width=1.0):
    result = pya.QPen(color(value))
    result.setWidthF(line_width)
    return result


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def read_boxes():
    cells = {}
    macros = []
    shapes = {"outline": [], "keepout": [], "pin": [], "marked": []}
    for line in open(boxes):
        words = line.split()
        box = [int(value) for value in words[2:6]]
        if words[0] == "cell":
            cells.setdefault(words[1], []).append(box)
        elif words[0] == "macro":
            macros.append((words[1], box, words[6] if len(words) > 6 else ""))
        elif words[0] in shapes:
            shapes[words[0]].append(box)
        else:
            raise RuntimeError(f"PICTURE unknown shape in {boxes}: {line.strip()}")
    if len(shapes["outline"]) != 1:
        raise RuntimeError(f"PICTURE {boxes} holds {len(shapes['outline'])} outlines, not one")
    return cells, macros, shapes


def draw_units():
    cells, macros, shapes = read_boxes()

    # Colours and legend, banks first, then the other units by size
    units = [tag for tag in cells if tag not in neutral_cells and len(cells[tag]) >= small_unit]
    small = sorted(tag for tag in cells if tag not in neutral_cells and tag not in units)
    units = sorted(tag for tag in units if tag.startswith("g_bank")) + \
        sorted((tag for tag in units if not tag.startswith("g_bank")), key=lambda tag: -len(cells[tag]))
    spare = itertools.cycle(spare_colors)
    colors = {tag: unit_colors[tag] if tag in unit_colors else next(spare) for tag in units}
    legend = [(colors[tag], f"{tag} ({len(cells[tag]):,})") for tag in units]
    names = {tag: text for tag, (text, value) in neutral_cells.items()}
    if small:
        names["other"] = ", ".join((["other"] if "other" in cells else []) + small)
        cells.setdefault("other", []).extend(box for tag in small for box in cells.pop(tag))
    for tag, (text, value) in neutral_cells.items():
        if tag in cells:
            colors[tag] = value
            legend.append((value, f"{names[tag]} ({len(cells[tag]):,})"))
    legend.append((macro_color, f"SRAM macro, pin edge ({len(macros)})"))
    if shapes["keepout"]:
        legend.append((keepout_color, "keep-out"))
    if shapes["marked"]:
        legend.append((mark_color, f"ECO cell, ringed ({len(shapes['marked'])})"))
    if shapes["pin"]:
        legend.append((pin_color, "I/O pin"))

    # Page
    die_x1, die_y1, die_x2, die_y2 = shapes["outline"][0]
    scale = (width - 2 * margin) / (die_x2 - die_x1)
    die_top = margin + title_height
    legend_top = die_top + round((die_y2 - die_y1) * scale) + 14
    height = legend_top + legend_row * -(-(len(legend) + 1) // legend_columns) + margin

    def pixels(box):
        left = margin + (box[0] - die_x1) * scale
        top = die_top + (die_y2 - box[3]) * scale
        right = margin + (box[2] - die_x1) * scale
        bottom = die_top + (die_y2 - box[1]) * scale
        return int(left), int(top), max(1, round(right) - int(left)), max(1, round(bottom) - int(top))

    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(color(0x000000))
    painter = pya.QPainter(image)
    try:
        # Cells, fill first and the clock tree last
        for tag in ["fill", "other", "buffer"] + units + ["clock"]:
            if tag in cells:
                fill = color(colors[tag])
                for box in cells[tag]:
                    painter.fillRect(*pixels(box), fill)

        # Macros with their pin edge (pins west in R0, east when mirrored) and a label
        painter.setRenderHint(pya.QPainter.Antialiasing, True)
        painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        edge = 3
        for orient, box, name in macros:
            x, y, w, h = pixels(box)
            painter.fillRect(x, y, w, h, color(macro_color))
            if orient == "R0":
                painter.fillRect(x, y, edge, h, color(pin_edge_color))
            elif orient == "MY":
                painter.fillRect(x + w - edge, y, edge, h, color(pin_edge_color))
            painter.setPen(pen(outline_color))
            painter.drawRect(x, y, w - 1, h - 1)
            if not name:
                continue

            # Unit and instance, across the macro in the largest size that fits, else
            # up its long side
            parts = name.split(".")
            lines = [label(parts[0])] + ([label(parts[-2])] if len(parts) > 2 else [])
            fitting = [size for size in (13, 12, 11)
                       if max(pya.QFontMetrics(font(size, True)).horizontalAdvance(line) for line in lines) <= w - edge - 6]
            painter.setPen(color(0xffffff))
            if fitting:
                painter.setFont(font(fitting[0], True))
                painter.drawText(pya.QRect(x, y, w, h), pya.Qt.AlignCenter.to_i(), "\n".join(lines))
            else:
                painter.setFont(font(13, True))
                painter.save()
                painter.translate(x + w / 2, y + h / 2)
                painter.rotate(-90)
                painter.drawText(pya.QRect(-h // 2, -w // 2, h, w), pya.Qt.AlignCenter.to_i(), "\n".join(lines))
                painter.restore()

        # Keep-out, outline and pins
        painter.setFont(font(15, True))
        for box in shapes["keepout"]:
            x, y, w, h = pixels(box)
            painter.setPen(pen(keepout_color, 1.5))
            painter.setBrush(pya.QBrush(color(keepout_color), pya.Qt.BDiagPattern))
            painter.drawRect(x, y, w, h)
            painter.drawText(pya.QRect(x, y, w, h), pya.Qt.AlignCenter.to_i(), "keep-out")
        painter.setBrush(pya.QBrush())
        painter.setPen(pen(outline_color, 1.5))
        painter.drawRect(*pixels(shapes["outline"][0]))
        for box in shapes["pin"]:
            x, y, w, h = pixels(box)
            painter.fillRect(x - 1, y - 1, max(w, 3), max(h, 3), color(pin_color))

        # Marked cells, each in a ring that shows at any scale
        painter.setBrush(pya.QBrush())
        painter.setPen(pen(mark_color, 2.0))
        for box in shapes["marked"]:
            x, y, w, h = pixels(box)
            painter.drawEllipse(pya.QPoint(x + w // 2, y + h // 2), 6, 6)

        # Title, legend and scale
        painter.setPen(color(0xffffff))
        painter.setFont(font(16, True))
        painter.drawText(margin, margin + 18, globals().get("title", os.path.basename(boxes)))
        legend_font = font(13)
        metrics = pya.QFontMetrics(legend_font)
        painter.setFont(legend_font)
        size = f"die {(die_x2 - die_x1) / 1000:.1f} x {(die_y2 - die_y1) / 1000:.1f} µm"
        painter.drawText(pya.QRect(0, margin, width - margin, 24), (pya.Qt.AlignRight | pya.Qt.AlignVCenter).to_i(), size)
        column_width = (width - 2 * margin) // legend_columns
        for index, (value, text) in enumerate(legend + [(None, "50 µm")]):
            x = margin + (index % legend_columns) * column_width
            y = legend_top + (index // legend_columns) * legend_row
            swatch = 15
            if value is None:
                swatch = round(50000 * scale)
                painter.fillRect(x, y + 8, swatch, 3, color(0xe0e0e0))
            elif value == keepout_color:
                painter.setPen(pen(value))
                painter.setBrush(pya.QBrush(color(value), pya.Qt.BDiagPattern))
                painter.drawRect(x, y + 2, 15, 14)
                painter.setBrush(pya.QBrush())
            else:
                painter.fillRect(x, y + 2, 16, 15, color(value))
                painter.setPen(pen(0x808080))
                painter.drawRect(x, y + 2, 15, 14)
            painter.setPen(color(0xe0e0e0))
            painter.drawText(x + swatch + 8, y + 15, metrics.elidedText(text, pya.Qt.ElideRight, column_width - swatch - 14))
    finally:
        painter.end()

    if not image.save(picture):
        raise RuntimeError(f"PICTURE nothing written to {picture}")


if "boxes" in globals():
    draw_units()
else:
    draw_metals()
if not os.path.exists(picture):
    raise RuntimeError(f"PICTURE nothing written to {picture}")
print(f"PICTURE {picture}")
