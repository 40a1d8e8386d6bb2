# Supply connections of added cells

# Connect the supply pins of the buffers that repair has added
# The flow applies the grid's global connections only when the grid is built.
global_connect

# Connect the supply pins of dont-touch cells by hand
# global_connect skips them (ODB-0383): the top's delay cells on the quad
# resets were left on no supply net, which sign-off's grid check found
# (top_route_6).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    foreach {pin net_name} {VDD VDD VSS VSS} {
        set iterm [$inst findITerm $pin]
        set net [$block findNet $net_name]
        if {$iterm ne "NULL" && $net ne "NULL" && [$iterm getNet] eq "NULL"} {
            # A dont-touch cell's pins take no connection (ODB-0369)
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch 1
        }
    }
}
