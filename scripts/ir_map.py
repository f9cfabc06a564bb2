import argparse
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
STEPS = 32
RAMP = [(0.0, 0x440154), (0.25, 0x3b528b), (0.5, 0x21918c), (0.75, 0x5ec962), (1.0, 0xfde725)]
WIDTH = 1200


class MapError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path} ({error.strerror})")


def parse(path, number, line, width, numeric):
    fields = line.split(",")
    try:
        if len(fields) != width or not all(fields):
            raise ValueError
        values = [float(field) for field in fields[width - numeric:]]
        if not all(math.isfinite(value) for value in values):
            raise ValueError
    except ValueError:
        raise MapError(f"{path} line {number} cannot be parsed: '{line[:80]}'") from None
    return fields[:width - numeric], values


def read_feeds(path):
    feeds = []
    for number, line in enumerate(read_lines(path), 1):
        _, (x, y, pad, volts) = parse(path, number, line, 4, 4)
        feeds.append((x, y, pad, volts))
    if not feeds:
        raise MapError(f"{path} has no feed")
    if len({volts for _, _, _, volts in feeds}) != 1:
        raise MapError(f"{path} holds its feeds at different voltages")
    return feeds


def read_rail(path, rail, reference, die, tile, scale):
    width, height = die
    columns, rows = math.ceil(width / tile), math.ceil(height / tile)
    tiles = {}
    worst = None
    lines = read_lines(path)
    if not lines or lines[0].strip() != HEADER:
        raise MapError(f"{path} does not begin with the header '{HEADER}'")
    for number, line in enumerate(lines[1:], 2):
        (name, _, _), (x, y, volts) = parse(path, number, line, 6, 3)
        if not (0 <= x <= width and 0 <= y <= height):
            raise MapError(f"{path} line {number} lies outside the {width} x {height} um die")
        drop = (reference - volts if rail == "VDD" else volts - reference) * 1e3 * scale
        key = (min(int(x / tile), columns - 1), min(int(y / tile), rows - 1))
        tiles[key] = max(drop, tiles.get(key, drop))
        if worst is None or drop > worst[0]:
            worst = (drop, name, x, y)
    if worst is None:
        raise MapError(f"{path} has no instance voltage for {rail}")
    return tiles, worst


def colour(fraction):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            break
    channels = []
    for shift in (16, 8, 0):
        start, end = (low_colour >> shift) & 0xff, (high_colour >> shift) & 0xff
        channels.append(round(start + part * (end - start)))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def scale_top(worst):
    span = max(worst, 0.1)
    magnitude = 10 ** math.floor(math.log10(span))
    for step in (0.1, 0.2, 0.5, 1, 2):
        if span / (step * magnitude) <= 8:
            step *= magnitude
            break
    return math.ceil(span / step) * step, step


def ring(centre, outer, inner):
    polygon = db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(outer, outer), 48)
    hole = db.DPolygon.ellipse(db.DBox(centre, centre).enlarged(inner, inner), 48)
    polygon.insert_hole(list(hole.each_point_hull()))
    return polygon


def square(centre, half, band):
    box = db.DBox(centre, centre).enlarged(half, half)
    polygon = db.DPolygon(box)
    polygon.insert_hole(box.enlarged(-band, -band))
    return polygon


