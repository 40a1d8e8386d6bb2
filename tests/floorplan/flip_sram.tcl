# Turn u_ram_hi from MX to R0 in a copy of the placed partition
read_db $::env(TVR_GOOD_ODB)
set inst [[ord::get_db_block] findInst u_ram_hi/u_macro]
if {$inst eq "NULL"} {
    puts "u_ram_hi/u_macro not found"
    exit 1
}
$inst setPlacementStatus PLACED
$inst setOrient R0
write_db $::env(TVR_BAD_ODB)
