# ============================================================================
# platform.tcl   ASAP7 views, corners and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Corners and threshold flavours
# ----------------------------------------------------------------------------

# The first flavour gives the flops and clock buffers.
set vt_flavors   {LVT RVT SLVT}
set vt_tags      {LVT L RVT R SLVT SL}
set corner_names {SS TT FF}

array set corner_role {SS slow  TT typical  FF fast}

proc liberty_files {corner} {
    global lib_dir vt_flavors
    set files {}
    foreach vt $vt_flavors {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The memories have a typical view only, read at every corner.
set memory_masters {fakeregfile_64x64 fakeram7_256x34}

proc memory_liberty_files {} {
    global lib_dir memory_masters
    lmap name $memory_masters { string cat $lib_dir/$name.lib }
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc lef_files {} {
    global lef_dir vt_flavors vt_tags memory_masters
    set files [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt $vt_flavors {
        set tag [dict get $vt_tags $vt]
        lappend files $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach name $memory_masters { lappend files $lef_dir/$name.lef }
    return $files
}

proc gds_files {} {
    global platform_dir vt_flavors vt_tags
    lmap vt $vt_flavors { string cat $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tags $vt]_220121a.gds }
}

set rc_script       $platform_dir/setRC.tcl
set rcx_rules       $platform_dir/rcx_patterns.rules
set tracks_script   $platform_dir/openRoad/make_tracks.tcl
set klayout_tech    $platform_dir/KLayout/asap7.lyt
set klayout_layers  $platform_dir/KLayout/asap7.lyp

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_L
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set lockup_latch DLLx1_ASAP7_75t_L

set filler_masters {}
foreach tag {L R SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${name}_ASAP7_75t_$tag
    }
}

# Fractional drives crowd the lower layers. Plain flops other than DFFHQN
# have no scan twin, and scan flops and clock gates are placed by the flow
# or by hand only.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}

# Scan twin of each plain flop: SDFH has only QN, so a chain inverts there.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
