# ============================================================================
# cell_mix.tcl   Cells of one stage of a level by function
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

set stage  $::env(MIX_STAGE)
set report $build_dir/reports/cell_mix_$stage.txt

# ----------------------------------------------------------------------------
# Netlist or database of the stage
# ----------------------------------------------------------------------------

if {$stage eq "synth"} {
    flow_read_lefs
    flow_read_libraries {slow}
    read_verilog $::env(SYNTH_NETLIST)
    link_design $design_name
} else {
    read_db $build_dir/$stage.odb
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Classes and rules
# ----------------------------------------------------------------------------

# Classes in report order: key, counted as a cell, label. The register
# classes follow the level's units.
set register_classes [dict create \
    chixoy_dpr {
        flop_phv_pin        1 "PHV station registers at the pins (u_phvN_pin)"
        flop_phv_inner      1 "PHV station registers, inner (u_phvN_inner)"
        flop_burst_pin      1 "Burst station registers at the pins (u_boN_pin)"
        flop_burst_inner    1 "Burst station registers, inner (u_boN_inner)"
        flop_credit         1 "Credit station registers (u_creditN_*)"
        flop_cfg_station    1 "Configuration station registers (u_cfgN)"
        flop_cfg_bridge     1 "Configuration bridge registers (u_cfg_bridge)"
        flop_axi            1 "AXI4-Lite slave registers (u_axi_slave)"
        flop_reset          1 "Reset synchronizers and tree"
    } \
    dpr_pipe {
        flop_phv_input      1 "PHV input registers (u_phv_input)"
        flop_row_read       1 "Row read registers (u_row_read)"
        flop_crossbar       1 "Crossbar lane registers (u_crossbar)"
        flop_align          1 "Alignment registers (u_align)"
        flop_staging        1 "Staging registers (u_staging)"
        flop_burst_out      1 "Burst output registers (u_burst_out)"
        flop_beat_control   1 "Beat control registers (u_beat_control)"
        flop_beat_plan      1 "Beat plan registers (u_beat_plan)"
        flop_stream_plan    1 "Stream plan registers (u_stream_plan)"
        flop_walk           1 "Walk registers (u_walk)"
        flop_fetch          1 "Graph fetch registers (u_fetch)"
        flop_config         1 "Configuration registers (u_config)"
        flop_walker_other   1 "Bank and credit registers (u_bank, u_credit)"
        flop_memory_wrapper 1 "Memory wrapper registers (u_ram, u_graph)"
        flop_reset          1 "Reset synchronizer"
    }]
set classes [concat [dict get $register_classes $level] {
    flop_other          1 "Other flops"
    lockup_latch        1 "Scan lockup latches"
    clock_gate          1 "Clock gates"
    logic_flop_inverter 1 "Logic: inverters at flop pins"
    logic               1 "Logic: other gates"
    logic_remap         1 "Logic rebuilt by setup repair"
    tie                 1 "Tie cells"
    port_buffer         1 "Port buffers"
    channel_repeater    1 "Channel repeaters of the west ports"
    design_repair       1 "Design repair buffers (slew, load, length)"
    setup_repair        1 "Setup repair buffers"
    hold_buffer         1 "Hold buffers"
    clock_tree          1 "Clock tree buffers"
    clock_delay         1 "Clock delay buffers"
    unclassified        1 "Unclassified"
    partition           0 "Partitions and memories (hardened blocks)"
    tap                 0 "Tap and end cells"
    fill                0 "Fill and decap cells"
}]

# The first rule whose name and master patterns both match decides the
# class. The names are those that each flow step gives the cells it adds.
set flop {^(SDF|DFF)}
set rules [list \
    [list fill             {}                                   {^(FILLER|DECAP)}] \
    [list tap              {}                                   {^TAPCELL}] \
    [list hold_buffer      {^hold\d+$}                          {}] \
    [list design_repair    {^(load_slew|wire|max_length)\d+$}   {}] \
    [list setup_repair     {^rebuffer\d+$}                      {}] \
    [list logic_remap      {^remap\d+$}                         {}] \
    [list port_buffer      {^(input|output)\d+$}                {}] \
    [list port_buffer      {^port_}                             {}] \
    [list clock_delay      {^clock_(branch|axi|partition|spine)_delay_} {}] \
    [list clock_tree       {^(clkbuf|clock)_}                   {}] \
    [list clock_tree       {^channel_\d+_(axi_)?clk\d*$}        {}] \
    [list channel_repeater {^channel_}                          {}] \
    [list lockup_latch     {^scan_lockup_}                      {^DLL}] \
    [list clock_gate       {}                                   {^ICG}] \
    [list tie              {}                                   {^TIE}] \
    {*}[dict get {
        chixoy_dpr {
            {flop_phv_pin     {^u_phv\d_pin\.}                     FLOP}
            {flop_phv_inner   {^u_phv\d_inner\.}                   FLOP}
            {flop_burst_pin   {^u_bo\d_pin\.}                      FLOP}
            {flop_burst_inner {^u_bo\d_inner\.}                    FLOP}
            {flop_credit      {^u_credit\d_(pin|inner)\.}          FLOP}
            {flop_cfg_station {^u_cfg\d\.}                         FLOP}
            {flop_cfg_bridge  {^u_cfg_bridge\.}                    FLOP}
            {flop_axi         {^u_axi_slave\.}                     FLOP}
            {flop_reset       {^u_(core_reset_sync|axi_reset_sync|reset_tree)\.} FLOP}
        }
        dpr_pipe {
            {flop_phv_input      {^u_datapath\.u_phv_input\.}      FLOP}
            {flop_row_read       {^u_datapath\.u_row_read\.}       FLOP}
            {flop_crossbar       {^u_datapath\.u_crossbar\.}       FLOP}
            {flop_align          {^u_datapath\.u_align\.}          FLOP}
            {flop_staging        {^u_datapath\.u_staging\.}        FLOP}
            {flop_burst_out      {^u_datapath\.u_burst_out\.}      FLOP}
            {flop_beat_control   {^u_datapath\.u_beat_control\.}   FLOP}
            {flop_beat_plan      {^u_walker\.u_beat_plan\.}        FLOP}
            {flop_stream_plan    {^u_walker\.u_stream_plan\.}      FLOP}
            {flop_walk           {^u_walker\.u_walk\.}             FLOP}
            {flop_fetch          {^u_walker\.u_fetch\.}            FLOP}
            {flop_config         {^u_walker\.u_config\.}           FLOP}
            {flop_walker_other   {^u_walker\.u_(bank|credit)\.}    FLOP}
            {flop_memory_wrapper {^u_(ram|graph)\.}                 FLOP}
            {flop_reset          {reset_sync\.}                    FLOP}
        }
    } $level] \
    [list flop_other       {}                                   $flop] \
    [list logic            {^_\d+_$}                            {}]]
set rules [lmap rule $rules {lmap field $rule {expr {$field eq "FLOP" ? $flop : $field}}}]

# An inverter of the synthesized logic that a flop's QN drives or that
# drives a flop's D restores the register's polarity, since the scan flop
# has no Q output.
proc flop_pin_inverter {inst} {
    if {![string match INV* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {![regexp $::flop [[[$other getInst] getMaster] getName]]} continue
            set pin [[$other getMTerm] getName]
            if {([$iterm isInputSignal] && $pin eq "QN") || ([$iterm isOutputSignal] && $pin eq "D")} {
                return 1
            }
        }
    }
    return 0
}

proc cell_class {inst} {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return partition
    }
    foreach rule $::rules {
        lassign $rule class name_pattern master_pattern
        if {$name_pattern ne "" && ![regexp $name_pattern $name]} continue
        if {$master_pattern ne "" && ![regexp $master_pattern [$master getName]]} continue
        if {$class eq "logic" && [flop_pin_inverter $inst]} {
            return logic_flop_inverter
        }
        return $class
    }
    return unclassified
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
foreach {key counted label} $classes {
    set count($key) 0
    set area($key)  0.0
}
set unclassified {}
foreach inst [$block getInsts] {
    set key [cell_class $inst]
    set master [$inst getMaster]
    incr count($key)
    set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$key eq "unclassified"} {
        lappend unclassified "[$inst getName] [$master getName]"
    }
}

