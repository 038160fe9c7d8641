#!/usr/bin/env python3
"""Power of one level on its workload, tallied by class and by unit from sign-off's own files.

Reads what a whole `signoff run` of a level leaves in build/signoff/LEVEL: power/instances.tsv (each instance's
internal, switching and leakage power on the workload), layout/final.v (the final netlist) and activity/activity.tcl
(each pin's toggle rate and duty on the workload). Writes reStructuredText tables:

* by class: clock tree (buffers, inverters and delay cells that carry a clock to a register, clock gate, SRAM or slice
  clock pin), clock gates, register clock pins, registers (the rest of their power), logic, SRAMs, hardened slices;
  with leakage in a column of its own;
* by unit: the first two levels of the instance name (u_engine.u_mac_lane); each tree cell counts with the unit of the
  clock gate whose branch it drives, or as "clock tree above the gates" where it drives the ungated part;
* each clock gate with its enable's duty on the workload and the registers behind it, and the registers behind no gate.

Register clock pins: instances.tsv gives a register's internal power as one figure. The clock pin's part is estimated
per cell type as the median internal power of the registers of that type whose output does not toggle on the workload
and whose clock runs at the root's rate (for a type without such a register, the least internal power of its
registers, each brought to the root's rate), scaled by each register's clock toggle rate. The estimate is marked so.

Fails on a file that is missing or unread, an instance of the netlist without a power row or a power row without an
instance, a clock gate without an activity entry, and a total that differs from sign-off's power_mw by more than 0.5%.
"""
import argparse
import json
import math
import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff"))
from integration_tables import list_table  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SINK_PINS = {"CLK", "A_CLK", "B_CLK", "clk"}
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
REGISTER_CELL = re.compile(r"^sg13g2_(s?dfr|dfr|sdfr|dllr|dlh|dll|sighold)")
SRAM_CELL = re.compile(r"^RM_IHPSG13")
FILLER_CELL = re.compile(r"^sg13g2_(fill|decap)")


def fail(message):
    print(f"FAIL power_tally: {message}")
    sys.exit(1)


