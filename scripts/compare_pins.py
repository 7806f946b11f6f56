import argparse
import sys
from fractions import Fraction

# The reduced outline gives up the southern 4% of the base die's height.
BAND_FRACTION = Fraction(4, 100)
DETAIL_LINES = 10
# A supply strap ends at the core's edge, and the core's edges lie on the
# row grid (0.27 um), which a band that is no whole number of rows does not
# keep; so a strap's end may lie up to one row from where the die edge puts it.
SUPPLY_END_TOLERANCE = Fraction(27, 100)

# DEF orientation as a map of a shape's offset from the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def box(self):
        return (min(shape[1] for shape in self.shapes), min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes), max(shape[4] for shape in self.shapes))


class View:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.pins = {}


def statements(lines, start):
    """DEF statements of a section, each as a list of words, up to its END line"""
    words = []
    for number, line in lines:
        if not words and line.strip().startswith("END "):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield number, words[:-1]
            words = []
    raise ReadError(f"the section opened at line {start} has no END")


def read_def(path):
    view = View(path)
    units = None
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [word for word in words[1:] if word not in ("(", ")", ";")]
                if units is None or len(numbers) != 4:
                    raise ReadError(f"{path}:{number}: the die is not a rectangle after UNITS")
                x0, y0, x1, y1 = (Fraction(int(value), units) for value in numbers)
                view.die = (x0, y0, x1, y1)
            elif words[:1] == ["PINS"]:
                for at, statement in statements(lines, number):
                    pin = read_def_pin(path, at, statement, units)
                    if pin.name in view.pins:
                        raise ReadError(f"{path}:{at}: pin {pin.name} is given twice")
                    view.pins[pin.name] = pin
                break
    if view.die is None or not view.pins:
        raise ReadError(f"{path}: no DIEAREA or no PINS section")
    return view


def read_def_pin(path, number, words, units):
    if words[0] != "-" or len(words) < 2:
        raise ReadError(f"{path}:{number}: not a pin: {' '.join(words[:6])}")
    pin = Pin(words[1])
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ReadError(f"{path}:{number}: unread word {words[index]} in pin {pin.name}")
        key = words[index + 1]
        if key == "NET":
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "DIRECTION":
            pin.direction = words[index + 2]
            index += 3
        elif key == "USE":
            pin.use = words[index + 2]
            index += 3
        elif key == "PORT":
            ports.append({"shapes": [], "place": None})
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            numbers = [word for word in words[index + 3:index + 11] if word not in ("(", ")")]
            if len(numbers) != 4 or words[index + 3] != "(":
                raise ReadError(f"{path}:{number}: pin {pin.name} has a LAYER shape that is not a rectangle")
            if not ports:
                ports.append({"shapes": [], "place": None})
            ports[-1]["shapes"].append((layer, *(int(value) for value in numbers)))
            index += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            if not ports or words[index + 2] != "(" or words[index + 5] != ")":
                raise ReadError(f"{path}:{number}: pin {pin.name} has an unread placement")
            ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        else:
            raise ReadError(f"{path}:{number}: pin {pin.name} has {key}, which this script does not read")
    for port in ports:
        if port["place"] is None:
            raise ReadError(f"{path}:{number}: pin {pin.name} has a port without placement")
        x, y, orientation = port["place"]
        if orientation not in ORIENTATIONS:
            raise ReadError(f"{path}:{number}: pin {pin.name} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            pin.shapes.append((layer, *(Fraction(value, units) for value in (xs[0], ys[0], xs[1], ys[1]))))
    if not pin.shapes:
        raise ReadError(f"{path}:{number}: pin {pin.name} has no shape")
    return pin


def read_lef(path, design):
    view = View(path)
    origin = (Fraction(0), Fraction(0))
    size = None
    pin = None
    layer = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[:2] == ["MACRO", design]:
                    section = "macro"
                continue
            if section == "obstruction":
                if words == ["END"]:
                    section = "macro"
                continue
            if section == "port":
                if words == ["END"]:
                    section = "pin"
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    x0, y0, x1, y1 = (Fraction(value) for value in words[1:5])
                    pin.shapes.append((layer, x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1]))
                else:
                    raise ReadError(f"{path}:{number}: unread line in pin {pin.name}: {line.strip()}")
                continue
            if section == "pin":
                if words == ["END", pin.name]:
                    if not pin.shapes:
                        raise ReadError(f"{path}:{number}: pin {pin.name} has no shape")
                    view.pins[pin.name] = pin
                    section = "macro"
                elif words[0] == "DIRECTION":
                    pin.direction = words[1]
                elif words[0] == "USE":
                    pin.use = words[1]
                elif words[0] == "PORT":
                    section = "port"
                    layer = None
                elif words[0] not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                                      "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                    raise ReadError(f"{path}:{number}: unread line in pin {pin.name}: {line.strip()}")
                continue
            if words[0] == "PIN":
                pin = Pin(words[1])
                if pin.name in view.pins:
                    raise ReadError(f"{path}:{number}: pin {pin.name} is given twice")
                section = "pin"
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "ORIGIN":
                origin = (Fraction(words[1]), Fraction(words[2]))
            elif words[0] == "SIZE":
                size = (Fraction(words[1]), Fraction(words[3]))
            elif words == ["END", design]:
                break
    if size is None or not view.pins:
        raise ReadError(f"{path}: no macro {design} with a SIZE and pins")
    view.die = (Fraction(0), Fraction(0), size[0], size[1])
    return view


