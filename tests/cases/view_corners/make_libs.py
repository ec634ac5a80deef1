#!/usr/bin/env python3
"""Writes the view_corners check's failing case (generated, not committed):
three one-cell Liberty views in build/checks/cases, where the fast view
carries the slow view's clock-to-output delays, as a view written with
several corners loaded does.
"""
import os

OUT = "build/checks/cases"

TEMPLATE = """library (clf_{corner}) {{
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.10800");
  }}
  cell ("clf") {{
    pin("clk") {{
      direction : input;
      clock : true;
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{
          values("{tree}");
        }}
        cell_fall(scalar) {{
          values("{tree}");
        }}
      }}
    }}
    pin("link_frame_valid") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("0.00100,  0.10800");
          values("{rise}");
        }}
        cell_fall(template_1) {{
          index_1("0.00100,  0.10800");
          values("{fall}");
        }}
      }}
    }}
  }}
}}
"""

SLOW = {"tree": "1.90", "rise": "2.39,2.86", "fall": "2.27,2.70"}
TYP = {"tree": "1.20", "rise": "1.49,1.79", "fall": "1.42,1.70"}

os.makedirs(OUT, exist_ok=True)
for corner, values in (("slow", SLOW), ("typ", TYP), ("fast_as_slow", SLOW)):
    with open(f"{OUT}/view_{corner}.lib", "w") as stream:
        stream.write(TEMPLATE.format(corner=corner, **values))
