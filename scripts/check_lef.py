# ----------------------------------------------------------------------------
# check_lef.py
# Abstract pins and obstructions against the layout's DEF
# ----------------------------------------------------------------------------

import re
import sys

METAL = re.compile(r"^M\d+$")


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, macro):
    pins = {}
    obstructions = {}
    size = None
    origin = (0, 0)
    found = False
    lines = open(path).read().splitlines()
    index = 0

    def statements(end):
        nonlocal index
        while index < len(lines):
            text = lines[index].split("#")[0].strip()
            index += 1
            if not text:
                continue
            if text == end:
                return
            yield text
        raise Unparsed(f"{path}: no '{end}'")

    while index < len(lines):
        text = lines[index].split("#")[0].strip()
        index += 1
        if text.startswith("MACRO ") and text.split()[1] == macro:
            found = True
            break
    if not found:
        raise Unparsed(f"{path}: no MACRO {macro}")

    for text in statements(f"END {macro}"):
        words = text.rstrip(";").split()
        if words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            continue
        if words[0] == "ORIGIN":
            origin = (nm(words[1]), nm(words[2]))
        if words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            for line in statements(f"END {name}"):
                fields = line.rstrip(";").split()
                if fields[0] == "DIRECTION":
                    pin["direction"] = fields[1]
                elif fields[0] == "USE":
                    pin["use"] = fields[1]
                elif fields[0] == "SHAPE":
                    continue
                elif fields[0] == "PORT":
                    layer = None
                    for shape in statements("END"):
                        parts = shape.rstrip(";").split()
                        if parts[0] == "LAYER":
                            layer = parts[1]
                        elif parts[0] == "RECT" and layer:
                            pin["shapes"].add((layer,) + box(parts[1:5]))
                        else:
                            raise Unparsed(f"{path}: pin {name}: {shape}")
                else:
                    raise Unparsed(f"{path}: pin {name}: {line}")
            pins[name] = pin
        elif words[0] == "OBS":
            layer = None
            for shape in statements("END"):
                parts = shape.rstrip(";").split()
                if parts[0] == "LAYER":
                    layer = parts[1]
                    obstructions.setdefault(layer, [])
                elif parts[0] == "RECT" and layer:
                    obstructions[layer].append(box(parts[1:5]))
                else:
                    raise Unparsed(f"{path}: OBS: {shape}")
        else:
            raise Unparsed(f"{path}: {text}")

    # ORIGIN shifts every shape onto the placement point.
    def shift(shape):
        return (shape[0] + origin[0], shape[1] + origin[1], shape[2] + origin[0], shape[3] + origin[1])

    for pin in pins.values():
        pin["shapes"] = {(shape[0],) + shift(shape[1:]) for shape in pin["shapes"]}
    obstructions = {layer: [shift(shape) for shape in shapes] for layer, shapes in obstructions.items()}
    return size, pins, obstructions


def nm(text):
    return round(float(text) * 1000)


def box(values):
    x1, y1, x2, y2 = (nm(value) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS")
    scale = 1000 / int(units.group(1))
    origin = (int(die.group(1)), int(die.group(2)))
    size = (round((int(die.group(3)) - origin[0]) * scale), round((int(die.group(4)) - origin[1]) * scale))

    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unparsed(f"{path}: PINS: {statement.strip()[:80]}")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        position = 2
        while position < len(tokens):
            word = tokens[position]
            if word != "+":
                raise Unparsed(f"{path}: pin {name}: {word}")
            key = tokens[position + 1]
            position += 2
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = tokens[position]
                position += 1
            elif key == "SPECIAL":
                continue
            elif key == "PORT":
                ports.append({"shapes": [], "place": None})
            elif key == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = tokens[position]
                if tokens[position + 1] != "(" or tokens[position + 5] != "(":
                    raise Unparsed(f"{path}: pin {name}: LAYER {layer}")
                x1, y1 = int(tokens[position + 2]), int(tokens[position + 3])
                x2, y2 = int(tokens[position + 6]), int(tokens[position + 7])
                ports[-1]["shapes"].append((layer, x1, y1, x2, y2))
                position += 9
            elif key in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["place"] = (int(tokens[position + 1]), int(tokens[position + 2]), tokens[position + 4])
                position += 5
            else:
                raise Unparsed(f"{path}: pin {name}: + {key}")
        for port in ports:
            if port["place"] is None:
                raise Unparsed(f"{path}: pin {name} has a port without a place")
            x, y, orient = port["place"]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                corners = [turn(orient, x1, y1), turn(orient, x2, y2)]
                xs = [round((x + dx - origin[0]) * scale) for dx, _ in corners]
                ys = [round((y + dy - origin[1]) * scale) for _, dy in corners]
                pin["shapes"].add((layer, min(xs), min(ys), max(xs), max(ys)))
        pins[name] = pin

    # Metal layers that carry wires or pins. A layer that only vias reach is
    # counted as empty, so its obstruction is reported rather than passed.
    wired = set()
    for block in re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;\n(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S):
        wired.update(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (M\d+)\b", block))
    for pin in pins.values():
        wired.update(shape[0] for shape in pin["shapes"])
    return size, pins, wired


def turn(orient, x, y):
    table = {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x),
    }
    if orient not in table:
        raise Unparsed(f"orientation {orient}")
    return table[orient]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(lef_path, def_path, macro):
    lef_size, lef_pins, obstructions = read_lef(lef_path, macro)
    def_size, def_pins, wired = read_def(def_path)
    faults = []

    if lef_size != def_size:
        faults.append(f"size {lef_size} nm in the LEF, die {def_size} nm in the DEF")

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF only")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                faults.append(f"pin {name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        for shape in sorted(def_pin["shapes"] - lef_pin["shapes"]):
            faults.append(f"pin {name}: DEF shape {describe(shape)} is not in the LEF")
        for shape in sorted(lef_pin["shapes"] - def_pin["shapes"]):
            faults.append(f"pin {name}: LEF shape {describe(shape)} is not in the DEF")

    # Every metal that the layout uses is blocked, and no other, inside the die.
    blocked = {layer for layer in obstructions if METAL.match(layer) and obstructions[layer]}
    for layer in sorted(wired - blocked):
        faults.append(f"layer {layer} carries metal in the DEF and has no obstruction")
    for layer in sorted(blocked - wired):
        faults.append(f"layer {layer} is obstructed but carries no metal in the DEF")
    for layer, shapes in sorted(obstructions.items()):
        for shape in shapes:
            if shape[0] < 0 or shape[1] < 0 or shape[2] > def_size[0] or shape[3] > def_size[1]:
                faults.append(f"obstruction {describe((layer,) + shape)} leaves the die")

    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    return faults, len(def_pins), shapes, sorted(wired)


def describe(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1 / 1000:g} {y1 / 1000:g}) ({x2 / 1000:g} {y2 / 1000:g})"


def main():
    if len(sys.argv) != 4:
        print("usage: check_lef.py LEF DEF MACRO")
        return 1
    lef_path, def_path, macro = sys.argv[1:]
    try:
        faults, pins, shapes, layers = compare(lef_path, def_path, macro)
    except OSError as error:
        print(f"check_lef: FAIL missing {error.filename}")
        return 1
    except (Unparsed, ValueError, IndexError) as error:
        print(f"check_lef: FAIL unparsed {error}")
        return 1
    for fault in faults:
        print(f"check_lef: FAIL {fault}")
    if faults:
        print(f"check_lef: FAIL {len(faults)} differences between {lef_path} and {def_path}")
        return 1
    print(f"check_lef: PASS {pins} pins, {shapes} shapes, obstructions on {' '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
