#!/usr/bin/env python3
"""IR-drop share between the slice and the top"""

import argparse
import json
import re
import sys

# shares of the static drop per rail, in percent of the supply
SLICE_LIMIT = 1.0
TOP_LIMIT = 2.0
RAIL_LIMIT = 3.0

# slice copies, and the spine's four 256x256 and one 64x64 at their drop-analysis power
SLICES = 4
SPINE_MACRO_MW = 4 * 3.0 + 0.9


class Unreadable(Exception):
    pass


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")


def drops(report, path):
    """Drop in percent of the supply on each rail, from the ir check's items."""
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unreadable(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Unreadable(f"{path}: no drop for {rail}: {item.get('text', '')}")
        found[rail] = float(match.group(1))
    if not found:
        raise Unreadable(f"{path}: the ir check has no drop items")
    return found


def figure(report, check, name, path):
    value = report.get("checks", {}).get(check, {}).get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} has no figure {name} in the check {check}")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/pcl_slice/report.json")
    parser.add_argument("--top", default="build/signoff/sortie_pcl/report.json")
    arguments = parser.parse_args()
    failures = 0

    # read both runs
    try:
        print(f"reading {arguments.slice} and {arguments.top}")
        slice_report = load(arguments.slice)
        top_report = load(arguments.top)
        slice_drops = drops(slice_report, arguments.slice)
        top_drops = drops(top_report, arguments.top)
        top_power = figure(top_report, "power", "power_mw", arguments.top)
        top_macro_power = figure(top_report, "power", "macro_power_mw", arguments.top)
        slice_power = figure(slice_report, "power", "power_mw", arguments.slice)
    except Unreadable as error:
        print(f"FAIL: {error}")
        print("IR share FAIL")
        return 1

    # drop of each rail at each level and in sum
    print(f"{'rail':<6} {'slice %':>8} {'top %':>8} {'sum %':>8}")
    for rail in sorted(slice_drops.keys() | top_drops.keys()):
        if rail not in slice_drops or rail not in top_drops:
            print(f"FAIL: {rail} is analysed at one level only")
            failures += 1
            continue
        inside, outside = slice_drops[rail], top_drops[rail]
        print(f"{rail:<6} {inside:8.3f} {outside:8.3f} {inside + outside:8.3f}")
        for name, value, limit in (("slice", inside, SLICE_LIMIT), ("top", outside, TOP_LIMIT),
                                   ("sum", inside + outside, RAIL_LIMIT)):
            verdict = "pass" if value <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict}: {rail} {name} drop {value:.3f}% (at most {limit:g}%)")

    # The top's drop counts only the current it analysed, so each slice copy must carry its own
    # run's power among the top's macros.
    notes = " ".join(top_report.get("checks", {}).get("power", {}).get("notes", []))
    counted = re.search(r"each pcl_slice counts with the ([0-9.eE+-]+) mW", notes)
    needed = SLICES * slice_power + SPINE_MACRO_MW
    print(f"top power {top_power:.3f} mW, of which macros {top_macro_power:.3f} mW")
    print(f"slice power {slice_power:.3f} mW, {SLICES} copies and the spine's SRAMs need {needed:.3f} mW of macro power")
    if counted:
        print(f"the top counts each slice with {float(counted.group(1)):.3f} mW")
    if top_macro_power >= 0.99 * needed:
        print("pass: the top's analysis includes the four slices' power")
    else:
        print("FAIL: the top's analysis leaves out slice power, so its drop is understated")
        failures += 1

    if failures:
        print(f"IR share FAIL: {failures} failures")
        return 1
    print("IR share PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
