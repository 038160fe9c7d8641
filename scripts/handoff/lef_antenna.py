#!/usr/bin/env python3
import argparse
import re
import sys


def lef_pins(path):
    pins = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) > 1:
                pin = {"direction": "", "use": "SIGNAL", "gate": 0.0, "diff": 0.0}
                pins[words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "ANTENNAGATEAREA":
                pin["gate"] += float(words[1])
            elif words[0] == "ANTENNADIFFAREA":
                pin["diff"] += float(words[1])
    return pins


# port bits that reach a cell pin in the level's netlist, which names a port's net after the port
# or joins the two by an assign
def connected_bits(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL no module {top} in {path}")
    body = match.group(0)
    name_pattern = r"\\?[\w$]+(?:\s*\[\d+\])?"
    bits = set()
    for connection in re.findall(r"\.[\w$]+\s*\(([^()]*)\)", body):
        for name in re.findall(name_pattern, connection):
            bits.add(plain(name))

    # a port on a net of another name is joined to it by an assign
    aliases = [(plain(left), plain(right)) for left, right in
               re.findall(r"^\s*assign\s+(%s)\s*=\s*(%s)\s*;" % (name_pattern, name_pattern), body, re.M)]
    grown = True
    while grown:
        grown = False
        for left, right in aliases:
            if (left in bits) != (right in bits):
                bits.update((left, right))
                grown = True
    return bits


def plain(name):
    return re.sub(r"\s+", "", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist", help="the level's final netlist, to find pins that reach no cell")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    pins = lef_pins(args.lef)
    if not pins:
        print(f"FAIL no PIN in {args.lef}")
        return 1
    bits = connected_bits(args.netlist, args.top)

    failures = []
    unconnected = []
    signals = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        if name not in bits:
            unconnected.append(name)
            continue
        if pin["direction"] == "INPUT" and pin["gate"] <= 0:
            failures.append(f"input {name} has no ANTENNAGATEAREA")
        elif pin["direction"] == "OUTPUT" and pin["diff"] <= 0:
            failures.append(f"output {name} has no ANTENNADIFFAREA")

    for name in unconnected:
        print(f"note: {name} reaches no cell in {args.netlist}, no antenna data needed")
    for line in failures:
        print(f"FAIL {args.lef}: {line}")
    print(f"{args.lef}: {signals} signal pins, {len(unconnected)} reach no cell, {len(failures)} without antenna data")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
