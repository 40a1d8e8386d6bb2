# Layer RC for placement and global-route estimates

# Set each layer from sign-off's extraction
# Values per um at the slow corner come from sign-off's parasitics of the
# routed top (run rc_correlation on top_route_6), capacitance with its slow
# scale of 1.12. The fast corner takes 0.88 of nominal instead. The
# platform's values gave Metal2 and Metal3 3.5 to 6 times the extracted
# resistance, Metal5 less than half of its capacitance and each via 2 ohm.
# Metal1 carries no signal route, so only its resistance is scaled from the
# kit's sheet resistance.
foreach corner $::env(CORNERS) {
    set scale [expr {[dict get {slow 1.12 typ 1.0 fast 0.88} $corner] / 1.12}]
    set_layer_rc -corner $corner -layer Metal1 -resistance 8.4E-04 -capacitance [expr {1.31E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal2 -resistance 4.4E-04 -capacitance [expr {1.31E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal3 -resistance 4.4E-04 -capacitance [expr {1.71E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal4 -resistance 4.4E-04 -capacitance [expr {1.79E-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal5 -resistance 4.4E-04 -capacitance [expr {1.97E-04 * $scale}]
    set_wire_rc -corner $corner -signal -resistance 4.38E-04 -capacitance [expr {1.69E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 4.38E-04 -capacitance [expr {1.69E-04 * $scale}]
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 2.0E-02
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-03
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-03
}
