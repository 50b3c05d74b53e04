# ======================================================================
# picture.tcl    Picture of the trial top from its DEF
# ======================================================================

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(TRIAL_LEF)
read_def $::env(DEF)

save_image -width 900 $::env(IMAGE)
