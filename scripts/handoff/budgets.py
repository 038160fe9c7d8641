#!/usr/bin/env python3
import argparse
import os
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports \{([^}]*)\}\]\s*$")


def port_delays(path):
    delays = {}
    with open(path) as handle:
        for line in handle:
            match = DELAY.match(line.strip())
            if not match:
                continue
            direction, value, options, port = match.groups()
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", options)
            side = "min" if "-min" in options.split() else "max"
            reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", options)
            entry = delays.setdefault(port, {"direction": direction, "clock": clock.group(1) if clock else "",
                                             "reference": reference.group(1) if reference else ""})
            entry[side] = float(value)
    return delays


def bus_names(ports):
    buses = {}
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(port, [])
    names = []
    for name, bits in sorted(buses.items()):
        if not bits:
            names.append(name)
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            names.append(f"{name}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{name}[{bits[0]}]")
        else:
            names.extend(f"{name}[{bit}]" for bit in sorted(bits))
    return names


# ports that share direction, clock and budget, in the order input, output
def budget_groups(path):
    delays = port_delays(path)
    if not delays:
        raise SystemExit(f"FAIL no port delay in {path}")
    groups = {}
    for port, entry in delays.items():
        if "min" not in entry or "max" not in entry:
            raise SystemExit(f"FAIL {port} has no -min and -max delay in {path}")
        key = (entry["direction"], entry["clock"], entry["min"], entry["max"])
        groups.setdefault(key, {"ports": [], "references": set()})
        groups[key]["ports"].append(port)
        groups[key]["references"].add(entry["reference"])
    ordered = sorted(groups.items(), key=lambda item: (item[0][0], -item[0][3], item[0][1]))
    return [(key, bus_names(value["ports"]), sorted(value["references"])) for key, value in ordered]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="a level's constraints in func, as the hand-off writes them")
    args = parser.parse_args()
    print(f"# port budgets outside the block, from {os.path.basename(args.sdc)}")
    print("# delays count from the clock's arrival at the reference pin, the register nearest the mean arrival")
    print(f"{'direction':<10} {'clock':<6} {'min_ns':>7} {'max_ns':>7}  ports")
    references = set()
    for (direction, clock, low, high), ports, pins in budget_groups(args.sdc):
        print(f"{direction:<10} {clock:<6} {low:7.3f} {high:7.3f}  {' '.join(ports)}")
        references.update(pins)
    for pin in sorted(pin for pin in references if pin):
        print(f"# reference pin {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
