set limit 28.0
source [file join [file dirname [info script]] report.tcl]

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# Standard cells of one level by threshold voltage. Fill and decap cells (LEF class CORE SPACER)
# and well taps (CORE WELLTAP) are left out: they carry no logic, and the flow takes them from a
# fixed list whatever their threshold voltage. Blocks are left out because their own level counts them.
proc count_cells {path} {
  if {![file readable $path]} {
    puts "FAIL $path: missing or unreadable"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL $path: $message"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL $path holds no design"
    exit 1
  }
  set block [$chip getBlock]

  set counts [dict create name [$block getName] cells 0 SL 0 L 0 R 0 other 0 blocks {}]
  set left_out [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict lappend counts blocks [$master getName]
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      dict incr counts cells
      if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
      } else {
        dict incr counts other
      }
    } else {
      dict incr left_out $type
    }
  }
  dict set counts left_out $left_out
  return $counts
}

proc describe {counts} {
  set text [format "%s: %d standard cells, SLVT %d, LVT %d, RVT %d, other %d" \
    [dict get $counts name] [dict get $counts cells] [dict get $counts SL] [dict get $counts L] \
    [dict get $counts R] [dict get $counts other]]
  set left_out {}
  dict for {type number} [dict get $counts left_out] {
    lappend left_out "$number $type"
  }
  lappend left_out "[llength [dict get $counts blocks]] blocks"
  puts "     $text; left out [join $left_out {, }]"
}

foreach name {TILE_DB TOP_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}

# LEVELS
set tile [count_cells $::env(TILE_DB)]
set top [count_cells $::env(TOP_DB)]
foreach level [list $tile $top] {
  describe $level
  if {[dict get $level cells] == 0} {
    report 0 "[dict get $level name] has no standard cells"
    continue
  }
  set share [percent [dict get $level SL] [dict get $level cells]]
  report [expr {$share <= $limit}] [format "%s SLVT share %.2f %% (at most %.0f %%)" [dict get $level name] $share $limit]
}

# WHOLE BLOCK
set copies [llength [lsearch -all -exact [dict get $top blocks] [dict get $tile name]]]
report [expr {$copies > 0}] "[dict get $top name] holds $copies instances of [dict get $tile name]"
set cells [expr {[dict get $top cells] + $copies * [dict get $tile cells]}]
set slvt [expr {[dict get $top SL] + $copies * [dict get $tile SL]}]
set share [percent $slvt $cells]
report [expr {$cells > 0 && $share <= $limit}] \
  [format "block SLVT share %.2f %% (%d of %d cells, own cells of %s and %d x %s; at most %.0f %%)" \
    $share $slvt $cells [dict get $top name] $copies [dict get $tile name] $limit]

if {$failures > 0} {
  puts "slvt_share: $failures failures"
  exit 1
}
puts "slvt_share: pass"
