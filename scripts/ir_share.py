#!/usr/bin/env python3
import argparse
import json
import re
import sys

# drop items of the ir check read "drop/VDD" with a text that opens with the
# drop in percent of the supply, for example "0.41 % (at most 0.75), ..."
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+) % \(")


def read_drops(level, path):
    """The worst static drop of each rail in one level's report, in percent."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ValueError(f"{level}: cannot read {path} ({error})")
    if not isinstance(report, dict):
        raise ValueError(f"{level}: {path} is not a report")
    if report.get("name") != level:
        raise ValueError(f"{level}: {path} is the report of {report.get('name')!r}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise ValueError(f"{level}: {path} has no ir check")
    drops = {}
    for item in ir.get("items", []):
        if item.get("status") == "error":
            raise ValueError(f"{level}: the ir check could not run ({item.get('name')}: {item.get('text')})")
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise ValueError(f"{level}: no drop figure for {rail} ({item.get('status')}: {item.get('text')})")
        try:
            drop = float(found.group(1))
        except ValueError:
            raise ValueError(f"{level}: unreadable drop figure for {rail}: {found.group(1)!r}")
        drops[rail] = max(drop, drops.get(rail, drop))
    if not drops:
        items = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in ir.get("items", []))
        raise ValueError(f"{level}: the ir check of {path} gives no drop ({ir.get('status')}; {items or 'no items'})")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels against their shares of the limit.")
    parser.add_argument("--slice-report", default="build/signoff/isu_slice/report.json")
    parser.add_argument("--top-report", default="build/signoff/isu_top/report.json")
    parser.add_argument("--slice-pct", type=float, default=0.75)
    parser.add_argument("--top-pct", type=float, default=1.75)
    parser.add_argument("--total-pct", type=float, default=2.5)
    arguments = parser.parse_args()

    try:
        slice_drops = read_drops("isu_slice", arguments.slice_report)
        top_drops = read_drops("isu_top", arguments.top_report)
    except ValueError as error:
        print(f"ir_share: FAILED, {error}")
        return 1

    failures = []
    print(f"{'rail':<8} {'slice %':>8} {'top %':>8} {'sum %':>8}")
    for rail in sorted(slice_drops.keys() | top_drops.keys()):
        if rail not in slice_drops or rail not in top_drops:
            failures.append(f"{rail} is analysed in one level only")
            continue
        total = slice_drops[rail] + top_drops[rail]
        print(f"{rail:<8} {slice_drops[rail]:>8.3f} {top_drops[rail]:>8.3f} {total:>8.3f}")
        if slice_drops[rail] > arguments.slice_pct:
            failures.append(f"{rail} drops {slice_drops[rail]:.3f}% in the slice, over its share of {arguments.slice_pct}%")
        if top_drops[rail] > arguments.top_pct:
            failures.append(f"{rail} drops {top_drops[rail]:.3f}% at the top, over its share of {arguments.top_pct}%")
        if total > arguments.total_pct:
            failures.append(f"{rail} drops {total:.3f}% through both levels, over {arguments.total_pct}%")

    for failure in failures:
        print(f"ir_share: FAILED, {failure}")
    if failures:
        return 1
    print("ir_share: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
