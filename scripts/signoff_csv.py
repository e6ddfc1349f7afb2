#!/usr/bin/env python3
# Sign-off table of the runs

import csv
import json
import os
import sys

FIELDS = ["run", "commit", "level", "check", "status", "passed", "items", "first miss"]


def rows_of(run, commit, report_path):
    with open(report_path) as report_file:
        report = json.load(report_file)
    level = report["name"]
    for check, result in report["checks"].items():
        items = result.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        misses = [item for item in items if item.get("status") not in ("pass", "na")]
        first = ""
        if misses:
            first = f"{misses[0].get('name', '')}: {misses[0].get('text', '')}"[:160]
        yield {
            "run": run,
            "commit": commit,
            "level": level,
            "check": check,
            "status": result.get("status", ""),
            "passed": passed,
            "items": len(items),
            "first miss": first,
        }
    yield {
        "run": run,
        "commit": commit,
        "level": level,
        "check": "verdict",
        "status": report.get("verdict", ""),
        "passed": "",
        "items": "",
        "first miss": "",
    }


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: signoff_csv.py TABLE RUN COMMIT REPORT.json [REPORT.json ...]")
    table, run, commit = sys.argv[1:4]
    reports = sys.argv[4:]

    # Keep the rows of other runs and replace those of this one
    kept = []
    if os.path.exists(table):
        with open(table, newline="") as table_file:
            kept = [row for row in csv.DictReader(table_file) if row["run"] != run]

    # Read every report, failing on one that is missing or unreadable
    new = []
    for report_path in reports:
        try:
            new.extend(rows_of(run, commit, report_path))
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"signoff_csv: cannot read {report_path}: {error}")
        print(f"signoff_csv: {run} {report_path} read")

    with open(table, "w", newline="") as table_file:
        writer = csv.DictWriter(table_file, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(kept + new)
    print(f"signoff_csv: {len(new)} rows of {run} in {table}")


if __name__ == "__main__":
    main()
