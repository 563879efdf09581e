# A copy of a routed database with one floorplan fault planted, for the floorplan check to fail on

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]

switch $::env(FAULT) {
  moved {
    # Along its edge, so that edge, orientation and pin side all stay as planned. A FIRM macro refuses to move,
    # so it is let go for the move and held again after it.
    set macro [$block findInst u_frame_buffer.u_bank0.u_macro]
    set status [$macro getPlacementStatus]
    lassign [$macro getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {$x + 10 * $units}] $y
    $macro setPlacementStatus $status
  }
  wider {
    set die [$block getDieArea]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.96 * $units)}] [$die yMax]]
  }
  default {
    puts stderr "plant_fault: no fault '$::env(FAULT)'"
    exit 1
  }
}

write_db $::env(FAULT_OUT)
