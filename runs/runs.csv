date,run,commit,stage,clk_core_wns_ns,tns_ns,hold_wns_ns,overflow,drc,core_area_um2,utilization_pct,cells,note
2026-12-22,first-synthesis,cb47ce3,synthesis,,,,,,,,34306,first synthesis of the full RTL at SEG = 128 (6485 registers)
2026-12-22,placement-1,fc4e71c,detailed placement,0.837,0.0,-0.639,,,2980243,53.5,40249,ideal clocks; hold left for the clock tree
