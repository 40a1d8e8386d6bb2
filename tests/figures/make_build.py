#!/usr/bin/env python3
# Fabricated build folder for the integration figures

import hashlib
import json
import os
import sys
import time

if len(sys.argv) != 2:
    sys.exit("usage: make_build.py FOLDER")
build = os.path.abspath(sys.argv[1])
flow = os.path.join(build, "flow")
views = os.path.join(flow, "views")
results = {level: os.path.join(flow, "results", "ihp-sg13g2", level, "base") for level in ("tvr_top", "tvr_part")}
start = time.time() - 3600
written = []


def put(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    written.append(path)


# Write the results, an hour old
for level, folder in results.items():
    put(os.path.join(folder, "6_final.v"), f"module {level} ();\nendmodule\n")
    put(os.path.join(folder, "6_final.spef"), f'*SPEF "IEEE 1481-1998"\n*DESIGN "{level}"\n')
    put(os.path.join(folder, "6_final.odb"), "")
for path in written:
    os.utime(path, (start, start))
written.clear()

# Write the views
put(os.path.join(views, "MANIFEST"), "\n".join([
    "Revati-TVR hand-off views",
    f"Run: fabricated, folder {flow}",
    "Commit: 0123456789abcdef0123456789abcdef01234567 (tree clean)",
    "",
]))


def lef(macro, width, height, pins):
    lines = ["VERSION 5.8 ;", f"MACRO {macro}", "  CLASS BLOCK ;", f"  SIZE {width} BY {height} ;"]
    for name, direction, layer, box in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {' '.join(str(value) for value in box)} ;",
                  "    END", f"  END {name}"]
    lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT", "      LAYER TopMetal2 ;",
              f"        RECT 20 0 24 {height} ;", f"        RECT 60 0 64 {height} ;", "    END", "  END VDD",
              f"END {macro}", "END LIBRARY", ""]
    return "\n".join(lines)


put(os.path.join(views, "tvr_top.lef"), lef("tvr_top", 100, 100, [
    ("clk_core", "INPUT", "Metal2", (10, 99.5, 10.5, 100)),
    ("det0_data[0]", "OUTPUT", "Metal2", (20, 0, 20.5, 0.5)),
    ("det0_data[1]", "OUTPUT", "Metal2", (21, 0, 21.5, 0.5)),
    ("adc0_data[0]", "INPUT", "Metal3", (0, 30, 0.5, 30.5)),
]))
put(os.path.join(views, "tvr_part.lef"), lef("tvr_part", 50, 50, [
    ("clk_core", "INPUT", "Metal2", (10, 49.5, 10.5, 50)),
    ("adc_data[0]", "INPUT", "Metal3", (0, 20, 0.5, 20.5)),
]))
put(os.path.join(views, "tvr_top.func.sdc"), "\n".join([
    "create_clock -name clk_core -period 8.3330 [get_ports {clk_core}]",
    "set_output_delay 4.2000 -clock [get_clocks {clk_core}] -max -add_delay "
    "-reference_pin [get_pins {u_fit_solver/sum[15]$_DFF_P_/CLK}] [get_ports {irq}]",
    "set_input_delay 10.0000 -clock [get_clocks {clk_svo}] -max -add_delay "
    "-reference_pin [get_pins {u_detector0/dead[6]$_DFFE_PN0P_/CLK}] [get_ports {svo_band0[0]}]",
    "",
]))

# Write the flat clock check of the top
CLOCKS = {"clk_core": (3.337, 3.834, 3.362, 8.333, "5.1 and 0.7"),
          "clk_adc0": (1.426, 1.615, 1.490, 11.111, "4.6 and 0.5"),
          "clk_adc1": (1.425, 1.618, 1.496, 11.111, "4.6 and 0.5"),
          "clk_adc2": (1.430, 1.610, 1.488, 11.111, "4.6 and 0.5"),
          "clk_adc3": (1.428, 1.612, 1.491, 11.111, "4.6 and 0.5"),
          "clk_svo": (2.348, 2.581, 2.345, 25.0, "2.7 and 0.5")}
SCALES = {"slow": 1.0, "typ": 0.62, "fast": 0.43}
for corner in ("slow", "fast"):
    scale = SCALES[corner]
    lines = [f"Clock tree of tvr_top in func at the {corner} corner"]
    for clock, (first, last, mean, period, limits) in CLOCKS.items():
        lines.append(f"clock_tree tvr_top {corner} {clock}: 500 sinks, insertion {first * scale:.3f} to "
                     f"{last * scale:.3f} ns, skew {(last - first) * scale:.3f} ns, mean {mean * scale:.3f} ns "
                     f"over 498 registers, period {period:.3f} ns, limits {limits} ns, PASS; earliest a/CLK, "
                     "latest b/CLK")
    for index, margin in enumerate((0.007, 0.012)):
        lines.append(f"clock_tree tvr_top {corner} u_part{index}/u_ram/B_CLK: 2.100 ns, 32 read registers from "
                     f"{2.1 + margin:.3f} ns (u_read[0]/CLK), margin {margin * scale:.3f} ns, PASS")
    lines.append(f"clock_tree tvr_top func {corner}: PASS")
    put(os.path.join(build, "flat", "tvr_top", f"clock_tree.func.{corner}.log"), "\n".join(lines) + "\n")

# Write flat timing of the top
SLACKS = {("func", "slow"): (0.104, 0.237), ("func", "fast"): (2.865, 0.059),
          ("shift", "slow"): (22.956, 0.237), ("shift", "fast"): (26.379, 0.059)}