def render(layout, styles, extent, image):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "2.4")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, (fill, edge, line) in enumerate(styles, 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        if fill is not None:
            node.fill_color = fill
            node.dither_pattern = 0
        node.frame_color = edge
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(extent)
    view.save_image(image, WIDTH, round(WIDTH * extent.height() / extent.width()))


def draw(image, title, die, tile, scale, rails):
    width, height = die
    top, step = scale_top(max(worst[0] for _, worst, _ in rails.values()))

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("map")
    styles = []

    def layer(fill, edge=None, line=0):
        styles.append((fill, fill if edge is None else edge, line))
        return cell.shapes(layout.layer(len(styles), 0))

    empty = layer(0xd9d9d9, 0x606060, 1)
    steps = [layer(colour((index + 0.5) / STEPS)) for index in range(STEPS)]
    feeds = layer(0xffffff, 0x000000, 1)
    marks = layer(0xff2020, 0x000000, 1)
    ticks = layer(0x000000)
    texts = layer(None, 0x000000)

    def write(words, x, y, centred=False):
        text = db.DText(words, db.DTrans(db.DVector(x, y)))
        if centred:
            text.halign = db.HAlign.HAlignCenter
        texts.insert(text)

    def shade(drop):
        return steps[min(max(int(drop / top * STEPS), 0), STEPS - 1)]

    # panels, VDD above VSS
    bottom = 24.0
    pitch = height + 10.0
    for panel, rail in enumerate(reversed(RAILS)):
        tiles, (drop, name, x, y), feed_list = rails[rail]
        base = bottom + panel * pitch
        empty.insert(db.DBox(0, base, width, base + height))
        for (column, row), value in tiles.items():
            left, lower = column * tile, base + row * tile
            shade(value).insert(db.DBox(left, lower, min(left + tile, width), min(lower + tile, base + height)))
        for feed_x, feed_y, pad, _ in feed_list:
            centre = db.DPoint(feed_x, base + feed_y)
            feeds.insert(square(centre, pad / 2, 0.8))
            feeds.insert(db.DBox(centre, centre).enlarged(0.8, 0.8))
        marks.insert(ring(db.DPoint(x, base + y), 4.0, 2.8))
        write(f"{rail} drop, worst {drop:.2f} mV at ({x:.2f}, {y:.2f}) um, {name}", 0, base + height + 1.5)
    write(title, 0, bottom + 2 * pitch - 1.0)

    # colour bar
    length = 120.0
    bar = db.DBox(0, bottom - 13.0, length, bottom - 9.0)
    for index in range(STEPS):
        left = index * length / STEPS
        steps[index].insert(db.DBox(left, bar.bottom, left + length / STEPS, bar.top))
    for count in range(round(top / step) + 1):
        x = count * step / top * length
        ticks.insert(db.DBox(x - 0.15, bar.bottom - 1.2, x + 0.15, bar.bottom))
        write(f"{count * step:g}", x, bar.bottom - 4.5, centred=True)
    write(f"drop in mV at {scale:g}x power, worst instance in each {tile:g} um tile", 0, bar.top + 1.2)

    # symbols
    middle = bar.center().y
    x = length + 12.0
    empty.insert(db.DBox(x, middle - 1.5, x + 3.0, middle + 1.5))
    write("no instance", x + 4.5, middle - 1.0)
    x += 34.0
    steps[0].insert(db.DBox(x, middle - 2.5, x + 5.0, middle + 2.5))
    feeds.insert(square(db.DPoint(x + 2.5, middle), 2.5, 0.8))
    write("feed pad", x + 6.5, middle - 1.0)
    x += 30.0
    marks.insert(ring(db.DPoint(x + 2.5, middle), 2.5, 1.7))
    write("worst instance", x + 6.5, middle - 1.0)

    render(layout, styles, db.DBox(-2.0, bar.bottom - 7.0, width + 2.0, bottom + 2 * pitch + 3.0), image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--tile", type=float, default=1.0)
    parser.add_argument("directory")
    parser.add_argument("mode")
    parser.add_argument("image")
    arguments = parser.parse_args()
    if arguments.tile <= 0 or min(arguments.die) <= 0:
        parser.error("the die and the tile must be larger than zero")

    rails = {}
    try:
        for rail in RAILS:
            stem = os.path.join(arguments.directory, f"{arguments.mode}.{rail}")
            feeds = read_feeds(f"{stem}.vsrc")
            # the drop is measured from the voltage that the rail's feeds hold
            tiles, worst = read_rail(f"{stem}.voltage.csv", rail, feeds[0][3], arguments.die, arguments.tile,
                                     arguments.scale)
            rails[rail] = (tiles, worst, feeds)
    except MapError as error:
        sys.exit(str(error))

    summary = ", ".join(f"{rail} worst {rails[rail][1][0]:.2f} mV" for rail in RAILS)
    title = f"{arguments.mode} mode, static IR drop at {arguments.scale:g}x power: {summary}"
    try:
        draw(arguments.image, title, arguments.die, arguments.tile, arguments.scale, rails)
    except RuntimeError as error:
        sys.exit(f"cannot draw {arguments.image} ({error})")


if __name__ == "__main__":
    main()
