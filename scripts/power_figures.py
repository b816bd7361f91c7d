#!/usr/bin/env python3
# ==============================================================================
# power_figures.py   The power check's figures from a sign-off report
# ==============================================================================
#
# Usage: power_figures.py build/signoff/power_ss/report.json
#
# Reads report.json of a sign-off run with the power check (make power-ss runs
# it at SS with --only power) and prints the check's figures and item lines,
# which the integration notes quote. Fails when the file is missing or
# unreadable, when the power check is absent or did not pass, when any of its
# items did not pass, or when it reports no power figure. --only ends the run
# SIGNOFF PARTIAL, so the power check's own status is what is judged here.

import json
import sys


def fail(text):
    print(f"power_figures: FAIL: {text}")
    sys.exit(1)


def main(argv):
    if len(argv) != 2:
        fail("usage: power_figures.py REPORT.json")
    try:
        with open(argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {argv[1]}: {error}")

    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail("the report has no power check")
    if check.get("status") != "pass":
        fail(f"the power check's status is {check.get('status')!r}, not 'pass'")
    items = check.get("items", [])
    if not items:
        fail("the power check has no items")
    for item in items:
        if item.get("status") != "pass":
            fail(f"power item {item.get('name')!r} is {item.get('status')!r}: {item.get('text')}")

    # A check's own figures are tables with a value; the run's are numbers.
    figures = {}
    for key, entry in check.get("figures", {}).items():
        figures[key] = entry.get("value") if isinstance(entry, dict) else entry
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail("the power check reports no power_mw figure")

    print(f"power check: pass, {check.get('seconds', 0):.0f} s (report {argv[1]})")
    for key in sorted(figures):
        print(f"  {key} = {figures[key]}")
    for item in items:
        print(f"  {item.get('name')}: {item.get('text')}")
    for note in check.get("notes", []):
        print(f"  note: {note}")


if __name__ == "__main__":
    main(sys.argv)
