#!/usr/bin/env python3
"""Strict antenna check of a GDS: the kit's antenna deck, changed at run time so that a driver or a diode
protects a gate only from the metal that joins it.

The kit's antenna.drc (IHP SG13G2, rule 7.1) takes a net with a diode of more than 0.16 um2 as protected on
every layer, also where only a higher metal joins that diode or driver to the gate, and the router's own check
does not see the wires inside the SRAMs and the slices' abstracts. The copy made here (build folder only,
never committed) drops the diode flag and sets a layer's ratio to 0 only where that layer's connectivity
already joins a diode of more than 0.16 um2 to the gate, so every cumulative ratio is judged against Ant.b
(200, the technology LEF's limit) as the layers are made. Any marker fails the check; the limit is the
kit's, not eased.

  antenna_strict.py check GDS TOPCELL --work DIR [--threads N] [--timeout S]
  antenna_strict.py write-case CASE.txt OUT.gds      (needs the klayout module, as $PYTHON_EXE has it)
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
# the three edits of the kit's deck; each must change at least one line
EDITS = [
    ("diode flag off", r"s/area(d) > 0.16 ? 1 : 0/0/", "put('has_diode', 0)"),
    ("diodes in each layer's nets", r"s/{ var =>/{ \"d\" => diode, var =>/", "{ \"d\" => diode, var =>"),
    ("ratio 0 where a joined diode protects", r"s/area(#{var})/area(d) > 0.16 ? 0 : &/",
     "area(d) > 0.16 ? 0 : area(#{var})"),
]
# categories that the deck writes last: present only when it ran to its end
LAST_CATEGORIES = ["Ant.b_TopMetal2", "Ant.i"]


def fail(text):
    print(f"antenna_strict: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def make_deck(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, DECK_DIR)
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"missing kit deck {kit_deck}")
    with open(kit_deck) as handle:
        text = handle.read()
    command = ["sed"]
    for _, expression, _ in EDITS:
        command += ["-e", expression]
    command += ["-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|"]
    result = subprocess.run(command, input=text, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"sed failed: {result.stderr.strip()}")
    strict = result.stdout
    for name, _, mark in EDITS:
        if mark not in strict:
            fail(f"the deck edit '{name}' changed nothing in {kit_deck}")
    if f"script_dir = '{deck_dir}'" not in strict:
        fail(f"no script_dir line found in {kit_deck}")
    path = os.path.join(work, "strict.drc")
    with open(path, "w") as handle:
        handle.write(strict)
    return path


def read_markers(report):
    """{category: [(x, y, values text)]} of every category in the report"""
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    categories = {}

    def walk(node, prefix):
        for category in node.findall("category"):
            name = category.findtext("name", "")
            full = f"{prefix}.{name}" if prefix else name
            categories[full] = []
            sub = category.find("categories")
            if sub is not None:
                walk(sub, full)

    top = root.find("categories")
    if top is None:
        fail(f"no categories in {report}")
    walk(top, "")
    items = root.find("items")
    if items is None:
        fail(f"no items section in {report}")
    for item in items.findall("item"):
        category = (item.findtext("category", "") or "").strip("'")
        if category not in categories:
            fail(f"an item of the unknown category '{category}' in {report}")
        where = ""
        ratios = {}
        for value in item.findall("values/value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif not where:
                numbers = re.findall(r"-?\d+(?:\.\d+)?", text)
                where = ",".join(numbers[:2])
        categories[category].append((where, ratios))
    return categories


def ratio_name(category):
    """the cumulative ratio that a category judges, or None for the rules without one"""
    match = re.fullmatch(r"Ant\.[bdef]_(\w+)", category)
    if not match:
        return None
    layer = match.group(1)
    if layer == "Metal1":
        return "m1_ratio"
    if layer == "Via1":
        return "sum_v1"
    short = {"Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1", "TopMetal2": "tm2",
             "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}[layer]
    return f"sum_m1_{short}" if layer[-1].isdigit() and "Via" not in layer else f"sum_v1_{short}"


def check(args):
    if not os.path.isfile(args.gds):
        fail(f"missing layout {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = make_deck(args.work)
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "klayout.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}", "-rd", f"log={os.path.abspath(log)}.deck"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"klayout did not finish within {args.timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode} (log {log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report (log {log})")
    categories = read_markers(report)
    missing = [name for name in LAST_CATEGORIES if name not in categories]
    if missing:
        fail(f"the report lacks {', '.join(missing)}: the deck did not run to its end (log {log})")
    total = 0
    for name in sorted(categories):
        markers = categories[name]
        if not markers:
            continue
        total += len(markers)
        key = ratio_name(name)
        if key is None:
            print(f"antenna_strict: {name}: {len(markers)} markers")
        else:
            if any(key not in ratios for _, ratios in markers):
                fail(f"a marker of {name} has no value {key} in {report}")
            markers = sorted(markers, key=lambda marker: -marker[1][key])
            print(f"antenna_strict: {name}: {len(markers)} markers, worst {key} {markers[0][1][key]:.1f}")
        for where, ratios in markers[:20]:
            figure = f", {key} {ratios[key]:.1f}" if key else ""
            print(f"  gate at {where} um{figure}")
    print(f"antenna_strict: {args.topcell}: {len(categories)} rules judged, {total} markers")
    if total:
        fail(f"{args.topcell}: {total} antenna markers in {report}")
    print(f"antenna_strict: PASS {args.topcell}")


def write_case(args):
    """a one-gate layout from the kit's cells: sg13g2_inv_1 whose input A is joined by Via1 to a Metal2 wire,
    and, where the case says so, an sg13g2_antennanp joined to that wire by Metal1 and Via1"""
    import klayout.db as db

    case = {}
    with open(args.case) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            key, value = line.split()
            case[key] = float(value)
    for key in ("wire_length_um", "wire_width_um", "diode"):
        if key not in case:
            fail(f"{args.case} has no {key}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(cells)
    top = layout.create_cell("antenna_case")
    um = layout.dbu

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 / um), round(y1 / um), round(x2 / um), round(y2 / um))

    metal2 = layout.layer(10, 0)
    via1 = layout.layer(19, 0)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        fail(f"no sg13g2_inv_1 in {cells}")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    # A on Metal1 is 0.31..0.625 by 1.52..1.85 (technology LEF); the wire runs along y = 1.685
    top.shapes(via1).insert(box(0.3725, 1.59, 0.5625, 1.78))
    width = case["wire_width_um"]
    top.shapes(metal2).insert(box(0.32, 1.685 - width / 2, 0.32 + case["wire_length_um"], 1.685 + width / 2))
    if case["diode"]:
        diode = layout.cell("sg13g2_antennanp")
        if diode is None:
            fail(f"no sg13g2_antennanp in {cells}")
        # A on Metal1 is 0.38..0.63 by 1.13..2.68, here 20 um along the wire
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(round(20 / um), 0)))
        top.shapes(via1).insert(box(20.41, 1.59, 20.60, 1.78))
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"antenna_strict: wrote {args.out} from {args.case}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check")
    run.add_argument("gds")
    run.add_argument("topcell")
    run.add_argument("--work", required=True)
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--timeout", type=int, default=7200)
    case = sub.add_parser("write-case")
    case.add_argument("case")
    case.add_argument("out")
    args = parser.parse_args()
    if args.command == "check":
        check(args)
    else:
        write_case(args)


if __name__ == "__main__":
    main()
