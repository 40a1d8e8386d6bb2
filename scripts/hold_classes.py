#!/usr/bin/env python3
"""Hold buffers by class"""

import argparse
import collections
import math
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2")


def fail(text):
    print(f"hold_classes: FAIL, {text}", flush=True)
    sys.exit(1)


def progress(text):
    print(f"hold_classes: {text}", flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Count a routed top's hold buffers by class.")
    parser.add_argument("--odb", default=os.environ.get("HOLD_ODB", os.path.join(RESULTS, "tvr_top/base/6_final.odb")))
    parser.add_argument("--spef", default=os.environ.get("HOLD_SPEF"),
                        help="extraction of that database (default: its 6_final.spef)")
    parser.add_argument("--views", default=os.environ.get("HOLD_PART_VIEWS", os.path.join(RESULTS, "tvr_part/base")),
                        help="folder of tvr_part_slow.lib and tvr_part_fast.lib")
    parser.add_argument("--work", default=os.environ.get("HOLD_WORK", os.path.join(ROOT, "build", "hold_classes")))
    parser.add_argument("--margin", type=float, default=float(os.environ.get("HOLD_MARGIN", "0.2")),
                        help="the flow's hold margin, ns")
    parser.add_argument("--target", type=float, default=float(os.environ.get("HOLD_TARGET", "0.05")),
                        help="another margin, ns, for which the buffers are estimated")
    parser.add_argument("--reuse", action="store_true", help="keep each mode's table that is newer than the inputs")
    parser.add_argument("--limit", type=int, default=0, help="search only this many segments (a quick trial)")
    options = parser.parse_args()
    if options.spef is None:
        options.spef = os.path.join(os.path.dirname(options.odb), "6_final.spef")
    return options


# Check the inputs before any session starts
def check(options):
    for name, path in (("database", options.odb), ("parasitics", options.spef)):
        if not os.path.isfile(path):
            fail(f"no {name} at {path}")
    for corner in ("slow", "fast"):
        view = os.path.join(options.views, f"tvr_part_{corner}.lib")
        if not os.path.isfile(view):
            fail(f"no partition view at {view}")
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    if shutil.which("openroad") is None:
        fail("openroad is not on the PATH")


# Run one session of the timer
def session(options, mode, pairs=None):
    table = os.path.join(options.work, f"{mode}.tsv")
    inputs = [options.odb, options.spef, os.path.join(ROOT, "scripts", "hold_classes.tcl")]
    if pairs:
        inputs.append(pairs)
    if options.reuse and os.path.isfile(table) and all(os.path.getmtime(table) > os.path.getmtime(f) for f in inputs):
        progress(f"{mode}: kept {table}")
        return table
    environment = dict(os.environ, HOLD_ODB=options.odb, HOLD_SPEF=options.spef, HOLD_PART_VIEWS=options.views,
                       HOLD_MODE=mode, HOLD_OUT=table, HOLD_MARGIN=str(options.margin), HOLD_LIMIT=str(options.limit),
                       HOLD_PAIRS=pairs or "")
    log = os.path.join(options.work, f"{mode}.log")
    progress(f"{mode}: openroad session, log {log}")
    started = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(["openroad", "-no_init", "-exit", "-threads", "2",
                                    os.path.join(ROOT, "scripts", "hold_classes.tcl")],
                                   env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith("hold_classes"):
                print("  " + line.rstrip(), flush=True)
        process.wait()
    if process.returncode != 0 or not os.path.isfile(table) or os.path.getmtime(table) < started:
        fail(f"{mode} session ended with code {process.returncode}, see {log}")
    return table


# Read a session's table
Path = collections.namedtuple("Path", "head rank corner start start_kind launch end end_kind capture slack delay "
                                      "count latency launch_domain capture_domain logic")


def read_table(table):
    buffers = {}
    paths = collections.defaultdict(list)
    with open(table) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("#", "mode"):
                continue
            if fields[0] == "buffer" and len(fields) == 8:
                buffers[fields[1]] = fields[2:]
            elif fields[0] == "path" and len(fields) == 11 and fields[10] == "untimed":
                continue
            elif fields[0] == "path" and len(fields) == 17:
                values = fields[1:]
                for index in (9, 10, 12):
                    values[index] = float(values[index])
                values[11] = int(values[11])
                values[15] = int(values[15])
                paths[fields[1]].append(Path(*values))
            else:
                fail(f"{table}:{number} unparsed: {line.strip()}")
    return buffers, paths


# Find the slack of a segment's worst path without its buffers
# Each corner counts alone, and so does the pair of ends that was worst in
# the flow's mode when rank is "pair".
def without(paths, rank="0"):
    found = [path.slack - path.delay for path in paths if path.rank == rank]
    return min(found) if found else None


# Estimate the buffers that a repair to another margin would insert
def needed(paths, margin, most):
    count = 0
    for path in paths:
        if path.rank != "0" or path.count == 0:
            continue
        step = path.delay / path.count
        count = max(count, math.ceil((margin - (path.slack - path.delay)) / step - 1e-9))
    return min(count, most)


# Sort a segment into its class
def classify(head, flow, func, shift, margin):
    worst = flow[head][0] if flow.get(head) else None
    if worst is None:
        return ("no hold path", "", "", "", ""), None
    timed = {}
    for name, table in (("func", func), ("shift", shift)):
        value = without(table.get(head, []))
        if value is not None:
            timed[name] = value
    needs = [name for name, value in timed.items() if value < 0]
    if len(needs) == 2:
        mode = "both"
    elif needs:
        mode = needs[0]
    elif not timed:
        mode = "untimed"
    elif min(timed.values()) < margin:
        mode = "margin"
    else:
        mode = "neither"
    launch = worst.launch_domain or worst.launch
    capture = worst.capture_domain or worst.capture
    return (mode, launch, capture, worst.start_kind, worst.end_kind), worst


def main():
    options = arguments()
    check(options)
    os.makedirs(options.work, exist_ok=True)

    # Find the chains and their paths as the flow's repair read them
    flow_table = session(options, "flow")
    buffers, flow = read_table(flow_table)
    progress(f"flow: {len(buffers)} hold buffers, {len(flow)} segments with a path")

    # Time the flow's worst pairs of ends in each mode of sign-off
    # An unchanged list is left alone, so that --reuse can keep the tables.
    pairs = os.path.join(options.work, "pairs.tsv")
    text = "".join(f"{head}\t{found[0].start}\t{found[0].end}\n" for head, found in sorted(flow.items()) if found)
    if not os.path.isfile(pairs) or open(pairs).read() != text:
        with open(pairs, "w") as output:
            output.write(text)
    tables = {}
    for mode in ("func", "shift"):
        tables[mode] = read_table(session(options, mode, pairs))[1]

    # Count buffers and chains by class
    members = collections.defaultdict(list)
    for name, (master, parent, segment, chain, x, y) in buffers.items():
        members[segment].append((name, chain))
    classes = collections.defaultdict(lambda: {"buffers": 0, "chains": set(), "without": [], "needed": 0,
                                               "at_margin": 0})
    lines = []
    for head in sorted(members):
        if options.limit and head not in flow:
            continue
        size = len(members[head])
        key, worst = classify(head, flow, tables["func"], tables["shift"], options.margin)
        entry = classes[key]
        entry["buffers"] += size
        entry["chains"].update(chain for name, chain in members[head])
        figures = {mode: without(tables[mode].get(head, [])) for mode in ("func", "shift")}
        pair_figures = {mode: without(tables[mode].get(head, []), "pair") for mode in ("func", "shift")}
        timed = [value for value in figures.values() if value is not None]
        if timed:
            entry["without"].append(min(timed))
        paths = tables["func"].get(head, []) + tables["shift"].get(head, [])
        entry["needed"] += needed(paths, options.target, size)
        entry["at_margin"] += needed(paths, options.margin, size)
        shown = lambda value: "untimed" if value is None else f"{value:.3f}"
        lines.append("\t".join([head, str(size), *key, shown(figures["func"]), shown(pair_figures["func"]),
                                shown(figures["shift"]), shown(pair_figures["shift"]),
                                worst.start if worst else "", worst.end if worst else "",
                                f"{worst.slack:.3f}" if worst else "", f"{worst.delay:.3f}" if worst else ""]))
    with open(os.path.join(options.work, "segments.tsv"), "w") as output:
        output.write("\t".join(["head", "buffers", "mode", "launch", "capture", "start", "end",
                                "func without", "func pair without", "shift without", "shift pair without",
                                "flow start", "flow end", "flow slack", "flow chain delay"]) + "\n")
        output.write("\n".join(lines) + "\n")

    # Print the table
    total = sum(entry["buffers"] for entry in classes.values())
    header = ("Mode", "Launch", "Capture", "Start", "End", "Buffers", "Chains", "Median without (ns)",
              f"At {options.margin:g}", f"At {options.target:g}")
    rows = []
    for key, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        values = sorted(entry["without"])
        median = f"{values[len(values) // 2]:.3f}" if values else ""
        rows.append((*key, str(entry["buffers"]), str(len(entry["chains"])), median, str(entry["at_margin"]),
                     str(entry["needed"])))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    progress(f"{total} hold buffers in {len(rows)} classes; segments in {os.path.join(options.work, 'segments.tsv')}")
    progress(f"estimated from the routed slacks: {sum(e['at_margin'] for e in classes.values())} buffers at a margin of "
             f"{options.margin:g} ns, {sum(e['needed'] for e in classes.values())} at {options.target:g} ns")
    if total != len(buffers) and not options.limit:
        fail(f"counted {total} buffers of {len(buffers)}")


if __name__ == "__main__":
    main()
