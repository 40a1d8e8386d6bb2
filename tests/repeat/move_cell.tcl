# Move one standard cell by one site in a copy of a placed database
read_db $::env(TVR_GOOD_ODB)
set moved ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    puts "no placed standard cell found"
    exit 1
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 480}] $y
puts "moved [$moved getName] from $x to [expr {$x + 480}]"
write_db $::env(TVR_BAD_ODB)
