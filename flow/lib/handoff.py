# ============================================================================
# handoff.py   Hand-off views of both levels and their manifest
# ============================================================================

import datetime
import hashlib
import os
import shutil
import subprocess
import sys

import klayout.db

build, out_dir, checks_dir = sys.argv[1:4]
run = os.environ.get("HANDOFF_RUN", "unnamed")
root = os.path.dirname(os.path.abspath(build))

PARTITION = "dpr_pipe"
TOP = "chixoy_dpr"
PLACEMENTS = 4
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]

# Files the top copies from the partition's build before its synthesis
PARTITION_COPY = ["views/dpr_pipe.lef", "views/dpr_pipe_SS.lib", "views/dpr_pipe_TT.lib",
                  "views/dpr_pipe_FF.lib", "final/dpr_pipe.v", "final/dpr_pipe.def",
                  "final/dpr_pipe.gds", "final/dpr_pipe_SS.spef", "final/dpr_pipe_TT.spef",
                  "final/dpr_pipe_FF.spef"]

faults = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def views_of(level):
    """(view, corner, mode, path under the level's build) of each hand-off file"""
    rows = [("GDS", "", "", "final/%s.gds" % level),
            ("netlist", "", "", "final/%s.v" % level)]
    if level == PARTITION:
        rows.append(("LEF abstract", "", "", "views/%s.lef" % level))
        rows += [("Liberty", corner, "", "views/%s_%s.lib" % (level, corner)) for corner in CORNERS]
    rows += [("SPEF", corner, "", "final/%s_%s.spef" % (level, corner)) for corner in CORNERS]
    rows += [("SDC", "", mode, "views/%s.%s.sdc" % (level, mode)) for mode in MODES]
    return rows


# ----------------------------------------------------------------------------
# Views present and no older than their final database
# ----------------------------------------------------------------------------

# The checkout counts as changed where a tracked file differs, but for the
# sign-off record that make signoff writes before the hand-off (build r4
# failed here on runs/signoff.csv alone).
commit = subprocess.run(["git", "-C", root, "describe", "--always"],
                        capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True, check=True).stdout.splitlines()
if [line for line in changed if line[3:] != "runs/signoff.csv"]:
    commit += "-dirty"

databases = {}
for level in (PARTITION, TOP):
    database = os.path.join(build, level, "final.odb")
    if not os.path.isfile(database):
        faults.append("%s: no final database %s" % (level, database))
        continue
    databases[level] = (database, os.stat(database).st_mtime_ns, sha256(database))
    for view, corner, mode, name in views_of(level):
        path = os.path.join(build, level, name)
        if not os.path.isfile(path):
            faults.append("%s: missing %s" % (level, name))
        elif os.stat(path).st_mtime_ns < databases[level][1]:
            faults.append("%s: %s is older than final.odb" % (level, name))

# Each SDC names the commit that wrote it.
for level in (PARTITION, TOP):
    for mode in MODES:
        path = os.path.join(build, level, "views", "%s.%s.sdc" % (level, mode))
        if os.path.isfile(path):
            with open(path) as stream:
                head = stream.read(2000)
            if "at commit %s," % commit not in head:
                faults.append("%s: %s.%s.sdc was not written at commit %s" % (level, level, mode, commit))

# ----------------------------------------------------------------------------
# The top on the partition views of this build
# ----------------------------------------------------------------------------

copy_dir = os.path.join(build, TOP, "partition")
for name in PARTITION_COPY:
    source = os.path.join(build, PARTITION, name)
    copy = os.path.join(copy_dir, name)
    if not os.path.isfile(copy) or not os.path.isfile(source):
        faults.append("top: partition file %s missing in the build or in the top's copy" % name)
    elif sha256(source) != sha256(copy):
        faults.append("top: its copy of %s differs from the partition's build" % name)
    elif TOP in databases and os.stat(copy).st_mtime_ns > databases[TOP][1]:
        faults.append("top: its copy of %s is newer than the top's final database" % name)

