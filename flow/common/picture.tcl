# Layout picture of a DEF: cells, macros and, if asked, the power grid
source flow/$::env(LEVEL)/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# Metal1 is left out, whose rails would hide the cells.
set grid [expr {[env_or GRID 0] ? "true" : "false"}]
set options {}
foreach {control value} [list \
  "*" false \
  "Layers/*" true \
  "Layers/Metal1" false \
  "Instances/*" true \
  "Instances/Physical/*" false \
  "Nets/Power" $grid \
  "Nets/Ground" $grid \
  "Shape Types/*" true \
  "Misc/Scale bar" true] {
  lappend options -display_option [list $control $value]
}
save_image -width 1600 {*}$options $::env(IMAGE)
