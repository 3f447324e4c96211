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
# Microns per pixel; a coarser value gives a small picture for the README.
set resolution 0.12
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution {*}$options $build_dir/reports/$stage.png
puts "picture: $build_dir/reports/$stage.png"
