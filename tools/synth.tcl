# Synthesis of one level, run by gatesyn from the Makefile
set_register_policy keep
set_keep_registers

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# slow corner, LVT base with SLVT allowed (the first library sets the units)
foreach vt {LVT SLVT} {
  foreach file [list INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cells kept out of the netlist
# Flops without a scan twin are barred, so that the layout scripts can swap
# every flop for an SDFH. Clock gates come only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL*}
set_design_rules -same_polarity

# sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# SLVT is priced up so that synthesis leaves room under the specification's
# 35% for the layout's repair.
set_layout_estimate -figures {leak_price 0.25}

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
file copy -force $::env(SYNTH_SDC) $out_dir/$top.sdc
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_estimate > $out_dir/estimate.rpt

# threshold voltage share
set counts [dict create L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL]}]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set report [open $out_dir/vt_share.rpt w]
puts $report [format "cells %d\nslvt %d\nlvt %d\nmacros %d\nslvt_pct %.1f" \
  $total [dict get $counts SL] [dict get $counts L] [dict get $counts other] $share]
close $report
