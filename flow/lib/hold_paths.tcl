# ============================================================================
# hold_paths.tcl   Hold buffers by the paths they serve, one corner
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

set stage  $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
set report $build_dir/reports/hold_paths_${stage}_$corner.txt

# One corner a session, so that the clock arrivals read below are that
# corner's. The port budgets then take that corner's reference register.
flow_open $stage [list $corner]
if {$stage in {route eco final}} {
    flow_read_wires
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of a clock edge at a pin, as {early late}
proc clock_arrival {pin clock edge} {
    sta::with_output_to_variable text [list report_arrival -digits 2 $pin]
    set mark [dict get {rise ^ fall v} $edge]
    set field [dict get {rise r fall f} $edge]
    set pattern "\\($clock \\$mark\\) \[^\n\]*$field (\[0-9.\]+):(\[0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
        return {}
    }
    list $early $late
}

# The register that the port budgets of each clock count from: the capture
# clock pin of any output's hold path
set reference [dict create]
foreach port [get_ports -filter "direction == output" *] {
    set found [find_timing_paths -path_delay min -to $port -group_path_count 1 -endpoint_path_count 1]
    foreach path $found {
        set clock [get_property $path endpoint_clock]
        set pin   [get_property $path endpoint_clock_pin]
        if {[llength $clock] != 1 || [llength $pin] != 1} continue
        if {![dict exists $reference [get_name $clock]]} {
            dict set reference [get_name $clock] $pin
        }
    }
}
dict for {clock pin} $reference {
    puts "hold_paths: $corner reference of $clock at [get_full_name $pin]"
}

# ----------------------------------------------------------------------------
# Paths through each hold buffer
# ----------------------------------------------------------------------------

proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Delay of the hold buffers on a path, and their count
proc hold_delay {path} {
    set delay 0.0
    set count 0
    set previous {}
    foreach point [get_property $path points] {
        set pin     [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold\d+)/Y$} $pin -> inst] && [lindex $previous 0] eq "$inst/A"} {
            set delay [expr {$delay + $arrival - [lindex $previous 1]}]
            incr count
        }
        set previous [list $pin $arrival]
    }
    list $delay $count
}

# The launching clock pin of a path's start and its edge: a register's
# clock pin, the reference register for an input port, or a partition's
# clock pin. Lockup latches launch on the falling edge.
proc launch_pin {path} {
    set start [get_property $path startpoint]
    set clock [get_property $path startpoint_clock]
    if {[llength $clock] != 1} {
        return {}
    }
    set clock [get_name $clock]
    if {[get_property $start is_port]} {
        if {[dict exists $::reference $clock]} {
            return [list [dict get $::reference $clock] $clock rise]
        }
        return {}
    }
    set inst [get_property $start instance]
    foreach name {CLK clk} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin] == 1} {
            set edge [expr {[string match DLL* [get_property $inst ref_name]] ? "fall" : "rise"}]
            return [list $pin $clock $edge]
        }
    }
    return {}
}

set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend holds [$inst getName]
    }
}

set out [open $report w]
puts $out "# Hold buffers of $design_name at stage $stage, corner $corner, written by flow/lib/hold_paths.tcl"
set ends [dict create]
foreach hold [lsort -dictionary $holds] {
    set path [worst_path [find_timing_paths -path_delay min -through [get_pins $hold/Y] \
        -group_path_count 1 -endpoint_path_count 1]]
    if {$path eq ""} {
        puts $out "buffer $hold -"
        continue
    }
    set end [get_full_name [get_property $path endpoint]]
    puts $out "buffer $hold $end"
    if {[dict exists $ends $end]} continue
    dict set ends $end 1

    lassign [hold_delay $path] delay count
    set launch {- -}
    set launch_name -
    set launch_spec [launch_pin $path]
    if {[llength $launch_spec]} {
        lassign $launch_spec pin clock edge
        set launch_name [get_full_name $pin]
        set found [clock_arrival $pin $clock $edge]
        if {[llength $found]} {
            set launch $found
        }
    }
    set capture {- -}
    set capture_name -
    set capture_pin   [get_property $path endpoint_clock_pin]
    set capture_clock [get_property $path endpoint_clock]
    if {[llength $capture_pin] == 1 && [llength $capture_clock] == 1} {
        set capture_name [get_full_name $capture_pin]
        set found [clock_arrival $capture_pin [get_name $capture_clock] rise]
        if {[llength $found]} {
            set capture $found
        }
    }
    set period [expr {[llength $capture_clock] == 1 ? [get_property $capture_clock period] : 0}]
    puts $out [format "end %s start %s slack %.2f hold_delay %.2f hold_cells %d launch_pin %s launch %s %s capture_pin %s capture %s %s period %s" \
        $end [get_full_name [get_property $path startpoint]] [get_property $path slack] $delay $count \
        $launch_name {*}$launch $capture_name {*}$capture $period]
}
close $out
puts "hold_paths: $corner [llength $holds] hold buffers before [dict size $ends] endpoints; $report"
