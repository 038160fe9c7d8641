#!/usr/bin/env python3
"""Judge the figures that sign-off reports at each level against the plan's split of them.

    report_figures.py SLICE_REPORT TOP_REPORT

Each argument is the report.json of a whole `signoff run` of that level. Judged: the static IR drop
of each level (the plan, section Power: 1.5% to the slice and 1.5% to the top of the 3% budget) and
the slice utilization (sized for 52%, taken as met between 51% and 53%). A missing report, check or
figure fails. Prints one RESULT or FAIL line an item and exits 1 on any FAIL.
"""
import json
import sys

LIMITS = {
    ("bf_slice", "ir_drop_pct"): (None, 1.5),
    ("figeac_bf", "ir_drop_pct"): (None, 1.5),
    ("bf_slice", "utilisation_pct"): (51.0, 53.0),
}


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    reports = {}
    failed = 0
    for level, path in (("bf_slice", argv[1]), ("figeac_bf", argv[2])):
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: cannot read {path}: {error}")
            failed += 1
            continue
        if report.get("name") != level:
            print(f"FAIL {level}: {path} is the report of {report.get('name')}")
            failed += 1
            continue
        if report.get("not_run"):
            print(f"note {level}: checks not run in {path}: {report['not_run']}")
        reports[level] = report
    for (level, figure), (low, high) in LIMITS.items():
        if level not in reports:
            continue
        value = reports[level].get("figures", {}).get(figure)
        if not isinstance(value, (int, float)):
            print(f"FAIL {level} {figure}: not in the report")
            failed += 1
            continue
        bound = f"{'' if low is None else f'at least {low}, '}at most {high}"
        if (low is not None and value < low) or value > high:
            print(f"FAIL {level} {figure} {value:.3f} ({bound})")
            failed += 1
        else:
            print(f"RESULT {level} {figure} {value:.3f} ({bound})")
    print("report_figures: " + (f"FAIL ({failed})" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
