# ============================================================================
# reset_x.tcl   Verdict of the four-state reset simulation
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

run_check reset_x {
    set log [need_file [setting CHECK_LOG]]
    set channel [open $log r]
    set text [read $channel]
    close $channel

    if {![regexp -line {^RESET_X cycles (\d+) unknown (\d+)$} $text -> cycles unknown]} {
        fail "the simulation gave no RESET_X line, see $log"
    }
    figure reset_x_cycles           $cycles
    figure reset_x_unknown_cycles   $unknown
    foreach line [regexp -all -line -inline {^UNKNOWN .*$} $text] {
        puts $line
    }
    if {$unknown > 0} {
        fail "control outputs unknown in $unknown of $cycles cycles after reset"
    }
}
