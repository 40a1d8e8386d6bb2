#!/usr/bin/env python3
"""Drift cases: path reports in the timer's format, written for the test."""
import sys
from pathlib import Path

PATH = """Startpoint: u_a/q_reg (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_b/{end}_reg (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: {kind}
Corner: slow

Fanout     Delay      Time   Description
-------------------------------------------------------------------
          0.0000    0.0000   clock clk_core (rise edge)
     1    0.2968    0.2968 ^ clk_core (in)
          0.0012    0.2980 ^ u_a/q_reg/CLK (sg13g2_dfrbpq_1)
     2    0.3000    0.5980 ^ u_a/q_reg/Q (sg13g2_dfrbpq_1)
     1    0.2000    0.7980 v {cell}/Y (sg13g2_nand2_1)
          0.0100    0.8080 v u_b/{end}_reg/D (sg13g2_dfrbpq_1)
                    0.8080   data arrival time

          8.3330    8.3330   clock clk_core (rise edge)
     1    0.2968    8.6298 ^ clk_core (in)
          0.0012    8.6310 ^ u_b/{end}_reg/CLK (sg13g2_dfrbpq_1)
                    {slack:.4f}   slack (MET)

"""


def report(paths, kinds=("max", "min")):
    text = ""
    for kind in kinds:
        text += f"REPORT {kind} slow\n"
        for end, cell, slack in paths:
            text += PATH.format(end=end, cell=cell, slack=slack, kind=kind)
    return text


def main():
    work = Path(sys.argv[1])
    work.mkdir(parents=True, exist_ok=True)
    before = [("x", "u_g1", 1.0000), ("y", "u_g2", 2.0000)]
    cases = {
        "before": report(before),
        "small": report([("x", "u_g1", 1.0050), ("y", "u_g2", 1.9980)]),
        "large": report([("x", "u_g1", 1.0250), ("y", "u_g2", 2.0000)]),
        "touched": report([("x", "u_new", 0.5000), ("y", "u_g2", 2.0040)]),
        "all_touched": report([("x", "u_new", 0.5000), ("y", "u_new2", 1.0000)]),
        "missing_check": report(before, kinds=("max",)),
        "no_section": report(before).replace("REPORT max slow\n", "").replace("REPORT min slow\n", ""),
        "no_slack": report(before).replace("slack (MET)", "slack"),
    }
    for name, text in cases.items():
        (work / f"{name}.rpt").write_text(text)
    print(f"make_reports: {len(cases)} reports in {work}")


if __name__ == "__main__":
    main()
