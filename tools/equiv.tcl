# Equivalence of a netlist with the RTL: tclsh tools/equiv.tcl LEVEL NETLIST WORK_DIR FILE_LIST [THREADS]
# Exits with the checker's code: only 0 is a pass.

lassign $argv level netlist work_dir file_list threads
if {$threads eq ""} { set threads 4 }
set gatesyn [expr {[info exists ::env(GATESYN)] ? $::env(GATESYN) : "gatesyn"}]
set eqcheck [expr {[info exists ::env(EQCHECK)] ? $::env(EQCHECK) : "eqcheck"}]
set budget [expr {[info exists ::env(EQUIV_BUDGET_S)] ? $::env(EQUIV_BUDGET_S) : 600}]
set platform $::env(FLOW_HOME)/platforms/asap7

set levels {
    hje_lane {clocks {clk} boxes {} macros {fakeregfile_128x64}}
    hje_join {clocks {clk} boxes {} macros {fakeram_256x128}}
    hje_top  {clocks {clk ring_clk} boxes {hje_lane hje_join} macros {fakeram7_256x34 fakeram7_256x32}}
}
set setting [dict get $levels $level]

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
set netlist [file normalize $netlist]
set file_list [file normalize $file_list]
set stages [file join [file dirname $netlist] stages]
file mkdir $work_dir
set work_dir [file normalize $work_dir]
file delete -force $work_dir/in $work_dir/job.yaml $work_dir/report.json $work_dir/eqcheck.log
file mkdir $work_dir/in

# Slow corner cells and the level's macros
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro [dict get $setting macros] {
    lappend libs $platform/lib/NLDM/$macro.lib
}

# Reference from the RTL, without the scan outputs that only the layout drives
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources [file normalize $line] }
}
close $list_file
set command [list $gatesyn ref --top $level --remove-port scan_out --threads $threads \
    -o $work_dir/in/ref.v --findings $work_dir/in/ref.findings]
foreach lib $libs {
    lappend command --lib $lib
}
foreach box [dict get $setting boxes] {
    lappend command --blackbox $box
}
exec {*}$command {*}$sources >@ stdout 2>@ stderr

# Where the reference holds x, the netlist may take either value there
set dont_care 0
set findings [open $work_dir/in/ref.findings]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set dont_care 1 }
}
close $findings

# Netlist copy without the scan outputs: they become inner wires
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -indices "module\\s+$level\\s*\\((\[^)\]*)\\)\\s*;" $text -> ports]} {
    puts stderr "equiv: no module $level in $netlist"
    exit 5
}
set names {}
foreach port [split [string range $text {*}$ports] ,] {
    if {[string trim $port] ne "scan_out"} { lappend names [string trim $port] }
}
set text [string replace $text {*}$ports [join $names ", "]]
if {![regsub {\moutput(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text]} {
    puts stderr "equiv: no output scan_out in $netlist"
    exit 5
}
set copy [open $work_dir/in/net.v w]
puts -nonewline $copy $text
close $copy

# Job
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$dont_care ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [dict get $setting clocks] {, }]\]"
puts $job "constants: {scan_en: 0}"
if {[llength [dict get $setting clocks]] > 1} {
    # Several clocks: glitches and crossings are left to the crossing check of sign-off.
    puts $job "control_rule: off"
}
if {[file isdirectory $stages]} {
    file copy $stages $work_dir/in/stages
    puts $job "hints: \['in/stages'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

cd $work_dir
set status [catch {exec $eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} { set code 5 }
    puts stderr "equiv: $level not proved equivalent (checker exit $code)"
    exit $code
}
puts "equiv: $level netlist [file tail $netlist] is equivalent to the RTL"
