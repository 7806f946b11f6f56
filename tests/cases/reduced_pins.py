import argparse
import re
import sys
from decimal import Decimal

# Writes a reduced-outline copy of the base top's final DEF and abstract, for
# the pin comparison. The die loses the largest band that leaves it at most
# 96% as tall, north, west and east pins move down by the band so that they
# stay in place in the chip's frame, south pins keep their place at the
# south edge, and the supply straps keep their ends' distance from both
# edges. Only the die area, the pins and the abstract's obstructions are
# changed; the other DEF sections are copied as they are and never read by
# the comparison. The cases break this copy on purpose:
#   good        the copy as described
#   west_track  one west pin moved north by one track of its layer
#   south_swap  two neighbouring south pins on one layer exchanged
#   supply_short  the VDD straps end 0.5 um (nearly two rows) short of their
#               place at the north edge
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_in", required=True)
parser.add_argument("--lef", dest="lef_in", required=True)
parser.add_argument("--design", default="cru")
parser.add_argument("--out-def", required=True)
parser.add_argument("--out-lef", required=True)
parser.add_argument("--case", choices=["good", "west_track", "south_swap", "supply_short"], required=True)
parser.add_argument("--west-pin", default="chk0_valid")
args = parser.parse_args()

pin_start = re.compile(r"^\s*- (\S+) ")
layer_shape = re.compile(r"^(\s*\+ LAYER (\S+) \( )(-?\d+) (-?\d+)( \) \( )(-?\d+) (-?\d+)( \)\s*)$")
placement = re.compile(r"^(\s*\+ FIXED \( )(-?\d+) (-?\d+)( \) N ;\s*)$")

# pins of the base DEF
with open(args.def_in) as stream:
    lines = stream.readlines()
units = None
die = None
pins_begin = pins_end = None
for index, line in enumerate(lines):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        die = [int(value) for value in re.findall(r"-?\d+", line)]
        die_line = index
    elif line.startswith("PINS "):
        pins_begin = index
    elif line.startswith("END PINS"):
        pins_end = index
        break
if units is None or die is None or len(die) != 4 or die[:2] != [0, 0] or pins_begin is None or pins_end is None:
    sys.exit(f"{args.def_in}: no UNITS, DIEAREA from the origin or PINS section")
width, height = die[2], die[3]
reduced_height = height * 96 // 100
band = height - reduced_height
if band % 2:
    sys.exit(f"a band of {band} units cannot be split between the two ends of a strap")

pins = {}
name = None
for index in range(pins_begin + 1, pins_end):
    line = lines[index]
    match = pin_start.match(line)
    if match:
        name = match.group(1)
        pins[name] = {"lines": [index], "use": "SIGNAL", "shapes": [], "place": None}
        use = re.search(r"\+ USE (\S+)", line)
        if use:
            pins[name]["use"] = use.group(1)
        continue
    pins[name]["lines"].append(index)
    shape = layer_shape.match(line)
    fixed = placement.match(line)
    if shape:
        pins[name]["shapes"].append((index, shape.group(2), *(int(shape.group(number)) for number in (3, 4, 6, 7))))
    elif fixed:
        pins[name]["place"] = (index, int(fixed.group(2)), int(fixed.group(3)))
    elif line.strip() != "+ PORT":
        sys.exit(f"{args.def_in}:{index + 1}: line not understood: {line.strip()}")


def side(pin):
    if pin["use"] in ("POWER", "GROUND"):
        return "supply"
    _, x, y = pin["place"]
    x0 = min(x + shape[2] for shape in pin["shapes"])
    y0 = min(y + shape[3] for shape in pin["shapes"])
    x1 = max(x + shape[4] for shape in pin["shapes"])
    y1 = max(y + shape[5] for shape in pin["shapes"])
    for edge, touches in (("west", x0 <= 0), ("east", x1 >= width), ("north", y1 >= height), ("south", y0 <= 0)):
        if touches:
            return edge
    return "inside"


sides = {pin_name: side(pin) for pin_name, pin in pins.items()}
moves = {}  # pin name: shift in DEF units of (x, y), applied to the placement

