#!/usr/bin/env python3
# Figures of the integration notes

import argparse
import decimal
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Take the IR-drop shares from the split's own script, without leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import ir_split  # noqa: E402

GENERATOR = "scripts/integration_figures.py"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
LEVELS = ("tvr_top", "tvr_part")
RAILS = ("VDD", "VSS")

# The tester's shift clock, 25 MHz
SHIFT_PERIOD_NS = 40.0


class Missing(Exception):
    pass


def need(condition, reason):
    if not condition:
        raise Missing(reason)


def say(text):
    print(f"integration_figures: {text}", flush=True)


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


def number(text, source):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{source}: unreadable number {text!r}")


def not_older(log, inputs):
    """Refuse a log written before the results that it measured."""
    written = os.path.getmtime(log)
    for path in inputs:
        need(os.path.exists(path), f"{path} is missing")
        need(os.path.getmtime(path) <= written, f"{log} is older than {path}, so it is not of this run")


# Run and commit of the views
def read_manifest(views):
    path = os.path.join(views, "MANIFEST")
    text = read(path)
    commit = re.search(r"^Commit: ([0-9a-f]{7,40}) \(tree (\w+)\)$", text, re.M)
    folder = re.search(r"^Run: \S+, folder (\S+)$", text, re.M)
    need(commit and folder, f"{path} names no run folder and commit")
    return {"commit": commit.group(1)[:7], "tree": commit.group(2), "folder": folder.group(1)}


# Flat clock check of a level
CLOCK_LINE = (r"^clock_tree {level} (\w+) (\S+): (\d+) sinks, insertion ([0-9.-]+) to ([0-9.-]+) ns, "
              r"skew ([0-9.-]+) ns, (?:mean ([0-9.-]+) ns over (\d+) registers|no mean[^,]*), "
              r"period ([0-9.]+) ns, limits ([0-9.]+) and ([0-9.]+) ns, (PASS|FAIL);")
MEMORY_LINE = (r"^clock_tree {level} (\w+) (\S+)/B_CLK: [0-9.-]+ ns, \d+ read registers from [0-9.-]+ ns "
               r"\(\S+\), margin ([0-9.-]+) ns, (PASS|FAIL)$")


def read_clock_tree(flat, level, inputs):
    corners = {}
    for corner in CORNERS:
        log = os.path.join(flat, f"clock_tree.func.{corner}.log")
        text = read(log)
        not_older(log, inputs)
        verdict = re.search(rf"^clock_tree {level} func {corner}: (PASS|FAIL)$", text, re.M)
        need(verdict, f"{log} has no verdict, so the check did not finish")
        need(verdict.group(1) == "PASS", f"{log} gives FAIL, and a failed check gives no figures for the notes")
        clocks = {}
        for match in re.finditer(CLOCK_LINE.format(level=level), text, re.M):
            need(match.group(1) == corner, f"{log} holds a {match.group(1)} line")
            clock = match.group(2)
            need(match.group(7) is not None, f"{log} gives no mean arrival for {clock}")
            clocks[clock] = {
                "first": number(match.group(4), log),
                "last": number(match.group(5), log),
                "skew": number(match.group(6), log),
                "mean": number(match.group(7), log),
                "period": number(match.group(9), log),
                "limits": (match.group(10), match.group(11)),
            }
        reported = set(re.findall(rf"^clock_tree {level} {corner} (\w+):", text, re.M))
        need(reported, f"{log} gives no clock")
        need(reported == set(clocks), f"{log}: unreadable line of {', '.join(sorted(reported - set(clocks)))}")
        margins = [number(match.group(3), log) for match in re.finditer(MEMORY_LINE.format(level=level), text, re.M)]
        listed = len(re.findall(rf"^clock_tree {level} {corner} \S+/B_CLK:", text, re.M))
        need(margins and len(margins) == listed, f"{log}: the read clock lines cannot be read")
        corners[corner] = {"clocks": clocks, "margin": min(margins)}
    need(set(corners["slow"]["clocks"]) == set(corners["fast"]["clocks"]),
         f"the flat clock check of {level} gives other clocks at the fast corner than at the slow one")
    return corners


