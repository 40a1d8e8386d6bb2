# Antenna repair rounds on a routed database
# Each round puts diodes on the nets that break a rule and routes again, up
# to five rounds, as the flow's own detailed routing stage does. One round
# after the top's full reroute left 9 of 115 nets (top_route_4).
proc tvr_antenna_rounds {route_args} {
    for {set round 1} {$round <= 5} {incr round} {
        set nets [check_antennas]
        puts "Antenna round $round: $nets nets break a rule"
        if {$nets == 0} {
            return 0
        }
        repair_antennas
        detailed_route {*}$route_args
    }
    set nets [check_antennas]
    puts "Antenna rounds: $nets nets break a rule after five rounds"
    return $nets
}
