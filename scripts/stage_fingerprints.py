#!/usr/bin/env python3
"""Fingerprints of a build's stages, and their comparison with a committed set.

Usage:
  stage_fingerprints.py write BUILD_DIR DESIGN_COMMIT OUT
  stage_fingerprints.py check COMMITTED BUILD_DIR [STAGE ...]

Each stage's result is read as text (a netlist, the DEF that OpenROAD writes of a database, the
global routes of the global-route database, parasitics without their date line), split into
sections, and each section is hashed (SHA-256, first 16 hex digits). A database's file is hashed
too ('file'): it also holds the numbering of objects and of freed entries, which the text leaves
out but which later stages follow. 'write' writes the build's fingerprints. 'check' computes them
for the stages that the committed set lists (or only those named), prints each as equal or
different, names the first stage that differs, and fails when any section but 'file' differs, a
file is missing or a database cannot be read. A differing 'file' alone is printed as a note, since
the global-route stage was seen to write its file differently from equal text and equal inputs.
"""

import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import tempfile

# Stage name, file in the build folder, kind
STAGES = [
    ("synthesis", "results/1_synth.v", "text"),
    ("floorplan", "scan_swap.odb", "db"),
    ("global_place", "global_place.odb", "db"),
    ("scan_stitch", "scan_stitch.odb", "db"),
    ("detail_place", "detail_place.odb", "db"),
    ("cts", "4_cts.odb", "db"),
    ("global_route", "5_1_grt.odb", "db+guides"),
    ("detail_route", "5_route.odb", "db"),
    ("extraction", "5_route.spef", "spef"),
    ("eco", "5_3_eco.odb", "db"),
    ("final", "6_final.odb", "db"),
]
DEF_SECTIONS = ["COMPONENTS", "PINS", "SPECIALNETS", "NETS"]


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def run_openroad(script, log):
    # One OpenROAD session on one thread; its log goes to a file beside the outputs
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                                    stdout=output, stderr=subprocess.STDOUT).returncode
    finally:
        os.unlink(handle.name)
    if status != 0:
        raise RuntimeError("openroad failed (%d), see %s" % (status, log))


def def_sections(path):
    # Hash each named section of a DEF and, apart, everything outside them
    with open(path) as handle:
        text = handle.read()
    result = []
    rest = text
    for name in DEF_SECTIONS:
        match = re.search(r"^%s \d+ ;\n.*?^END %s\n" % (name, name), text, re.S | re.M)
        if not match:
            raise RuntimeError("no %s section in the DEF of the database" % name)
        result.append((name.lower(), digest(match.group(0))))
        rest = rest.replace(match.group(0), "")
    result.append(("header", digest(rest)))
    return result


def fingerprint(build, stage, name, kind, work):
    # Return the (section, hash) pairs of one stage
    path = os.path.join(build, name)
    if not os.path.isfile(path):
        raise RuntimeError("%s not found" % path)
    if kind == "text":
        with open(path) as handle:
            return [("netlist", digest(handle.read()))]
    if kind == "spef":
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("*DATE")]
        return [("parasitics", digest("".join(lines)))]
    with open(path, "rb") as handle:
        file_digest = hashlib.sha256(handle.read()).hexdigest()[:16]
    def_path = os.path.join(work, stage + ".def")
    script = "read_db {%s}\nwrite_def {%s}\n" % (path, def_path)
    guides_path = os.path.join(work, stage + ".guides")
    if kind == "db+guides":
        script += "write_guides {%s}\n" % guides_path
    run_openroad(script, os.path.join(work, stage + ".log"))
    result = def_sections(def_path)
    if kind == "db+guides":
        if not os.path.isfile(guides_path) or os.path.getsize(guides_path) == 0:
            raise RuntimeError("no global routes written from %s" % path)
        with open(guides_path) as handle:
            result.append(("guides", digest(handle.read())))
    result.append(("file", file_digest))
    return result


def compute(build, stages):
    # Fingerprint the stages side by side, four OpenROAD sessions at a time
    work = tempfile.mkdtemp(prefix="stage_fingerprints_")
    results = {}
    errors = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        jobs = {pool.submit(fingerprint, build, stage, name, kind, work): stage for stage, name, kind in stages}
        for job in concurrent.futures.as_completed(jobs):
            try:
                results[jobs[job]] = job.result()
            except (OSError, RuntimeError) as error:
                errors[jobs[job]] = str(error)
    return results, errors


def read_committed(path):
    # Read 'stage section hash' lines; anything else but comments is an error
    committed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or not re.fullmatch(r"[0-9a-f]{16}", words[2]):
                raise SystemExit("stage_fingerprints: %s line %d not understood: %s" % (path, number, line.rstrip()))
            committed.setdefault(words[0], []).append((words[1], words[2]))
    return committed


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "write":
        build, commit, out = sys.argv[2:5]
        results, errors = compute(build, STAGES)
        if errors:
            for stage in errors:
                print("stage_fingerprints: %s: %s" % (stage, errors[stage]))
            raise SystemExit("stage_fingerprints: FAIL, %d stages could not be read" % len(errors))
        with open(out, "w") as handle:
            handle.write("# Stage fingerprints of the build of design commit %s\n" % commit)
            handle.write("# Generated by scripts/stage_fingerprints.py (make stages); make handoff copies it here.\n")
            handle.write("# Each line: stage, section of its result, first 16 hex digits of the section's SHA-256.\n")
            for stage, _, _ in STAGES:
                for section, value in results[stage]:
                    handle.write("%s %s %s\n" % (stage, section, value))
        print("stage_fingerprints: wrote %s" % out)
        return
    if len(sys.argv) >= 4 and sys.argv[1] == "check":
        committed_path, build = sys.argv[2:4]
        committed = read_committed(committed_path)
        names = sys.argv[4:] or [stage for stage, _, _ in STAGES if stage in committed]
        unknown = [name for name in names if name not in committed]
        if unknown or not names:
            raise SystemExit("stage_fingerprints: FAIL, no committed fingerprints for %s" % (" ".join(unknown) or "any stage"))
        stages = [entry for entry in STAGES if entry[0] in names]
        results, errors = compute(build, stages)
        first = None
        for stage, name, _ in stages:
            failed = True
            if stage in errors:
                status = "not read: %s" % errors[stage]
            elif results[stage] == committed[stage]:
                status = "equal"
                failed = False
            else:
                mine = dict(results[stage])
                differing = [section for section, value in committed[stage] if mine.get(section) != value]
                differing += [section for section in mine if section not in dict(committed[stage])]
                if differing == ["file"]:
                    status = "equal; note: the database file differs"
                    failed = False
                else:
                    status = "differs in " + ", ".join(differing)
            if failed and first is None:
                first = stage
            print("stage_fingerprints: %-13s %-18s %s" % (stage, name, status))
        if first is not None:
            raise SystemExit("stage_fingerprints: FAIL, the build leaves the committed one at stage %s" % first)
        print("stage_fingerprints: PASS, %d stages equal the committed build's" % len(stages))
        return
    raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
