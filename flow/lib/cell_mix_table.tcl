# ============================================================================
# cell_mix_table.tcl   Table of the cell classes across stages
# ============================================================================

lassign $argv table
set reports [lrange $argv 1 end]

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

set keys {}
set stages {}
foreach report $reports {
    if {![file readable $report]} {
        error "cell_mix_table: $report is missing"
    }
    regexp {cell_mix_(\w+)\.txt$} $report -> stage
    lappend stages $stage
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\w+)\s+(\d+)\s+([0-9.]+)\s+(.+)$} $line -> key number cell_area label]} {
            if {$key ni $keys} {
                lappend keys $key
                set labels($key) $label
            }
            set count($stage,$key) $number
            set area($stage,$key)  $cell_area
        } elseif {[regexp {^cells\s+(\d+)} $line -> number]} {
            set total($stage) $number
        }
    }
    close $channel
    if {![info exists total($stage)]} {
        error "cell_mix_table: $report has no cells line"
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Counts by stage, and the last stage's area and share of cells
set last [lindex $stages end]
set header [concat Class $stages [list "$last um2" "$last %"]]
set rows {}
foreach key $keys {
    set row [list $labels($key)]
    foreach stage $stages {
        lappend row [expr {[info exists count($stage,$key)] ? $count($stage,$key) : "-"}]
    }
    lappend row [format %.1f $area($last,$key)]
    if {$key in {partition tap fill}} {
        lappend row -
    } else {
        lappend row [format %.1f [expr {100.0 * $count($last,$key) / $total($last)}]]
    }
    lappend rows $row
}
set row [list "Cells (partitions, taps and fill apart)"]
foreach stage $stages {
    lappend row $total($stage)
}
lappend row - 100.0
lappend rows $row

set widths {}
foreach column [lsearch -all $header *] {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {cells widths} {
    set parts {}
    foreach cell $cells width $widths {
        lappend parts [format "%-${width}s" $cell]
    }
    string trimright [join $parts "  "]
}

set out [open $table w]
puts $out ".. Written by flow/lib/cell_mix_table.tcl from [join [lmap report $reports { file tail $report }] {, }]"
puts $out ""
puts $out $rule
puts $out [table_line $header $widths]
puts $out $rule
foreach row $rows {
    puts $out [table_line $row $widths]
}
puts $out $rule
close $out
puts "cell_mix_table: $table"
