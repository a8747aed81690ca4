read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set design [$block getName]
set pin_layer [[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)]

# SUPPLY PINS
# pdn.tcl makes the M9 straps the supply pins, and write_abstract_lef writes a supply pin only from
# the shapes of its block pin. A supply net without a pin shape on that layer gets its straps there
# as pin shapes, in this session only, so that the abstract never leaves the supply out.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer} {
          incr shapes
        }
      }
    }
  }
  if {$shapes > 0} continue

  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $pin_layer} {
        odb::dbBox_create $bpin $pin_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    error "[$net getName] has no strap on [$pin_layer getName] to serve as its pin"
  }
  utl::warn FLW 982 "[$net getName] had no pin on [$pin_layer getName]; $shapes straps written as its pin."
}

# ABSTRACT
# Each occupied layer becomes one obstruction over the whole block, M8 and M9 of the grid included.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
