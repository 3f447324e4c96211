# ============================================================================
# clock_breakdown.tcl   Clock insertion and boundary skew of the top, flat
# ============================================================================

source [file join $::env(FLOW_ROOT) checks kit.tcl]
set ::check_name clock_breakdown

set corner     [setting CHECK_CORNER SS]
set partitions [setting FLAT_PARTITIONS]
set out_file   [setting BREAKDOWN_FILE]

# Both levels flat, with the partition's parasitics under each placement,
# as for flat timing
load_timing $corner func

set report [open $out_file w]
proc line {text} {
    puts $text
    puts $::report $text
}
proc value {name number} {
    line [format "%-44s %s" $name [format %.1f $number]]
}

# Mean of the late and early arrivals, as without derate
proc nominal {pin} { expr {([late $pin] + [early $pin]) / 2.0} }

proc mean {values} {
    expr {[tcl::mathfunc::sum {*}$values] / double([llength $values])}
}
proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args { set total [expr {$total + $value}] }
    return $total
}

proc stats {values} {
    if {![llength $values]} {
        return "none"
    }
    format "%5d  %7.1f %7.1f %7.1f" [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# Trunk: port to the partition clock pins
# ----------------------------------------------------------------------------

line "Clock breakdown of [setting CHECK_TOP], $corner, func; late arrivals in ps unless marked"
line ""

set partition_pins [lmap partition $partitions { get_full_name [get_pins $partition/clk] }]
set partition_chains [lmap pin $partition_pins { clock_chain $pin }]

# The trunk starts where the spine's root and the partition branch part
set entry [common_pin [lindex $partition_chains 0] [clock_chain [get_full_name [get_pins clock_core_root*/A]]]]
set port  [lindex [lindex $partition_chains 0] 0]
value trunk_port_arrival         [late $port]
value trunk_entry_arrival        [late $entry]
value trunk_entry_arrival_early  [early $entry]
line  [format "%-44s %s" trunk_entry_pin $entry]
foreach partition $partitions pin $partition_pins {
    value trunk_pin_arrival_$partition         [late $pin]
    value trunk_pin_arrival_early_$partition   [early $pin]
    value trunk_entry_to_pin_$partition        [expr {[late $pin] - [late $entry]}]
}
set pin_arrivals [lmap pin $partition_pins { late $pin }]
value trunk_pin_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
line ""
line "Partition branch, stage by stage ([lindex $partitions 0])"
foreach pin [lindex $partition_chains 0] {
    line [format "  %-58s %7.1f" $pin [late $pin]]
}
line ""

# ----------------------------------------------------------------------------
# Registers of each level
# ----------------------------------------------------------------------------

# Standard-cell registers on rising edges; partition clock pins and
# memories apart
set level_regs [dict create]
set edge_clock_pins [dict create]
set memory_late [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![llength [get_property $clock sources]]} continue
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set owner top
        foreach partition $partitions {
            if {[string first $partition/ $name] == 0} {
                set owner $partition
            }
        }
        if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            if {$owner ne "top"} {
                dict lappend memory_late $owner [late $pin]
            }
            continue
        }
        dict lappend level_regs "$owner $clock_name" $name
        dict set edge_clock_pins $name 1
    }
}

line "Registers                                     count      min    mean     max"
foreach partition $partitions pin $partition_pins {
    set pin_late [late $pin]
    set own [lmap name [dict get $level_regs "$partition core_clk"] { expr {[late $name] - $pin_late} }]
    line [format "  %-42s %s" "$partition own insertion" [stats $own]]
    set memories [lmap value [dict get $memory_late $partition] { expr {$value - $pin_late} }]
    line [format "  %-42s %s" "$partition memories from pin" [stats $memories]]
    dict set own_insertion $partition $own
}
foreach clock_name {core_clk axi_clk} {
    if {![dict exists $level_regs "top $clock_name"]} {
        fail "no register of the top on $clock_name"
    }
    set arrivals [lmap name [dict get $level_regs "top $clock_name"] { late $name }]
    line [format "  %-42s %s" "top $clock_name" [stats $arrivals]]
    dict set top_late $clock_name $arrivals
}
foreach partition $partitions pin $partition_pins {
    set arrivals [lmap name [dict get $level_regs "$partition core_clk"] { late $name }]
    line [format "  %-42s %s" "$partition core_clk from port" [stats $arrivals]]
}
line ""

