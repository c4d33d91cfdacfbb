# Congestion map of the base design at global route, after the tree, the
# timing repair and the antenna diodes. The saved database keeps no routing
# usage, so global routing is run again here with the flow's layer
# adjustments, and the heat map is drawn from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

source [file join [file dirname [info script]] global_route.tcl]
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_routed.rpt

gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width 900 -display_option {Nets/* false} -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(IMAGE_DIR)/congestion_routed_$::env(FLOW_VARIANT).png
