# ======================================================================
# picture.tcl    Layout and congestion pictures from a DEF
# ======================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {
  asap7_tech_1x_201209.lef
  asap7sc7p5t_28_L_1x_220121a.lef
  asap7sc7p5t_28_SL_1x_220121a.lef
  fakeram7_64x256.lef
  fakeram7_256x32.lef
} {
  read_lef $lef_dir/$lef
}
read_def $::env(DEF)

# Placement
save_image -width 1000 \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  -display_option [list "Misc/Instances/Blockages" true] \
  $::env(IMAGE)

# Congestion of a global route on the same placement, drawn over the
# macros. This route is the picture tool's own, so its overflow figures
# are not the flow's.
if {[info exists ::env(CONGESTION_IMAGE)]} {
  set_routing_layers -signal M2-M7 -clock M2-M7
  global_route -allow_congestion
  save_image -width 1000 \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    $::env(CONGESTION_IMAGE)
}

# Supply grid over the placed cells, with every signal layer hidden, so
# that the M9 straps and the M8 straps between the macro rows can be seen
if {[info exists ::env(GRID_IMAGE)]} {
  set hidden {}
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7} {
    lappend hidden -display_option [list "Layers/$layer" false]
  }
  save_image -width 1000 \
    -display_option [list "Nets/Signal" false] \
    -display_option [list "Nets/Clock" false] \
    -display_option [list "Nets/Power" true] \
    -display_option [list "Nets/Ground" true] \
    {*}$hidden \
    $::env(GRID_IMAGE)
}
