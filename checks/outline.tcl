# ============================================================================
# outline.tcl   Die aspect ratio of the subsystem top
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

run_check outline {
    set def   [need_file [setting CHECK_DEF]]
    set low   [setting ASPECT_MIN]
    set high  [setting ASPECT_MAX]

    # DIEAREA and UNITS stand in the DEF header, ahead of the components
    set channel [open $def r]
    set units ""
    set points {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
            continue
        }
        if {[regexp {^\s*DIEAREA\s+(.*);} $line -> body]} {
            set points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $body]
            break
        }
        if {[regexp {^\s*(COMPONENTS|NETS|PINS)\s} $line]} {
            break
        }
    }
    close $channel
    if {$units eq ""} {
        fail "$def has no UNITS DISTANCE MICRONS line"
    }
    if {[llength $points] < 2} {
        fail "$def has no DIEAREA line"
    }

    # Bounding box of the die polygon
    set xs {}
    set ys {}
    foreach point $points {
        regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $point -> x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    if {$width <= 0 || $height <= 0} {
        fail "$def has an empty die"
    }
    set aspect [expr {$height / $width}]

    figure die_width_um        [format %.3f $width]
    figure die_height_um       [format %.3f $height]
    figure die_aspect          [format %.4f $aspect]

    if {$aspect < $low || $aspect > $high} {
        fail [format "die aspect (height over width) %.4f outside %s to %s" $aspect $low $high]
    }
}
