# ============================================================================
# stage_sdc.tcl   Hand-off constraints of one mode, written out
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

set mode      $::env(SDC_MODE)
set commit    $::env(SDC_COMMIT)
set views_dir $build_dir/views
set mode_sdc  $flow_root/constraints/$design_name.$mode.sdc
set out_sdc   $views_dir/$design_name.$mode.sdc
set raw_sdc   $build_dir/reports/$design_name.$mode.written.sdc
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Final layout, parasitics and the mode's constraints as sign-off reads them
# ----------------------------------------------------------------------------

# All three corners are loaded. The functional constraints then count each
# port's setup budget from the slow corner's register nearest the mean clock
# arrival and its hold budget from the fast corner's, and the shift
# constraints both from the one register that lies nearest the mean at
# every corner.
flow_read_lefs
flow_read_libraries {slow typical fast}
read_db $build_dir/final.odb
source $rc_script
flow_read_wires

# Sign-off's case analysis follows SIGNOFF_MODE.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $raw_sdc

# ----------------------------------------------------------------------------
# Rewrite into a file that reads alone
# ----------------------------------------------------------------------------

set source [open $raw_sdc]
set text   [read $source]
close $source

# One command a line: the writer continues long object lists with a backslash.
set commands {}
set current ""
foreach line [split $text \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[string index $line end] eq "\\"} {
        append current [string range $line 0 end-1] " "
        continue
    }
    append current $line
    lappend commands [regsub -all {\s+} [string trim $current] " "]
    set current ""
}

set written        {}
set seen           {}
set exceptions     {}
set reference_pins {}
set reference_sides [dict create]
foreach command $commands {
    set name [lindex [split $command] 0]

    # The driving cell is found by its name in any library of the corner read.
    if {$name eq "set_driving_cell"} {
        regsub { -library \S+} $command {} command
    }

    # Global derates are written per type, so that setup and hold checks keep
    # their own Liberty values.
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $command -> side value]} {
        lappend written "set_timing_derate -$side $value -cell_delay"
        lappend written "set_timing_derate -$side $value -net_delay"
        continue
    }

    # Memory derates name the cell in any library. A top read with the
    # partitions' timing models has no memory, so the query may find none.
    if {[regexp {^(set_timing_derate .*) \[get_lib_cells \{[^/]+/([^\}]+)\}\]$} $command -> head cell]} {
        set command "$head \[get_lib_cells -quiet */$cell\]"
    }

    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin]} {
        if {$pin ni $reference_pins} { lappend reference_pins $pin }
        set sides {}
        if {![regexp { -min( |$)} $command]} { lappend sides max }
        if {![regexp { -max( |$)} $command]} { lappend sides min }
        foreach side $sides {
            if {![dict exists $reference_sides $pin] || $side ni [dict get $reference_sides $pin]} {
                dict lappend reference_sides $pin $side
            }
        }
    }

    if {$name in {set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
                  set_clock_groups set_disable_timing}} {
        lappend exceptions $command
        continue
    }
    if {![dict exists $seen $command]} {
        dict set seen $command 1
        lappend written $command
    }
}

