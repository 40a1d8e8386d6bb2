# Routing blockages over the macros

# Keep signal wires off every macro but the upright stamp SRAMs
# The macros block Metal1 to Metal4 themselves, and the grid's straps there
# are special wires, which a blockage does not remove. The spine's traffic
# between its halves crosses the stamp SRAMs on Metal5, where their grid has
# only via pads, so TVR_OPEN_MACROS names those masters.
set open_masters [expr {[info exists ::env(TVR_OPEN_MACROS)] ? $::env(TVR_OPEN_MACROS) : {}}]
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $open_masters} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
