# ============================================================================
# layout_views.py
# DEF and LEF readers for the hand-off checks
# ============================================================================
"""Readers for the routed DEF and the block's LEF abstract.

Coordinates are returned as integer nanometres, so that shapes of the two
views compare exactly. Anything that these readers do not understand raises
ViewError instead of being skipped.
"""

import re
from dataclasses import dataclass, field


class ViewError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    # (layer, (x0, y0, x1, y1)) in nm, block coordinates
    shapes: list = field(default_factory=list)


@dataclass
class Component:
    name: str
    cell: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = ""


@dataclass
class Design:
    die: tuple
    units: int
    pins: dict
    components: dict
    # net name -> [(instance or "PIN", pin name)]
    nets: dict


def to_nm(value: str, units_per_um: float) -> int:
    return round(float(value) * 1000.0 / units_per_um)


# DEF orientations as (x, y) -> (x', y') about the pin origin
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


def oriented_box(box, orient):
    if orient not in ORIENTATIONS:
        raise ViewError(f"orientation {orient} not understood")
    transform = ORIENTATIONS[orient]
    x0, y0 = transform(box[0], box[1])
    x1, y1 = transform(box[2], box[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ---------------------------------------------------------------- DEF

def def_entries(lines):
    """Yield the text of each '- NAME ... ;' entry of a section."""
    entry = []
    for line in lines:
        stripped = line.strip()
        if not entry and not stripped.startswith("- "):
            continue
        entry.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(entry)
            entry = []
    if entry:
        raise ViewError(f"unterminated entry: {entry[0][:60]}")


def parse_def_pin(text, units, origin):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    pin = Pin(tokens[1])
    ports = []
    current = None
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token in ("+", ";"):
            position += 1
            continue
        if token == "NET":
            position += 2
        elif token == "SPECIAL":
            position += 1
        elif token == "DIRECTION":
            pin.direction = tokens[position + 1]
            position += 2
        elif token == "USE":
            pin.use = tokens[position + 1]
            position += 2
        elif token == "PORT":
            current = {"shapes": [], "place": None}
            ports.append(current)
            position += 1
        elif token == "LAYER":
            if current is None:
                current = {"shapes": [], "place": None}
                ports.append(current)
            layer = tokens[position + 1]
            position += 2
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            if tokens[position] != "(" or tokens[position + 4] != "(":
                raise ViewError(f"pin {pin.name}: LAYER shape not understood")
            box = tuple(to_nm(value, units) for value in
                        (tokens[position + 1], tokens[position + 2], tokens[position + 5], tokens[position + 6]))
            current["shapes"].append((layer, box))
            position += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            if current is None or tokens[position + 1] != "(":
                raise ViewError(f"pin {pin.name}: placement not understood")
            current["place"] = (to_nm(tokens[position + 2], units), to_nm(tokens[position + 3], units),
                                tokens[position + 5])
            position += 6
        else:
            raise ViewError(f"pin {pin.name}: '{token}' not understood")
    for port in ports:
        if port["place"] is None:
            raise ViewError(f"pin {pin.name}: a port without placement")
        x, y, orient = port["place"]
        for layer, box in port["shapes"]:
            x0, y0, x1, y1 = oriented_box(box, orient)
            pin.shapes.append((layer, (x0 + x - origin[0], y0 + y - origin[1], x1 + x - origin[0], y1 + y - origin[1])))
    return pin


def read_def(path, nets=True):
    """Die, pins, components and (optionally) net connections of a DEF."""
    units = None
    die = None
    pins = {}
    components = {}
    connections = {}
    section = None
    block = []
    component_pattern = re.compile(r"^- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
    connection_pattern = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise ViewError("DIEAREA is not a rectangle")
                    die = numbers
                elif re.match(r"^(PINS|COMPONENTS|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                    block = []
                    if section == "NETS" and not nets:
                        break
                continue
            if stripped == f"END {section}":
                if section == "PINS":
                    if units is None or die is None:
                        raise ViewError("PINS before UNITS or DIEAREA")
                    die_nm = tuple(to_nm(value, units) for value in die)
                    for text in def_entries(block):
                        pin = parse_def_pin(text, units, die_nm[:2])
                        pins[pin.name] = pin
                section = None
                continue
            if section == "PINS":
                block.append(line)
            elif section == "COMPONENTS":
                if not stripped.startswith("- "):
                    continue
                match = component_pattern.match(stripped)
                if not match:
                    raise ViewError(f"component not understood: {stripped[:60]}")
                name = match.group(1).replace("\\", "")
                component = Component(name, match.group(2))
                if match.group(3):
                    component.status = match.group(3)
                    component.x = to_nm(match.group(4), units)
                    component.y = to_nm(match.group(5), units)
                    component.orient = match.group(6)
                components[name] = component
            elif section == "NETS":
                # Connections end at the first '+' (routing follows)
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    connections[name] = []
                    collecting = True
                if not collecting:
                    continue
                text = stripped
                if "+" in text or text.endswith(";"):
                    text = text.split("+")[0].rstrip(";")
                    collecting = False
                connections[name].extend((instance.replace("\\", ""), pin)
                                         for instance, pin in connection_pattern.findall(text))
    if units is None or die is None or not pins:
        raise ViewError(f"{path}: UNITS, DIEAREA or PINS missing")
    die_nm = tuple(to_nm(value, units) for value in die)
    die_box = (0, 0, die_nm[2] - die_nm[0], die_nm[3] - die_nm[1])
    for component in components.values():
        component.x -= die_nm[0]
        component.y -= die_nm[1]
    return Design(die_box, units, pins, components, connections)


# ---------------------------------------------------------------- LEF

def read_lef(path):
    """Macros of a LEF: {name: {"size": (w, h), "class": str, "pins": {name: Pin}}}."""
    macros = {}
    macro = None
    pin = None
    layer = None
    in_obs = False
    skip_until = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if skip_until:
                if words[:2] == ["END", skip_until]:
                    skip_until = None
                continue
            keyword = words[0]
            if keyword == "PROPERTYDEFINITIONS":
                skip_until = "PROPERTYDEFINITIONS"
            elif macro is None:
                if keyword == "MACRO":
                    macro = {"name": words[1], "size": None, "class": "", "origin": (0, 0), "pins": {}}
            elif in_obs:
                if keyword == "END":
                    in_obs = False
            elif pin is not None:
                if keyword == "DIRECTION":
                    pin.direction = words[1]
                elif keyword == "USE":
                    pin.use = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4 or layer is None:
                        raise ViewError(f"{path}:{number}: RECT not understood")
                    x0, y0, x1, y1 = (round(float(value) * 1000) for value in values)
                    origin = macro["origin"]
                    pin.shapes.append((layer, (min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                                               max(x0, x1) + origin[0], max(y0, y1) + origin[1])))
                elif keyword in ("POLYGON", "VIA"):
                    raise ViewError(f"{path}:{number}: pin {pin.name} has a {keyword}, which is not read")
                elif keyword == "END" and len(words) > 1 and words[1] == pin.name:
                    macro["pins"][pin.name] = pin
                    pin = None
                    layer = None
            elif keyword == "PIN":
                pin = Pin(words[1])
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif keyword == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
    if macro is not None or pin is not None:
        raise ViewError(f"{path}: unterminated MACRO or PIN")
    return macros
