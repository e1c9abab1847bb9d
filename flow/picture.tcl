# Layout picture

# Read the placed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/4_place.def

# Draw cells and macros, with the supply nets hidden so the cells show
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/place.png