# Top registers by the clock gate that they stand behind
set groups [dict create]
foreach name [concat [dict get $level_regs "top core_clk"] [dict get $level_regs "top axi_clk"]] {
    set head ungated
    foreach pin [clock_chain $name] {
        if {[string match */GCLK $pin]} {
            set head [file dirname $pin]
        }
    }
    dict lappend groups $head [late $name]
}
line "Top registers by clock gate                   count      min    mean     max"
foreach head [lsort [dict keys $groups]] {
    line [format "  %-42s %s" $head [stats [dict get $groups $head]]]
}
line ""

# ----------------------------------------------------------------------------
# Registers that exchange data across the partition boundary
# ----------------------------------------------------------------------------

# The worst setup path to each register endpoint through a partition pin
# gives one pair of registers; clock gating checks and the scan lockup
# latches are left out. Skew is the capture register's late arrival less the
# launch register's, as for the level's own registers. The clock cost of a
# setup path is the launch's late arrival less the capture's early arrival
# and the common-path credit; with the nominal skew taken out, what is left
# is the derates' share on the unshared clock path.
line "Boundary pairs (worst setup path per endpoint)   count  skew min  skew max  cost max  ocv max  unshared max  slack min"
set all_skew {}
set all_ocv {}
set all_cost {}
foreach partition $partitions {
    foreach direction {input output} {
        set paths [boundary_paths $partition $direction 1]
        set skews {}
        set costs {}
        set ocvs {}
        set unshared {}
        set slacks {}
        foreach path $paths {
            set start [get_property $path startpoint]
            if {[get_property $start is_port] || [get_property $path startpoint_clock] eq ""} continue
            set launch  [clock_pin_of $start]
            set capture_pin [get_property $path endpoint_clock_pin]
            set capture [get_full_name $capture_pin]
            if {![dict exists $edge_clock_pins $capture]} continue
            set common  [common_pin [clock_chain $launch] [clock_chain $capture]]
            set credit  [expr {[late $common] - [early $common]}]
            set skew    [expr {[late $capture] - [late $launch]}]
            set cost    [expr {[late $launch] - [early $capture] - $credit}]
            set nominal_skew [expr {[nominal $capture] - [nominal $launch]}]
            lappend skews $skew
            lappend costs $cost
            lappend ocvs  [expr {$cost + $nominal_skew}]
            lappend unshared [expr {[nominal $launch] + [nominal $capture] - 2 * [nominal $common]}]
            lappend slacks [get_property $path slack]
        }
        if {![llength $skews]} {
            fail "no register path through the ${direction}s of $partition"
        }
        line [format "  %-8s %-6s %22d %9.1f %9.1f %9.1f %8.1f %13.1f %10.1f" $partition $direction \
            [llength $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
            [tcl::mathfunc::max {*}$costs] [tcl::mathfunc::max {*}$ocvs] \
            [tcl::mathfunc::max {*}$unshared] [tcl::mathfunc::min {*}$slacks]]
        lappend all_skew {*}$skews
        lappend all_ocv {*}$ocvs
        lappend all_cost {*}$costs
    }
}
line ""

# ----------------------------------------------------------------------------
# Summary figures
# ----------------------------------------------------------------------------

set pin_max  [tcl::mathfunc::max {*}$pin_arrivals]
set own_all  [concat {*}[dict values $own_insertion]]
set core_top [dict get $top_late core_clk]
set axi_top  [dict get $top_late axi_clk]
value breakdown_port_to_entry_ps          [late $entry]
value breakdown_port_to_partition_pin_max_ps $pin_max
value breakdown_partition_own_mean_ps     [mean $own_all]
value breakdown_partition_own_max_ps      [tcl::mathfunc::max {*}$own_all]
value breakdown_top_core_min_ps           [tcl::mathfunc::min {*}$core_top]
value breakdown_top_core_mean_ps          [mean $core_top]
value breakdown_top_core_max_ps           [tcl::mathfunc::max {*}$core_top]
value breakdown_top_core_skew_ps          [expr {[tcl::mathfunc::max {*}$core_top] - [tcl::mathfunc::min {*}$core_top]}]
value breakdown_top_axi_max_ps            [tcl::mathfunc::max {*}$axi_top]
value breakdown_boundary_skew_min_ps      [tcl::mathfunc::min {*}$all_skew]
value breakdown_boundary_skew_max_ps      [tcl::mathfunc::max {*}$all_skew]
value breakdown_boundary_setup_cost_max_ps [tcl::mathfunc::max {*}$all_cost]
value breakdown_boundary_ocv_max_ps       [tcl::mathfunc::max {*}$all_ocv]
value breakdown_worst_setup_slack_ps      [sta::time_sta_ui [sta::worst_slack_cmd max]]
value breakdown_worst_hold_slack_ps       [sta::time_sta_ui [sta::worst_slack_cmd min]]
close $report
exit 0
