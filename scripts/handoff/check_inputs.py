#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

ACCEPTED = ("PASS", "OPEN")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json of a level")
    parser.add_argument("files", nargs="*", help="files that must exist")
    args = parser.parse_args()

    failures = []
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"missing input {path}")

    for report in args.report:
        if not os.path.isfile(report):
            failures.append(f"missing sign-off report {report} (run make signoff first)")
            continue
        with open(report) as handle:
            data = json.load(handle)
        verdict = data.get("verdict", "")
        print(f"{data.get('name', report)}: sign-off verdict {verdict}")
        if verdict not in ACCEPTED:
            failures.append(f"{report}: verdict {verdict}, not one of {', '.join(ACCEPTED)}")

        # sign-off records the hash of every file it read; a build result that has changed since
        # means that its outputs (netlist, extraction) belong to another database
        for path, recorded in sorted(data.get("inputs", {}).items()):
            if not path.startswith("build/"):
                continue
            if not os.path.isfile(path):
                failures.append(f"{report}: its input {path} is gone")
            elif sha256(path) != recorded:
                failures.append(f"{report}: {path} has changed since that sign-off run")

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"handoff inputs: FAIL ({len(failures)})")
        return 1
    if args.report:
        print("handoff inputs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
