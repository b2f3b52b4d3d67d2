#!/usr/bin/env python3
"""Compare the routing of two databases of one design."""

import os
import re
import subprocess
import sys
import tempfile


def write_def(database, path):
    # Write the DEF in an OpenROAD session of its own
    script = "read_db {%s}\nwrite_def {%s}\n" % (database, path)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                       check=True, stdout=subprocess.DEVNULL)
    finally:
        os.unlink(handle.name)


def read_section(path, name):
    # Return each item of a DEF section by its name, as the text of its statement
    items = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("compare_routes: no %s section in %s" % (name, path))
    for statement in match.group(1).split(";\n"):
        statement = statement.strip()
        if statement.startswith("- "):
            # The ECO round takes the clock nets' spacing rule off, which leaves their wires as they are
            items[statement.split()[1]] = re.sub(r"\+ NONDEFAULTRULE \S+\s*", "", statement)
    return items


def measure(statement):
    # Count the wire length in DEF units and the vias of one net's routing
    length = 0
    vias = 0
    keywords = {"NEW", "ROUTED", "FIXED", "COVER", "SHAPE", "MASK", "RECT", "VIRTUAL", "+", "(", ")", "TAPER",
                "STYLE", "USE", "SIGNAL", "CLOCK", "NONDEFAULTRULE"}
    for segment in re.split(r"\bNEW\b|\bROUTED\b", statement)[1:]:
        segment = re.sub(r"RECT\s*\(.*?\)", " ", segment)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" and previous else x
            y = previous[1] if y == "*" and previous else y
            point = (int(x), int(y))
            if previous:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        words = re.sub(r"\(.*?\)", " ) ", segment).split()
        vias += sum(1 for before, word in zip(words, words[1:]) if before == ")" and word not in keywords
                    and not word.startswith("+"))
    return length, vias


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_routes.py FIRST.odb|def SECOND.odb|def")
    paths = []
    folder = tempfile.mkdtemp(prefix="compare_routes_")
    for index, source in enumerate(sys.argv[1:]):
        if source.endswith(".odb"):
            path = os.path.join(folder, "%d.def" % index)
            print("compare_routes: writing the DEF of %s" % source, flush=True)
            write_def(source, path)
            paths.append(path)
        else:
            paths.append(source)

    # Compare placement and routing net by net
    first_cells = read_section(paths[0], "COMPONENTS")
    second_cells = read_section(paths[1], "COMPONENTS")
    moved = sorted(name for name in first_cells if second_cells.get(name) != first_cells[name])
    added = sorted(set(second_cells) - set(first_cells))
    first = read_section(paths[0], "NETS")
    second = read_section(paths[1], "NETS")
    differing = sorted(name for name in first if name in second and first[name] != second[name])
    only = sorted(set(first) ^ set(second))
    totals = []
    for nets in (first, second):
        length = 0
        vias = 0
        for statement in nets.values():
            net_length, net_vias = measure(statement)
            length += net_length
            vias += net_vias
        totals.append((length, vias))
    print("compare_routes: cells differing or missing %d, cells added %d" % (len(moved), len(added)))
    print("compare_routes: nets %d and %d, %d in one only, %d routed differently"
          % (len(first), len(second), len(only), len(differing)))
    print("compare_routes: signal wire length in DEF units %d and %d, via statements %d and %d"
          % (totals[0][0], totals[1][0], totals[0][1], totals[1][1]))
    for name in differing[:10]:
        print("compare_routes: differs: %s" % name)
    print("compare_routes: %s" % ("same routing" if not differing and not only and not moved and not added
                                  else "routing differs"))


if __name__ == "__main__":
    main()
