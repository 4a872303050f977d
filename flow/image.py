"""Layout pictures drawn from a boxes file."""

import sys

import klayout.db as db
import klayout.lay as lay

# Colours by group: macros, stages 1 to 3, the rest, taps
COLOURS = {
    "macro": 0x505050,
    "stage1": 0x2f6fd0,
    "stage2": 0x2fa050,
    "stage3": 0xd07020,
    "other": 0xa040a0,
    "tap": 0xc0c0c0,
    "die": 0x000000,
}

# Overview colours, pins sharing their unit's colour
OVERVIEW_COLOURS = {
    "support": 0xcfcfcf,
    "stage1": 0x2f6fd0,
    "stage2": 0x2fa050,
    "stage3": 0xd07020,
    "probe": 0x8e44ad,
    "result": 0xd6336c,
    "load": 0x8b5a2b,
    "registers": 0xe0b000,
    "clock": 0x000000,
    "reset": 0xd62728,
    "scan": 0x17becf,
    "other": 0x808080,
    "macro": 0x555555,
    "die": 0x000000,
    "label": 0xffffff,
    "text": 0x000000,
    "spare": 0xff00ff,
}

# Overview legend in columns: stages, shared units with their pins, other pins
LEGEND = [
    [("stage1", "stage 1"), ("stage2", "stage 2"), ("stage3", "stage 3"),
     ("support", "clock, hold and repair")],
    [("probe", "probe input, west pins"), ("result", "result output, east pins"),
     ("load", "table load, south pins"), ("registers", "AXI registers, north pins")],
    [("clock", "clock pins"), ("reset", "reset pins"), ("scan", "scan pins"),
     ("spare", "spare cells, ringed")],
]

WIDTH = 1600
HEIGHT = 800


def read_boxes(boxes_file):
    title = None
    boxes = []
    with open(boxes_file) as lines:
        for line in lines:
            group, *words = line.split()
            if group == "title":
                title = " ".join(words)
                continue
            x0, y0, x1, y1 = (float(word) for word in words[:4])
            boxes.append((group, db.DBox(x0, y0, x1, y1), " ".join(words[4:])))
    return title, boxes


def outline(box, width):
    points = [db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom),
              db.DPoint(box.right, box.top), db.DPoint(box.left, box.top),
              db.DPoint(box.left, box.bottom)]
    return db.DPath(points, width)


def show(layout, colours):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for name, colour in colours.items():
        props = lay.LayerProperties()
        props.source = f"{list(colours).index(name)}/0"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    return view


def draw_placement(boxes, png_file):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {name: layout.layer(index, 0, name) for index, name in enumerate(COLOURS)}
    for group, box, _ in boxes:
        if group == "die":
            top.shapes(layers[group]).insert(outline(box, 0.3))
        else:
            top.shapes(layers[group]).insert(box)
    view = show(layout, COLOURS)
    view.zoom_fit()
    view.save_image_with_options(png_file, 1600, 700, 0, 0, 0, db.DBox(), False)


