# ============================================================================
# utilization.tcl   Standard-cell area over free core area
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

run_check utilization {
    set level [setting CHECK_LEVEL]
    set stage [setting CHECK_STAGE]
    set def   [need_file [setting CHECK_DEF]]
    set low   [setting UTILIZATION_MIN_PCT]
    set high  [setting UTILIZATION_MAX_PCT]

    read_kit_lefs
    read_def $def
    set measured [measure_utilization [ord::get_db_block] [setting MACRO_HALO_UM none]]
    set percent [dict get $measured percent]

    figure core_area_um2_${level}_$stage         [format %.1f [dict get $measured core]]
    figure macro_halo_area_um2_${level}_$stage   [format %.1f [dict get $measured macro_area]]
    figure macros_${level}_$stage                [dict get $measured macros]
    figure cell_area_um2_${level}_$stage         [format %.1f [dict get $measured cell_area]]
    figure utilization_pct_${level}_$stage       [format %.2f $percent]

    if {$low ne "none" && $percent < $low} {
        fail [format "%s %s: utilization %.2f%% under %s%%" $level $stage $percent $low]
    }
    if {$high ne "none" && $percent > $high} {
        fail [format "%s %s: utilization %.2f%% over %s%%" $level $stage $percent $high]
    }
}
