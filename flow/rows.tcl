# Rows around the macros

# Cut the rows under each macro and its keep-out
# The keep-out gives an SRAM's pin row room for its escapes and the tie cells
# of its unused inputs, and keeps cells off every macro's edge.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Rows along the core's west and east edges (TVR_EDGE_ROWS, um)
# A top's sample, clock, reset and scan-in ports on the west and east edges
# each drive one partition pin across the edge margin, which the keep-out
# leaves without rows. Sign-off wants a buffer at every switching port, so a
# strip of rows this wide runs along both core edges, with rows only where
# none stand already, in the orientation of the rows at the same height.
if {[info exists ::env(TVR_EDGE_ROWS)] && $::env(TVR_EDGE_ROWS) ne ""} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set sites [expr {int(round([ord::microns_to_dbu $::env(TVR_EDGE_ROWS)] / double($site_width)))}]
    if {$sites < 1} {
        error "TVR_EDGE_ROWS $::env(TVR_EDGE_ROWS) is narrower than a site"
    }
    set width [expr {$sites * $site_width}]
    # Orientation and row extents at each height
    set orient [dict create]
    set spans [dict create]
    foreach row $rows {
        set box [$row getBBox]
        dict set orient [$box yMin] [$row getOrient]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set made 0
    foreach strip [list [list [$core xMin] [expr {[$core xMin] + $width}]] \
                       [list [expr {[$core xMax] - $width}] [$core xMax]]] {
        lassign $strip x_min x_max
        foreach y [lsort -integer [dict keys $orient]] {
            set free 1
            foreach span [dict get $spans $y] {
                if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
                    set free 0
                }
            }
            if {!$free} continue
            odb::dbRow_create $block "EDGE_ROW_$made" $site $x_min $y [dict get $orient $y] \
                HORIZONTAL $sites $site_width
            incr made
        }
    }
    puts "Rows: $made edge rows of $sites sites"
}