# Flat timing
FLAT_LINE = re.compile(
    r"^flat_timing tvr_top (\w+) (\w+): setup WNS ([0-9.-]+) TNS [0-9.-]+ \(\d+ failing\), "
    r"hold WNS ([0-9.-]+) TNS [0-9.-]+ \(\d+ failing\) ns, (PASS|FAIL)$", re.M)


def read_flat_timing(flat, inputs):
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            log = os.path.join(flat, f"flat_timing.{mode}.{corner}.log")
            text = read(log)
            not_older(log, inputs)
            lines = list(FLAT_LINE.finditer(text))
            need(len(lines) == 1, f"{log} has no summary line, so flat timing did not finish")
            match = lines[0]
            need((match.group(1), match.group(2)) == (mode, corner),
                 f"{log} holds the {match.group(1)} {match.group(2)} run")
            need(match.group(5) == "PASS", f"{log} gives FAIL, and a failed check gives no figures for the notes")
            slacks[mode, corner] = (number(match.group(3), log), number(match.group(4), log))
    return slacks


# Scan chains of a level
def read_scan(scan, level, inputs):
    trace_log = os.path.join(scan, "trace.log")
    trace = read(trace_log)
    not_older(trace_log, inputs)
    chains = {}
    for chain, length, detail, clock in re.findall(
            rf"^{level} chain (\d+): (\d+) scan flops( \([^)]*\))?, clock (\S+)$", trace, re.M):
        chains[int(chain)] = {"length": int(length), "clock": clock, "partition": bool(detail)}
    need(chains, f"{trace_log} traces no chain of {level}")
    need(sorted(chains) == list(range(len(chains))), f"{trace_log} skips a chain")
    need("FAIL" not in trace, f"{trace_log} reports a failed trace")
    for name in ("verilator.log", "icarus.log"):
        log = os.path.join(scan, name)
        text = read(log)
        not_older(log, [trace_log])
        summary = re.search(r"^scan shift: (\d+) passed, (\d+) failed$", text, re.M)
        need(summary, f"{log} has no summary, so the shift simulation did not finish")
        need(int(summary.group(1)) == len(chains) and summary.group(2) == "0",
             f"{log}: {summary.group(0)} for {len(chains)} chains")
        for chain, length in re.findall(r"^chain (\d+): length (\d+),.*: pass$", text, re.M):
            need(chains.get(int(chain), {}).get("length") == int(length),
                 f"{log} shifts chain {chain} at {length} flops, not at its traced length")
    return chains