set cells 0
foreach {key counted label} $classes {
    if {$counted} {
        incr cells $count($key)
    }
}

# ----------------------------------------------------------------------------
# Total against the stage's own count
# ----------------------------------------------------------------------------

# Synthesis counts the partitions among its cells; the layout stages count
# neither partitions nor physical-only cells.
if {$stage eq "synth"} {
    set source $build_dir/synth/cells.rpt
    set expected_extra $count(partition)
    set pattern {^\s*(\d+)\s+[0-9.]+\s+cells\s*$}
} else {
    set source $build_dir/reports/$stage.figures
    set expected_extra 0
    set pattern {cells=(\d+)}
}
if {![file readable $source]} {
    error "cell_mix: $source is missing, so the total can't be checked"
}
set channel [open $source]
set expected ""
foreach line [split [read $channel] \n] {
    if {[regexp $pattern $line -> found]} {
        set expected $found
        break
    }
}
close $channel
if {$expected eq ""} {
    error "cell_mix: no cell count in $source"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "# Cells of $design_name at stage $stage by function, written by flow/lib/cell_mix.tcl"
puts $out [format "%-20s %8s %12s  %s" class count area_um2 label]
foreach {key counted label} $classes {
    puts $out [format "%-20s %8d %12.1f  %s" $key $count($key) $area($key) $label]
}
puts $out [format "%-20s %8d" cells $cells]
puts $out [format "%-20s %8d  %s" stage_count [expr {$expected - $expected_extra}] $source]
foreach entry $unclassified {
    puts $out "unclassified $entry"
}
close $out
puts "cell_mix: $stage has $cells cells, [llength $unclassified] unclassified; $report"

if {$cells + $expected_extra != $expected} {
    error "cell_mix: $cells cells counted at $stage, $source gives [expr {$expected - $expected_extra}]"
}