def draw_overview(title, boxes, png_file):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("overview")
    layers = {name: layout.layer(index, 0, name) for index, name in enumerate(OVERVIEW_COLOURS)}
    generator = db.TextGenerator.default_generator()
    advance = generator.dwidth() / generator.dheight()
    cap = 0.875

    def write(text, size, x, y, layer, rotate=False):
        region = generator.text(text, layout.dbu, size / generator.dheight())
        shift = db.Vector(round(x / layout.dbu), round(y / layout.dbu))
        top.shapes(layers[layer]).insert(region.transformed(db.Trans(1 if rotate else 0, False, shift)))

    # Size one pixel so that the die, title and legend fill the picture
    # Sizes below are in pixels, so the text keeps its size on either outline.
    die = next(box for group, box, _ in boxes if group == "die")
    margin = 10
    depth = 12
    title_size = 32
    row_size = 24
    row_pitch = 32
    rows = max(len(column) for column in LEGEND)
    legend_height = (rows - 1) * row_pitch + cap * row_size
    above = margin + cap * title_size + 12 + depth
    below = depth + 18 + legend_height + margin
    pixel = max(die.width() / (WIDTH - 2 * (margin + depth)), die.height() / (HEIGHT - above - below))

    # Draw the die and the cells
    top.shapes(layers["die"]).insert(outline(die, 2 * pixel))
    for group, box, label in boxes:
        if group == "spare_cluster":
            top.shapes(layers["spare"]).insert(outline(box, 1.5 * pixel))
        elif group not in ("die", "macro") and not group.startswith("pin_"):
            top.shapes(layers[group]).insert(box)

    # Label each macro in two lines, read from below
    macros = [(box, label.split(" ", 2)) for group, box, label in boxes if group == "macro"]
    longest = max(len(word) for _, words in macros for word in [" ".join(words[:2]), words[2]])
    narrowest = min(min(box.width(), box.height()) for box, _ in macros)
    shortest = min(box.height() for box, _ in macros)
    size = min(24 * pixel, 0.85 * shortest / (longest * advance), 0.8 * narrowest / (2.4 * cap))
    pitch = 1.4 * cap * size
    for box, words in macros:
        top.shapes(layers["macro"]).insert(box)
        for line, text in enumerate([" ".join(words[:2]), words[2]]):
            x = box.center().x + (line - 0.5) * pitch + cap * size / 2
            y = box.center().y - len(text) * advance * size / 2
            write(text, size, x, y, "label", True)

    # Mark each pin on its edge, mostly outside the die
    # Clock and reset marks are drawn wider, so that a single pin can be seen.
    for group, box, label in boxes:
        if not group.startswith("pin_"):
            continue
        single = group in ("pin_clock", "pin_reset")
        half = (2.0 if single else 1.2) * pixel
        outside = (1.5 if single else 1.0) * depth * pixel
        inside = depth * pixel / 3
        centre = box.center()
        gaps = {"west": centre.x - die.left, "east": die.right - centre.x,
                "south": centre.y - die.bottom, "north": die.top - centre.y}
        edge = min(gaps, key=gaps.get)
        if edge == "west":
            mark = db.DBox(die.left - outside, centre.y - half, die.left + inside, centre.y + half)
        elif edge == "east":
            mark = db.DBox(die.right - inside, centre.y - half, die.right + outside, centre.y + half)
        elif edge == "south":
            mark = db.DBox(centre.x - half, die.bottom - outside, centre.x + half, die.bottom + inside)
        else:
            mark = db.DBox(centre.x - half, die.top - inside, centre.x + half, die.top + outside)
        top.shapes(layers[group[len("pin_"):]]).insert(mark)

    # Write the title above the die
    write(title, title_size * pixel, die.left, die.top + (depth + 12) * pixel, "text")

    # Write the legend below the die
    x = die.left
    for column in LEGEND:
        y = die.bottom - (depth + 18 + cap * row_size) * pixel
        for group, text in column:
            swatch = db.DBox(x, y, x + cap * row_size * pixel, y + cap * row_size * pixel)
            top.shapes(layers[group]).insert(swatch)
            write(text, row_size * pixel, x + 1.6 * row_size * pixel, y, "text")
            y -= row_pitch * pixel
        longest = max(len(text) for _, text in column)
        x += (1.6 * row_size + longest * advance * row_size + 70) * pixel

    # Centre the picture on the drawing
    middle = die.center().x, (die.top + above * pixel + die.bottom - below * pixel) / 2
    frame = db.DBox(middle[0] - WIDTH * pixel / 2, middle[1] - HEIGHT * pixel / 2,
                    middle[0] + WIDTH * pixel / 2, middle[1] + HEIGHT * pixel / 2)
    view = show(layout, OVERVIEW_COLOURS)
    view.save_image_with_options(png_file, WIDTH, HEIGHT, 0, 3, 0, frame, False)


def main():
    boxes_file, png_file = sys.argv[1], sys.argv[2]
    title, boxes = read_boxes(boxes_file)
    if title is None:
        draw_placement(boxes, png_file)
    else:
        draw_overview(title, boxes, png_file)
    print(f"image: wrote {png_file}")


if __name__ == "__main__":
    main()
