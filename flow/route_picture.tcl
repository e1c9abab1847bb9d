# Routed layout picture

# Read the final design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

# Draw the signal wires over the macros, with the supply mesh and the
# fillers hidden so that the routing shows
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false]]
save_image -width 1600 {*}$hidden $::env(RESULTS_DIR)/final.png

# Draw a small copy for the documents, kept under 300 kB
save_image -width 460 {*}$hidden $::env(RESULTS_DIR)/layout.png
