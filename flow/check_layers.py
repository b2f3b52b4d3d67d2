# Layers above M7 and pin edges

import fnmatch
import re
import sys

import klayout.db as kdb

# GDS layer numbers of the kit's stream map, and the LEF names
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
REMOVED = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
REMOVED_NAMES = set(REMOVED.values()) | {"Pad"}

# Edge and layer of each interface in the floorplan
EDGES = {
    "north": (["fs_*", "cr_*"], "M5"),
    "east": (["fc_xoff*"], "M4"),
    "south": (["apb_*", "pclk", "presetn", "clk", "rst_n", "scan_*", "test_mode"], "M5"),
}
TOLERANCE = 0.0005


def check_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = {}
    metals = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count == 0:
            continue
        if info.layer in REMOVED:
            name = f"{REMOVED[info.layer]} ({info.layer}/{info.datatype})"
            found[name] = found.get(name, 0) + count
        elif info.layer in METALS:
            metals.add(METALS[info.layer])
    print(f"check_layers: {path}: top cell {top.name}, metals {' '.join(sorted(metals))}")
    return found


def check_lef(path):
    found = {}
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match and match.group(1) in REMOVED_NAMES:
                name = match.group(1)
                found[name] = found.get(name, 0) + 1
                if found[name] == 1:
                    print(f"check_layers: {path}:{number}: {line.strip()}")
    print(f"check_layers: {path}: LEF read")
    return found


def read_pins(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2 and pin is None:
                pin = {"use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] in pins:
                pin = None
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [word for word in words[1:] if word != ";"]
                if numbers[0] == "MASK":
                    numbers = numbers[2:]
                if len(numbers) != 4:
                    raise ValueError(f"{path}:{number}: unread rectangle: {line.strip()}")
                pin["shapes"].append((layer, *map(float, numbers)))
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}:{number}: pin shape that this check does not read: {line.strip()}")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins


def edge_of(size, shape):
    width, height = size
    _, x_low, y_low, x_high, y_high = shape
    edges = []
    if abs(y_high - height) <= TOLERANCE:
        edges.append("north")
    if abs(y_low) <= TOLERANCE:
        edges.append("south")
    if abs(x_high - width) <= TOLERANCE:
        edges.append("east")
    if abs(x_low) <= TOLERANCE:
        edges.append("west")
    return edges


# Each signal pin lies on the edge and layer that the floorplan gives its interface
def check_edges(path):
    size, pins = read_pins(path)
    wrong = []
    counts = {edge: 0 for edge in EDGES}
    for edge, (patterns, _) in EDGES.items():
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in pins):
                wrong.append(f"no pin matches {pattern} ({edge})")
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = [edge for edge, (patterns, _) in EDGES.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(wanted) != 1:
            wrong.append(f"{name} belongs to no interface" if not wanted else f"{name} matches {' and '.join(wanted)}")
            continue
        edge = wanted[0]
        layer = EDGES[edge][1]
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
            continue
        places = sorted({f"{'/'.join(edge_of(size, shape)) or 'inside'} on {shape[0]}" for shape in pin["shapes"]})
        if any(edge not in edge_of(size, shape) or shape[0] != layer for shape in pin["shapes"]):
            wrong.append(f"{name} is {', '.join(places)}, wanted {edge} on {layer}")
        else:
            counts[edge] += 1
    for problem in wrong:
        print(f"check_layers: {path}: {problem}")
    summary = ", ".join(f"{counts[edge]} {edge} on {EDGES[edge][1]}" for edge in EDGES)
    print(f"check_layers: {path}: signal pins on their edges: {summary}")
    return len(wrong)


failed = False
if len(sys.argv) < 2:
    print("usage: check_layers.py GDS_OR_LEF ...", file=sys.stderr)
    sys.exit(2)
for path in sys.argv[1:]:
    if path.endswith(".lef"):
        try:
            misplaced = check_edges(path)
        except (OSError, ValueError) as error:
            print(f"check_layers: {error}")
            misplaced = 1
        if misplaced:
            failed = True
            print(f"check_layers: {path}: pin check failed, {misplaced} {'problem' if misplaced == 1 else 'problems'}")
    found = check_lef(path) if path.endswith(".lef") else check_gds(path)
    if found:
        failed = True
        for name, count in sorted(found.items()):
            print(f"check_layers: {path}: {count} shapes on {name}")
    else:
        print(f"check_layers: {path}: nothing on {', '.join(sorted(REMOVED_NAMES))}")
sys.exit(1 if failed else 0)
