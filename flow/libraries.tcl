# Kit views at the slow corner, and the settings that every stage shares

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Scan twins of the flops that synthesis uses
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# A level may give the registers that take some macros' read data the scan flop with set and reset instead, whose
# setup at the slow corner is about 0.1 ns shorter; its set input is then tied high
set scan_fast_setup_macros {}
set scan_fast_setup_twin sg13g2_sdfbbp_1

# Floorplan targets
set target_utilization 0.52
set aspect_ratio 1.6
set macro_halo 20.0
set macro_channel 40.0
set output_buffer_lift 100.0
# Margins are whole sites, rows and tracks
# Row pieces narrower than the TopMetal1 strap pitch would get no supply
set narrowest_row 40.0
set core_margin_x 10.08
set core_margin_y 11.34

# Outline at RTL freeze
# The die and core stay at this size for every later netlist, ECOs included. The floorplan still sizes a core at
# the target utilization from the netlist, but only reports it.
set die_width 2208.00
set die_height 1391.04

# Arrangement of the east macros, the pin plan and spare cells; the block places its pins by side and has no
# spares
set state_bank_column corner
set pin_plan ""
set spare_cells 0

# Scan targets
set scan_chains_per_domain {clk_core 5 clk_adc 1 clk_out 1 clk_apb 1}
set scan_order {clk_core clk_adc clk_out clk_apb}

# Signals stay on Metal1 to Metal5, and the grid owns TopMetal1
set signal_layers Metal1-Metal5

# Clock trees
# Leaves drive at most 8 pins, the Liberty fanout limit. The skew bound keeps the builder from spending skew on
# timing. A level may add its own steps on the built trees, ahead of timing repair.
set clock_tree_max_skew 0.3
set clock_tree_options {-sink_clustering_size 8}
set clock_tree_max_slew ""
set clock_tree_steps ""

# A level may add its own steps on the routed layout, ahead of the ECO stage's repair
set eco_steps ""

# Antennas
# Macro gates count from the layer that their views give
set macro_gate_area_on_pin_layer 0

# A derivative level's own outline and arrangement
if {[info exists ::env(FLOW_LEVEL)]} {
  source [file dirname [info script]]/level_$::env(FLOW_LEVEL).tcl
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Fails the stage on any warning that a command prints, so that a constraint that matches nothing stops the flow
proc run_strict {label args} {
  tee -variable ::strict_output $args
  set faults [regexp -all -line -inline {^.*(?:Warning|WARNING|Error|ERROR).*$} $::strict_output]
  if {[llength $faults] > 0} {
    puts stderr "$label: [llength $faults] warnings or errors, treated as errors"
    foreach line $faults {
      puts stderr "  $line"
    }
    exit 1
  }
}

# Fails the stage on an endpoint that no constraint times; scan inputs that are still to be stitched float and count
# as no endpoint
proc require_constrained {label} {
  tee -variable ::setup_report -quiet {check_setup -unconstrained_endpoints -verbose}
  set untimed {}
  foreach line [split $::setup_report "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Warning:*" $pin_name]} {
      continue
    }
    set slash [string last "/" $pin_name]
    set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst ne "NULL" && [string range $pin_name [expr {$slash + 1}] end] eq "SCD" && [[$inst findITerm SCD] getNet] eq "NULL"} {
      continue
    }

    # An endpoint behind an asynchronous input is timed by its set_max_delay alone, which the setup check misses
    tee -variable ::path_report -quiet [list report_checks -to $pin_name -format end]
    if {[regexp {\((MET|VIOLATED)\)} $::path_report]} {
      continue
    }
    lappend untimed $pin_name
  }
  if {[llength $untimed] > 0} {
    puts stderr "$label: [llength $untimed] unconstrained endpoints"
    foreach pin_name [lrange $untimed 0 19] {
      puts stderr "  $pin_name"
    }
    exit 1
  }
}
