# -----------------------------------------------------------------------------
# route_congestion.tcl  Global-route usage of each gcell, from the database
# -----------------------------------------------------------------------------

# Run with DB, GCELLS and MACROS in the environment, in the tool that wrote DB

read_db $::env(DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The global router stores each gcell's tracks and their usage, blockages and
# reserves included, in the database it writes.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 1001 "$::env(DB) holds no gcell grid."
}
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]

# Gcells, one row per gcell and layer
set out [open $::env(GCELLS) w]
puts $out "layer,direction,x_lo,y_lo,x_hi,y_hi,capacity,usage"
set rows  0
set total 0.0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name      [$layer getName]
  set direction [$layer getDirection]
  for {set x 0} {$x < [llength $xs] - 1} {incr x} {
    for {set y 0} {$y < [llength $ys] - 1} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      if {$capacity <= 0} {
        continue
      }
      set usage [$grid getUsage $layer $x $y]
      puts $out [join [list $name $direction [lindex $xs $x] [lindex $ys $y] \
                   [lindex $xs [expr {$x + 1}]] [lindex $ys [expr {$y + 1}]] $capacity $usage] ,]
      incr rows
      set total [expr {$total + $usage}]
    }
  }
}
close $out
if {$rows == 0 || $total == 0} {
  utl::error FLW 1002 "$::env(DB) holds no global-route usage."
}

# Die outline and macros, as corner lists
set out [open $::env(MACROS) w]
puts $out "kind,points"
puts $out "die,[join [join [[$block getDieAreaPolygon] getPoints]] { }]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set rect [$inst getBBox]
    puts $out "macro,[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMin] [$rect xMax] [$rect yMax] [$rect xMin] [$rect yMax]"
  }
}
close $out
puts "Congestion: $rows gcell layers written to $::env(GCELLS)"