# ----------------------------------------------------------------------------
# Reference registers that every reader clocks
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through a clock gate whose enable or test
# enable is held at 1, so a reference register behind such a gate has no
# clock there and every port delay counted from it is lost. In release build
# r2 the top's shift file named u_phv2_inner.skid_data[513], behind its
# station's clock gate with SE held at 1 by test_mode, and the read-back
# check found no output path. Such a reference is replaced by the register,
# not behind a held gate, nearest the mean arrival at every corner, as
# sign-off's at_mean_arrival ranks them.
set block [ord::get_db_block]
set held_nets [dict create]
proc sdc_held_behind {net} {
    global held_nets
    if {$net eq "NULL"} { return 0 }
    set name [$net getName]
    if {[dict exists $held_nets $name]} { return [dict get $held_nets $name] }
    dict set held_nets $name 0
    set held 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set pin_name [[$input getMTerm] getName]
            if {[string match ICG* [[$inst getMaster] getName]] && $pin_name in {ENA SE}} {
                if {[sta::pin_sim_logic_value [sta::find_pin [$inst getName]/$pin_name]] eq "1"} { set held 1 }
            }
            if {$pin_name in {A CLK}} { set next [$input getNet] }
        }
        if {!$held} { set held [sdc_held_behind $next] }
    }
    dict set held_nets $name $held
    return $held
}
proc sdc_pin_held {full_name} {
    set split [string last / $full_name]
    set inst [[ord::get_db_block] findInst [string range $full_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { return 0 }
    sdc_held_behind [[$inst findITerm [string range $full_name [expr {$split + 1}] end]] getNet]
}

set replaced {}
foreach pin $reference_pins {
    if {![sdc_pin_held $pin]} continue
    set clock ""
    foreach command $written {
        if {[string first "\{$pin\}" $command] >= 0 &&
            [regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock]} break
    }
    if {$clock eq ""} {
        error "stage_sdc: no clock found for reference pin $pin"
    }
    set off {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        dict for {sink time} $pins { dict lappend off [get_full_name $sink] [expr {abs($time - $mean)}] }
    }
    set ranked {}
    dict for {sink gaps} $off {
        if {[sdc_pin_held $sink]} continue
        lappend ranked [list [tcl::mathfunc::max {*}$gaps] $sink]
    }
    if {![llength $ranked]} {
        error "stage_sdc: every register of $clock stands behind a clock gate held open"
    }
    set new_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    lappend replaced $pin $new_pin
    set written [lmap command $written { string map [list "\{$pin\}" "\{$new_pin\}"] $command }]
    set exceptions [lmap command $exceptions { string map [list "\{$pin\}" "\{$new_pin\}"] $command }]
    puts "stage_sdc: reference $pin stands behind a held clock gate; $new_pin in its place"
}
set reference_pins [lmap pin $reference_pins {
    expr {[dict exists $replaced $pin] ? [dict get $replaced $pin] : $pin}
}]
foreach {pin new_pin} $replaced {
    if {[dict exists $reference_sides $pin]} {
        dict set reference_sides $new_pin [dict get $reference_sides $pin]
    }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set rule [string repeat = 76]
set out [open $out_sdc w]
puts $out "# $rule"
puts $out "# $design_name.$mode.sdc   Hand-off constraints of mode $mode, generated"
puts $out "# $rule"
puts $out "# Generated by flow/lib/stage_sdc.tcl at commit $commit, mode $mode, from"
puts $out "# build/$design_name/final.odb and constraints/$design_name.$mode.sdc as"
puts $out "# sign-off reads them (SIGNOFF_MODE=$mode). Do not edit: make views writes it."
puts $out "# Times in ps, capacitances in fF. Port delays count from the propagated"
puts $out "# clock arrival at a reference register of their clock."
set source [open $mode_sdc]
set mode_text [read $source]
close $source
if {[string first corner_mean_arrival $mode_text] >= 0} {
    puts $out "# Each -max delay counts from the register nearest the mean arrival at SS,"
    puts $out "# and each -min delay from the register nearest the mean arrival at FF:"
} else {
    puts $out "# Each -max and -min delay counts from the register nearest the mean"
    puts $out "# arrival at SS, TT and FF together:"
}
foreach side {max min} {
    foreach pin $reference_pins {
        if {$side in [dict get $reference_sides $pin]} {
            puts $out "#   -$side  $pin"
        }
    }
}
foreach {pin new_pin} $replaced {
    puts $out "# $pin, sign-off's choice, stands behind a clock gate held open in"
    puts $out "# this mode, through which OpenSTA passes no rising edge; $new_pin,"
    puts $out "# not behind one, counts in its place."
}
puts $out ""
puts $out "set_units -time ps -capacitance fF"
puts $out ""
foreach command $written {
    puts $out $command
}
puts $out ""
puts $out "# Case analysis and timing exceptions of mode $mode. The reason for each"
puts $out "# stands beside it in constraints/$design_name.$mode.sdc."
foreach command $exceptions {
    puts $out $command
}
close $out

puts "stage_sdc: $out_sdc, [llength $written] constraints, [llength $exceptions] exceptions,\
      reference pins: [join $reference_pins {, }]"