for (mode, corner), (setup, hold) in SLACKS.items():
    put(os.path.join(build, "flat", "tvr_top", f"flat_timing.{mode}.{corner}.log"),
        f"Flat timing of tvr_top in {mode} at the {corner} corner\n"
        f"flat_timing tvr_top {mode} {corner}: setup WNS {setup:.3f} TNS 0.000 (0 failing), "
        f"hold WNS {hold:.3f} TNS 0.000 (0 failing) ns, PASS\n")

# Write the scan traces and shift simulations
CHAINS = {
    "tvr_top": [(2213, "(0 own, u_part0 chain 0 2213)", "clk_core"), (532, "(0 own, u_part0 chain 1 532)", "clk_adc0"),
                (2213, "(0 own, u_part1 chain 0 2213)", "clk_core"), (532, "(0 own, u_part1 chain 1 532)", "clk_adc1"),
                (2213, "(0 own, u_part2 chain 0 2213)", "clk_core"), (532, "(0 own, u_part2 chain 1 532)", "clk_adc2"),
                (2213, "(0 own, u_part3 chain 0 2213)", "clk_core"), (532, "(0 own, u_part3 chain 1 532)", "clk_adc3"),
                (5996, "", "clk_core"), (598, "", "clk_svo")],
    "tvr_part": [(2213, "", "clk_core"), (532, "", "clk_adc")],
}
for level, chains in CHAINS.items():
    folder = os.path.join(build, "scan", level)
    put(os.path.join(folder, "trace.log"), "".join(
        f"{level} chain {chain}: {length} scan flops{' ' + detail if detail else ''}, clock {clock}\n"
        for chain, (length, detail, clock) in enumerate(chains)))
    for name in ("verilator.log", "icarus.log"):
        put(os.path.join(folder, name), "".join(
            f"chain {chain}: length {length}, latency {length}, 100 bits compared, 0 wrong, 0 unknown "
            f"(0 before the fill): pass\n" for chain, (length, _, _) in enumerate(chains))
            + f"scan shift: {len(chains)} passed, 0 failed\n")

# Write both levels' sign-off reports, timing tables and IR-drop logs
SINKS = {
    "tvr_top": {"clk_core": {"u_fit_solver/sum[15]$_DFF_P_/CLK": 3.543, "u_regfile/q[0]$_DFF_P_/CLK": 3.401},
                "clk_svo": {"u_detector0/dead[6]$_DFFE_PN0P_/CLK": 2.470, "u_detector1/dead[0]$_DFFE_PN0P_/CLK": 2.512}},
    "tvr_part": {"clk_core": {"u_window/window[2][46]$_DFF_P_/CLK": 1.906, "u_window/read_high[9]$_DFF_P_/CLK": 2.239,
                              "g_lane[0].u_lane/coefficient0[1]$_DFF_P_/CLK": 2.134},
                 "clk_adc": {"u_write/wgray[4]$_DFFE_PN0P_/CLK": 1.406, "u_write/write_data[10]$_DFF_P_/CLK": 1.596}},
}
DROPS = {"tvr_top": {"VDD": 0.2507, "VSS": 0.1986}, "tvr_part": {"VDD": 0.0715, "VSS": 0.0707}}
for level, drops in DROPS.items():
    folder = os.path.join(build, "signoff-runs", level)
    items = [{"name": f"drop/{rail}", "status": "pass",
              "text": f"{percent:.5g} % (at most 1), {percent * 12:.3g} mV at u_cell (10.0, 20.0)"}
             for rail, percent in drops.items()]
    figures = {"setup_slack_ns": {"value": 0.104, "recorded": True, "scale": None},
               "hold_slack_ns": {"value": 0.066, "recorded": True, "scale": None}}
    for (mode, corner), (setup, hold) in list(SLACKS.items()) + [(("func", "typ"), (2.245, 0.163)),
                                                                  (("shift", "typ"), (24.904, 0.163))]:
        figures[f"setup_slack_{mode}_{corner}_ns"] = {"value": setup, "recorded": False, "scale": None}
        figures[f"hold_slack_{mode}_{corner}_ns"] = {"value": hold + 0.007, "recorded": False, "scale": None}
    checks = {
        "ir": {"status": "pass", "seconds": 1.0, "items": items, "notes": [],
               "figures": {"ir_drop_pct": {"value": max(drops.values()), "recorded": False, "scale": None}}},
        "power": {"status": "pass", "seconds": 1.0, "items": [], "notes": [],
                  "figures": {"power_mw": {"value": 59.9511 if level == "tvr_part" else 280.86,
                                           "recorded": True, "scale": None}}},
        "slack": {"status": "pass", "seconds": 1.0, "items": [], "notes": [], "figures": figures},
    }
    for corner, name in (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")):
        sinks = SINKS[level]
        put(os.path.join(folder, "timing", "func", name, "sta.tsv"), "".join(
            [f"sdc\tcreate_clock\t-name\t{clock}\t-period\t8.333000\tports:{clock}\n" for clock in sinks]
            + [f"sink\t{clock}\t{pin}\t{arrival * SCALES[corner]:.6f}\n"
               for clock, pins in sinks.items() for pin, arrival in pins.items()]))
    database = f"build/flow/results/ihp-sg13g2/{level}/base/6_final.odb"
    report = {"version": "1.6d", "name": level, "top": level, "verdict": "PASS", "release": False,
              "not_run": [], "figures": {}, "checks": checks, "inputs": {database: hashlib.sha256(b"").hexdigest()}}
    put(os.path.join(folder, "report.json"), json.dumps(report, indent=1))
    for rail, percent in drops.items():
        put(os.path.join(folder, "ir", f"{rail}.log"),
            "########## IR report #################\n"
            f"Net              : {rail}\n"
            f"Worstcase IR drop: {percent * 1.2 / 100:.2e} V\n"
            f"Percentage drop  : {percent:.2f} %\n")
print(f"make_build: wrote a fabricated build in {build}", flush=True)
