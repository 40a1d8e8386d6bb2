RTL freeze
==========

The RTL is frozen at commit d854c8f, its last change to ``rtl/``. Later RTL
changes need a reason from a report, a review or a failing test, named in
their commit.

What the freeze rests on
------------------------

- The partition went from synthesis to GDS on the frozen RTL and passed its
  whole sign-off but the record check, which only lacked the figure file that
  the same run wrote (run part_route_3): bench, gate-level bench (the 12
  runs on the synthesized and the final netlist, each from four start
  states, 24 of 24 items), coverage, mutants, equivalence, the RTL
  comparison, crossings, timing in both modes at three corners, DRC and LVS.
- The top's bench, mutants (26 of 30, the bar) and coverage pass in CI on the
  same RTL. The top's floorplan was reworked for global routing three times
  (runs top_route_1 to top_route_3) without an RTL change.
- No run asked for an RTL change. The one figure that the RTL sets and that
  misses its bound is the top's size (42,546 synthesized cells without
  buffers and ties, against at most 42,000), which was then listed in
  ``signoff/pending``; the solver's two 33 x 33 multipliers and its
  normalized arithmetic take about 38,500 of them on a kit without a
  full-adder cell. Han-Carlson adders in the top's synthesis, with no RTL
  change, later brought it to 40,680 (sign-off of top_route_5 and
  top_route_6), and the row was removed.

Coverage (90% of lines and branches) runs in CI from this point on, beside
``signoff run --early`` on both levels.
