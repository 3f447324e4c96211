# ============================================================================
# hold_spread.tcl   Hold slack by wire estimate against extraction
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

set stage  $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
set report $build_dir/reports/hold_spread_${stage}_$corner.txt

# One corner a session. The constraints are read once, so that only the
# wires differ between the readings.
flow_open $stage [list $corner]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# ----------------------------------------------------------------------------
# Hold slack of every timed end
# ----------------------------------------------------------------------------

set ends [concat [all_registers -data_pins] [get_ports -filter "direction == output" *]]

proc hold_slacks {} {
    set slacks [dict create]
    foreach pin $::ends {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        dict set slacks [get_full_name $pin] $slack
    }
    return $slacks
}

estimate_parasitics -placement
set placement [hold_slacks]

global_route
estimate_parasitics -global_routing
set routes [hold_slacks]

flow_read_wires
set extracted [hold_slacks]

# ----------------------------------------------------------------------------
# Spread of the estimates
# ----------------------------------------------------------------------------

# Estimate less extraction, over the ends that extraction puts under the
# window: a positive figure is an estimate that reads more hold slack than
# the routed wires give, which a repair on that estimate must keep in hand.
set window 30.0
set out [open $report w]
puts $out "# Hold slack at $corner, estimate less extraction, ends under $window ps extracted; written by flow/lib/hold_spread.tcl from $stage.odb"
puts $out [format "%-10s %6s %8s %8s %8s %8s %8s %8s" estimate ends mean min p50 p90 p99 max]
foreach {name estimate} [list placement $placement global_route $routes] {
    set differences {}
    dict for {pin slack} $extracted {
        if {$slack > $window || ![dict exists $estimate $pin]} continue
        lappend differences [expr {[dict get $estimate $pin] - $slack}]
    }
    set count [llength $differences]
    if {$count == 0} {
        error "hold_spread: no end under $window ps at $corner"
    }
    set sorted [lsort -real $differences]
    set sum 0.0
    foreach value $sorted { set sum [expr {$sum + $value}] }
    set quantile {{share} {
        upvar sorted sorted count count
        lindex $sorted [expr {min($count - 1, int($share * $count))}]
    }}
    set line [format "%-10s %6d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $name $count \
        [expr {$sum / $count}] [lindex $sorted 0] [apply $quantile 0.5] \
        [apply $quantile 0.9] [apply $quantile 0.99] [lindex $sorted end]]
    puts $out $line
    puts "hold_spread: $corner $line"
}
close $out
