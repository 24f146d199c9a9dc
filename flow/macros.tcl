# -----------------------------------------------------------------------------
# macros.tcl  Line-buffer SRAMs placed as channel tiles
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Same channel prefix as the floorplan
set chan_regex {^gen_chan\\?\[(\d+)\\?\][./]u_chan[./]}

# SRAMs by channel, in bank order
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $chan_regex [$inst getName] -> chan]} {
    utl::error FLW 201 "SRAM [$inst getName] belongs to no channel."
  }
  lappend names($chan) [$inst getName]
}
foreach chan [array names names] {
  foreach name [lsort -dictionary $names($chan)] {
    lappend srams($chan) [$block findInst $name]
  }
}

# Pins lie on the long bottom edge. A pair abuts on its pinless edges, so both
# pin edges face logic; the two pairs of a tile face each other across 150 um.
set master     [[ord::get_db] findMaster $sram_master]
set sram_long  [expr {double([$master getWidth]) / $dbu}]
set sram_short [expr {double([$master getHeight]) / $dbu}]
set pair_gap   150.0
set halo_pin   40.0
set halo_end   10.0

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# Offsets of the four macros across the block, west to east, with their
# orientations: every block stands upright (R270 pins west, R90 pins east).
set across [list \
  0.0 \
  $sram_short \
  [expr {2 * $sram_short + $pair_gap}] \
  [expr {3 * $sram_short + $pair_gap}]]
set orients {R270 R90 R270 R90}

set placed 0
foreach chan [lsort -integer [array names srams]] {
  set tile [odb::dbStringProperty_find $block "tile_$chan"]
  if {$tile eq "NULL"} {
    utl::error FLW 202 "The floorplan made no tile for channel $chan."
  }
  lassign [$tile getValue] - x1 y1 x2 y2 origin_x origin_y
  set banks $srams($chan)
  if {[llength $banks] != 4} {
    utl::error FLW 203 "Channel $chan has [llength $banks] SRAMs, not 4."
  }

  # The floorplan gives the first macro's corner, on the site and row grid.
  foreach inst $banks offset $across orient $orients {
    set x [expr {$origin_x + $offset}]
    set y $origin_y
    set x [expr {round($x * $dbu) / double($dbu)}]
    set y [expr {round($y * $dbu) / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
  }
}

# -----------------------------------------------------------------------------
# Halos and checks
# -----------------------------------------------------------------------------

# Keep-out of 40 um on the pin edge and 10 um at both ends; the pinless edge
# abuts the other macro of its pair.
proc pin_side {inst} {
  set box  [$inst getBBox]
  set pins [$inst findITerm {A_DOUT[0]}]
  set pin  [$pins getBBox]
  set dbu  [[$inst getBlock] getDbUnitsPerMicron]
  foreach {side gap} [list \
    south [expr {[$pin yMin] - [$box yMin]}] \
    north [expr {[$box yMax] - [$pin yMax]}] \
    west  [expr {[$pin xMin] - [$box xMin]}] \
    east  [expr {[$box xMax] - [$pin xMax]}]] {
    if {$gap <= 0} {
      return $side
    }
  }
  utl::error FLW 204 "No pin edge found on [$inst getName]."
}

set halos {}
foreach chan [lsort -integer [array names srams]] {
  foreach inst $srams($chan) {
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    set side [pin_side $inst]
    switch $side {
      south {set halo [list [expr {$lx - $halo_end}] [expr {$ly - $halo_pin}] [expr {$ux + $halo_end}] $uy]}
      north {set halo [list [expr {$lx - $halo_end}] $ly [expr {$ux + $halo_end}] [expr {$uy + $halo_pin}]]}
      west  {set halo [list [expr {$lx - $halo_pin}] [expr {$ly - $halo_end}] $ux [expr {$uy + $halo_end}]]}
      east  {set halo [list $lx [expr {$ly - $halo_end}] [expr {$ux + $halo_pin}] [expr {$uy + $halo_end}]]}
    }
    create_blockage -region $halo -inst [$inst getName]
    lappend halos [list [$inst getName] $side $halo]
  }
}

# No macro may stand within two halos of another's pin edge.
set faults 0
foreach a $halos {
  lassign $a name side halo
  lassign $halo lx ly ux uy
  switch $side {
    south {set uy [expr {$ly + $halo_pin}]; set ly [expr {$ly - $halo_pin}]}
    north {set ly [expr {$uy - $halo_pin}]; set uy [expr {$uy + $halo_pin}]}
    west  {set ux [expr {$lx + $halo_pin}]; set lx [expr {$lx - $halo_pin}]}
    east  {set lx [expr {$ux - $halo_pin}]; set ux [expr {$ux + $halo_pin}]}
  }
  foreach b $halos {
    set other [$block findInst [lindex $b 0]]
    set box [$other getBBox]
    if {[lindex $b 0] eq $name} {
      continue
    }
    if {[$box xMin] < $ux * $dbu && [$box xMax] > $lx * $dbu && [$box yMin] < $uy * $dbu && [$box yMax] > $ly * $dbu} {
      utl::warn FLW 205 "$name faces [lindex $b 0] on its $side pin edge."
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 206 "$faults SRAM pin edges face another macro."
}

puts "Macros: $placed SRAMs placed in [llength [array names srams]] tiles"
foreach h $halos {
  lassign $h name side halo
  puts [format "Macros: %-60s pins %-5s keep-out %s" $name $side [join [lmap v $halo {format %.2f $v}]]]
}
