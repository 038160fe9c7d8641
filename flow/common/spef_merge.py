#!/usr/bin/env python3
"""Merge sign-off's extraction of a routed level with the flow's placement estimate of the same level after
an ECO edit, one corner at a time:

    spef_merge.py EXTRACTED ESTIMATED OUT

EXTRACTED is sign-off's SPEF of the database before the edit (name map, corner scale in *C_UNIT); ESTIMATED is
the SPEF that ``estimate_parasitics -placement -spef_file`` writes for the edited database (plain names, 1 PF and
1 KOHM). OUT holds each net of EXTRACTED that the edit left with the same pins, as extracted; the estimate of each
net whose pins the edit changed and of each net that EXTRACTED does not hold; and no net that the edit removed
(one that ESTIMATED does not hold). OpenSTA's read_spef drops every parasitic read or estimated before it, so that
without this merge the nets that an ECO adds are timed without wire.

The estimate's resistances are converted to EXTRACTED's *R_UNIT; its capacitances keep their numbers under
EXTRACTED's *C_UNIT, so that they take the corner's scale of the extraction (1.12 at the slow corner, 0.88 at the
fast one) as the routed wire will. A net is compared by its connections (*CONN), with escapes taken out of the
names. Prints one line of counts; fails on a file that it cannot read.
"""
import sys

UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9}


def plain(name):
    return name.replace("\\", "")


def read_unit(line, what):
    fields = line.split()
    if len(fields) != 3 or fields[2] not in UNITS:
        raise SystemExit(f"spef_merge: cannot read the {what} unit: {line.strip()}")
    return float(fields[1]) * UNITS[fields[2]]


def parse(path):
    """Returns (header lines, units, nets): units holds the file's *R_UNIT and *C_UNIT in ohms and farads
    ("R", "C"), and nets maps a plain net name to (list of block lines, frozenset of plain connection names)."""
    header = []
    names = {}
    nets = {}
    units = {}
    with open(path) as handle:
        lines = iter(handle)
        section = None
        for line in lines:
            if line.startswith("*D_NET"):
                first = line
                break
            header.append(line)
            stripped = line.strip()
            if stripped.startswith("*R_UNIT"):
                units["R"] = read_unit(stripped, "resistance")
            elif stripped.startswith("*C_UNIT"):
                units["C"] = read_unit(stripped, "capacitance")
            if stripped.startswith("*NAME_MAP"):
                section = "map"
                continue
            if stripped.startswith("*") and not stripped[1:2].isdigit():
                section = None
            if section == "map" and stripped:
                index, _, name = stripped.partition(" ")
                names[index] = name
        else:
            raise SystemExit(f"spef_merge: no *D_NET in {path}")
        if "R" not in units or "C" not in units:
            raise SystemExit(f"spef_merge: no *R_UNIT or *C_UNIT in {path}")

        def resolve(token):
            if token in names:
                return plain(names[token])
            head, sep, pin = token.rpartition(":")
            if sep and head in names:
                return plain(names[head]) + ":" + pin
            return plain(token)

        block = [first]
        for line in lines:
            block.append(line)
            if not line.startswith("*END"):
                continue
            fields = block[0].split()
            if len(fields) < 2:
                raise SystemExit(f"spef_merge: cannot read {block[0].strip()} in {path}")
            conns = set()
            in_conn = False
            for entry in block[1:]:
                stripped = entry.strip()
                if stripped == "*CONN":
                    in_conn = True
                    continue
                if stripped.startswith("*CAP") or stripped.startswith("*RES"):
                    break
                if in_conn and (stripped.startswith("*I ") or stripped.startswith("*P ")):
                    conns.add(resolve(stripped.split()[1]))
            nets[resolve(fields[1])] = (block, frozenset(conns))
            block = []
            for line in lines:
                if line.startswith("*D_NET"):
                    block = [line]
                    break
                if line.strip():
                    raise SystemExit(f"spef_merge: unexpected line between nets in {path}: {line.strip()}")
            if not block:
                break
        if block:
            raise SystemExit(f"spef_merge: net without *END in {path}: {block[0].strip()}")
    return header, units, nets


def scaled(block, r_factor):
    """The estimate's block with its resistances in the extraction's unit."""
    out = []
    section = None
    for line in block:
        stripped = line.strip()
        if stripped.startswith("*"):
            section = stripped.split()[0]
            out.append(line)
            continue
        if section == "*RES" and stripped:
            fields = stripped.split()
            if len(fields) != 4:
                raise SystemExit(f"spef_merge: cannot read the resistance {stripped}")
            fields[3] = "%.6g" % (float(fields[3]) * r_factor)
            out.append(" ".join(fields) + "\n")
        elif section == "*CAP" and stripped and len(stripped.split()) != 3:
            raise SystemExit(f"spef_merge: cannot read the capacitance {stripped}")
        else:
            out.append(line)
    return out


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: spef_merge.py EXTRACTED ESTIMATED OUT")
    extracted_path, estimated_path, out_path = sys.argv[1:]
    header, ext_units, extracted = parse(extracted_path)
    _, est_units, estimated = parse(estimated_path)
    r_factor = est_units["R"] / ext_units["R"]
    taken = {}
    new = changed = 0
    for name, (block, conns) in estimated.items():
        if name not in extracted:
            new += 1
        elif extracted[name][1] != conns:
            changed += 1
        else:
            continue
        taken[name] = block
    # a net that the estimate does not hold is gone from the edited database (its driver removed)
    gone = [name for name in extracted if name not in estimated]
    with open(out_path, "w") as out:
        out.writelines(header)
        for name, (block, _) in extracted.items():
            if name not in taken and name in estimated:
                out.writelines(block)
                out.write("\n")
        for name, block in taken.items():
            out.writelines(scaled(block, r_factor))
            out.write("\n")
    print(f"spef_merge: {len(extracted)} extracted nets, {changed} of them with changed pins and {new} new nets "
          f"taken from the estimate, {len(gone)} gone, into {out_path}")


if __name__ == "__main__":
    main()
