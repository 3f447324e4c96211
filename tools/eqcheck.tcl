# ============================================================================
# eqcheck.tcl   Equivalence of a level's last netlist with its RTL
# ============================================================================

package require json

set flow_root $::env(FLOW_ROOT)
set level     $::env(LEVEL)
set build_dir [exec realpath $::env(BUILD_DIR)]
set threads   $::env(THREADS)

source $flow_root/flow/lib/platform.tcl
source $flow_root/flow/$level/setup.tcl

proc setting {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return ""
}

proc fail {message} {
    puts "FAIL eqcheck $::level: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# The tool refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
set work_dir  $build_dir/eqcheck
set input_dir $work_dir/in
file delete -force $work_dir
file mkdir $input_dir
set start [clock seconds]

# ----------------------------------------------------------------------------
# Candidate: the latest netlist of the flow
# ----------------------------------------------------------------------------

# A level that has not routed yet is proved as far as its flow went.
set stages [list final/$design_name.v eco.odb route.odb cts.odb place.odb synth/$design_name.v]
set candidates {}
foreach path [lmap stage $stages { string cat $build_dir/ $stage }] {
    if {[file exists $path]} { lappend candidates [list [file mtime $path] $path] }
}
if {![llength $candidates]} {
    fail "no netlist or database in $build_dir"
}
set source [lindex [lsort -integer -decreasing -index 0 $candidates] 0 1]
puts "eqcheck $level: candidate from $source"

set full_netlist $input_dir/netlist_full.v
if {[file extension $source] eq ".odb"} {
    set ::env(EQCHECK_DB)      $source
    set ::env(EQCHECK_NETLIST) $full_netlist
    if {[catch {exec {*}[setting EQCHECK_PNR] $flow_root/tools/eqcheck_netlist.tcl \
            > $work_dir/netlist.log 2>@1}]} {
        fail "no netlist written from $source, see $work_dir/netlist.log"
    }
} else {
    file copy $source $full_netlist
}

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

set libraries [concat [liberty_files SS] [memory_liberty_files]]
set removed   [setting EQCHECK_REMOVE]
set boxes     [setting EQCHECK_BOXES]

set command [list gatesyn ref --top $design_name --threads $threads]
foreach file $libraries { lappend command --lib $file }
foreach name $boxes     { lappend command --blackbox $name }
foreach name $removed   { lappend command --remove-port $name }
lappend command -y $flow_root/rtl --findings $input_dir/ref.findings -o $input_dir/ref.v
foreach file $rtl_files { lappend command $flow_root/$file }
if {[catch {exec {*}$command > $work_dir/ref.log 2>@1}]} {
    fail "no reference written, see $work_dir/ref.log"
}

# An x, an undriven net or a case that the RTL declares full leaves the
# golden's value open; the netlist may then take any value there.
set golden_x free
foreach line [split [read_text $input_dir/ref.findings] \n] {
    regexp {^(\S*)} $line -> kind
    if {$kind eq "stop"} {
        fail "reference refused: $line"
    }
    if {$kind in {x undriven full_case parallel_case}} {
        set golden_x dont_care
        puts "eqcheck $level: golden_x dont_care for '$line'"
    }
}

# ----------------------------------------------------------------------------
# Netlist without the scan outputs
# ----------------------------------------------------------------------------

# Scan chains drive the scan outputs, which the RTL ties off: the ports
# become plain wires in a copy of the top module.
set text [read_text $full_netlist]
if {![regexp -indices [format {module\s+%s\s*\(} $design_name] $text found]} {
    fail "module $design_name not found in $source"
}
set head [lindex $found 0]
set tail [string first "endmodule" $text $head]
set module [string range $text $head $tail]
set split  [expr {[string first ";" $module] + 1}]
set ports  [string range $module 0 [expr {$split - 1}]]
set body   [string range $module $split end]
foreach name $removed {
    set declaration [format {\n(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+%s\s*;} $name]
    set wire        [format {\n\s*wire(\s+\[[0-9]+:[0-9]+\])?\s+%s\s*;} $name]
    set replacement [expr {[regexp $wire $body] ? "" : "\n\\1wire\\2 $name;"}]
    if {![regsub $declaration $body $replacement body]} {
        fail "the netlist has no output $name"
    }
    regsub [format {([(,])\s*%s\s*([,)])} $name] $ports {\1\2} ports
    regsub {,\s*,} $ports "," ports
    regsub {\(\s*,} $ports "(" ports
    regsub {,\s*\)} $ports ")" ports
}
set module $ports$body
write_text $input_dir/netlist.v [string replace $text $head $tail $module]

# A hardened block's scan inputs come from the RTL's ports there, and from
# the stitched chains in the netlist. Both designs tie them low, since only
# the shift mode reads them.
set box_text [read_text $input_dir/ref.v.boxes]
foreach name [setting EQCHECK_BOX_TIES] {
    if {![regexp [format {input\s+\[(\d+):(\d+)\]\s+%s;} $name] $box_text -> msb lsb]} {
        fail "the blocks have no input bus $name"
    }
    set low "[expr {abs($msb - $lsb) + 1}]'b0"
    foreach file {ref.v netlist.v} {
        set text [read_text $input_dir/$file]
        set count [regsub -all [format {\.%s\s*\((\{[^\}]*\}|[^()]*)\)} $name] $text ".${name}($low)" text]
        puts "eqcheck $level: $name of the blocks tied low in $file, $count pins"
        write_text $input_dir/$file $text
    }
}

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

set design [json::json2dict [read_text $flow_root/designs/$design_name.json]]
set clocks [lmap clock [dict get $design clocks] { dict get $clock port }]

# Synthesis stages guide the search; nothing in them is believed.
set hints {}
if {[file isdirectory $build_dir/synth/stages]} {
    file copy $build_dir/synth/stages $input_dir/stages
    set hints in/stages
}

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set constants [join [lmap hold [setting EQCHECK_HOLD] { string map {= {: }} $hold }] {, }]

set job [list \
    "input_paths:" \
    "  - [quoted {in/ref.v in/ref.v.boxes}]" \
    "  - [quoted {in/netlist.v in/ref.v.boxes}]" \
    "verilog_design1_top: '$design_name'" \
    "verilog_design2_top: '$design_name'" \
    "liberty_files: [quoted $libraries]" \
    "mode: replace" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "clock: [quoted $clocks]" \
    "constants: {$constants}" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" \
    "threads: $threads" \
    "budget_wall_s: [setting EQCHECK_WALL_S]"]

# Several clocks: glitches and crossings are left to sign-off's checks
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}
if {$hints ne ""} {
    lappend job "hints: [quoted $hints]"
}
write_text $work_dir/job.yaml "[join $job \n]\n"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cd $work_dir
set status 0
if {[catch {exec eqcheck --config job.yaml > $work_dir/run.log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
set verdict "no verdict line"
foreach line [split [read_text $work_dir/run.log] \n] {
    if {[regexp {Verdict: (.*)$} $line -> found]} { set verdict $found }
}
set seconds [expr {[clock seconds] - $start}]
puts "eqcheck $level: $verdict"
puts "eqcheck $level: $seconds s, log in $work_dir/run.log"

# Only exit 0 is a proof: 2 is no answer, which can hide a real fault.
if {$status != 0} {
    fail "exit $status"
}
puts "PASS eqcheck $level"
