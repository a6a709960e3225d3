# Parasitics of a routed level from its DEF, for timing as sign-off reads it

source flow/lib.tcl
source flow/eco.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_lef [kit_path lef/asap7_tech_1x_201209.lef]
read_lef [kit_path lef/asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [kit_path lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [kit_path lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set_cut_resistance
extract_parasitics -ext_model_file [kit_path rcx_patterns.rules]
write_spef $::env(FLOW_SPEF)
