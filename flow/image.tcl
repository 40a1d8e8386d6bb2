# Layout picture

# Load the stage's database, the placed one unless TVR_IMAGE_STAGE names another
set stage [expr {[info exists ::env(TVR_IMAGE_STAGE)] ? $::env(TVR_IMAGE_STAGE) : "3_place"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# Write about 1,000 pixels across the die, or TVR_IMAGE_PIXELS
set pixels [expr {[info exists ::env(TVR_IMAGE_PIXELS)] ? $::env(TVR_IMAGE_PIXELS) : 1000}]
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / double($pixels)}] $::env(TVR_IMAGE)
puts "Image: wrote $::env(TVR_IMAGE) from $stage"
