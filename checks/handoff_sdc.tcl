# ============================================================================
# handoff_sdc.tcl   Worst slack under the committed or the hand-off SDC
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# Only the commands that a plain SDC file holds
set plain_commands {
    current_design set_units create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_input_delay
    set_output_delay set_load set_driving_cell set_input_transition set_case_analysis
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout
    set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_disable_timing
}

proc check_plain_sdc {path} {
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set command [lindex [split $line] 0]
        if {$command ni $::plain_commands} {
            fail "$path line $number: '$command' is not a plain SDC command"
        }
        if {[regexp {::env|at_mean_arrival|/opt/} $line]} {
            fail "$path line $number: refers outside the file: $line"
        }
    }
    close $channel
}

run_check handoff_sdc {
    set corner [setting CHECK_CORNER]
    set mode   [setting CHECK_MODE]
    set side   [setting HANDOFF_SIDE]
    set result [setting HANDOFF_RESULT]

    quiet_kit_warnings
    read_kit_liberty $corner
    read_block_liberty $corner
    foreach netlist [setting CHECK_NETLISTS] {
        read_verilog [need_file $netlist]
    }
    link_design [setting CHECK_TOP]
    read_spef [need_file [corner_path [setting CHECK_SPEF] $corner]]

    # The committed constraints are read as sign-off reads them. The hand-off
    # file must read alone: no sign-off variable, no sourced file, no Tcl.
    set ::clock_tree_built 1
    if {$side eq "committed"} {
        set ::env(SIGNOFF_MODE)   $mode
        set ::env(SIGNOFF_CORNER) $corner
        set ::env(SIGNOFF_ROLE)   [dict get {SS slow TT typical FF fast} $corner]
        read_sdc [need_file [setting CHECK_SDC_$mode]]
    } elseif {$side eq "handoff"} {
        foreach name [array names ::env SIGNOFF_*] {
            fail "the environment holds $name"
        }
        set path [need_file [setting HANDOFF_SDC]]
        check_plain_sdc $path
        if {[llength [info commands at_mean_arrival]]} {
            fail "the sign-off installation's sdc.tcl is loaded before the hand-off SDC"
        }
        read_sdc $path
    } else {
        fail "HANDOFF_SIDE is '$side', not committed or handoff"
    }

    foreach clock [all_clocks] {
        if {[llength [get_property $clock sources]] > 0} {
            set_propagated_clock $clock
        }
    }
    if {[llength [all_clocks]] == 0} {
        fail "no clock defined in mode $mode"
    }

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    foreach value [list $setup $hold] {
        if {![string is double -strict $value] || abs($value) > 1e9} {
            fail "no constrained path in mode $mode at $corner"
        }
    }
    # The exact comparison is on paths that neither start at an input nor end
    # at an output, since port delays count from a reference register that
    # the two files pick apart (see below): in release build r2 the
    # partition's worst setup path was a port path and moved by 0.54 ps.
    set internal {}
    foreach side_name {max min} {
        set worst "none"
        set paths [find_timing_paths -path_delay $side_name -group_path_count 20000 \
                       -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
            if {[get_property [get_property $path startpoint] is_port] ||
                [get_property [get_property $path endpoint] is_port]} {
                continue
            }
            set worst [format %.3f [sta::time_sta_ui [$path slack]]]
            break
        }
        if {$worst eq "none" && [llength $paths] >= 20000} {
            fail "no path without a port among the worst 20000 ($side_name) in mode $mode at $corner"
        }
        lappend internal $worst
    }
    # Port paths as well, since their delays count from a register's clock
    # arrival that the hand-off file names outright
    set ports {}
    foreach {name from to} [list inputs [all_inputs] {} outputs {} [all_outputs]] {
        foreach side_name {max min} {
            set worst ""
            set args [list -path_delay $side_name -group_path_count 1 -endpoint_path_count 1]
            if {$from ne ""} { lappend args -from $from } else { lappend args -to $to }
            foreach path [find_timing_paths {*}$args] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend ports [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
        }
    }
    set line [format "setup %s hold %s ports %s" {*}$internal $ports]
    figure ${side}_setup_ps_${mode}_$corner [format %.3f $setup]
    figure ${side}_hold_ps_${mode}_$corner  [format %.3f $hold]

    # The hand-off side compares with the committed side's figures. Read one
    # corner a session, the committed constraints count port delays from the
    # register nearest the mean clock arrival at that corner; the hand-off file
    # names the register nearest it at all three corners, whose arrival may
    # lie a few picoseconds away. The worst slacks of the other paths must
    # agree to the last digit or so, port paths within their own tolerance.
    if {$side eq "committed"} {
        set channel [open $result w]
        puts $channel $line
        close $channel
    } else {
        set worst_tolerance [setting SLACK_TOLERANCE_PS]
        set port_tolerance  [setting PORT_TOLERANCE_PS]
        set channel [open [need_file $result]]
        set expected [string trim [read $channel]]
        close $channel
        if {[llength $expected] != [llength $line]} {
            fail "committed figures not understood: $expected"
        }
        set worst 0.0
        set ports 0.0
        foreach committed $expected handoff $line index [lsearch -all $line *] {
            if {$committed in {setup hold ports} || $handoff in {setup hold ports}} {
                if {$committed ne $handoff} {
                    fail "committed figures not understood: $expected"
                }
                continue
            }
            if {$committed eq "none" || $handoff eq "none"} {
                if {$committed ne $handoff} {
                    fail "paths differ in mode $mode at $corner: committed $expected, hand-off $line"
                }
                continue
            }
            set difference [expr {abs($committed - $handoff)}]
            if {$index < 4} {
                set worst [expr {max($worst, $difference)}]
            } else {
                set ports [expr {max($ports, $difference)}]
            }
        }
        figure worst_slack_difference_ps_${mode}_$corner [format %.3f $worst]
        figure port_slack_difference_ps_${mode}_$corner  [format %.3f $ports]
        if {$worst > $worst_tolerance} {
            fail "worst slack differs by [format %.3f $worst] ps in mode $mode at $corner,\
                  over $worst_tolerance ps: committed $expected, hand-off $line"
        }
        if {$ports > $port_tolerance} {
            fail "port-path slack differs by [format %.3f $ports] ps in mode $mode at $corner,\
                  over $port_tolerance ps: committed $expected, hand-off $line"
        }
    }
}
