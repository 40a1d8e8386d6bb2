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
    print(f"make_views: {len(cases)} views in {work}")


if __name__ == "__main__":
    main()
