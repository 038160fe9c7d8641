#!/usr/bin/env python3
# TM2.bR on a GDS: TopMetal2 wider than 5 um keeps 5 um from other TopMetal2 wherever the two
# run side by side for more than 50 um (run with $PYTHON_EXE, which has klayout)
#   tm2_spacing.py GDS [--top CELL] [--timeout SECONDS]
#   tm2_spacing.py --write-gds RECTANGLES GDS    test layouts from x1 y1 x2 y2 lines in um
import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

WIDTH = 5.0
SPACE = 5.0
RUN = 50.0


def fail(message):
    print(f"tm2_spacing: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def topmetal2():
    properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(properties):
        fail(f"missing layer map {properties}")
    for entry in tree.parse(properties).getroot().iter("properties"):
        if entry.findtext("name") == "TopMetal2.drawing":
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    fail(f"no TopMetal2.drawing in {properties}")


def write_gds(rectangles, path):
    layer, datatype = topmetal2()
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    shapes = cell.shapes(layout.layer(layer, datatype))
    with open(rectangles) as handle:
        for line in handle:
            line = line.split("#")[0].split()
            if line:
                shapes.insert(db.DBox(*map(float, line)))
    layout.write(path)
    print(f"tm2_spacing: wrote {path}")


def check(path, top_name):
    if not os.path.isfile(path):
        fail(f"missing GDS {path}")
    layer, datatype = topmetal2()
    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(layer, datatype), 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"no TopMetal2 ({layer}/{datatype}) in {path}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 shapes in {top.name}")

    # the parts wider than 5 um survive an opening by half that width; the design has no
    # inductor, so no IND region is taken out
    half = int(round(WIDTH / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    # shielding is off because the wide parts lie inside the metal they are checked against, whose
    # own edges would shield every pair; two wide lines then give each pair twice
    pairs = wide.separation_check(metal, int(round(SPACE / layout.dbu)), False, db.Metrics.Euclidian, None,
                                  int(round(RUN / layout.dbu)) + 1, None, False)
    violations = {}
    for pair in pairs.each():
        violations[str(pair.bbox())] = pair
    print(f"tm2_spacing: {top.name}: {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDTH} um")
    for pair in list(violations.values())[:20]:
        box = pair.bbox().to_dtype(layout.dbu)
        print(f"violation: {pair.distance() * layout.dbu:.3f} um apart over "
              f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    if violations:
        fail(f"{top.name}: {len(violations)} TM2.bR violations (under {SPACE} um over more than {RUN} um)")
    print(f"tm2_spacing: PASS {top.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default="build/flow/results/ihp-sg13g2/figeac_bf/eco/6_final.gds")
    parser.add_argument("--top")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--write-gds", metavar="RECTANGLES")
    options = parser.parse_args()
    if options.write_gds:
        write_gds(options.write_gds, options.gds)
        return

    # the check runs in a child, so that a hang inside klayout still ends at the time-out
    if not os.environ.get("TM2_SPACING_CHILD"):
        try:
            result = subprocess.run([sys.executable] + sys.argv, env=dict(os.environ, TM2_SPACING_CHILD="1"),
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            fail(f"timed out after {options.timeout} s")
        sys.exit(result.returncode)
    start = time.time()
    check(options.gds, options.top)
    print(f"tm2_spacing: {time.time() - start:.1f} s")


main()
