# Equivalence of a netlist with the RTL: tclsh tools/eqcheck.tcl -top T -netlist N -hints DIR -work DIR [options] -- FILE..

set options {-blackbox "" -scan 0 -race "" -threads 4 -cores 0-3 -wall 1800}
set split [lsearch -exact $argv --]
set options [dict merge $options [lrange $argv 0 [expr {$split - 1}]]]
set sources [lmap file [lrange $argv [expr {$split + 1}] end] { file normalize $file }]
foreach key {-top -netlist -hints -work} {
    if {![dict exists $options $key]} {
        error "eqcheck.tcl needs $key"
    }
}
set top [dict get $options -top]
set scan [dict get $options -scan]

# The checker refuses paths through links and inputs in its own folder.
set work [dict get $options -work]
file delete -force $work
file mkdir $work/in
set work [exec readlink -f $work]

# netlist copy
set channel [open [dict get $options -netlist]]
set netlist [read $channel]
close $channel
if {$scan} {
    # Stitched scan outputs have no match in the RTL, where they are tied low.
    if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)" $netlist -> ports]} {
        error "no module $top in [dict get $options -netlist]"
    }
    set names [lmap name [split [string range $netlist {*}$ports] ,] { string trim $name }]
    set header [join [lsearch -all -inline -not -exact $names scan_out] ", "]
    set netlist [string replace $netlist {*}$ports $header]
    regsub -line {^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;} $netlist {\1wire\2 scan_out;} netlist
}
set channel [open $work/in/netlist.v w]
puts -nonewline $channel $netlist
close $channel

file copy [dict get $options -hints] $work/in/hints

# reference
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set reference [list gatesyn ref --top $top --ignore-assertions --threads [dict get $options -threads]]
foreach library $libraries {
    lappend reference --lib $library
}
foreach module [dict get $options -blackbox] {
    lappend reference --blackbox $module
}
if {$scan} {
    lappend reference --remove-port scan_out
}
lappend reference -o $work/in/reference.v --findings $work/in/reference.findings {*}$sources
exec {*}$reference 2>@stderr

# The reference writer gives nested choices an x default, and where the findings name an x the
# job lets it take any value.
set channel [open $work/in/reference.findings]
set findings [read $channel]
close $channel
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\s} $findings]} {
    set golden_x dont_care
}

# job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[clk\]"
# The block only runs after a reset, and with the reset named a fault ends as a difference
# rather than as no answer.
puts $job "reset: {rst_n: 0}"
puts $job "reset_cycles: 3"
# Registers that reset to 1 are stored inverted (the kit's only flop with a set pin is a scan
# flop), and the control rule finds no partner for them where they feed a clock gate enable. We
# drop the rule, so glitches on clocks and resets are not looked for here.
puts $job "control_rule: off"
if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
# With -race hold, a clock edge at the tick where a reset releases sees the register still in
# reset. Sign-off's removal check on the clears is what makes that true in silicon.
if {[dict get $options -race] ne ""} {
    puts $job "race: [dict get $options -race]"
}
set channel [open $work/in/hints/hints.lec]
foreach line [split [read $channel] \n] {
    if {[regexp {^# the job needs (\w+: .+)$} $line -> needed]} {
        puts $job $needed
    }
}
close $channel
puts $job "hints: \['in/hints'\]"
puts $job "threads: [dict get $options -threads]"
puts $job "budget_wall_s: [dict get $options -wall]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# The checker's search takes more cores than its threads key allows, so its affinity is cut.
# Only exit code 0 passes. Exit 2 is no answer, and it can hide a real fault.
cd $work
set cores [dict get $options -cores]
if {[catch {exec taskset -c $cores eqcheck --config job.yaml >@stdout 2>@stderr} message details]} {
    set code [lindex [dict get $details -errorcode] end]
    puts stderr "eqcheck.tcl: $top is not proved equal to its RTL (exit $code)"
    exit 1
}
