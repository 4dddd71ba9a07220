# Synthesis of one level: gatesyn tools/synth.tcl FILE..
# SYNTH_TOP, SYNTH_SDC, SYNTH_OUT, SYNTH_BLACKBOX and SYNTH_THREADS come from tools.mk.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, SRAM last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Scan flops are swapped in by the layout flow, and every clock gate must have its test enable.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1}

# sources
set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$boxes $argv

# registers and clock gates
# Registers keep their RTL names and values, so the sign-off comparison against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Inferred gates get their test enable tied low, so the scan step must tie it to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -not_behind_gates

# Paths between registers get 5% on top of the layout's derate, which leaves room for placement.
set_layout_estimate -figures {derate 0.05}

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An RTL clock gate that is always enabled would otherwise be removed.
set rtl_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $rtl_gates]} {
    set_dont_touch $rtl_gates
}

synthesize -effort high -stages $out/hints
write_hints $out/hints

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_estimate > $out/$top.estimate.txt
report_checks -path_count 20 > $out/$top.paths.txt
report_check_types > $out/$top.rules.txt
report_self_check > $out/$top.self_check.txt
