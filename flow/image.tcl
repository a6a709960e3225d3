# Picture of a placed level, from its DEF

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The whole die, or with FLOW_IMAGE_AREA=band the width of the die around
# the SRAM, with 1600 pixels on the longer side. Supply straps hide the
# cells, so the picture leaves them out.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set area [list 0 0 $width [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(FLOW_IMAGE_AREA)] && $::env(FLOW_IMAGE_AREA) eq "band"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set area [list 0 [expr {[ord::dbu_to_microns [$box yMin]] - 30}] \
        $width [expr {[ord::dbu_to_microns [$box yMax]] + 30}]]
    }
  }
}
# With FLOW_IMAGE_NETS=clock the clock nets alone are drawn.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(FLOW_IMAGE_NETS)] && $::env(FLOW_IMAGE_NETS) eq "clock"} {
  foreach kind {Signal Reset} {
    lappend options -display_option [list Nets/$kind false]
  }
}
lassign $area x1 y1 x2 y2
save_image -area $area -resolution [expr {max($x2 - $x1, $y2 - $y1) / 1600.0}] {*}$options $::env(FLOW_IMAGE)
