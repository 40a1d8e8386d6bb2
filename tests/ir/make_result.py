#!/usr/bin/env python3
# Fabricated signoff IR-drop results

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("design")
parser.add_argument("drops", nargs="*", help="RAIL=PERCENT")
parser.add_argument("--status", default=None)
parser.add_argument("--not-run", action="store_true")
parser.add_argument("--text", default=None, help="item text of the first rail")
parser.add_argument("--log-shift", type=float, default=0.0, help="added to the first rail's logged percentage")
args = parser.parse_args()

supply = 1.2
drops = {}
for entry in args.drops:
    rail, percent = entry.split("=")
    drops[rail] = float(percent)

# Write the report as the command lays it out
items = []
for index, (rail, percent) in enumerate(drops.items()):
    text = f"{percent:.5g} % (at most 1), {percent * supply * 10:.3g} mV at u_cell (10.0, 20.0)"
    if index == 0 and args.text is not None:
        text = args.text
    items.append({"name": f"drop/{rail}", "status": "pass" if percent <= 1 else "fail", "text": text})
status = args.status or ("pass" if all(item["status"] == "pass" for item in items) else "fail")
worst = max(drops.values(), default=0.0)
checks = {}
if not args.not_run:
    checks["ir"] = {"status": status, "seconds": 1.0, "items": items,
                    "figures": {"ir_drop_pct": {"value": worst, "recorded": False, "scale": None},
                                "ir_drop_mv": {"value": worst * supply * 10, "recorded": False, "scale": None}},
                    "notes": []}
report = {"version": "1.6d", "name": args.design, "top": args.design, "verdict": "FAIL", "release": False,
          "not_run": ["ir"] if args.not_run else [], "figures": {}, "checks": checks, "inputs": {}}
os.makedirs(os.path.join(args.folder, "ir"), exist_ok=True)
with open(os.path.join(args.folder, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)

# Write one analysis log a rail
for index, (rail, percent) in enumerate(drops.items()):
    logged = percent + (args.log_shift if index == 0 else 0.0)
    with open(os.path.join(args.folder, "ir", f"{rail}.log"), "w") as handle:
        handle.write("########## IR report #################\n")
        handle.write(f"Net              : {rail}\n")
        handle.write(f"Worstcase IR drop: {percent * supply / 100:.2e} V\n")
        handle.write(f"Percentage drop  : {logged:.2f} %\n")
        handle.write("######################################\n")
print(f"make_result: wrote {args.folder} ({args.design}: {', '.join(args.drops) or 'no rails'})", flush=True)
