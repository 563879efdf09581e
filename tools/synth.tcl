# Synthesis of rivulet_das for gatesyn
# Arguments: top, file list, SDC, output folder

lassign $argv top file_list sdc_file out_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out_dir

# Slow corner, cells first and the SRAMs last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops come in after the floorplan, and tristate and hold cells stay out of the logic
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dlygate*}

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $handle
read_rtl -top $top {*}$sources

# Registers pair by name with the RTL, so that sign-off's RTL check and the equivalence check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
write_netlist $out_dir/$top.v