# The merged GDS holds the partition's layout in every placement.
top_gds = os.path.join(build, TOP, "final", TOP + ".gds")
if os.path.isfile(top_gds):
    layout = klayout.db.Layout()
    layout.read(top_gds)
    top_cell = layout.cell(TOP)
    block = layout.cell(PARTITION)
    if top_cell is None or block is None:
        faults.append("top GDS: no cell %s or %s" % (TOP, PARTITION))
    else:
        placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == block.cell_index())
        if placed != PLACEMENTS:
            faults.append("top GDS: %d placements of %s, not %d" % (placed, PARTITION, PLACEMENTS))
        if block.is_empty() or block.bbox().empty():
            faults.append("top GDS: the cell %s is empty" % PARTITION)

# The read-back check of each level's SDC, at every corner and mode
for level in (PARTITION, TOP):
    for corner in CORNERS:
        for mode in MODES:
            log = os.path.join(checks_dir, level, "handoff_sdc.%s.%s.log" % (corner, mode))
            passed = os.path.isfile(log) and "PASS handoff_sdc" in open(log).read()
            if not passed:
                faults.append("%s: no passing SDC read-back at %s, %s (%s)" % (level, corner, mode, log))

if faults:
    for fault in faults:
        print("FAIL handoff: " + fault)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Collection and manifest
# ----------------------------------------------------------------------------

if os.path.isdir(out_dir):
    shutil.rmtree(out_dir)
rows = []
for level in (PARTITION, TOP):
    os.makedirs(os.path.join(out_dir, level))
    for view, corner, mode, name in views_of(level):
        source = os.path.join(build, level, name)
        target = os.path.join(out_dir, level, os.path.basename(name))
        shutil.copy2(source, target)
        rows.append((os.path.relpath(target, out_dir), view, level, corner, mode,
                     os.path.getsize(target), sha256(target), "build/%s/%s" % (level, name)))

now = datetime.datetime.now().strftime("%Y-%m-%d %H:%M")
with open(os.path.join(out_dir, "MANIFEST.rst"), "w") as manifest:
    manifest.write("""\
.. Generated by flow/lib/handoff.py (make handoff); do not edit.

=====================
Chixoy-DPR hand-off
=====================

Commit ``{commit}``, run ``{run}``, build ``{build}``, collected {now}.
Each view below was made by ``make views`` in that build and is no older than
its level's final database:

- ``{partition}``: ``final.odb`` sha256 ``{partition_db}``
- ``{top}``: ``final.odb`` sha256 ``{top_db}``

The top was built on the partition views of this same build. Its copy in
``build/{top}/partition`` equals ``build/{partition}`` file for file (LEF,
Liberty at SS, TT and FF, netlist, DEF, GDS and SPEF, by sha256), is older
than the top's final database, and the top's GDS places the partition's
layout {placements} times.

Each SDC was written from its level's final database and read back alone in
OpenSTA (``handoff_sdc`` under ``build/checks``). At SS, TT and FF in both
modes it gave the same worst setup and hold slack, within 0.01 ps, on paths
that neither start at an input nor end at an output as the committed
constraints read as sign-off reads them, and the worst slack of paths from
inputs and to outputs within 10 ps: the port delays count from one named
register in the file and from the register nearest the mean arrival of each
corner in sign-off (``doc/integration.rst``, section 1.1).

The following table lists the files, with their size in bytes.

.. csv-table::
   :header: "File", "View", "Level", "Corner", "Mode", "Bytes", "sha256", "Made as"

""".format(commit=commit, run=run, build=os.path.realpath(build), now=now,
           partition=PARTITION, top=TOP, placements=PLACEMENTS,
           partition_db=databases[PARTITION][2], top_db=databases[TOP][2]))
    for row in rows:
        manifest.write("   " + ", ".join('"%s"' % value for value in row) + "\n")

print("handoff: %d files in %s, commit %s, run %s" % (len(rows), out_dir, commit, run))
