#!/usr/bin/env python3
"""Design description of the patched copy."""

import json
import os
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    # Point every source, data file, model and specification of the copy into its folder
    def moved(path):
        return folder + "/" + path if path.split("/")[0] in ("rtl", "tb", "model", "tests") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    cases = os.path.join(folder, "tests", "cases")
    for name in sorted(os.listdir(cases)):
        path = "%s/tests/cases/%s" % (folder, name)
        if name.endswith(".mem") and path not in design["bench"]["data"]:
            design["bench"]["data"].append(path)
    design["model"] = moved(design["model"])

    # Tell the bench where the copy's expected figures are
    design["bench"]["plusargs"] = [arg + " +cases=%s/tests/cases/" % folder for arg in design["bench"]["plusargs"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
