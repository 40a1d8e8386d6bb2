# Placement picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Write about 1,000 pixels across the die
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1000.0}] $::env(TVR_IMAGE)
puts "Image: wrote $::env(TVR_IMAGE)"
