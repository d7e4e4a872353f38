#!/usr/bin/env python3
"""usage: signoff_figures.py OUT_CSV REPORT_JSON..."""
import csv
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = sys.argv[1]
    rows = []
    for path in sys.argv[2:]:
        with open(path) as handle:
            report = json.load(handle)
        figures = report.get("figures")
        if not figures:
            sys.exit(f"{path}: no figures in the report")
        for name, value in sorted(figures.items()):
            rows.append({"name": report["name"], "figure": name, "value": value})
    with open(out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"{out}: {len(rows)} figures")


if __name__ == "__main__":
    main()
