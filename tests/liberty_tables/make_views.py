#!/usr/bin/env python3
"""Liberty tables cases: a small model in write_timing_model's format and measured tables."""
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
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0100;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.20000");
        }
        cell_fall(scalar) {
          values("0.21000");
        }
      }
    }
"""

INPUT = """    pin("{name}") {{
      direction : input;
      capacitance : 0.0050;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("0.30000");
        }}
        fall_constraint(scalar) {{
          values("0.30000");
        }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{
          values("-0.20000");
        }}
        fall_constraint(scalar) {{
          values("-0.20000");
        }}
      }}
    }}
"""

OUTPUT = """    pin("q") {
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
"""

COMBINATIONAL = """    pin("y") {
      direction : output;
      capacitance : 0.0020;
      timing() {
        related_pin : "a";
        timing_type : combinational;
        cell_rise(scalar) {
          values("0.50000");
        }
      }
    }
"""

TAIL = """  }

}
"""

CLOCK_SLEWS = (0.05, 0.5)
DATA_SLEWS = (0.1, 0.5, 2.0)
LOADS = (0.001, 0.1, 0.4)


# Write the model with inputs a and b and output q
def model(pins=("a", "b"), extra=""):
    return HEAD + "".join(INPUT.format(name=name) for name in pins) + OUTPUT + extra + TAIL


# List a table for every arc of the model
# Pin a's setup is 0.1 ns less at the slower clock edge and 0.2 ns more at
# each step of the data slew; hold moves the other way.
def tables():
    lines = ["# measured tables",
             "clock_slews clk " + " ".join(f"{value:g}" for value in CLOCK_SLEWS),
             "data_slews " + " ".join(f"{value:g}" for value in DATA_SLEWS),
             "loads " + " ".join(f"{value:g}" for value in LOADS)]
    for pin in ("a", "b"):
        for check, sign in (("setup", 1), ("hold", -1)):
            for edge in ("rise", "fall"):
                values = []
                for row in range(len(CLOCK_SLEWS)):
                    for column in range(len(DATA_SLEWS)):
                        values.append(sign * (0.1 + 0.2 * column) - sign * 0.1 * row)
                lines.append(f"constraint {pin} clk {check} {edge} " + " ".join(f"{value:.5f}" for value in values))
    for kind in ("delay", "transition"):
        for edge in ("rise", "fall"):
            for path, offset in (("late", 0.2), ("early", 0.0)):
                values = [1.0 + offset + 0.1 * row + load for row in range(len(CLOCK_SLEWS)) for load in LOADS]
                lines.append(f"{kind} q clk {edge} {path} " + " ".join(f"{value:.5f}" for value in values))
    return lines


def main():
    work = Path(sys.argv[1])
    work.mkdir(parents=True, exist_ok=True)
    views = {
        "model": model(),
        "model_one_pin": model(pins=("a",)),
        "model_combinational": model(extra=COMBINATIONAL),
        "model_unparsed": model().replace("      direction : input;\n", "      direction input\n", 1),
        "model_unclosed": model().rstrip().rstrip("}"),
    }
    for name, text in views.items():
        (work / f"{name}.lib").write_text(text)

    good = tables()
    late = next(line for line in good if line.startswith("delay q clk rise late"))
    early = next(line for line in good if line.startswith("delay q clk rise early"))
    files = {
        "tables": good,
        "tables_untimed": [line for line in good if not line.startswith("constraint b clk hold rise")]
        + ["constraint b clk hold rise untimed"],
        "tables_missing": [line for line in good if not line.startswith("constraint b clk hold rise")],
        "tables_unknown_pin": good + ["constraint c clk setup rise " + " ".join(["0.1"] * 6)],
        "tables_unparsed": good[:5] + ["constraint a clk setup 0.1"] + good[5:],
        "tables_braced": [line.replace(" a ", " {a} ") for line in good],
        "tables_short": good[:-1] + [good[-1].rsplit(" ", 1)[0]],
        "tables_not_finite": good[:-1] + [good[-1].rsplit(" ", 1)[0] + " nan"],
        "tables_twice": good + good[4:5],
        "tables_index_order": [line.replace("data_slews 0.1 0.5 2", "data_slews 0.5 0.1 2") for line in good],
        "tables_no_clock_index": [line for line in good if not line.startswith("clock_slews")],
        "tables_early_late": [early.replace("early", "late") if line == late else
                              late.replace("late", "early") if line == early else line for line in good],
        "tables_no_early": [line for line in good if line != early],
    }
    for name, lines in files.items():
        (work / f"{name}.txt").write_text("\n".join(lines) + "\n")
    print(f"make_views: {len(views)} models and {len(files)} table files in {work}")


if __name__ == "__main__":
    main()
