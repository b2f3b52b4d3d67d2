# Layers above M7

import re
import sys

import klayout.db as kdb

# GDS layer numbers of the kit's stream map, and the LEF names
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}
REMOVED = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
REMOVED_NAMES = set(REMOVED.values()) | {"Pad"}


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


failed = False
if len(sys.argv) < 2:
    print("usage: check_layers.py GDS_OR_LEF ...", file=sys.stderr)
    sys.exit(2)
for path in sys.argv[1:]:
    found = check_lef(path) if path.endswith(".lef") else check_gds(path)
    if found:
        failed = True
        for name, count in sorted(found.items()):
            print(f"check_layers: {path}: {count} shapes on {name}")
    else:
        print(f"check_layers: {path}: nothing on {', '.join(sorted(REMOVED_NAMES))}")
sys.exit(1 if failed else 0)
