# Clock domain of a flop: its clock pin traced back through buffers and clock gates to the test clock mux, whose
# functional input comes from the domain's clock port

proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_mux2_* {
        set net [[$inst findITerm A0] getNet]
      }
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

# First stages of the synchronizer wrappers, which no chain may end on
proc is_sync_first_stage {name} {
  return [string match {*.stage1*} $name]
}
