#!/usr/bin/env python3
"""Stand-in DRC: the kit's KLayout rule deck on a GDS, every marker a failure.

Runs the IHP SG13G2 kit's own DRC runner (run_drc.py in the kit's KLayout
tree) on the GDS with the main rules, as the sign-off configuration asks
(extra rules off; density is not judged at block level), then reads every
report the runner wrote. It stands in for sign-off's drc check while that
check can't end on this layout (see the README, section Targets).

The fill tables (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
filler) are left out, and say so, only where the GDS has no shape on any of
their layers: each of their rules takes the fill or no-fill layer as an
operand, so none can mark a layout without it. One of them (Activ:filler,
in its tiling mode) held 44 GB on this die.

Fails when the runner is missing or fails with no marker, when a table that the runner
started has no report or its log no completion line, when no table ran, when
a report can't be parsed, and on any marker.

usage: kit_drc.py GDS TOPCELL RUN_DIR [PARTS [TABLE,TABLE...]]
"""
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# the runner's tables: rule-deck files NN_NN_name.drc in these folders
TABLE_FOLDERS = ["feol", "beol", "forbidden", "geometry", "pin"]
# fill tables and the layers (GDS layer, datatype) that their rules read
FILL_TABLES = {
    "activfiller": [(1, 22)],
    "gatpolyfiller": [(5, 22), (5, 23)],
    "metalnfiller": [(8, 22), (10, 22), (30, 22), (50, 22), (67, 22)],
    "topmetal1filler": [(126, 22)],
    "topmetal2filler": [(134, 22)],
}


def fail(message):
    print(f"KIT DRC FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (4, 5, 6):
        fail(__doc__.strip().splitlines()[-1])
    gds, top, run_dir = sys.argv[1:4]
    parts = sys.argv[4] if len(sys.argv) >= 5 else "6"
    chosen = sys.argv[5].split(",") if len(sys.argv) == 6 else []
    # in one part the runner names its report after every table joined,
    # which overruns the file-name limit; from two on, a report per table
    if int(parts) < 2:
        fail("PARTS must be 2 or more")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    runner = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(runner):
        fail(f"no rule-deck runner at {runner}")
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    os.makedirs(run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(run_dir, "*")):
        if os.path.isfile(old):
            os.remove(old)
    decks = os.path.join(os.path.dirname(runner), "rule_decks")
    tables = []
    for folder in TABLE_FOLDERS:
        for deck in sorted(glob.glob(os.path.join(decks, folder, "*.drc"))):
            name = "_".join(os.path.basename(deck)[:-len(".drc")].split("_")[2:])
            if name:
                tables.append(name)
    if len(tables) < 30:
        fail(f"only {len(tables)} rule tables found under {decks}")
    missing_fill = [name for name in FILL_TABLES if name not in tables]
    if missing_fill:
        fail(f"fill tables not in the kit's decks: {missing_fill}")
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    for name, layers in FILL_TABLES.items():
        drawn = []
        for layer, datatype in layers:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            for cell in layout.each_cell():
                if not cell.shapes(index).is_empty():
                    drawn.append(f"{layer}/{datatype} in {cell.name}")
                    break
        if drawn:
            print(f"table {name} runs: the GDS has shapes on {', '.join(drawn)}")
        else:
            tables.remove(name)
            print(f"table {name} left out: the GDS has no shape on "
                  f"{', '.join(f'{l}/{d}' for l, d in layers)}, which each of its rules reads")
    del layout
    # a rerun of some tables alone, such as one that a full run lost
    if chosen:
        unknown = [name for name in chosen if name not in tables]
        if unknown:
            fail(f"tables not run by this check: {unknown}")
        tables = chosen
        print(f"only the tables {', '.join(tables)}")
    command = [python, runner, f"--path={os.path.abspath(gds)}", f"--topcell={top}",
               f"--mp={parts}", "--disable_extra_rules", "--no_density",
               f"--run_dir={os.path.abspath(run_dir)}"] + [f"--table={name}" for name in tables]
    print(" ".join(command), flush=True)
    with open(os.path.join(run_dir, "runner.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)

    stem = os.path.splitext(os.path.basename(gds))[0] + "_" + top + "_"
    logs = sorted(glob.glob(os.path.join(run_dir, stem + "*.log")))
    if not logs:
        fail("the runner started no table")
    ran = {table_log[len(os.path.join(run_dir, stem)):-len(".log")] for table_log in logs}
    if set(tables) - ran:
        fail(f"tables without a log: {sorted(set(tables) - ran)}")
    unfinished = []
    for table_log in logs:
        table = table_log[len(os.path.join(run_dir, stem)):-len(".log")]
        text = open(table_log, errors="replace").read()
        if not re.search(r"KLayout DRC run for tables .* completed", text):
            print(f"table {table}: no completion line in its log")
            unfinished.append(table)
    # the runner merges the tables' reports into one when all have ended
    merged = os.path.join(run_dir, stem + "full.lyrdb")
    if os.path.isfile(merged):
        reports = [merged]
    else:
        reports = [table_log[:-len(".log")] + ".lyrdb" for table_log in logs
                   if table_log[len(os.path.join(run_dir, stem)):-len(".log")] not in unfinished]
    markers = 0
    for report in reports:
        if not os.path.isfile(report):
            fail(f"no report {os.path.basename(report)}")
        try:
            root = ET.parse(report).getroot()
        except ET.ParseError as error:
            fail(f"report {os.path.basename(report)} not readable ({error})")
        items = root.find("items")
        if items is None:
            fail(f"report {os.path.basename(report)} has no items section")
        counts = {}
        for item in items.findall("item"):
            category = (item.findtext("category") or "?").strip("'")
            counts[category] = counts.get(category, 0) + 1
        for category, count in sorted(counts.items()):
            print(f"rule {category}: {count} markers")
        markers += sum(counts.values())
    print(f"{len(logs) - len(unfinished)} of {len(logs)} tables ended, {markers} markers")
    if markers:
        fail(f"{markers} markers")
    if unfinished:
        fail(f"tables that did not end: {', '.join(unfinished)}")
    # the runner exits 1 on markers; any other failure of it fails here
    if status != 0:
        fail(f"the runner exited with {status} and no marker; see {run_dir}/runner.log")
    print("KIT DRC PASS")


if __name__ == "__main__":
    main()
