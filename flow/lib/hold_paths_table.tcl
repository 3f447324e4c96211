# ============================================================================
# hold_paths_table.tcl   Hold buffers by launch and capture, both corners
# ============================================================================

lassign $argv table fast_report slow_report

# ----------------------------------------------------------------------------
# Corner reports
# ----------------------------------------------------------------------------

proc read_report {file} {
    if {![file readable $file]} {
        error "hold_paths_table: $file is missing"
    }
    set buffers [dict create]
    set ends [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            buffer  { dict set buffers [lindex $words 1] [lindex $words 2] }
            end     {
                set fields [dict create]
                foreach {key value} [lrange $words 0 9] { dict set fields $key $value }
                dict set fields launch_pin    [lindex $words 11]
                dict set fields launch_early  [lindex $words 13]
                dict set fields launch_late   [lindex $words 14]
                dict set fields capture_pin   [lindex $words 16]
                dict set fields capture_early [lindex $words 18]
                dict set fields capture_late  [lindex $words 19]
                dict set fields period        [lindex $words 21]
                dict set ends [dict get $fields end] $fields
            }
        }
    }
    close $channel
    if {![dict size $buffers]} {
        error "hold_paths_table: $file lists no hold buffer"
    }
    list $buffers $ends
}

lassign [read_report $fast_report] fast_buffers fast_ends
lassign [read_report $slow_report] slow_buffers slow_ends

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A pin's group: the station or block by name, or the port's link, and for
# a register the pin
proc pin_group {pin} {
    if {[regexp {^(phv|bo|credit|s_axi|scan)[a-z_]*?\d*_?} $pin -> link] && ![string match */* $pin]} {
        return "port $link"
    }
    if {[regexp {^u_pipe\d/(\w+)} $pin -> port]} {
        return "partition $port"
    }
    if {[string match scan_lockup_* $pin]} {
        return "lockup latch"
    }
    if {[regexp {^u_([a-z_]+?)\d?(_pin|_inner)?\..*/(\w+)$} $pin -> module place port]} {
        return "u_${module}N$place $port"
    }
    return "other"
}

# Clock skew at one end: late capture less early launch, and mid to mid,
# brought within half a period for launches on the falling edge. A
# partition's clock pin is not where its registers are clocked, so its
# paths get none.
proc skews {fields} {
    if {[string match u_pipe* [dict get $fields launch_pin]] || [string match u_pipe* [dict get $fields capture_pin]]} {
        return {}
    }
    foreach key {launch_early launch_late capture_early capture_late period} {
        if {![string is double -strict [dict get $fields $key]]} {
            return {}
        }
        set $key [dict get $fields $key]
    }
    set total [expr {$capture_late - $launch_early}]
    set nominal [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
    while {$total < -$period / 2.0} {
        set total   [expr {$total + $period}]
        set nominal [expr {$nominal + $period}]
    }
    list $total $nominal
}

# Share of an end's hold delay that its slack would allow to go, at both
# corners, with the given gain in slack at each
proc spare_share {fast slow fast_gain slow_gain} {
    set share 1.0
    foreach fields [list $fast $slow] gain [list $fast_gain $slow_gain] {
        set delay [dict get $fields hold_delay]
        if {$delay <= 0} {
            return 0.0
        }
        set share [expr {min($share, max(0.0, ([dict get $fields slack] + $gain) / $delay))}]
    }
    return $share
}

set groups {}
dict for {buffer end} $fast_buffers {
    if {$end eq "-" || ![dict exists $fast_ends $end]} {
        set key "no hold path"
        set fast {}
    } else {
        set fast [dict get $fast_ends $end]
        set key "[pin_group [dict get $fast start]] to [pin_group $end]"
    }
    if {![dict exists $groups $key]} {
        dict set groups $key {buffers 0 ends {} skew 0.0 nominal 0.0 skewed 0 slack 0.0 spare 0.0 balanced 0.0 shared 0.0}
    }
    dict with groups $key {
        incr buffers
        if {$fast eq ""} continue
        if {$end ni $ends} {
            lappend ends $end
        }
        set slow {}
        if {[dict exists $slow_ends $end]} {
            set slow [dict get $slow_ends $end]
        }
        set fast_skews [skews $fast]
        set slow_skews [expr {$slow eq "" ? {} : [skews $slow]}]
        set slack [expr {$slack + [dict get $fast slack]}]
        if {$slow eq ""} {
            continue
        }
        set spare [expr {$spare + [spare_share $fast $slow 0 0]}]
        if {[llength $fast_skews] && [llength $slow_skews]} {
            set skew    [expr {$skew + [lindex $fast_skews 0]}]
            set nominal [expr {$nominal + [lindex $fast_skews 1]}]
            incr skewed
            set balanced [expr {$balanced + [spare_share $fast $slow \
                [expr {max(0.0, [lindex $fast_skews 1])}] [expr {max(0.0, [lindex $slow_skews 1])}]]}]
            set shared [expr {$shared + [spare_share $fast $slow \
                [expr {max(0.0, [lindex $fast_skews 0])}] [expr {max(0.0, [lindex $slow_skews 0])}]]}]
        } else {
            set balanced [expr {$balanced + [spare_share $fast $slow 0 0]}]
            set shared [expr {$shared + [spare_share $fast $slow 0 0]}]
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set header {Launch {to capture} {Hold buffers} Ends {FF skew ps} {FF nominal skew ps} {FF slack ps} {Spare now} {Spare, nominal skew 0} {Spare, skew 0}}
set rows {}
set totals {0 0 0.0 0.0 0.0}
foreach key [lsort -command {apply {{a b} {
        expr {[dict get $::groups $b buffers] - [dict get $::groups $a buffers]}
    }}} [dict keys $groups]] {
    dict with groups $key {
        set pair [split [string map {" to " \x01} $key] \x01]
        set count [llength $ends]
        lappend rows [list [lindex $pair 0] [lindex $pair 1] $buffers $count \
            [expr {$skewed ? [format %.1f [expr {$skew / $skewed}]] : "-"}] \
            [expr {$skewed ? [format %.1f [expr {$nominal / $skewed}]] : "-"}] \
            [expr {$count ? [format %.1f [expr {$slack / $buffers}]] : "-"}] \
            [format %.0f $spare] [format %.0f $balanced] [format %.0f $shared]]
        lset totals 0 [expr {[lindex $totals 0] + $buffers}]
        lset totals 1 [expr {[lindex $totals 1] + $count}]
        lset totals 2 [expr {[lindex $totals 2] + $spare}]
        lset totals 3 [expr {[lindex $totals 3] + $balanced}]
        lset totals 4 [expr {[lindex $totals 4] + $shared}]
    }
}
lappend rows [list All - [lindex $totals 0] [lindex $totals 1] - - - \
    [format %.0f [lindex $totals 2]] [format %.0f [lindex $totals 3]] [format %.0f [lindex $totals 4]]]

set widths {}
foreach column [lsearch -all $header *] {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {cells widths} {
    set parts {}
    foreach cell $cells width $widths {
        lappend parts [format "%-${width}s" $cell]
    }
    string trimright [join $parts "  "]
}

set out [open $table w]
puts $out ".. Written by flow/lib/hold_paths_table.tcl from [file tail $fast_report] and [file tail $slow_report]"
puts $out ""
puts $out $rule
puts $out [table_line $header $widths]
puts $out $rule
foreach row $rows {
    puts $out [table_line $row $widths]
}
puts $out $rule
close $out
puts "hold_paths_table: $table"