def read_power(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a figure is not a number: {line.strip()}")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat gate-level netlist: name -> (cell, {pin: net})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in keywords:
            continue
        pins = {p: unescape(n) for p, n in pin.findall(body) if n.strip()}
        instances[unescape(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instance read")
    return instances


def read_activity(path):
    entries = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach {objects setter}"):
                # sign-off's own loop that applies the entries: the end of the list
                break
            match = line_re.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unread line {line.strip()[:80]}")
            entries[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return entries


def unit_of(name):
    """The unit of a named instance: its first two levels where the second is a unit of its own (u_*, not a
    clock-gate wrapper), else its first."""
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[1].startswith("u_") and not re.match(r"^u_(\w+_)?gate$", parts[1]):
        return ".".join(parts[:2])
    return parts[0]


def tally(power, netlist, activity, signoff_mw, block_mw):
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS:
                drivers[net] = name
    missing = [name for name, (cell, _) in netlist.items() if name not in power and not FILLER_CELL.match(cell)]
    if missing:
        fail(f"{len(missing)} netlist instances without a power row, e.g. {missing[:3]}")
    extra = [name for name, row in power.items() if name not in netlist and not FILLER_CELL.match(row[0])]
    if extra:
        fail(f"{len(extra)} power rows without a netlist instance, e.g. {extra[:3]}")

    # walk each clock sink back to its clock gate or to the root; tree cells take the gate's unit
    tree_owner = {}
    gate_of_register = {}
    def walk(net):
        chain = []
        for _ in range(400):
            driver = drivers.get(net)
            if driver is None:
                return None, chain
            cell, pins = netlist[driver]
            if GATE_CELL.match(cell):
                return driver, chain
            if not TREE_CELL.match(cell) or "A" not in pins:
                return None, chain
            chain.append(driver)
            net = pins["A"]
        fail(f"clock walk from {net} does not end")
    registers = []
    for name, (cell, pins) in netlist.items():
        sinks = [net for pin_name, net in pins.items() if pin_name in SINK_PINS]
        if not sinks:
            continue
        gate, chain = walk(sinks[0])
        for tree_cell in chain:
            owner = tree_owner.get(tree_cell)
            tree_owner[tree_cell] = gate if owner is None or owner == gate else "(shared)"
        if REGISTER_CELL.match(cell):
            registers.append(name)
            gate_of_register[name] = gate

    # register clock pins: per cell type, the median internal power of quiet registers at the root's clock rate
    clock_rate = {name: activity.get(f"{name}.CLK", (0, 0))[0] for name in registers}
    root_rate = max(clock_rate.values(), default=0)
    if root_rate <= 0:
        fail("no register clock pin toggles on the workload")
    quiet = defaultdict(list)
    for name in registers:
        q_rate = activity.get(f"{name}.Q", (0, 0))[0]
        if q_rate == 0 and clock_rate[name] >= 0.99 * root_rate:
            quiet[netlist[name][0]].append(power[name][1])
    per_clock = {cell: statistics.median(values) for cell, values in quiet.items()}
    # a type without a quiet register takes the least internal power of its registers, each brought to the root's
    # clock rate: an upper bound of its clock pin's part
    for name in registers:
        cell = netlist[name][0]
        rate = clock_rate[name]
        if cell not in quiet and rate > 0:
            per_clock[cell] = min(per_clock.get(cell, math.inf), power[name][1] * root_rate / rate)

    classes = defaultdict(lambda: [0.0, 0.0, 0])  # dynamic, leakage, count
    units = defaultdict(lambda: [0.0, 0.0, 0])
    def add(class_name, unit, dynamic, leakage, cells=1):
        for entry in (classes[class_name], units[unit]):
            entry[0] += dynamic
            entry[1] += leakage
            entry[2] += cells
    for name, (cell, internal, switching, leakage, total) in power.items():
        if FILLER_CELL.match(cell):
            add("fill and decap", "fill and decap", internal + switching, leakage)
        elif SRAM_CELL.match(cell):
            add("SRAMs", "SRAMs", internal + switching, leakage)
        elif cell in block_mw:
            # a hardened block counts with its own run's power, as sign-off counts it (its note)
            add("hardened slices (their own runs)", name, block_mw[cell] * 1e-3, 0.0)
        elif GATE_CELL.match(cell):
            add("clock gates", unit_of(name) or "(unnamed)", internal + switching, leakage)
        elif name in tree_owner:
            owner = tree_owner[name]
            unit = "clock tree above the gates" if owner is None else (
                "clock tree, shared branches" if owner == "(shared)" else unit_of(owner) or "(unnamed)")
            add("clock tree", unit, internal + switching, leakage)
        elif name in gate_of_register:
            unit = unit_of(name) or "(unnamed)"
            if cell not in per_clock:
                fail(f"no quiet {cell} register at the root's clock rate to estimate its clock pin's power")
            # the clock pin's share counts no cell of its own: the register counts once, in the rest
            clock_pin = min(internal, per_clock[cell] * clock_rate[name] / root_rate)
            add("register clock pins (estimate)", unit, clock_pin, 0.0, cells=0)
            add("registers, the rest", unit, internal - clock_pin + switching, leakage)
        else:
            add("logic", unit_of(name) or "logic without a unit name", internal + switching, leakage)
    total_mw = sum(entry[0] + entry[1] for entry in classes.values()) * 1e3
    if abs(total_mw - signoff_mw) > 0.005 * signoff_mw:
        fail(f"the tally gives {total_mw:.3f} mW, sign-off {signoff_mw:.3f} mW")

    # clock gates: enable duty and the registers behind each
    behind = defaultdict(int)
    for name, gate in gate_of_register.items():
        behind[gate] += 1
    gates = []
    for name, (cell, pins) in netlist.items():
        if GATE_CELL.match(cell):
            key = f"{name}.GATE"
            if key not in activity:
                fail(f"no activity for {key}")
            gates.append((name, activity[key][1], behind.get(name, 0)))
    return classes, units, gates, behind.get(None, 0), len(registers), total_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("level")
    parser.add_argument("signoff_dir", help="build/signoff/LEVEL of a whole signoff run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base = args.signoff_dir
    try:
        report = json.load(open(f"{base}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {base}/report.json: {error}")
    signoff_mw = report.get("figures", {}).get("power_mw")
    if signoff_mw is None:
        fail(f"{base}/report.json has no power_mw")
    block_mw = {}
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.match(r"^each (\S+) counts with the ([\d.]+) mW of its own run$", note)
        if match:
            block_mw[match.group(1)] = float(match.group(2))
    power = read_power(f"{base}/power/instances.tsv")
    netlist = read_netlist(f"{base}/layout/final.v")
    activity = read_activity(f"{base}/activity/activity.tcl")
    classes, units, gates, ungated, register_count, total_mw = tally(power, netlist, activity, signoff_mw, block_mw)

    def mw(value):
        return f"{value * 1e3:.3f}"
    out = [f".. generated by scripts/power_tally.py from build/signoff/{args.level} (power/instances.tsv, "
           "layout/final.v, activity/activity.tcl); do not edit", ""]
    rows = [[name, str(entry[2]) if entry[2] > 0 else "(the registers')", mw(entry[0]), mw(entry[1]),
             mw(entry[0] + entry[1]),
             f"{100 * (entry[0] + entry[1]) * 1e3 / total_mw:.1f}"]
            for name, entry in sorted(classes.items(), key=lambda item: -(item[1][0] + item[1][1]))]
    rows.append(["total", str(len(power)), mw(sum(e[0] for e in classes.values())),
                 mw(sum(e[1] for e in classes.values())), f"{total_mw:.3f}", "100.0"])
    out.append(list_table(f"{args.level}: power by class on the workload (sign-off {signoff_mw:.3f} mW)",
                     ["Class", "Cells", "Dynamic (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"], rows))
    rows = [[name, str(entry[2]), mw(entry[0] + entry[1]), f"{100 * (entry[0] + entry[1]) * 1e3 / total_mw:.1f}"]
            for name, entry in sorted(units.items(), key=lambda item: -(item[1][0] + item[1][1]))]
    out.append(list_table(f"{args.level}: power by unit", ["Unit", "Cells", "Total (mW)", "Share (%)"], rows))
    rows = [[f"``{name}``", f"{duty:.4f}", str(count)] for name, duty, count in sorted(gates, key=lambda g: -g[2])]
    out.append(f"{len(gates)} clock gates; {ungated} of {register_count} registers "
               f"({100 * ungated / register_count:.1f}%) are behind no gate.\n")
    out.append(list_table(f"{args.level}: clock gates, enable duty on the workload",
                     ["Gate", "Enable duty", "Registers behind it"], rows))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"power_tally: {args.level} {total_mw:.3f} mW (sign-off {signoff_mw:.3f}), {len(gates)} gates, "
          f"{ungated} of {register_count} registers behind no gate, written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
