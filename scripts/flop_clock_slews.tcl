# Clock-pin slew and clock of every register, on a sign-off folder's database, parasitics and mode
# Run: SIGNOFF_DIR=... openroad -no_init -exit scripts/flop_clock_slews.tcl > FILE
set sign $::env(SIGNOFF_DIR)

foreach lib [list /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 {*}[lsort [glob $sign/power/macro*.lib]]] {
  read_liberty $lib
}
read_db $sign/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $sign/parasitics/typ_1p20V_25C.spef] 1]
read_spef $sign/parasitics/typ_1p20V_25C.spef
sta::set_path_divider /
read_sdc $sign/power/mode.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

foreach inst [all_registers -cells] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    if {$clocks eq ""} { set clocks - }
    puts "SLEW [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $clocks\
      [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  }
}
