"""Checks and manifest of a hand-off folder: manifest.py FOLDER REV TOP=RUN PARTITION=RUN ..."""
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]

NOTES = """\
Parasitics
  The kit has one set of extraction rules, with one model, so each level has one SPEF,
  extracted from its final database, and it stands for the slow, typical and fast
  corners alike. There are no corner-specific SPEF files. Rules: {rules}

Liberty
  Each corner is written by flow/abstract.tcl in an OpenROAD session of its own with
  only that corner loaded, on the level's SPEF, with propagated clocks, from the level's
  functional constraints without set_driving_cell. The top's model times its partitions
  by their models in this hand-off.

SDC
  Written by OpenSTA from constraints/LEVEL.MODE.sdc on the final database and SPEF, with
  propagated clocks. Each file names its units in a set_units line. Port delays refer to
  the register nearest the mean clock arrival over all three corners, while sign-off picks
  that register in each corner's session, so a port path can differ from sign-off by a
  few ps.

GDS
  {top}.gds holds the top with its partitions' layouts, each cell once. The counter
  memories (fakeregfile_128x64, fakeram7_64x256) ship no layout and are empty cells. A
  partition's file is its final GDS as built.

LEF
  A partition's abstract is written by flow/abstract.tcl from its final database, as the
  flow writes the view that the top is built with. Its M5 obstruction is a ring along the
  edges, and the top obstructs the rest of the partition's M5 with obstructions of its own.
  The top's abstract obstructs every layer in full."""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def text(path):
    with open(path, errors="replace") as file:
        return file.read()


def last_line(content):
    lines = content.rstrip().splitlines()
    return lines[-1].strip() if lines else ""


def delay_sum(content):
    """Sum of every cell_rise and cell_fall table value"""
    total = 0.0
    for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", content, re.S):
        for values in re.findall(r"values\s*\(([^)]*)\)", table):
            total += sum(float(number) for number in re.findall(r"[-+0-9.eE]+", values))
    return total


def check(path, level, errors):
    """Format checks by file type; a file of no known type is an error"""
    name = os.path.basename(path)
    if name.endswith(".gds"):
        with open(path, "rb") as file:
            if file.read(4) != b"\x00\x06\x00\x02":
                errors.append(f"{path}: no GDS header record")
        return
    content = text(path)
    if name.endswith(".lef"):
        if not re.search(rf"^MACRO {level}$", content, re.M) or last_line(content) != "END LIBRARY":
            errors.append(f"{path}: no MACRO {level}, or no END LIBRARY at the end")
    elif name.endswith(".lib"):
        corner = name[len(level) + 1:-len(".lib")]
        if not content.startswith(f"library ({level}_{corner})") or f'cell ("{level}")' not in content:
            errors.append(f"{path}: not the library {level}_{corner} with cell {level}")
        elif delay_sum(content) <= 0:
            errors.append(f"{path}: no cell delay tables")
    elif name.endswith(".v"):
        if not re.search(rf"^module {level} \(", content, re.M) or last_line(content) != "endmodule":
            errors.append(f"{path}: no module {level}, or cut short")
    elif name.endswith(".spef"):
        nets = len(re.findall(r"^\*D_NET ", content, re.M))
        if f'*DESIGN "{level}"' not in content or nets == 0 or last_line(content) != "*END":
            errors.append(f"{path}: not a whole SPEF of {level} ({nets} nets, last line '{last_line(content)}')")
    elif name.endswith(".sdc"):
        if f"current_design {level}\n" not in content or "create_clock" not in content:
            errors.append(f"{path}: no current_design {level} or no clock")
    else:
        errors.append(f"{path}: unknown file type")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: manifest.py FOLDER REV TOP=RUN PARTITION=RUN ...")
    folder, rev = sys.argv[1:3]
    runs = dict(arg.split("=", 1) for arg in sys.argv[3:])
    top = next(iter(runs))
    errors = []

    # Expected files, and nothing else
    expected = []
    for level in runs:
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        names += [f"{level}.{mode}.sdc" for mode in MODES]
        expected += [os.path.join(level, name) for name in names]
    found = []
    for root, directories, files in os.walk(folder):
        directories[:] = [name for name in directories if name != "work"]
        found += [os.path.relpath(os.path.join(root, name), folder) for name in files]
    found = [name for name in found if name not in ("manifest.txt", "manifest.txt.new")]
    for name in sorted(set(expected) - set(found)):
        errors.append(f"{folder}/{name}: missing")
    for name in sorted(set(found) - set(expected)):
        errors.append(f"{folder}/{name}: not a hand-off file")

    # Formats
    for name in expected:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            check(path, name.split("/")[0], errors)

    # Corners in order
    # A view written with several corners loaded took the slow delays at the fast corner.
    for level in runs:
        paths = [os.path.join(folder, level, f"{level}_{corner}.lib") for corner in CORNERS]
        if all(os.path.exists(path) for path in paths):
            sums = [delay_sum(text(path)) for path in paths]
            if not sums[0] > sums[1] > sums[2]:
                errors.append(f"{level}: delay sums slow {sums[0]:.0f}, typical {sums[1]:.0f}, "
                              f"fast {sums[2]:.0f} are not in falling order")

    if errors:
        print("\n".join(f"ERROR {error}" for error in errors))
        return 1

    # Sources
    sources = {}
    for level, run in runs.items():
        sources[level] = [f"build/{run}/6_final.odb", f"build/{run}/6_final.gds"]

    # Commit
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                            check=True, env=environment).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                             check=True, env=environment).stdout.rstrip().splitlines()

    lines = [f"Hand-off of {top}, revision {rev}", ""]
    if changes:
        lines.append(f"Commit {commit}, working tree dirty ({len(changes)} paths):")
        lines += [f"  {change}" for change in changes]
    else:
        lines.append(f"Commit {commit}, working tree clean")
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines += [f"Written {written} by make handoff REV={rev}", ""]

    lines += ["Sources (sha256, file)"]
    for path in [path for paths in sources.values() for path in paths]:
        lines.append(f"  {sha256(path)}  {path}")
    lines.append("")

    rules = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/rcx_patterns.rules")
    lines += NOTES.format(rules=rules, top=top).splitlines()
    lines.append("")

    lines += ["Files (bytes, sha256, file, source database)"]
    for name in expected:
        path = os.path.join(folder, name)
        level = name.split("/")[0]
        source = sources[level][0]
        if name == f"{top}/{top}.gds":
            source += ", " + ", ".join(paths[0] for other, paths in sources.items() if other != top)
        lines.append(f"  {os.path.getsize(path):>10}  {sha256(path)}  {name}  {source}")

    with open(os.path.join(folder, "manifest.txt.new"), "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(os.path.join(folder, "manifest.txt.new"), os.path.join(folder, "manifest.txt"))
    print(f"{folder}/manifest.txt: {len(expected)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
