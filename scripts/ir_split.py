#!/usr/bin/env python3
# Static IR-drop split between the levels

import json
import os
import re
import sys

PARTITION_SHARE = 1.0
TOP_SHARE = 1.0
TOTAL = 2.0

# The logs give the percentage to two decimals only
LOG_TOLERANCE = 0.005 + 1e-9


def say(text):
    print(f"ir_split: {text}", flush=True)


class Unreadable(Exception):
    pass


def item_drops(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {report_path}: {error}")
    name = report.get("name", "?")
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or check is None:
        raise Unreadable(f"{report_path}: the ir check of {name} was not run")
    if check.get("status") not in ("pass", "fail"):
        reasons = [str(note) for note in check.get("notes", [])] + [str(item.get("text", "")) for item in check.get("items", [])]
        raise Unreadable(f"{report_path}: the ir check of {name} ended in {check.get('status')!r} "
                         + "; ".join(reasons)[:300])

    # Take each rail's worst drop from its item, e.g. "0.11958 % (at most 1), ..."
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.match(r"\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\s*%", item.get("text", ""))
        if not match:
            raise Unreadable(f"{report_path}: no percentage in drop/{rail}: {item.get('text')!r}")
        drops[rail] = float(match.group(1))
    if not drops:
        raise Unreadable(f"{report_path}: the ir check of {name} gives no drop per rail")

    # Compare with the check's own worst figure
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Unreadable(f"{report_path}: no ir_drop_pct figure")
    if abs(max(drops.values()) - figure) > 1e-4 * max(1.0, figure):
        raise Unreadable(f"{report_path}: worst rail {max(drops.values())} % differs from ir_drop_pct {figure} %")
    return name, drops


def log_drop(log_path, rail):
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {log_path}: {error}")
    net = re.search(r"^Net\s*:\s*(\S+)", text, re.MULTILINE)
    percent = re.search(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", text, re.MULTILINE)
    if not net or net.group(1) != rail or not percent:
        raise Unreadable(f"{log_path}: no percentage drop for {rail}")
    try:
        return float(percent.group(1))
    except ValueError:
        raise Unreadable(f"{log_path}: unreadable percentage {percent.group(1)!r}")


def level_drops(folder, role):
    say(f"reading the {role} results in {folder}")
    if not os.path.isdir(folder):
        raise Unreadable(f"no such folder: {folder}")
    name, drops = item_drops(os.path.join(folder, "report.json"))

    # Check each rail against the analysis log
    logged = sorted(entry[:-len(".log")] for entry in os.listdir(os.path.join(folder, "ir"))
                    if entry.endswith(".log")) if os.path.isdir(os.path.join(folder, "ir")) else []
    if sorted(drops) != logged:
        raise Unreadable(f"{folder}: report rails {sorted(drops)} and ir logs {logged} differ")
    for rail, percent in drops.items():
        logged_percent = log_drop(os.path.join(folder, "ir", f"{rail}.log"), rail)
        if abs(logged_percent - percent) > LOG_TOLERANCE:
            raise Unreadable(f"{folder}: {rail} is {percent} % in report.json but {logged_percent} % in its log")
    say(f"{role} {name}: " + ", ".join(f"{rail} {percent:.4f} %" for rail, percent in sorted(drops.items())))
    return name, drops


def main():
    if len(sys.argv) != 3:
        print("usage: scripts/ir_split.py PART_OUT TOP_OUT", file=sys.stderr)
        return 2

    # Read both levels
    try:
        part_name, part = level_drops(sys.argv[1], "partition")
        top_name, top = level_drops(sys.argv[2], "top")
    except Unreadable as error:
        say(str(error))
        say("FAIL")
        return 2
    if part_name == top_name:
        say(f"note: both folders hold {part_name}")
    if sorted(part) != sorted(top):
        say(f"the partition has rails {sorted(part)} and the top {sorted(top)}")
        say("FAIL")
        return 2

    # Judge each rail
    # The sum takes both worst points as if they were stacked, which is the
    # bound for a partition cell under the top's worst node.
    failed = 0
    print(f"  {'rail':6}{'partition %':>14}{'top %':>10}{'sum %':>10}  verdict", flush=True)
    for rail in sorted(part):
        total = part[rail] + top[rail]
        misses = []
        if part[rail] > PARTITION_SHARE:
            misses.append(f"partition over {PARTITION_SHARE:g}")
        if top[rail] > TOP_SHARE:
            misses.append(f"top over {TOP_SHARE:g}")
        if total > TOTAL:
            misses.append(f"sum over {TOTAL:g}")
        failed += bool(misses)
        verdict = "; ".join(misses) if misses else "pass"
        print(f"  {rail:6}{part[rail]:14.4f}{top[rail]:10.4f}{total:10.4f}  {verdict}", flush=True)
    say(f"limits {PARTITION_SHARE:g} % partition, {TOP_SHARE:g} % top, {TOTAL:g} % in all")
    say(f"{len(part) - failed} rails pass, {failed} fail")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
