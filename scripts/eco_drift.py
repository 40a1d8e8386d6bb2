#!/usr/bin/env python3
"""ECO drift: compare paths before and after the routed-database repair."""
import argparse
import re
import sys

PIN_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){2,4}[\^v]\s+(\S+)\s+\(([^)]*)\)")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def parse(path):
    """Return {(delay, corner): {endpoint: (slack, signature)}}."""
    reports = {}
    current = None
    lines = []
    try:
        with open(path) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"eco_drift: FAIL, {error}")
    if not any(line.startswith("REPORT ") for line in text):
        sys.exit(f"eco_drift: FAIL, {path} holds no REPORT section")

    def finish():
        if current is None or not lines or not lines[0].startswith("Startpoint:"):
            return
        pins = []
        slack = None
        for line in lines:
            match = PIN_LINE.match(line)
            if match:
                fanout = line.split()[0] if re.match(r"^\s*\d+\s+[-\d.]+\s+[-\d.]+", line) else ""
                pins.append((match.group(1), match.group(2), fanout))
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None or not pins:
            sys.exit(f"eco_drift: FAIL, a path in {path} has no slack or no pins")
        endpoint = None
        group = ""
        for line in lines:
            if line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            if "data arrival time" in line:
                break
            match = PIN_LINE.match(line)
            if match:
                endpoint = match.group(1)
        reports.setdefault(current, {})[(endpoint, group)] = (slack, tuple(pins))

    for line in text:
        if line.startswith("REPORT "):
            finish()
            lines = []
            _, delay, corner = line.split()
            current = (delay, corner)
            reports[current] = {}
        elif line.startswith("Startpoint:"):
            finish()
            lines = [line]
        else:
            lines.append(line)
    finish()
    return reports


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    ends = sub.add_parser("endpoints", help="write the endpoint lists of a report")
    ends.add_argument("report")
    ends.add_argument("prefix")
    compare = sub.add_parser("compare", help="compare two reports")
    compare.add_argument("before")
    compare.add_argument("after")
    compare.add_argument("--limit-ps", type=float, default=10.0)
    args = parser.parse_args()

    if args.command == "endpoints":
        for (delay, corner), paths in parse(args.report).items():
            with open(f"{args.prefix}.{delay}.{corner}.endpoints", "w") as handle:
                handle.write("\n".join(sorted({endpoint for endpoint, _ in paths})) + "\n")
            print(f"eco_drift: {len(paths)} {delay} endpoints at {corner}")
        return 0

    before = parse(args.before)
    after = parse(args.after)
    worst = 0.0
    details = []
    print(f"{'check':<6} {'corner':<6} {'paths':>6} {'untouched':>9} {'over':>6} {'median':>7} {'p90':>7} {'worst':>9} worst path (drifts in ps)")
    for key in sorted(after):
        if key not in before:
            sys.exit(f"eco_drift: FAIL, {args.before} has no {key[0]} report at {key[1]}")
        compared = 0
        untouched = 0
        largest = (0.0, "")
        drifts = []
        for endpoint, (slack, pins) in after[key].items():
            compared += 1
            if endpoint not in before[key]:
                continue
            old_slack, old_pins = before[key][endpoint]
            if old_pins != pins:
                continue
            untouched += 1
            drift = (slack - old_slack) * 1000.0
            drifts.append((abs(drift), drift, endpoint))
            if abs(drift) > abs(largest[0]):
                largest = (drift, f"{endpoint[0]} ({endpoint[1]})")
        if untouched == 0:
            sys.exit(f"eco_drift: FAIL, no {key[0]} path at {key[1]} was left alone to compare")
        worst = max(worst, abs(largest[0]))
        over = sum(1 for size, _, _ in drifts if size > args.limit_ps)
        sizes = sorted(size for size, _, _ in drifts)
        median = sizes[len(sizes) // 2]
        tail = sizes[int(len(sizes) * 0.9)]
        print(f"{key[0]:<6} {key[1]:<6} {compared:>6} {untouched:>9} {over:>6} {median:>7.1f} {tail:>7.1f} {largest[0]:>9.1f} {largest[1]}")
        details.extend((key, drift, endpoint) for _, drift, endpoint in sorted(drifts, reverse=True)[:5])
    print("Largest drifts of untouched paths (ps):")
    for (delay, corner), drift, endpoint in details:
        print(f"  {delay:<4} {corner:<5} {drift:>8.1f}  {endpoint[0]} ({endpoint[1]})")
    verdict = "PASS" if worst <= args.limit_ps else "FAIL"
    print(f"eco_drift: {verdict}, untouched paths moved by at most {worst:.1f} ps (limit {args.limit_ps:.0f} ps)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
