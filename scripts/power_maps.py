# Supply current density and IR maps

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import numpy
import odb

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.002


class CheckError(Exception):
    pass


def say(text):
    print(f"power_maps: {text}", flush=True)


# Technology LEF: layer order and DC current limits

def read_limits(path):
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF at {path}")
    stack = []
    limits = {}
    layer = None
    layer_type = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            layer_type = None
        elif layer is not None and words[0] == "END" and len(words) == 2 and words[1] == layer:
            if layer_type in ("ROUTING", "CUT"):
                stack.append((layer, layer_type))
            layer = None
        elif layer is not None and words[0] == "TYPE":
            layer_type = words[1].rstrip(";")
        elif layer is not None and words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", " ".join(words))
            if not match:
                raise CheckError(f"{path}:{number}: DCCURRENTDENSITY of {layer} is not a single average value")
            limits[layer] = float(match.group(1))
    if not stack:
        raise CheckError(f"{path}: no routing or cut layers found")
    return stack, limits


# Sign-off's per-segment currents and per-pin voltages

def read_table(path, columns, numeric):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header != columns:
            raise CheckError(f"{path}: header is {header}, expected {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            try:
                rows.append([float(row[index]) if index in numeric else row[index].strip()
                             for index in range(len(columns))])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {row}")
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


# Database: supply shapes, vias and the outlines for the maps

class Shapes:
    def __init__(self):
        self.boxes = []
        self.buckets = {}

    def add(self, layer, box, record):
        index = len(self.boxes)
        self.boxes.append((box, record))
        left, bottom, right, top = (box[0] - TOLERANCE_UM, box[1] - TOLERANCE_UM, box[2] + TOLERANCE_UM, box[3] + TOLERANCE_UM)
        for column in range(int(left // BUCKET_UM), int(right // BUCKET_UM) + 1):
            for row in range(int(bottom // BUCKET_UM), int(top // BUCKET_UM) + 1):
                self.buckets.setdefault((layer, column, row), []).append(index)

    def near(self, layer, x, y, reach):
        found = []
        for column in range(int((x - reach) // BUCKET_UM), int((x + reach) // BUCKET_UM) + 1):
            for row in range(int((y - reach) // BUCKET_UM), int((y + reach) // BUCKET_UM) + 1):
                for index in self.buckets.get((layer, column, row), ()):
                    box = self.boxes[index][0]
                    gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if gap <= reach:
                        found.append((gap, index))
        return found

    def at(self, layer, x, y):
        found = []
        for index in self.buckets.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            box, record = self.boxes[index]
            if (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                    and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM):
                found.append(index)
        return found


def microns_box(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_design(path, nets, keepout_fraction):
    if not os.path.isfile(path):
        raise CheckError(f"missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        raise CheckError(f"{path} holds no design")
    block = chip.getBlock()
    tech = database.getTech()
    dbu = tech.getDbUnitsPerMicron()
    core = microns_box(block.getCoreArea(), dbu)
    die = microns_box(block.getDieArea(), dbu)
    keepout_width = (core[2] - core[0]) * keepout_fraction
    keepout_height = (core[3] - core[1]) * keepout_fraction
    design = {
        "core": core,
        "die": die,
        "keepout": (core[2] - keepout_width, core[3] - keepout_height, core[2], core[3]),
        "srams": [],
        "pads": [],
        "bonds": {},
        "nets": {},
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            design["srams"].append(microns_box(inst.getBBox(), dbu))
        elif master.isPad() and master.getType() != "PAD_SPACER":
            design["pads"].append((microns_box(inst.getBBox(), dbu), master.getName()))
        if master.getName().startswith("bondpad"):
            iterm = inst.findITerm("pad")
            if iterm is not None and iterm.getNet() is not None:
                design["bonds"].setdefault(iterm.getNet().getName(), []).append(
                    (microns_box(inst.getBBox(), dbu), inst.getName().removeprefix("IO_BOND_")))

    for name in nets:
        net = block.findNet(name)
        if net is None:
            raise CheckError(f"{path} has no net {name}")
        wires = Shapes()
        vias = Shapes()
        rings = []
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    cuts = 0
                    for part in shape.getViaBoxes([]):
                        layer = part.getTechLayer()
                        box = microns_box(part.getBox(), dbu)
                        if layer.getType() == "CUT":
                            cuts += 1
                        else:
                            wires.add(layer.getName(), box, "via metal")
                    cut_name = via.getBottomLayer().getUpperLayer().getName()
                    if cuts == 0:
                        raise CheckError(f"{name} via {via.getName()} at {microns_box(shape, dbu)} has no cuts")
                    vias.add(cut_name, microns_box(shape, dbu), (via.getName(), cuts, cut_name))
                else:
                    box = microns_box(shape, dbu)
                    kind = shape.getWireShapeType()
                    wires.add(shape.getTechLayer().getName(), box, kind.lower())
                    if kind == "RING":
                        rings.append(box)
        if not rings:
            raise CheckError(f"{name} has no core ring")
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            kind = "cell pin" if master.isCore() else "macro pin" if master.isBlock() else "pad pin"
            for layer, rect in iterm.getGeometries():
                box = microns_box(rect, dbu)
                wires.add(layer.getName(), box, kind)
        ring = (min(box[0] for box in rings), min(box[1] for box in rings),
                max(box[2] for box in rings), max(box[3] for box in rings))
        design["nets"][name] = {"wires": wires, "vias": vias, "ring": ring, "ground": net.getSigType() == "GROUND"}
        say(f"{name}: {len(wires.boxes)} metal shapes and {len(vias.boxes)} vias in the database")
    return design


# Current density: each segment against its layer's limit, each via per cut

def region_of(point, net):
    if inside(net["ring"], *point, TOLERANCE_UM):
        return "grid"
    return "pad connection"


# A segment is measured across the shape that holds it, at right angles to its run. The
# narrowest grid shape is taken, else the narrowest pin, and a via's own metal or a cell's
# pin only where nothing else holds the segment.
KIND_RANK = {"via metal": 2, "cell pin": 3}


def narrowest(wires, indices, run):
    choices = []
    for index in indices:
        box, kind = wires.boxes[index]
        across = box[3] - box[1] if run == "x" else box[2] - box[0] if run == "y" else min(box[2] - box[0], box[3] - box[1])
        choices.append((KIND_RANK.get(kind, 1 if kind.endswith("pin") else 0), across, kind))
    rank, width, kind = min(choices)
    return kind, width


def judge(name, rows, design, stack, limits, scale):
    net = design["nets"][name]
    order = {layer: index for index, (layer, _) in enumerate(stack)}
    wires = net["wires"]
    vias = net["vias"]
    segments = []
    via_load = {}
    unresolved = []
    for row in rows:
        lower, x0, y0, upper, x1, y1, current = row
        for layer in (lower, upper):
            if layer not in order or stack[order[layer]][1] != "ROUTING":
                raise CheckError(f"{name}: segment on {layer}, which is no routing layer of the technology LEF")
        current = abs(current)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if lower == upper:
            if lower not in limits:
                raise CheckError(f"the technology LEF gives {lower} no DCCURRENTDENSITY")
            start = wires.at(lower, x0, y0)
            end = wires.at(lower, x1, y1)
            if not start or not end:
                unresolved.append(f"{lower} segment ({x0}, {y0}) to ({x1}, {y1}) has an end on no {name} shape")
                continue
            run = "x" if abs(x1 - x0) > abs(y1 - y0) else "y" if abs(y1 - y0) > 0 else ""
            both = set(start) & set(end)
            if both:
                kind, width = narrowest(wires, both, run)
            else:
                kind, width = min(narrowest(wires, start, run), narrowest(wires, end, run), key=lambda item: item[1])
            if width <= 0:
                raise CheckError(f"{name}: {lower} {kind} at ({x0}, {y0}) has no width")
            ratio = scale * current * 1000 / (width * limits[lower])
            if kind == "cell pin":
                region = "cell pin"
            elif kind == "pad pin":
                region = "pad connection"
            else:
                region = region_of(middle, net)
            segments.append((lower, region, ratio, current, f"{width:.2f} um {kind}", middle, ((x0, y0), (x1, y1))))
            continue
        if order[lower] > order[upper]:
            lower, upper, x0, y0, x1, y1 = upper, lower, x1, y1, x0, y0
        if order[upper] - order[lower] != 2:
            raise CheckError(f"{name}: segment from {lower} to {upper} skips a layer")
        cut = stack[order[lower] + 1][0]

        # The analysis can join nodes beside a via rather than on it, so the nearest via within the hop is taken
        reach = max(math.dist((x0, y0), (x1, y1)), TOLERANCE_UM)
        found = vias.near(cut, middle[0], middle[1], reach)
        if not found:
            unresolved.append(f"{lower} ({x0}, {y0}) to {upper} ({x1}, {y1}) meets no {cut} via")
            continue
        gap, index = min(found)
        via_load.setdefault(index, []).append((current, middle))

    # Spread a via's cuts evenly over the resistors that the analysis made of it
    for index, loads in via_load.items():
        box, (via_name, cuts, cut) = vias.boxes[index]
        if cut not in limits:
            raise CheckError(f"the technology LEF gives {cut} no DCCURRENTDENSITY")
        share = cuts / len(loads)
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for current, middle in loads:
            ratio = scale * current * 1000 / (share * limits[cut])
            segments.append((cut, region_of(center, net), ratio, current,
                             f"{cuts} cuts in {len(loads)} parts, {via_name}", middle, (center, center)))
    return segments, unresolved


# Pictures: a raster of the die, outlines, a colour scale and a 5x7 font

FONT = {
    " ": "0000000000", ".": "0060600000", ",": "0050300000", "%": "2313086462", "-": "0808080808",
    "(": "001c224100", ")": "0041221c00", "/": "2010080402", ":": "0036360000", "=": "1414141414",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31", "4": "1814127f10",
    "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936", "9": "064949291e",
    "A": "7c1211127c", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f", "X": "6314081463", "Y": "0708700807",
    "Z": "6151494543", "a": "2054545478", "b": "7f48444438", "c": "3844444420", "d": "384444487f",
    "e": "3854545418", "f": "087e090102", "g": "0c5252523e", "h": "7f08040478", "i": "00447d4000",
    "j": "2040443d00", "k": "7f10284400", "l": "00417f4000", "m": "7c04180478", "n": "7c08040478",
    "o": "3844444438", "p": "7c14141408", "q": "081414187c", "r": "7c08040408", "s": "4854545420",
    "t": "043f444020", "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c", "x": "4428102844",
    "y": "0c5050503c", "z": "4464544c44",
}
SCALE_STOPS = numpy.array([[0.0, 20, 20, 120], [0.25, 0, 90, 255], [0.5, 0, 220, 220],
                           [0.75, 250, 230, 0], [1.0, 230, 20, 20]])
EMPTY = (40, 40, 40)
OVER = (255, 0, 255)


def colours(values):
    channels = [numpy.interp(values, SCALE_STOPS[:, 0], SCALE_STOPS[:, column]) for column in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_text(image, x, y, text, colour=(230, 230, 230), size=2):
    for character in text:
        if character not in FONT:
            raise CheckError(f"no glyph for {character!r}")
        columns = bytes.fromhex(FONT[character])
        for column, bits in enumerate(columns):
            for row in range(7):
                if bits >> row & 1:
                    left = x + column * size
                    top = y + row * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size


class Canvas:
    def __init__(self, die, pixels=900, margin=40, legend=260):
        self.die = die
        self.step = (die[2] - die[0]) / pixels
        self.size = pixels
        self.margin = margin
        self.image = numpy.full((pixels + 2 * margin, pixels + margin + legend, 3), 16, numpy.uint8)

    def pixel(self, x, y):
        column = int((x - self.die[0]) / self.step)
        row = self.size - 1 - int((y - self.die[1]) / self.step)
        return min(max(column, 0), self.size - 1), min(max(row, 0), self.size - 1)

    def paint(self, field, top):
        shown = numpy.full(field.shape + (3,), EMPTY, numpy.uint8)
        known = ~numpy.isnan(field)
        scaled = numpy.where(known, field / top, 0.0)
        shown[known] = colours(numpy.clip(scaled[known], 0, 1))
        shown[known & (scaled > 1)] = OVER
        self.image[self.margin:self.margin + self.size, self.margin:self.margin + self.size] = shown

    def outline(self, box, colour, dashed=False):
        left, top = self.pixel(box[0], box[3])
        right, bottom = self.pixel(box[2], box[1])
        for row in (top, bottom):
            for column in range(left, right + 1):
                if not dashed or column // 6 % 2 == 0:
                    self.image[self.margin + row, self.margin + column] = colour
        for column in (left, right):
            for row in range(top, bottom + 1):
                if not dashed or row // 6 % 2 == 0:
                    self.image[self.margin + row, self.margin + column] = colour

    def legend(self, top, ticks, label, caption, over_label):
        left = self.margin + self.size + 30
        height = self.size - 160
        upper = self.margin + 30
        draw_text(self.image, left, self.margin, caption)
        ramp = numpy.linspace(1, 0, height)
        self.image[upper:upper + height, left:left + 30] = colours(ramp)[:, None, :]
        for value in ticks:
            row = upper + int((1 - value / top) * (height - 1))
            self.image[row, left + 30:left + 36] = (230, 230, 230)
            draw_text(self.image, left + 42, row - 7, label(value))
        if over_label:
            self.image[upper + height + 20:upper + height + 40, left:left + 30] = OVER
            draw_text(self.image, left + 42, upper + height + 23, over_label)
        self.image[upper + height + 60:upper + height + 80, left:left + 30] = EMPTY
        draw_text(self.image, left + 42, upper + height + 63, "no data")

    def mark(self, x, y, colour, reach=4):
        column, row = self.pixel(x, y)
        top = self.margin + max(row - reach, 0)
        left = self.margin + max(column - reach, 0)
        self.image[top:self.margin + row + reach + 1, left:self.margin + column + reach + 1] = colour


def frame(canvas, design, net_name, title):
    canvas.outline(design["die"], (120, 120, 120))
    canvas.outline(design["core"], (180, 180, 180))
    for box in design["srams"]:
        canvas.outline(box, (255, 255, 255))
    for box, master in design["pads"]:
        feeds = master.lower().endswith("pad" + net_name.lower())
        canvas.outline(box, (0, 255, 0) if feeds else (150, 150, 150))
    canvas.outline(design["keepout"], (255, 128, 255), dashed=True)
    draw_text(canvas.image, canvas.margin, 12, title)


def ir_map(path, design, net_name, points, volts, title):
    canvas = Canvas(design["die"])
    field = numpy.full((canvas.size, canvas.size), numpy.nan)
    for x, y, drop in points:
        column, row = canvas.pixel(x, y)
        if numpy.isnan(field[row, column]) or drop > field[row, column]:
            field[row, column] = drop

    # Spread each pin's drop over a few pixels so that rows of cells read as an area
    for _ in range(4):
        grown = field.copy()
        for shift_row, shift_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            moved = numpy.roll(field, (shift_row, shift_column), axis=(0, 1))
            grown = numpy.where(numpy.isnan(grown), moved, numpy.fmax(grown, moved))
        field = grown
    top = max(float(numpy.nanmax(field)), 1e-9)
    canvas.paint(field, top)
    frame(canvas, design, net_name, title)
    ticks = [top * fraction for fraction in (0, 0.25, 0.5, 0.75, 1.0)]
    canvas.legend(top, ticks, lambda value: f"{value:.1f} mV {100 * value / 1000 / volts:.2f}%", "static drop", None)
    write_png(path, canvas.image)


def density_map(path, design, net_name, segments, limit, title):
    canvas = Canvas(design["die"])
    field = numpy.full((canvas.size, canvas.size), numpy.nan)
    for layer, region, ratio, current, what, middle, ends in segments:
        (x0, y0), (x1, y1) = ends
        column0, row0 = canvas.pixel(x0, y0)
        column1, row1 = canvas.pixel(x1, y1)
        steps = max(abs(column1 - column0), abs(row1 - row0), 1)
        columns = numpy.round(numpy.linspace(column0, column1, steps + 1)).astype(int)
        rows = numpy.round(numpy.linspace(row0, row1, steps + 1)).astype(int)
        existing = field[rows, columns]
        field[rows, columns] = numpy.where(numpy.isnan(existing), ratio, numpy.fmax(existing, ratio))
    canvas.paint(field, limit)
    frame(canvas, design, net_name, title)
    ticks = [limit * fraction for fraction in (0, 0.25, 0.5, 0.75, 1.0)]
    canvas.legend(limit, ticks, lambda value: f"{value:.2f}", "of the DC limit", f"over {limit:.2f}")

    # Mark every segment over the limit, which a single pixel would hide
    for segment in segments:
        if segment[2] > limit:
            canvas.mark(*segment[5], OVER)
    write_png(path, canvas.image)


def report_line(segment, scale):
    layer, region, ratio, current, what, middle, ends = segment
    return (f"    {layer:<10} {ratio:6.3f} {scale * current * 1000:9.3f} mA"
            f"  ({middle[0]:8.2f}, {middle[1]:8.2f})  {what}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, required=True, help="supply of the analysis")
    parser.add_argument("--keepout-fraction", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=0.70)
    arguments = parser.parse_args()

    stack, limits = read_limits(arguments.lef)
    say(f"{len(limits)} DC limits in {arguments.lef}")
    design = read_design(arguments.odb, arguments.nets, arguments.keepout_fraction)
    os.makedirs(arguments.out, exist_ok=True)
    lines = []
    failures = []

    def tell(text):
        say(text)
        lines.append(text)

    for name in arguments.nets:
        rows = read_table(os.path.join(arguments.ir, f"{name}.current.csv"), CURRENT_COLUMNS, {1, 2, 4, 5, 6})
        say(f"{name}: {len(rows)} segments read")
        segments, unresolved = judge(name, rows, design, stack, limits, arguments.scale)
        if unresolved:
            failures.append(f"{name}: {len(unresolved)} segments match no shape of the database")
            for text in unresolved[:10]:
                tell(f"    {text}")

        # Worst segment of each layer, the pad connections apart and the cells' own pins left out
        order = {layer: index for index, (layer, _) in enumerate(stack)}
        worst = {}
        for segment in segments:
            key = (segment[1], segment[0])
            if key not in worst or segment[2] > worst[key][2]:
                worst[key] = segment
        tell(f"{name} current density at {arguments.scale} times the workload, as a fraction of the DC limit"
             f" (at most {arguments.limit:.2f})")
        tell(f"    {'layer':<10} {'ratio':>6} {'current':>12}  {'at (um)':<20}  measured in")
        for group, heading in (("grid", "straps, rings and vias"), ("pad connection", "pad connections"),
                               ("cell pin", "cell pins, not judged")):
            keys = sorted((key for key in worst if key[0] == group), key=lambda key: order[key[1]])
            if not keys:
                if group != "cell pin":
                    failures.append(f"{name}: no {heading} in the currents")
                continue
            tell(f"  {heading}:")
            for key in keys:
                tell(report_line(worst[key], arguments.scale))
                if group != "cell pin" and worst[key][2] > arguments.limit:
                    failures.append(f"{name} {key[1]} {heading} at {worst[key][2]:.3f} of the DC limit")
        judged = [segment for segment in segments if segment[1] != "cell pin"]
        over = sum(1 for segment in judged if segment[2] > arguments.limit)
        tell(f"  {over} of {len(judged)} judged segments and vias over {arguments.limit:.2f}")
        top = max(judged, key=lambda segment: segment[2])
        density_map(os.path.join(arguments.out, f"{name}_current_density.png"), design, name, judged, arguments.limit,
                    f"{name} current density at {arguments.scale:.2f}x workload, worst {top[2]:.2f} of the DC limit")

        # Current of each supply pad: the segments that leave its bond pad, at the workload
        bonds = sorted(design["bonds"].get(name, []), key=lambda bond: bond[1])
        if not bonds:
            failures.append(f"{name}: no bond pad on the net")
        # A pad under a quarter of the even share is taken as cut off from the core ring
        total = 0.0
        tell(f"{name} current of each supply pad at the workload")
        currents = []
        for box, pad in bonds:
            current = sum(abs(row[6]) for row in rows if inside(box, row[1], row[2]) != inside(box, row[4], row[5]))
            total += current
            currents.append((pad, current))
            tell(f"    {pad:<16} bond pad at ({(box[0] + box[2]) / 2:7.2f}, {(box[1] + box[3]) / 2:7.2f}) {current * 1000:7.2f} mA")
        tell(f"    {'all pads':<16} {'':<29} {total * 1000:7.2f} mA")
        share = total / len(bonds) if bonds else 0.0
        for pad, current in currents:
            if current <= 0.0 or current < share / 4:
                failures.append(f"{name} pad {pad} carries {current * 1000:.2f} mA, under a quarter of the"
                                f" {share * 1000:.2f} mA share of each pad")

        # Static drop at each pin
        pins = read_table(os.path.join(arguments.ir, f"{name}.voltage.csv"), VOLTAGE_COLUMNS, {3, 4, 5})
        ground = design["nets"][name]["ground"]
        nominal = 0.0 if ground else arguments.volts
        sign = -1 if ground else 1
        points = [(pin[3], pin[4], sign * (nominal - pin[5]) * 1000) for pin in pins]
        lowest = min(point[2] for point in points)
        if lowest < -1.0:
            failures.append(f"{name}: a pin is {-lowest:.1f} mV beyond the {nominal} V supply given")
        drops = numpy.array([point[2] for point in points])
        worst_pin = max(range(len(pins)), key=lambda index: points[index][2])
        percent = drops.max() / 10 / arguments.volts
        tell(f"{name} static drop at the workload: worst {drops.max():.2f} mV ({percent:.3f}%, {arguments.scale * percent:.3f}%"
             f" at {arguments.scale} times) at {pins[worst_pin][0]}/{pins[worst_pin][1]}, mean {drops.mean():.2f} mV"
             f" over {len(pins)} pins")
        ir_map(os.path.join(arguments.out, f"{name}_ir_drop.png"), design, name, points, arguments.volts,
               f"{name} static drop at the workload, worst {drops.max():.1f} mV ({drops.max() / 10 / arguments.volts:.2f}%)")
        say(f"{name}: maps written to {arguments.out}")

    with open(os.path.join(arguments.out, "power_maps.rpt"), "w") as stream:
        stream.write("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"ERROR {error}")
        sys.exit(1)
