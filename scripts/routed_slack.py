#!/usr/bin/env python3
# Routed slack against signoff/pending

import argparse
import re
import sys

LINE = re.compile(
    r"^(?P<label>\S+)\s+(?P<name>.+?)\s+"
    r"setup\s+(?P<setup>no paths|WNS\s+\S+(?:\s+TNS\s+\S+\s+\(\d+\))?)\s+"
    r"hold\s+(?P<hold>no paths|WNS\s+\S+(?:\s+TNS\s+\S+\s+\(\d+\))?)\s*$")
FIGURES = re.compile(r"^WNS\s+(?P<wns>-?\d+(?:\.\d+)?)(?:\s+TNS\s+(?P<tns>-?\d+(?:\.\d+)?)\s+\((?P<count>\d+)\))?$")
ALLOWANCE = re.compile(
    r"(?P<name>path delay|[A-Za-z_][\w\[\]]*) (?P<check>setup|hold) by (?P<ps>\d+(?:\.\d+)?) ps"
    r"(?: on (?P<count>\d+) endpoints?)?")

# Rounding of the report's one decimal
TOLERANCE_PS = 0.05


def read_misses(path):
    misses = []
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    if not lines:
        raise ValueError(f"{path} is empty")
    for line in lines:
        match = LINE.match(line)
        if not match:
            raise ValueError(f"unparsed line in {path}: {line}")
        for check in ("setup", "hold"):
            field = match.group(check)
            if field == "no paths":
                continue
            figures = FIGURES.match(field)
            if not figures:
                raise ValueError(f"unparsed {check} figures in {path}: {line}")
            wns = float(figures.group("wns"))
            if wns < 0:
                count = figures.group("count")
                misses.append((match.group("name"), check, wns, None if count is None else int(count), line))
    return misses


def read_allowances(path, step):
    rows = []
    try:
        with open(path) as pending:
            rows = [line for line in pending if line.split(maxsplit=1)[:1] == [step]]
    except FileNotFoundError:
        return None
    if not rows:
        return None
    if len(rows) > 1:
        raise ValueError(f"{path} has {len(rows)} rows for {step}")
    allowances = {}
    for match in ALLOWANCE.finditer(rows[0]):
        key = (match.group("name"), match.group("check"))
        value = (float(match.group("ps")), None if match.group("count") is None else int(match.group("count")))
        if key in allowances and allowances[key] != value:
            raise ValueError(f"the row for {step} names {key[0]} {key[1]} twice with different figures")
        allowances[key] = value
    return allowances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--step", required=True)
    args = parser.parse_args()

    # Read the report and the row
    try:
        misses = read_misses(args.report)
        allowances = read_allowances(args.pending, args.step)
    except (OSError, ValueError) as error:
        print(f"slack: FAIL, {error}")
        return 1

    if not misses:
        print(f"slack: no negative slack in {args.report}")
        return 0

    # Hold every miss to the row's figure for its clock and check
    beyond = 0
    for name, check, wns, count, line in misses:
        count_text = "" if count is None else f" on {count} endpoints"
        print(f"slack: {name} {check} misses by {-wns:.1f} ps{count_text}: {line}")
        allowed = None if allowances is None else allowances.get((name, check))
        if allowed is None:
            print(f"slack:   not named in signoff/pending under {args.step}")
            beyond += 1
            continue
        allowed_ps, allowed_count = allowed
        if -wns > allowed_ps + TOLERANCE_PS:
            print(f"slack:   worse than the row's {allowed_ps:.1f} ps")
            beyond += 1
        if count is not None and (allowed_count is None or count > allowed_count):
            print(f"slack:   more endpoints than the row's {allowed_count}")
            beyond += 1
        if count is None and allowed_count is not None:
            print(f"slack:   the report gives no endpoint count to hold to the row's {allowed_count}")
            beyond += 1

    if beyond:
        print(f"slack: FAIL, {beyond} figures beyond signoff/pending")
    else:
        print(f"slack: FAIL as listed, every miss within its row in signoff/pending under {args.step}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
