# -----------------------------------------------------------------------------
# pins.tcl  Ports by edge: payload at the notch, serializers south
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Outline from the die polygon: side and notch corner
set die  [$block getDieArea]
set side [expr {double([$die xMax]) / $dbu}]
set half [expr {$side / 2.0}]

proc tile_box {block chan} {
  lrange [[odb::dbStringProperty_find $block "tile_$chan"] getValue] 1 4
}

proc bus_bits {name low high} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Every pin is snapped to its track, which the placer reports pin by pin.
suppress_message PPL 70

# Spread ports evenly over a stretch of an edge, first port at from.
proc spread {ports from to} {
  set places {}
  set count [llength $ports]
  set step  [expr {($to - $from) / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    lappend places [expr {$from + ($index + 0.5) * $step}]
  }
  return $places
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# Horizontal edges take vertical Metal2 pins, vertical edges horizontal Metal3.
# The router counts the notch as an obstruction, so pins on the two notch edges
# stand back from it by the layer's spacing.
set vertical_layer   Metal2
set horizontal_layer Metal3
set pin_length       0.72
set pin_width        0.20
set notch_setback    0.21
set notch_inset      [expr {$half - $notch_setback - $pin_length / 2.0}]

proc place_south {ports places layer} {
  foreach port $ports x $places {
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
  }
}

proc place_west {ports places layer} {
  foreach port $ports y $places {
    place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  }
}

# -----------------------------------------------------------------------------
# Payload and core clock at the notch
# -----------------------------------------------------------------------------

# The two notch edges meet at (half, half). clk_core and rst_core_n take the
# places next to the corner; the payload spreads over the next 280 um.
set corner_reach 300.0
set corner_free  6.0

place_pin -pin_name clk_core -layer $vertical_layer \
  -location [list [expr {$half + $corner_free}] $notch_inset] -pin_size [list $pin_width $pin_length]
place_pin -pin_name rst_core_n -layer $horizontal_layer \
  -location [list $notch_inset [expr {$half + $corner_free}]] -pin_size [list $pin_length $pin_width]

# Notch bottom edge (east of the corner)
set notch_south [concat \
  [bus_bits pl_data 64 127] \
  [bus_bits pl_jc 22 47]]

# Notch west edge (north of the corner)
set notch_west [concat \
  pl_valid pl_fp [bus_bits pl_chan 0 2] \
  [bus_bits pl_data 0 63] \
  [bus_bits pl_jc 0 21]]

set from [expr {$half + 2 * $corner_free}]
set to   [expr {$half + $corner_reach - $corner_free}]
# Notch pins lie inside the die's bounding box, so nothing snaps them: off
# their tracks, the router's wires under them ended off the 5 nm grid.
set track_x 0.48
set track_y 0.42
foreach port $notch_south x [spread $notch_south $from $to] {
  set x [expr {round($x / $track_x) * $track_x}]
  place_pin -pin_name $port -layer $vertical_layer \
    -location [list $x $notch_inset] -pin_size [list $pin_width $pin_length]
}
foreach port $notch_west y [spread $notch_west $from $to] {
  set y [expr {round($y / $track_y) * $track_y}]
  place_pin -pin_name $port -layer $horizontal_layer \
    -location [list $notch_inset $y] -pin_size [list $pin_length $pin_width]
}

# -----------------------------------------------------------------------------
# Serializers on the south edge
# -----------------------------------------------------------------------------

# Channels run west to east. Always-on channels share the edge west of R_SW;
# switched channels leave under their tiles, through the clamp strip.
set region [$block findRegion R_SW]
set sw_box [lindex [$region getBoundaries] 0]
set sw_x1  [expr {double([$sw_box xMin]) / $dbu}]
set strip_x 40.32
set edge_margin 20.0

set num_chan [llength [get_ports ser_valid*]]
set first_switched [expr {$num_chan - $num_chan / 2}]
set aon_width [expr {($sw_x1 - $strip_x - 2 * $edge_margin) / $first_switched}]

for {set chan 0} {$chan < $num_chan} {incr chan} {
  set ports [concat \
    "ser_valid\[$chan\]" \
    [bus_bits ser_data [expr {40 * $chan}] [expr {40 * $chan + 39}]] \
    [bus_bits ser_freq [expr {32 * $chan}] [expr {32 * $chan + 31}]]]
  if {$chan < $first_switched} {
    set from [expr {$edge_margin + $chan * $aon_width}]
    set to   [expr {$from + $aon_width}]
  } else {
    lassign [tile_box $block $chan] from - to -
    set from [expr {$from + $edge_margin}]
    set to   [expr {$to - $edge_margin}]
  }
  place_south $ports [spread $ports $from $to] $vertical_layer
}

# -----------------------------------------------------------------------------
# Ring, test and scan on the west edge
# -----------------------------------------------------------------------------

# Ring and test ports use the gap between the lowest always-on tiles that the
# floorplan keeps for east-west wires.
lassign [[odb::dbStringProperty_find $block ring_span] getValue] span_y1 span_y2
set ring_middle [expr {($span_y1 + $span_y2) / 2.0}]

set ring_ports [concat \
  ring_in_valid ring_in_sop [bus_bits ring_in_data 0 15] \
  clk_ring rst_ring_n \
  ring_out_valid ring_out_sop [bus_bits ring_out_data 0 15]]
set ring_from [expr {$ring_middle - 60.0}]
set ring_to   [expr {$ring_middle + 60.0}]
place_west $ring_ports [spread $ring_ports $ring_from $ring_to] $horizontal_layer

# Test controls beside the ring; chains in and out spread along the whole edge,
# since the flops of every area are stitched.
set test_ports {scan_en test_mode}
place_west $test_ports [spread $test_ports [expr {$ring_to + 2.0}] [expr {$ring_to + 8.0}]] $horizontal_layer

set num_scan [llength [get_ports scan_in*]]
set scan_ports {}
for {set chain 0} {$chain < $num_scan} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set lower [lrange $scan_ports 0 [expr {$num_scan - 1}]]
set upper [lrange $scan_ports $num_scan end]
place_west $lower [spread $lower $edge_margin [expr {$ring_from - $edge_margin}]] $horizontal_layer
place_west $upper [spread $upper [expr {$ring_to + 20.0}] [expr {$side - $edge_margin}]] $horizontal_layer

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::warn FLW 301 "Port [$term getName] has no place."
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 302 "$unplaced ports have no place."
}
puts "Pins: [llength [$block getBTerms]] ports placed"