# chosen pins of the broken cases
if args.case == "west_track":
    if sides.get(args.west_pin) != "west":
        sys.exit(f"{args.west_pin} is not a west pin")
    layer = pins[args.west_pin]["shapes"][0][1]
    steps = [int(line.split()[6]) for line in lines[:pins_begin]
             if line.startswith("TRACKS Y") and line.split()[8] == layer]
    if not steps:
        sys.exit(f"no horizontal tracks on {layer}")
    moves[args.west_pin] = (0, steps[0])
    print(f"west_track: {args.west_pin} moved north by {steps[0]} units, one {layer} track")
elif args.case == "south_swap":
    south = sorted((pins[pin_name]["place"][1] + pins[pin_name]["shapes"][0][2], pin_name)
                   for pin_name in pins if sides[pin_name] == "south")
    pair = next((first[1], second[1]) for first, second in zip(south, south[1:])
                if pins[first[1]]["shapes"][0][1] == pins[second[1]]["shapes"][0][1])
    first_place = pins[pair[0]]["place"]
    second_place = pins[pair[1]]["place"]
    moves[pair[0]] = (second_place[1] - first_place[1], second_place[2] - first_place[2])
    moves[pair[1]] = (first_place[1] - second_place[1], first_place[2] - second_place[2])
    print(f"south_swap: {pair[0]} and {pair[1]} exchanged")

short = {}  # supply pin name: DEF units that its straps lose at the north end
if args.case == "supply_short":
    if sides.get("VDD") != "supply":
        sys.exit("VDD is not a supply pin")
    short["VDD"] = units // 2
    print(f"supply_short: the VDD straps end {units // 2} units short at the north")

# reduced DEF
lines[die_line] = f"DIEAREA ( 0 0 ) ( {width} {reduced_height} ) ;\n"
for pin_name, pin in pins.items():
    index, x, y = pin["place"]
    dx, dy = moves.get(pin_name, (0, 0))
    where = sides[pin_name]
    if where == "supply":
        y -= band // 2
        for shape_index, layer, x0, y0, x1, y1 in pin["shapes"]:
            if y + band // 2 + y0 >= band:
                sys.exit(f"supply pin {pin_name} has a shape that does not reach into the band")
            lines[shape_index] = layer_shape.sub(
                lambda match: f"{match.group(1)}{x0} {y0 + band // 2}{match.group(5)}{x1} {y1 - band // 2 - short.get(pin_name, 0)}{match.group(8)}",
                lines[shape_index])
    elif where != "south":
        y -= band
    lines[index] = placement.sub(lambda match: f"{match.group(1)}{x + dx} {y + dy}{match.group(4)}", lines[index])
with open(args.out_def, "w") as stream:
    stream.writelines(lines)

# reduced abstract, in microns
scale = Decimal(units)
band_um = Decimal(band) / scale
reduced_um = Decimal(reduced_height) / scale
rect = re.compile(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;\s*)$")
output = []
pin_name = None
with open(args.lef_in) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin_name = words[1]
        elif words[:1] == ["OBS"]:
            pin_name = None
        elif words[:1] == ["SIZE"]:
            line = re.sub(r"BY \S+", f"BY {reduced_um}", line)
        match = rect.match(line)
        if match:
            x0, y0, x1, y1 = (Decimal(value) for value in match.group(2, 3, 4, 5))
            if pin_name is None:
                y1 = min(y1, reduced_um)
            else:
                where = sides[pin_name]
                dx, dy = (Decimal(value) / scale for value in moves.get(pin_name, (0, 0)))
                if where == "supply":
                    y1 -= band_um + Decimal(short.get(pin_name, 0)) / scale
                elif where != "south":
                    y0 -= band_um
                    y1 -= band_um
                x0, y0, x1, y1 = x0 + dx, y0 + dy, x1 + dx, y1 + dy
            line = f"{match.group(1)}{x0.normalize():f} {y0.normalize():f} {x1.normalize():f} {y1.normalize():f}{match.group(6)}"
        output.append(line)
with open(args.out_lef, "w") as stream:
    stream.writelines(output)
print(f"{args.case}: die {Decimal(width) / scale} x {reduced_um} um, band {band_um} um, {len(pins)} pins")
