# Partition fill, checks and final timing
source flow/evb_part/setup.tcl
source flow/common/closing.tcl

open_stage_corners $build_dir/route/$design
read_built_constraints $sdc_files

# fill
# Plain fill cells only, since the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# checks
check_supply_pins
check_antennas
drt::check_drc -output_file $build_dir/final/drc.rpt

save_stage $build_dir/final/$design
write_verilog -remove_cells $fill_cells $build_dir/final/$design.v

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef
report_corner_timing $build_dir/final/$design {slow fast}
