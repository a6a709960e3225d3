# Hold of a placed or routed stage as sign-off reads it: one corner a
# session, a sign-off mode, the port budgets counted from this corner's
# mean clock arrival. Before routing the wires are placement estimates.

source flow/lib.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

set corner [string toupper $::env(HOLD_CORNER)]
set stage $::env(HOLD_STAGE)
set mode $::env(SIGNOFF_MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  error "HOLD_CORNER is SS or FF and SIGNOFF_MODE func or shift"
}

read_kit [list $corner] $macro_lefs $macro_libs
read_def [build_path $stage.def]
source [kit_path setRC.tcl]
set_wire_rc -clock -layer M5
if {[file exists [build_path $stage.spef]]} {
  read_spef [build_path $stage.spef]
} else {
  estimate_parasitics -placement
}

# constraints after the wires, since the port budgets take the clock's mean
# arrival when they are read
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Worst hold slack and failing ends, by the kind of start
set counts {}
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 10] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    set kind "from port"
  } elseif {[get_property $end is_port]} {
    set kind "to port"
  } elseif {[string match */SI [get_full_name $end]]} {
    set kind "scan link"
  } else {
    set kind "register"
  }
  set slack [get_property $path slack]
  dict incr counts $kind
  if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
    dict set worst $kind $slack
  }
}
set out [open [build_path hold_${stage}_${mode}_[string tolower $corner].rpt] w]
puts $out [format "worst hold %.1f ps, %s %s %s" [sta::worst_slack -min] $stage $mode $corner]
puts $out "ends under 10 ps by the kind of start, with the worst"
dict for {kind count} $counts {
  puts $out [format "%-12s %6d %8.1f" $kind $count [dict get $worst $kind]]
}
close $out
