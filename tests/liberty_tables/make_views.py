#!/usr/bin/env python3
"""Liberty tables cases: small timing views in write_timing_model's format."""
import sys
from pathlib import Path

HEAD = """library (block_slow) {
  comment                        : "";
  delay_model                    : table_lookup;
  time_unit                      : "1ns";
  capacitive_load_unit (1,pF);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.03900,  0.30000");
  }

  cell ("block") {
    area : 1000.000 
    is_macro_cell : true;
"""

INPUT = """    pin("{name}") {{
      direction : input;
      capacitance : 0.0050;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("{hold:.5f}");
        }}
        fall_constraint(scalar) {{
          values("{hold:.5f}");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{
          values("{setup:.5f}");
        }}
        fall_constraint(scalar) {{
          values("{setup:.5f}");
        }}
      }}
    }}
"""

TAIL = """    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0100;
    }
    pin("q") {
      direction : output;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.03900,  0.30000");
          values("1.00000,1.10000,1.50000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.03900,  0.30000");
          values("0.02000,0.25000,1.80000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.03900,  0.30000");
          values("1.00000,1.10000,1.40000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.03900,  0.30000");
          values("0.02000,0.20000,1.50000");
        }
      }
    }
  }

}
"""


# Write one view at an input slew
def view(slew, pins=("a", "b")):
    text = HEAD
    for name in pins:
        text += INPUT.format(name=name, hold=0.3 - 0.1 * slew, setup=-0.2 + 0.1 * slew)
    return text + TAIL


def main():
    work = Path(sys.argv[1])
    work.mkdir(parents=True, exist_ok=True)
    cases = {
        "slew_0.1": view(0.1),
        "slew_0.5": view(0.5),
        "slew_2.0": view(2.0),
        "missing_pin": view(0.5, pins=("a",)),
        "missing_arc": view(0.5).replace("""      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.15000");
        }
        fall_constraint(scalar) {
          values("-0.15000");
        }
      }
""", "", 1),
        "missing_table": view(0.5).replace("""        fall_constraint(scalar) {
          values("0.25000");
        }
""", "", 1),
        "bad_value": view(0.5).replace('values("0.25000")', 'values("0.2.5")', 1),
        "other_delay": view(0.5).replace("1.00000,1.10000,1.50000", "1.00000,1.20000,1.50000"),
        "unparsed": view(0.5).replace("      direction : input;\n", "      direction input\n", 1),
        "unclosed": view(0.5).rstrip().rstrip("}"),
    }
    for name, text in cases.items():
        (work / f"{name}.lib").write_text(text)

    # Write the adjusts of the three good views
    good = adjusts()
    files = {
        "adjust": good,
        "adjust_missing_pin": [line for line in good if " b " not in line],
        "adjust_unknown_pin": good + ["0.5 c clk setup rise 0.01000"],
        "adjust_untimed_pin": good + ["0.5 c clk hold rise untimed"],
        "adjust_unparsed": good[:3] + ["0.5 a clk setup 0.01000"] + good[3:],
        "adjust_braced": [line.replace(" a ", " {a} ") for line in good],
        "adjust_negative": good[:-1] + [good[-1].rsplit(" ", 1)[0] + " -0.01000"],
        "adjust_twice": good + good[:1],
        "adjust_other_slew": good + ["0.7 a clk setup rise 0.01000"],
    }
    for name, lines in files.items():
        (work / f"{name}.txt").write_text("# slew pin clock check edge adjust (ns)\n" + "\n".join(lines) + "\n")
    print(f"make_views: {len(cases)} views and {len(files)} adjust files in {work}")


# List an adjust for every constraint of the good views
def adjusts():
    lines = []
    for slew in ("0.1", "0.5", "2.0"):
        for pin in ("a", "b"):
            for check, value in (("setup", 0.02), ("hold", 0.01)):
                for edge in ("rise", "fall"):
                    lines.append(f"{slew} {pin} clk {check} {edge} {value:.5f}")
    return lines


if __name__ == "__main__":
    main()
