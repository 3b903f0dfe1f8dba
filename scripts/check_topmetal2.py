#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import os
import re
import subprocess
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 20.0


def finish(verdict, reason=""):
    print(f"check_topmetal2: {verdict}" + (f" ({reason})" if reason else ""))
    sys.exit(0 if verdict == "PASS" else 1)


# Take the latest top layout unless one is given
layout_path = ""
for candidate in ("6_final.gds", "8_final.odb", "7_route.odb", "6_cts.odb", "5_place.odb"):
    if not layout_path and os.path.exists(f"build/huangshan_stm/{candidate}"):
        layout_path = f"build/huangshan_stm/{candidate}"
layout_path = os.environ.get("CHECK_LAYOUT") or layout_path
print(f"check_topmetal2: reading {layout_path or 'nothing'}")
if not layout_path or not os.path.exists(layout_path):
    finish("FAIL", f"no top layout: {layout_path or 'none built'}")

# Find the TopMetal2 layers in the kit's LEF/DEF layer map
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
if not os.path.exists(map_file):
    finish("FAIL", f"no layer map {map_file}")
layers = set()
with open(map_file) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and re.search(r"\b(NET|SPNET|PIN)\b", fields[1]):
            layers.add((int(fields[2]), int(fields[3])))
if not layers:
    finish("FAIL", f"no TopMetal2 wiring layer in {map_file}")
print("TopMetal2 wiring and pins on " + ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layers)))

# Write a DEF of a database, since klayout reads DEF but not OpenDB
def_path = layout_path
if layout_path.endswith(".odb"):
    os.makedirs("build/checks", exist_ok=True)
    def_path = os.path.join("build/checks", os.path.basename(layout_path)[:-4] + "_topmetal2.def")
    script = os.path.join("build/checks", "write_topmetal2_def.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {layout_path}\nwrite_def {def_path}\n")
    print(f"Writing {def_path} with OpenROAD")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(def_path):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        finish("FAIL", f"could not write a DEF of {layout_path}")

# Read the layout; a DEF brings its wiring and pins, and macros stay empty
# Macro contents are left out of a DEF reading, because the lanes and SRAMs draw no TopMetal2.
options = db.LoadLayoutOptions()
if def_path.endswith(".def"):
    options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef")]
    options.lefdef_config.map_file = map_file
    options.lefdef_config.macro_resolution_mode = 2
# Keep the reader's warnings about empty macros and unmapped blockages in a log
os.makedirs("build/checks", exist_ok=True)
reader_log = "build/checks/check_topmetal2_reader.log"
sys.stdout.flush()
saved_stdout = os.dup(1)
layout = db.Layout()
read_error = None
with open(reader_log, "w") as stream:
    os.dup2(stream.fileno(), 1)
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        read_error = error
    sys.stdout.flush()
    os.dup2(saved_stdout, 1)
if read_error is not None:
    finish("FAIL", f"could not read {def_path}: {read_error}")
with open(reader_log) as stream:
    print(f"Reader warnings: {sum(1 for line in stream if line.startswith('Warning'))}, in {reader_log}")
top = layout.top_cell()
if top is None:
    finish("FAIL", f"no top cell in {def_path}")
dbu = layout.dbu

# Merge the TopMetal2 wiring of the whole hierarchy
metal = db.Region()
for layer, datatype in layers:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        metal.insert(top.begin_shapes_rec(index))
metal.merge()
print(f"TopMetal2 polygons in {top.name}: {metal.count()}")
if metal.is_empty():
    finish("FAIL", f"no TopMetal2 in {def_path}, so the grid is missing or the layers are not mapped")

# Keep the parts of lines wider than 5 um
half = int(round(WIDE_UM / 2 / dbu))
wide = metal.sized(-half).sized(half) & metal
print(f"Polygons with parts wider than {WIDE_UM:g} um: {wide.count()}")

# Measure spacing where lines run side by side for more than 50 um
# Edges are compared by projection, and a pair counts only where the projected run exceeds 50 um.
search = int(round(SEARCH_UM / dbu))
run = int(round(RUN_UM / dbu)) + 1
metric = db.Metrics.Projection


def narrowest(pairs):
    distances = [pair.distance() * dbu for pair in pairs.each()]
    return (min(distances), pairs[distances.index(min(distances))]) if distances else (None, None)


all_pairs = metal.space_check(search, False, metric, None, run, None)
all_space, _ = narrowest(all_pairs)
if all_space is None:
    print(f"No two TopMetal2 lines run side by side over {RUN_UM:g} um within {SEARCH_UM:g} um")
else:
    print(f"Narrowest spacing of any TopMetal2 lines side by side over {RUN_UM:g} um: {all_space:.2f} um")

if wide.is_empty():
    finish("PASS", f"no TopMetal2 line is wider than {WIDE_UM:g} um")

# Keep the pairs in which at least one edge lies on a wide part
wide_edges = wide.edges()
wide_pairs = db.EdgePairs()
for pair in all_pairs.each():
    if not (wide_edges & db.Edges(pair.first)).is_empty() or not (wide_edges & db.Edges(pair.second)).is_empty():
        wide_pairs.insert(pair)
wide_space, pair = narrowest(wide_pairs)
if wide_space is None:
    print(f"No line beside a wide line over {RUN_UM:g} um within {SEARCH_UM:g} um")
    finish("PASS")
box = pair.bbox()
print(f"Narrowest spacing beside a wide line over {RUN_UM:g} um: {wide_space:.2f} um, "
      f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
violations = [p for p in wide_pairs.each() if p.distance() * dbu < SPACE_UM - dbu / 2]
for violation in violations[:5]:
    box = violation.bbox()
    print(f"FAIL {violation.distance() * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
          f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if violations:
    finish("FAIL", f"{len(violations)} places under {SPACE_UM:g} um, narrowest {wide_space:.2f} um")
finish("PASS")
