source flow/load.tcl
set mode $::env(MODE)
read_db $build/$::env(CHECKPOINT)
read_constraints [set ${mode}_sdc]

# OpenSTA passes no clock edge through a gate whose SE is held high, which leaves every gated
# flop untimed in shift mode. The report moves the case from the scan_en port to the flops' own SE pins,
# and scan_en, now free at the gates, takes the shift-mode port delay.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 3000 {*}[at_mean_arrival clk] [get_ports scan_en]
  set flops [get_cells -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
}
check_constraints
set_layer_parasitics
estimate_parasitics -placement

set stage [file rootname $::env(CHECKPOINT)]
set file $reports/${stage}_timing_$mode.txt
report_worst_slack -max > $file
report_tns -max >> $file
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "%s %s: WNS %.1f ps, TNS %.1f ps" $stage $mode $wns $tns]
