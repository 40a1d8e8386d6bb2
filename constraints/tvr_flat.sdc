# Revati-TVR partitions' crossings in flat timing

# Bound the crossings inside every partition instance
# The partition's own constraints bound its crossings from clk_adc into
# clk_core (the write count and the block stamps) by one clk_core period
# without a hold check, and the top's constraints see only its timing
# views. Flat timing across both levels applies the same bound to every
# instance. The opposite direction is bounded by the top's constraints.
if {[llength [get_clocks -quiet clk_adc0]] > 0} {
    foreach quad {0 1 2 3} {
        set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_adc$quad] -to [get_clocks clk_core]
        set_false_path -hold -from [get_clocks clk_adc$quad] -to [get_clocks clk_core]
    }
}