def side(pin, die):
    """the die edge that a signal pin touches, 'supply', or 'inside' or 'corner' for the others"""
    if pin.use in ("POWER", "GROUND"):
        return "supply"
    x0, y0, x1, y1 = pin.box()
    touched = [name for name, touches in (("west", x0 <= die[0]), ("south", y0 <= die[1]),
                                          ("east", x1 >= die[2]), ("north", y1 >= die[3])) if touches]
    if len(touched) > 1:
        return "corner"
    return touched[0] if touched else "inside"


def microns(value):
    return f"{float(value):.4f}".rstrip("0").rstrip(".")


def shapes_text(shapes):
    return ", ".join(f"{layer} ({microns(x0)},{microns(y0)};{microns(x1)},{microns(y1)})"
                     for layer, x0, y0, x1, y1 in sorted(shapes))


def shifted(shapes, dx, dy):
    return sorted((layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in shapes)


def compare(kind, base, reduced, base_name, reduced_name):
    """compares the pins of two views of one kind, prints the findings and returns the count of faults"""
    faults = []
    notes = []
    bx0, by0, bx1, by1 = base.die
    rx0, ry0, rx1, ry1 = reduced.die
    base_height = by1 - by0
    reduced_height = ry1 - ry0
    band = base_height - reduced_height
    limit = base_height * (1 - BAND_FRACTION)
    # The chip's frame is the base's, with the west and north edges of the
    # two dies in line. Expected shapes are given in the reduced die's frame.
    north_dx = rx0 - bx0
    north_dy = ry1 - by1
    south_dy = ry0 - by0

    print(f"{kind} {base_name}: {base.path}, die {microns(bx1 - bx0)} x {microns(base_height)} um, {len(base.pins)} pins")
    print(f"{kind} {reduced_name}: {reduced.path}, die {microns(rx1 - rx0)} x {microns(reduced_height)} um,"
          f" {len(reduced.pins)} pins, band {microns(band)} um")
    if rx1 - rx0 != bx1 - bx0:
        faults.append(("die", f"{reduced_name} is {microns(rx1 - rx0)} um wide, {base_name} {microns(bx1 - bx0)} um"))
    if reduced_height > limit:
        faults.append(("die", f"{reduced_name} is {microns(reduced_height)} um tall, more than"
                              f" {microns(limit)} um, {microns(100 - 100 * BAND_FRACTION)}% of {base_name}"))

    sides = {}
    for name in sorted(set(base.pins) | set(reduced.pins)):
        if name not in reduced.pins:
            faults.append(("pins", f"{name} ({side(base.pins[name], base.die)}) only in {base_name}"))
            continue
        if name not in base.pins:
            faults.append(("pins", f"{name} ({side(reduced.pins[name], reduced.die)}) only in {reduced_name}"))
            continue
        old = base.pins[name]
        new = reduced.pins[name]
        where = side(old, base.die)
        sides.setdefault(where, []).append(name)
        if (old.direction, old.use) != (new.direction, new.use):
            faults.append((where, f"{name} is {old.direction} {old.use} in {base_name},"
                                  f" {new.direction} {new.use} in {reduced_name}"))
        old_shapes = sorted(old.shapes)
        if where == "south":
            expected = shifted(old_shapes, north_dx, south_dy)
            rule = "moved by the band"
        elif where == "supply":
            # Supply straps end where the die does: a shape's north end stays
            # in the chip's frame, and a south end inside the band moves with
            # the south edge.
            expected = sorted(
                (layer, x0 + north_dx, (y0 + south_dy if y0 < by0 + band else y0 + north_dy), x1 + north_dx, y1 + north_dy)
                for layer, x0, y0, x1, y1 in old_shapes)
            rule = "with ends that follow the die edges within a row"
        else:
            expected = shifted(old_shapes, north_dx, north_dy)
            rule = "in place in the chip's frame"
        if where == "supply":
            matched = len(new.shapes) == len(expected) and all(
                a[0] == b[0] and a[1] == b[1] and a[3] == b[3]
                and abs(a[2] - b[2]) <= SUPPLY_END_TOLERANCE and abs(a[4] - b[4]) <= SUPPLY_END_TOLERANCE
                for a, b in zip(sorted(new.shapes), expected))
        else:
            matched = sorted(new.shapes) == expected
        if not matched:
            faults.append((where, f"{name} is not {rule}: {reduced_name} has {shapes_text(new.shapes)},"
                                  f" {base_name} gives {shapes_text(expected)} in {reduced_name}'s frame"))
        if where in ("inside", "corner"):
            notes.append(f"{name} lies {'on two edges' if where == 'corner' else 'away from every edge'}")

    # south pins in the order of their west edges
    def order(view, names):
        return sorted(names, key=lambda name: (view.pins[name].box()[0], name))

    south = sides.get("south", [])
    base_order = order(base, south)
    reduced_order = order(reduced, [name for name in reduced.pins if side(reduced.pins[name], reduced.die) == "south"])
    if base_order != reduced_order:
        first = next((index for index, (a, b) in enumerate(zip(base_order, reduced_order)) if a != b),
                     min(len(base_order), len(reduced_order)))
        faults.append(("south order", f"the south pins part at position {first + 1} from the west:"
                                      f" {' '.join(base_order[first:first + 3])} in {base_name},"
                                      f" {' '.join(reduced_order[first:first + 3])} in {reduced_name}"))

    counted = {}
    for where, _ in faults:
        counted[where] = counted.get(where, 0) + 1
    rules = {"south": "moved by the band", "supply": "with ends that follow the die edges within a row"}
    for where in ("north", "west", "east", "south", "supply", "inside", "corner"):
        names = sides.get(where, [])
        if not names:
            continue
        bad = counted.get(where, 0)
        layers = sorted({shape[0] for name in names for shape in base.pins[name].shapes})
        print(f"{'FAIL' if bad else 'PASS'} {kind} {where}: {len(names) - bad} of {len(names)} pins"
              f" {rules.get(where, 'in place')} ({', '.join(layers)})")
        if where == "south":
            print(f"{'FAIL' if 'south order' in counted else 'PASS'} {kind} south order:"
                  f" {len(base_order)} pins in {base_name}, {len(reduced_order)} in {reduced_name}"
                  f"{', the same from west to east' if 'south order' not in counted else ', in another order'}")
    for where in ("die", "pins"):
        if where in counted:
            print(f"FAIL {kind} {where}: {counted[where]} fault{'s' if counted[where] > 1 else ''}")
    for note in notes:
        print(f"note {kind}: {note}")
    shown = {}
    for where, text in faults:
        shown[where] = shown.get(where, 0) + 1
        if shown[where] <= DETAIL_LINES:
            print(f"  {kind} {where}: {text}")
        elif shown[where] == DETAIL_LINES + 1:
            print(f"  {kind} {where}: {counted[where] - DETAIL_LINES} more")
    return len(faults)


def same_pins(kind, lef, definition):
    """the abstract of a revision against its own final DEF"""
    faults = []
    for name in sorted(set(lef.pins) | set(definition.pins)):
        if name not in lef.pins or name not in definition.pins:
            faults.append(f"{name} only in the {'DEF' if name in definition.pins else 'abstract'}")
        elif sorted(lef.pins[name].shapes) != shifted(definition.pins[name].shapes, -definition.die[0], -definition.die[1]):
            faults.append(f"{name}: abstract {shapes_text(lef.pins[name].shapes)},"
                          f" DEF {shapes_text(definition.pins[name].shapes)}")
    if lef.die[2:] != (definition.die[2] - definition.die[0], definition.die[3] - definition.die[1]):
        faults.append("the abstract's SIZE is not the DEF's die")
    print(f"{'PASS' if not faults else 'FAIL'} {kind}: abstract and DEF give the same {len(definition.pins)} pins and die")
    for text in faults[:DETAIL_LINES]:
        print(f"  {kind}: {text}")
    return len(faults)


def main():
    parser = argparse.ArgumentParser(description="compare the die pins of the base and the reduced outline")
    parser.add_argument("--design", default="cru", help="macro of the abstracts")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--reduced-def", required=True)
    parser.add_argument("--reduced-lef", required=True)
    parser.add_argument("--names", default="A0,B0", help="names of the base and the reduced revision")
    args = parser.parse_args()
    base_name, reduced_name = args.names.split(",")

    try:
        base_def = read_def(args.base_def)
        reduced_def = read_def(args.reduced_def)
        base_lef = read_lef(args.base_lef, args.design)
        reduced_lef = read_lef(args.reduced_lef, args.design)
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the pins: {error}")
        return 2

    faults = compare("DEF", base_def, reduced_def, base_name, reduced_name)
    faults += compare("LEF", base_lef, reduced_lef, base_name, reduced_name)
    faults += same_pins(f"{base_name} views", base_lef, base_def)
    faults += same_pins(f"{reduced_name} views", reduced_lef, reduced_def)
    if faults:
        print(f"PINS DIFFER: {faults} faults")
        return 1
    print(f"PINS MATCH: north, west and east pins in place, south pins moved by the band in the same order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
