# ============================================================================
# scan_flush.tcl   Scan chains of the final netlist flushed in simulation
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# Scan flops and instantiated modules of every module in the netlists
proc netlist_modules {files} {
    set modules [dict create]
    foreach file $files {
        set channel [open [need_file $file] r]
        set module ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> name]} {
                set module $name
                dict set modules $module flops 0
                dict set modules $module children {}
                continue
            }
            if {[regexp {^\s*endmodule} $line]} {
                set module ""
                continue
            }
            if {$module eq ""} {
                continue
            }
            if {![regexp {^\s*([A-Za-z_]\S*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell instance]} {
                continue
            }
            if {$cell in {module input output inout wire reg assign}} {
                continue
            }
            if {[regexp {^SDF[HL]x\d+_ASAP7_75t_} $cell]} {
                dict set modules $module flops [expr {[dict get $modules $module flops] + 1}]
            } else {
                dict with modules $module {
                    lappend children $cell
                }
            }
        }
        close $channel
    }
    return $modules
}

proc scan_flops {modules module} {
    set total [dict get $modules $module flops]
    foreach child [dict get $modules $module children] {
        if {[dict exists $modules $child]} {
            incr total [scan_flops $modules $child]
        }
    }
    return $total
}

run_check scan_flush {
    set level    [setting CHECK_LEVEL]
    set top      [setting CHECK_TOP]
    set netlists [setting CHECK_NETLISTS]
    set chains   [setting SCAN_CHAINS]
    set spread   [setting SCAN_BALANCE_PCT]
    set out      [file normalize [setting CHECK_OUT]]
    set models   [setting SCAN_MODELS]
    file mkdir $out/netlists

    # Count and simulate one copy, so a flow writing the netlist meanwhile
    # can't give the two different versions
    set copies {}
    foreach netlist $netlists {
        set copy $out/netlists/[llength $copies]_[file tail $netlist]
        file copy -force [need_file $netlist] $copy
        lappend copies $copy
    }
    set netlists $copies

    # Every flop of the netlist must lie on a chain
    set modules [netlist_modules $netlists]
    if {![dict exists $modules $top]} {
        fail "module $top is not in $netlists"
    }
    set flops [scan_flops $modules $top]
    figure scan_flops_$level $flops
    if {$flops == 0} {
        fail "$top has no scan flop"
    }
    set limit [expr {$flops + 300}]

    # Cell models built from the kit's typical Liberty, every threshold
    # The kit's own Verilog models hold their flops in UDP tables, which
    # Verilator evaluates with races between flops of one chain.
    set lib_dir [file join [kit_dir] lib NLDM]
    set script [open $out/cells.ys w]
    foreach vt {RVT LVT SLVT} {
        foreach family {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120} {
            set packed [need_file $lib_dir/asap7sc7p5t_[format $family $vt].lib.gz]
            set plain $out/[file rootname [file tail $packed]]
            exec gzip -dc $packed > $plain
            puts $script "read_liberty -ignore_miss_func -setattr blackbox_off $plain"
        }
        puts $script "read_liberty -ignore_miss_func -setattr blackbox_off [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]"
    }
    puts $script "write_verilog -noattr $out/cells.v"
    close $script
    exec yosys -q -s $out/cells.ys > $out/cells.log 2>@1

    # Clock gates have no Liberty function; each size takes the project's model
    set icg_model [need_file [file join $models ICGx1_ASAP7_75t_R.v]]
    set channel [open $icg_model r]
    set icg_text [read $channel]
    close $channel
    set gates {}
    foreach file $netlists {
        set channel [open $file r]
        foreach name [regexp -all -inline {ICGx\w+_ASAP7_75t_(?:R|L|SL)\M} [read $channel]] {
            if {$name ne "ICGx1_ASAP7_75t_R" && $name ni $gates} {
                lappend gates $name
            }
        }
        close $channel
    }
    set channel [open $out/clock_gates.v w]
    foreach name $gates {
        puts $channel [regsub {module\s+ICGx1_ASAP7_75t_R} $icg_text "module $name"]
    }
    close $channel

    # Build and run the flush
    set sources [list $out/cells.v $out/clock_gates.v $icg_model \
                     [need_file [file join $models fakeregfile_64x64.v]] \
                     [need_file [file join $models fakeram7_256x34.v]] \
                     {*}$netlists [file join [file dirname [info script]] scan_flush_tb.v]]
    set defines [list -DSCAN_TOP=$top -DSCAN_CHAINS=$chains -DSCAN_LIMIT=$limit]
    if {[setting SCAN_AXI_CLOCK 0]} {
        lappend defines -DSCAN_AXI_CLOCK
    }
    exec verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module scan_flush_tb {*}$defines -Mdir $out/obj {*}$sources > $out/verilator.log 2>@1
    exec $out/obj/Vscan_flush_tb > $out/flush.log 2>@1

    # Judge the chains
    set channel [open $out/flush.log r]
    set text [read $channel]
    close $channel
    if {[string first "FLUSH DONE" $text] < 0} {
        fail "the flush did not finish, see $out/flush.log"
    }
    set lengths {}
    set faults {}
    foreach {line chain length inverted errors found} [regexp -all -line -inline \
            {^CHAIN (\d+) length (\d+) inverted (\d+) errors (\d+) found (\d+)$} $text] {
        figure scan_chain_length_${level}_$chain $length
        if {!$found} {
            lappend faults "chain $chain: no output change within $limit cycles"
        } elseif {$errors > 0} {
            lappend faults "chain $chain: $errors bits wrong at the output"
        }
        lappend lengths $length
    }
    if {[llength $lengths] != $chains} {
        fail "[llength $lengths] chain results for $chains chains"
    }
    set total   [tcl::mathop::+ {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set balance [expr {$longest > 0 ? 100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest : 100.0}]
    figure scan_chained_flops_$level $total
    figure scan_chain_spread_pct_$level [format %.2f $balance]
    if {$total != $flops} {
        lappend faults "chains hold $total flops of $flops"
    }
    if {$balance > $spread} {
        lappend faults [format "chains differ by %.2f%% of the longest, over %s%%" $balance $spread]
    }
    if {[llength $faults] > 0} {
        fail [join $faults "; "]
    }
}
