# Routing blockages over the macros

# Keep signal wires off every macro
# Signals run on Metal1 to Metal5 and never pass over an SRAM or a partition.
# The macros block Metal1 to Metal4 themselves, and the grid's straps there
# are special wires, which a blockage does not remove.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
