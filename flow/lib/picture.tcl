# ============================================================================
# picture.tcl   Layout picture of one stage's DEF
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

set stage $::env(PICTURE_STAGE)
flow_read_lefs
read_def $build_dir/$stage.def

# Memories and cells; the supply grid hides them, so it is left out.
set hidden {Nets/Power Nets/Ground}
if {$stage ni {route eco final}} {
    lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.12 {*}$options $build_dir/reports/$stage.png
puts "picture: $build_dir/reports/$stage.png"
