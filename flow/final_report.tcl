# Final report with the kit's via resistance

# Extract as sign-off does
# The hand-off SPEF and the flat checks read this extraction.
source [file join [file dirname [info script]] parasitics.tcl]
tvr_kit_cut_resistance