# Reference registers of the hand-off constraints
def read_references(views):
    path = os.path.join(views, "tvr_top.func.sdc")
    text = read(path)
    references = {}
    for line in text.splitlines():
        if "-reference_pin" not in line:
            continue
        match = re.search(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", line)
        need(match, f"{path}: unreadable reference register in {line[:80]!r}")
        references.setdefault(match.group(1), set()).add(match.group(2))
    need(references, f"{path} names no reference register")
    for clock, pins in references.items():
        need(len(pins) == 1, f"{path} names {len(pins)} reference registers for {clock}")
    return {clock: pins.pop() for clock, pins in references.items()}


# Sign-off reports
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Missing(f"{path} is no JSON: {error}")
    need(isinstance(report, dict) and isinstance(report.get("checks"), dict), f"{path} has no checks")
    return path, report


def read_sinks(folder, inputs):
    """Each register's clock arrival in sign-off's functional-mode sessions, by corner and clock."""
    timing = os.path.join(folder, "timing", "func")
    need(os.path.isdir(timing), f"no timing sessions in {timing}")
    corners = {}
    for corner in CORNERS:
        names = [name for name in sorted(os.listdir(timing)) if name.startswith(corner + "_")]
        need(len(names) == 1, f"{timing} holds {len(names)} sessions of the {corner} corner, not one")
        table = os.path.join(timing, names[0], "sta.tsv")
        text = read(table)
        not_older(table, inputs)
        sinks = {}
        for line in text.splitlines():
            fields = line.split("\t")
            if fields[0] != "sink":
                continue
            need(len(fields) == 4, f"{table}: unreadable sink line {line[:80]!r}")
            sinks.setdefault(fields[1], {})[fields[2]] = number(fields[3], table)
        need(sinks, f"{table} lists no clock sink")
        corners[corner] = sinks
    return corners


def same_database(source, odb):
    """Hold a sign-off report to the database of this build by its checksum."""
    path, report = source
    inputs = report.get("inputs", {})
    suffix = "/".join(odb.split(os.sep)[-4:])
    names = [name for name in inputs if name.endswith(suffix)]
    need(len(names) == 1, f"{path} names no input {suffix}")
    digest = hashlib.sha256()
    try:
        with open(odb, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Missing(f"cannot read {odb}: {error.strerror}")
    need(digest.hexdigest() == inputs[names[0]], f"{path} signed off another {suffix} than {odb}")


def check_of(source, name):
    path, report = source
    check = report["checks"].get(name)
    need(isinstance(check, dict), f"{path}: the {name} check was not run")
    need(check.get("status") == "pass", f"{path}: the {name} check ended in {check.get('status')!r}")
    return check


def figure_of(source, check_name, name):
    path, _ = source
    value = check_of(source, check_name).get("figures", {}).get(name)
    value = value.get("value") if isinstance(value, dict) else None
    need(isinstance(value, (int, float)) and not isinstance(value, bool), f"{path} has no figure {name}")
    return float(value)


def corner_figure(source, check_name, kind, mode, corner):
    """A figure named by mode and corner, the corner's name written short or with its conditions."""
    path, _ = source
    figures = check_of(source, check_name).get("figures", {})
    names = [name for name in figures if re.fullmatch(rf"{kind}_{mode}_{corner}(?:_\w+)?_ns", name)]
    need(len(names) == 1, f"{path} has {len(names)} figures {kind}_{mode}_{corner}*_ns, not one")
    return figure_of(source, check_name, names[0])


def read_drops(folder, source):
    """Each rail's drop in % and mV, from the report and its analysis log."""
    path, _ = source
    check = check_of(source, "ir")
    drops = {}
    for item in check.get("items", []):
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = re.match(r"\s*([0-9.eE+-]+)\s*%", str(item.get("text", "")))
        need(match, f"{path}: no percentage in {name}")
        log = os.path.join(folder, "ir", f"{rail}.log")
        text = read(log)
        volts = re.search(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V$", text, re.M)
        logged = re.search(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%$", text, re.M)
        need(volts and logged, f"{log} gives no worst drop")
        drops[rail] = {"percent": number(match.group(1), path), "mv": number(volts.group(1), log) * 1000.0}
        need(abs(number(logged.group(1), log) - drops[rail]["percent"]) <= ir_split.LOG_TOLERANCE,
             f"{log} and {path} give different drops for {rail}")
    need(sorted(drops) == sorted(RAILS), f"{path} gives drops for {', '.join(sorted(drops)) or 'no rail'}")
    return drops


# Text helpers
def span(first, last):
    return f"{first:.3f} to {last:.3f}"


def list_table(header, rows, title, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines) + "\n"


def percent(value):
    # Round half up from the shortest decimal form, so that 0.0715 reads 0.072
    return f"{decimal.Decimal(repr(value)).quantize(decimal.Decimal('0.001'), decimal.ROUND_HALF_UP)}%"


def millivolts(value):
    return f"{value:.3g} mV"


class Figures:
    def __init__(self, build, run, flow, signoff):
        self.build = build
        self.run = run
        self.flow = flow
        self.signoff = signoff
        self.views = os.path.join(flow, "views")
        self.results = {level: os.path.join(flow, "results", "ihp-sg13g2", level, "base") for level in LEVELS}
        self.files = {}
        self.blocks = {}
        self.values = {}

    def header(self):
        return f".. Generated by {GENERATOR} from run {self.run} (commit {self.manifest['commit']}). Do not edit.\n\n"

    # Read every source before anything is written
    def gather(self):
        self.manifest = read_manifest(self.views)
        need(os.path.isdir(self.manifest["folder"]) and os.path.samefile(self.manifest["folder"], self.flow),
             f"the views' manifest names the build {self.manifest['folder']}, not {self.flow}")
        need(self.manifest["tree"] == "clean", f"the views were made from a {self.manifest['tree']} tree of commit "
             f"{self.manifest['commit']}, so no commit describes the run")
        results = {level: [os.path.join(self.results[level], f"6_final.{kind}") for kind in ("v", "spef")]
                   for level in LEVELS}
        flat = os.path.join(self.build, "flat")
        self.clock_tree = read_clock_tree(os.path.join(flat, "tvr_top"), "tvr_top",
                                          results["tvr_top"] + results["tvr_part"])
        self.flat_timing = read_flat_timing(os.path.join(flat, "tvr_top"), results["tvr_top"] + results["tvr_part"])
        scan = os.path.join(self.build, "scan")
        self.chains = read_scan(os.path.join(scan, "tvr_top"), "tvr_top",
                                [results["tvr_top"][0], results["tvr_part"][0]])
        read_scan(os.path.join(scan, "tvr_part"), "tvr_part", [results["tvr_part"][0]])
        self.references = read_references(self.views)
        self.reports = {level: read_report(os.path.join(self.signoff, level)) for level in LEVELS}
        for level in LEVELS:
            same_database(self.reports[level], os.path.join(self.results[level], "6_final.odb"))
        self.sinks = {level: read_sinks(os.path.join(self.signoff, level),
                                        [os.path.join(self.results[level], "6_final.odb")]) for level in LEVELS}
        self.drops = {level: read_drops(os.path.join(self.signoff, level), self.reports[level]) for level in LEVELS}

    def write_all(self):
        self.values["run"] = self.run
        self.values["commit"] = self.manifest["commit"]
        self.clocks_table()
        self.references_table()
        self.partition_clocks_table()
        self.scan_table()
        self.ir_table()
        self.slack_table()
        self.pin_tables()
        self.values_block()

    # Clocks across both levels
    def clock_groups(self):
        names = sorted(self.clock_tree["slow"]["clocks"])
        quads = [name for name in names if re.fullmatch(r"clk_adc\d", name)]
        need(quads, "the flat clock check gives no clk_adcN")
        groups = [("clk_adcN", quads)] + [(name, [name]) for name in names if name not in quads]
        order = {"clk_core": 0, "clk_adcN": 1, "clk_svo": 2}
        return sorted(groups, key=lambda group: (order.get(group[0], 3), group[0]))

    def clock_row(self, name, clocks):
        tree = self.clock_tree
        periods = {tree["slow"]["clocks"][clock]["period"] for clock in clocks}
        need(len(periods) == 1, f"{', '.join(clocks)} have different periods")
        cells = [name, f"{periods.pop():.3f}"]
        for corner in CORNERS:
            entries = [tree[corner]["clocks"][clock] for clock in clocks]
            means = [entry["mean"] for entry in entries]
            mean = f"{means[0]:.3f}" if len(set(means)) == 1 else span(min(means), max(means))
            cells += [span(min(entry["first"] for entry in entries), max(entry["last"] for entry in entries)), mean,
                      f"{max(entry['skew'] for entry in entries):.3f}"]
        return cells

    def clocks_table(self):
        groups = self.clock_groups()
        rows = []
        limits = []
        for name, clocks in groups:
            found = {self.clock_tree[corner]["clocks"][clock]["limits"] for corner in CORNERS for clock in clocks}
            need(len(found) == 1, f"{name} has different limits in the flat clock check's runs")
            limits.append((name, found.pop()))
            rows.append(self.clock_row(name, clocks))
        rows.insert(0, ["Limit", "", ", ".join(f"{insertion} ({name})" for name, (insertion, _) in limits), "",
                        ", ".join(f"{skew} ({name})" for name, (_, skew) in limits), "", "", ""])
        header = ["Clock", "Period", "Insertion, slow", "Mean, slow", "Skew, slow",
                  "Insertion, fast", "Mean, fast", "Skew, fast"]
        self.blocks["clocks"] = self.header() + list_table(
            header, rows, f"Clocks across both levels in ns, {self.run}", [16, 10, 18, 12, 10, 18, 12, 10])
        slow = [self.clock_tree["slow"]["clocks"][clock] for clock in dict(groups)["clk_adcN"]]
        self.values["adc insertion slow"] = (f"{min(entry['first'] for entry in slow):.3f} to "
                                             f"{max(entry['last'] for entry in slow):.3f} ns")
        for corner in CORNERS:
            self.values[f"read clock margin {corner}"] = f"{self.clock_tree[corner]['margin']:.3f} ns"

    # Reference registers of the port budgets
    def references_table(self):
        rows = []
        order = {"clk_core": 0, "clk_svo": 1}
        for clock, pin in sorted(self.references.items(), key=lambda entry: (order.get(entry[0], 2), entry[0])):
            arrivals = []
            for corner in CORNERS:
                sinks = self.sinks["tvr_top"][corner].get(clock, {})
                need(pin in sinks, f"the top's sign-off gives no {corner} arrival at {pin}, "
                     f"which the hand-off constraints name for {clock}")
                arrivals.append(f"{sinks[pin]:.3f}")
            rows.append([clock, f"``{pin.rsplit('/', 1)[0]}``"] + arrivals)
        header = ["Clock", "Reference register", "Arrival, slow", "Arrival, fast"]
        self.blocks["reference-registers"] = self.header() + list_table(
            header, rows, f"Reference registers of the port budgets in ns, {self.run}", [14, 50, 18, 18])

    # Clocks of the partition alone, as its sign-off times them
    def partition_clocks_table(self):
        sinks = self.sinks["tvr_part"]
        names = sorted(sinks["slow"], key=lambda name: (name != "clk_core", name))
        need(names == sorted(sinks["fast"], key=lambda name: (name != "clk_core", name)),
             "the partition's sign-off gives other clocks at the fast corner than at the slow one")
        rows = []
        for name in names:
            row = [name]
            for corner in CORNERS:
                times = list(sinks[corner][name].values())
                row += [span(min(times), max(times)), f"{sum(times) / len(times):.3f}"]
            rows.append(row)
        header = ["Clock", "Insertion, slow", "Mean, slow", "Insertion, fast", "Mean, fast"]
        self.blocks["partition-clocks"] = self.header() + list_table(
            header, rows, f"Partition clocks from its own pins in ns, {self.run}", [16, 24, 12, 24, 12])

    # Scan chains of the top
    def scan_table(self):
        groups = {}
        for chain, entry in sorted(self.chains.items()):
            key = ("partition", chain % 2) if entry["partition"] else ("spine", chain)
            groups.setdefault(key, []).append((chain, entry))
        rows = []
        for (kind, index), members in groups.items():
            lengths = sorted({entry["length"] for _, entry in members})
            clocks = [entry["clock"] for _, entry in members]
            clock = clocks[0] if len(set(clocks)) == 1 else f"{clocks[0]} to {clocks[-1]}"
            flops = f"partition N/2, chain {index}" if kind == "partition" else "spine"
            length = f"{lengths[0]:,}" if len(lengths) == 1 else f"{lengths[0]:,} to {lengths[-1]:,}"
            rows.append([", ".join(str(chain) for chain, _ in members), flops, clock, length])
        header = ["Chain", "Flops", "Functional clock", "Length"]
        self.blocks["scan-chains"] = self.header() + list_table(
            header, rows, f"Scan chains, {self.run}", [10, 40, 25, 25])
        longest = max(entry["length"] for entry in self.chains.values())
        self.values["longest chain"] = f"{longest:,}"
        self.values["longest chain time"] = f"{longest * SHIFT_PERIOD_NS / 1000:.0f} us"

    # Static IR drop of both levels
    def ir_table(self):
        shares = {"tvr_top": ir_split.TOP_SHARE, "tvr_part": ir_split.PARTITION_SHARE}
        rows = []
        for level in LEVELS:
            rows.append([level, f"{shares[level]:.1f}%"]
                        + [percent(self.drops[level][rail]["percent"]) for rail in RAILS])
            for rail in RAILS:
                self.values[f"{'top' if level == 'tvr_top' else 'part'} {rail} drop"] = \
                    millivolts(self.drops[level][rail]["mv"])
        rows.append(["Sum", f"{ir_split.TOTAL:.1f}%"]
                    + [percent(round(sum(self.drops[level][rail]["percent"] for level in LEVELS), 9)) for rail in RAILS])
        header = ["Level", "Budget"] + list(RAILS)
        self.blocks["ir-drop"] = self.header() + list_table(
            header, rows, f"Static IR drop, {self.run}", [28, 24, 24, 24])
        self.values["part power"] = f"{figure_of(self.reports['tvr_part'], 'power', 'power_mw'):.2f} mW"

    # Worst slack of sign-off and flat timing
    def slack_table(self):
        top = self.reports["tvr_top"]
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                setup = corner_figure(top, "slack", "setup_slack", mode, corner)
                hold = corner_figure(top, "slack", "hold_slack", mode, corner)
                flat_setup, flat_hold = self.flat_timing[mode, corner]
                rows.append([f"{mode}, {corner}", f"{setup:+.3f}", f"{hold:+.3f}", f"{flat_setup:+.3f}",
                             f"{flat_hold:+.3f}"])
        typical = [(corner_figure(top, "slack", "setup_slack", mode, "typ"),
                    corner_figure(top, "slack", "hold_slack", mode, "typ")) for mode in MODES]
        signoff_hold = corner_figure(top, "slack", "hold_slack", "func", "fast")
        flat_hold = self.flat_timing["func", "fast"][1]
        difference = round((signoff_hold - flat_hold) * 1000)
        if difference > 0:
            comparison = f"Note that flat timing reads {difference} ps less hold at the fast corner than sign-off does."
        elif difference < 0:
            comparison = f"Note that flat timing reads {-difference} ps more hold at the fast corner than sign-off does."
        else:
            comparison = "Flat timing and sign-off read the same hold at the fast corner."
        part = self.reports["tvr_part"]
        text = (f"Sign-off also timed the typical corner, with at least "
                f"{min(setup for setup, _ in typical):+.3f} ns of setup and {min(hold for _, hold in typical):+.3f} ns "
                f"of hold. {comparison} The partition's own sign-off gave "
                f"{figure_of(part, 'slack', 'setup_slack_ns'):+.3f} ns of setup and "
                f"{figure_of(part, 'slack', 'hold_slack_ns'):+.3f} ns of hold.")
        header = ["Mode and corner", "Setup, sign-off", "Hold, sign-off", "Setup, flat", "Hold, flat"]
        self.blocks["worst-slack"] = (self.header() + list_table(
            header, rows, f"Worst slack in ns, {self.run}", [24, 19, 19, 19, 19]) + "\n"
            + textwrap.fill(text, 76) + "\n")

    # Pin tables of both levels' LEFs
    def pin_tables(self):
        for level in LEVELS:
            lef = os.path.join(self.views, f"{level}.lef")
            with tempfile.TemporaryDirectory() as work:
                output = os.path.join(work, f"pins_{level}.rst")
                result = subprocess.run(
                    [sys.executable, os.path.join(ROOT, "scripts", "pin_table.py"), lef, output,
                     "--run", f"{self.run} (commit {self.manifest['commit']})"],
                    capture_output=True, text=True)
                lines = (result.stdout + result.stderr).strip().splitlines()
                need(result.returncode == 0, lines[-1] if lines else f"pin_table.py failed on {lef}")
                self.files[f"pins_{level}.rst"] = read(output)

    # Figures in the text, as substitutions
    def values_block(self):
        lines = [self.header().rstrip("\n"), ""]
        for name, value in self.values.items():
            need(value, f"no value for {name}")
            lines.append(f".. |{name}| replace:: {value}")
        self.blocks["values"] = "\n".join(lines) + "\n"


BLOCK = re.compile(r"^\.\. generated ([\w-]+) begin\n(.*?)^\.\. generated \1 end$", re.M | re.S)


def fill_blocks(text, blocks, path):
    """Put each generated block between its markers."""
    found = [match.group(1) for match in BLOCK.finditer(text)]
    for name in blocks:
        need(found.count(name) == 1, f"{path} has {found.count(name)} blocks named {name}, not one")
    unknown = sorted(set(found) - set(blocks))
    need(not unknown, f"{path} has blocks that nothing generates: {', '.join(unknown)}")
    markers = len(re.findall(r"^\.\. generated [\w-]+ (?:begin|end)$", text, re.M))
    need(markers == 2 * len(found), f"{path} has a generated block without its end marker")
    defined = set(re.findall(r"^\.\. \|([^|]+)\| replace::", blocks.get("values", ""), re.M))
    used = set(re.findall(r"\|([A-Za-z][\w ]*)\|", BLOCK.sub("", text)))
    need(used <= defined, f"{path} uses figures that nothing generates: {', '.join(sorted(used - defined))}")
    return BLOCK.sub(lambda match: f".. generated {match.group(1)} begin\n\n{blocks[match.group(1)]}\n"
                     f".. generated {match.group(1)} end", text)


def write(files, doc):
    # Write every file beside its target first, then move them all in
    staged = []
    try:
        for name, text in sorted(files.items()):
            target = os.path.join(doc, name)
            handle, temporary = tempfile.mkstemp(dir=doc, prefix=".figures.")
            with os.fdopen(handle, "w") as output:
                output.write(text)
            os.chmod(temporary, 0o644)
            staged.append((temporary, target))
    except OSError as error:
        for temporary, _ in staged:
            os.unlink(temporary)
        raise Missing(f"cannot write in {doc}: {error.strerror}")
    for temporary, target in staged:
        os.replace(temporary, target)
        say(f"wrote {target}")


def main():
    parser = argparse.ArgumentParser(description="Write the figures of doc/integration.rst from one finished build")
    parser.add_argument("--run", required=True, help="the run's name, given in every generated block")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="the build folder of make signoff")
    parser.add_argument("--flow", help="the flow's work folder (default BUILD/flow)")
    parser.add_argument("--signoff", help="the sign-off out folders (default BUILD/signoff-runs)")
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc"), help="the folder of integration.rst")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    figures = Figures(build, arguments.run, os.path.abspath(arguments.flow or os.path.join(build, "flow")),
                      os.path.abspath(arguments.signoff or os.path.join(build, "signoff-runs")))
    try:
        need(re.fullmatch(r"[\w.-]+", arguments.run), f"the run name {arguments.run!r} is not one word")
        need(os.path.isdir(build), f"no build folder at {build}")
        say(f"reading run {arguments.run} in {build}")
        figures.gather()
        figures.write_all()
        doc = os.path.abspath(arguments.doc)
        notes = os.path.join(doc, "integration.rst")
        figures.files["integration.rst"] = fill_blocks(read(notes), figures.blocks, notes)
        write(figures.files, doc)
    except Missing as error:
        print(f"integration_figures: FAIL, {error}", flush=True)
        return 1
    say(f"PASS, {len(figures.blocks)} blocks of integration.rst and both pin tables from run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
