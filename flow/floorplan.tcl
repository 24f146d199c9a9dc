# -----------------------------------------------------------------------------
# floorplan.tcl  L outline, channel tiles and switched region R_SW
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Netlist areas
# -----------------------------------------------------------------------------

# Channel c is the top's instance gen_chan[c].u_chan; its SRAMs and cells carry
# that prefix (brackets escaped in flat names, "/" in hierarchical ones). The
# channel's clock gate stands beside it in gen_chan[c] and stays always-on.
set chan_regex {^gen_chan\\?\[(\d+)\\?\][./]u_chan[./]}

set cell_area  0.0
set macro_area 0.0
set num_chan   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $chan_regex [$inst getName] -> chan]} {
    if {![info exists chan_cells($chan)]} {
      set chan_cells($chan) 0.0
    }
    set chan_cells($chan) [expr {$chan_cells($chan) + $area}]
    set num_chan [expr {max($num_chan, $chan + 1)}]
  }
}
set demap_units {u_ingress u_jc u_sigma u_compact}
set demap_cells 0.0
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] .] 0] in $demap_units} {
    set master [$inst getMaster]
    set demap_cells [expr {$demap_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set shared_cells $cell_area
for {set chan 0} {$chan < $num_chan} {incr chan} {
  set shared_cells [expr {$shared_cells - $chan_cells($chan)}]
}
set first_switched [expr {$num_chan - $num_chan / 2}]
set num_switched   [expr {$num_chan - $first_switched}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The core L is sized for the starting utilization, then the side is rounded to
# the nearest 60.48 um so that both the side and the notch corner fall on the
# row (3.78 um) and site (0.48 um) grid.
set utilization  0.62
set margin_x     10.08
set margin_y     11.34
set side_step    60.48
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set sum    [expr {$margin_x + $margin_y}]
set side   [expr {(2.0 * $sum + sqrt(4.0 * $sum * $sum - 3.0 * (4.0 * $margin_x * $margin_y - $l_area))) / 1.5}]
set side   [expr {round($side / $side_step) * $side_step}]

# The chip's floorplan holds the outline, the switched region and so every
# pin since release 1.0, whose netlist sized them. A smaller netlist keeps them
# and runs at a lower utilization.
set sized_side $side
if {[env_var_exists_and_non_empty DSYNC_DIE_SIDE]} {
  set side $::env(DSYNC_DIE_SIDE)
  if {$sized_side > $side} {
    utl::error FLW 104 [format "The netlist needs a side of %.2f um, more than the held %.2f um." $sized_side $side]
  }
}
set half   [expr {$side / 2.0}]

set die_outline [list \
  0 0  $side 0  $side $half  $half $half  $half $side  0 $side]
set core_outline [list \
  $margin_x                  $margin_y \
  [expr {$side - $margin_x}] $margin_y \
  [expr {$side - $margin_x}] [expr {$half - $margin_y}] \
  [expr {$half - $margin_x}] [expr {$half - $margin_y}] \
  [expr {$half - $margin_x}] [expr {$side - $margin_y}] \
  $margin_x                  [expr {$side - $margin_y}]]
set core_l_area [expr {($side - 2 * $margin_x) * ($side - 2 * $margin_y) - $half * $half}]

set core_x1 $margin_x
set core_y1 $margin_y
set core_x2 [expr {$side - $margin_x}]
set top_y   [expr {$side - $margin_y}]
set notch_x [expr {$half - $margin_x}]
set notch_y [expr {$half - $margin_y}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# -----------------------------------------------------------------------------
# Channel tiles
# -----------------------------------------------------------------------------

# Four SRAMs as two back-to-back pairs, 150 um apart; halo 40 um on pin edges
# and 10 um at the ends. A block is the four macros with their halos.
set sram_long    784.48
set sram_short   118.78
set pair_gap     150.0
set halo_pin     40.0
set halo_end     10.0
set block_long   [expr {$sram_long + 2 * $halo_end}]
set block_short  [expr {4 * $sram_short + $pair_gap + 2 * $halo_pin}]
set tile_keepout [expr {2 * $block_long * (2 * $sram_short + 2 * $halo_pin)}]

# Every area gets its cells at one logic density, found from the whole L.
set logic_density [expr {$cell_area / ($core_l_area - $num_chan * $tile_keepout)}]
for {set chan 0} {$chan < $num_chan} {incr chan} {
  set tile_need($chan) [expr {$tile_keepout + $chan_cells($chan) / $logic_density}]
}

set site_x  0.48
set row_y   3.78
set row_gap 3.78

# Every tile's block stands upright. Over an SRAM only Metal5 is free, and it
# runs east-west, so a lying block would close 800 um of the die to north-south
# wires; an upright one closes only its pair columns and is crossed on Metal5.

# R_SW spans the south arm and reaches west into the junction: its tiles stand
# side by side, as tall as the arm allows below a strip kept free for the
# demapper and the payload bus (north), and as wide as their need at the
# common density. Always-on strips stay south of it (clamps, then the switched
# channels' pins) and west of it.
set tile_edge  20.16
set strip_x    40.32
set strip_y    41.58
set north_strip 300.0
set sw_x2 $core_x2
set sw_y1 [expr {$core_y1 + $strip_y}]
set sw_y2 [expr {$core_y1 + [snap [expr {$notch_y - $north_strip - $core_y1}] $row_y]}]
set sw_need 0.0
for {set chan $first_switched} {$chan < $num_chan} {incr chan} {
  set sw_need [expr {$sw_need + $tile_need($chan)}]
}
if {$sw_y2 - $sw_y1 < $block_long + 2 * $tile_edge} {
  utl::error FLW 101 [format "R_SW is %.2f um tall, less than an upright block." [expr {$sw_y2 - $sw_y1}]]
}
set sw_width [expr {max($sw_need / ($sw_y2 - $sw_y1), $num_switched * ($block_short + 2 * $tile_edge))}]
set sw_x1 [expr {$core_x1 + [snap [expr {$sw_x2 - $sw_width - $core_x1}] $site_x]}]
set sized_sw_x1 $sw_x1
# A held R_SW may run denser than the common density, up to the limit below
# the placer's target density.
set sw_density_limit 0.60
if {[env_var_exists_and_non_empty DSYNC_SW_X1]} {
  set sw_x1 $::env(DSYNC_SW_X1)
  set sw_cells 0.0
  for {set chan $first_switched} {$chan < $num_chan} {incr chan} {
    set sw_cells [expr {$sw_cells + $chan_cells($chan)}]
  }
  set sw_density [expr {$sw_cells / (($sw_x2 - $sw_x1) * ($sw_y2 - $sw_y1) - $num_switched * $tile_keepout)}]
  if {$sw_density > $sw_density_limit} {
    utl::error FLW 105 [format "The switched channels fill the held R_SW to %.1f %%, over %.0f %%." \
      [expr {100.0 * $sw_density}] [expr {100.0 * $sw_density_limit}]]
  }
}
if {$sw_x1 - $strip_x < $core_x1 + $block_short + 2 * $tile_edge} {
  utl::error FLW 102 "R_SW leaves no room for the always-on tiles west of it."
}

# Always-on tiles stand in one column along the west edge, channel 0 at the
# top of the west arm and the last always-on channel at the south edge, next
# to its serializer pins. Their blocks stand upright: pin edges face east and
# west, and the blocks meet end to end across gaps that carry the east-west
# wires (ring, scan and the upper channels' serializer outputs).
set num_aon  $first_switched
set west_logic 80.64
set end_margin 18.90
set column_free [expr {$top_y - $core_y1 - $num_aon * $block_long - 2 * $end_margin}]
if {$column_free < 0} {
  utl::error FLW 103 "$num_aon upright tiles do not fit in the west column."
}
set column_gap [expr {$num_aon > 1 ? $column_free / ($num_aon - 1) : 0.0}]
set block_x1 [expr {$core_x1 + $west_logic}]
for {set chan 0} {$chan < $num_aon} {incr chan} {
  set from_top [expr {$chan * ($block_long + $column_gap)}]
  set by2 [expr {$top_y - $end_margin - $from_top}]
  set by1 [expr {$by2 - $block_long}]
  set aon_block($chan) [list $block_x1 $by1 [expr {$block_x1 + $block_short}] $by2]
}

# A tile's box is its share of the column (half the gap on each side), as wide
# as its need at the common density; the rest of the always-on area is shared.
for {set chan 0} {$chan < $num_aon} {incr chan} {
  lassign $aon_block($chan) bx1 by1 bx2 by2
  set y1 [expr {$chan == $num_aon - 1 ? $core_y1 : $by1 - $column_gap / 2.0}]
  set y2 [expr {$chan == 0 ? $top_y : $by2 + $column_gap / 2.0}]
  set x2 [expr {$core_x1 + $tile_need($chan) / ($y2 - $y1)}]
  set x2 [expr {max($x2, $bx2 + $halo_pin)}]
  set tile_box($chan) [list $core_x1 $y1 $x2 $y2]
  set tile_origin($chan) [list [expr {$bx1 + $halo_pin}] [expr {$by1 + $halo_end}]]
}

# Switched tiles split R_SW evenly; their blocks are centred in them.
for {set chan $first_switched} {$chan < $num_chan} {incr chan} {
  set x1 [expr {$sw_x1 + ($chan - $first_switched) * ($sw_x2 - $sw_x1) / $num_switched}]
  set x2 [expr {$x1 + ($sw_x2 - $sw_x1) / $num_switched}]
  set tile_box($chan) [list $x1 $sw_y1 $x2 $sw_y2]
  set tile_origin($chan) [list \
    [expr {($x1 + $x2 - $block_short) / 2.0 + $halo_pin}] \
    [expr {($sw_y1 + $sw_y2 - $sram_long) / 2.0}]]
}

# macros.tcl and pins.tcl read the tiles back from these properties.
for {set chan 0} {$chan < $num_chan} {incr chan} {
  lassign $tile_origin($chan) ox oy
  set ox [expr {$core_x1 + [snap [expr {$ox - $core_x1}] $site_x]}]
  set oy [expr {$core_y1 + [snap [expr {$oy - $core_y1}] $row_y]}]
  odb::dbStringProperty_create $block "tile_$chan" "upright $tile_box($chan) $ox $oy"
}

# Ring and test ports leave the west edge through the lowest gap of the column,
# the one nearest the middle of the block.
if {$num_aon > 1} {
  set ring_y1 [lindex $aon_block([expr {$num_aon - 1}]) 3]
  set ring_y2 [lindex $aon_block([expr {$num_aon - 2}]) 1]
} else {
  set ring_y1 [lindex $aon_block(0) 3]
  set ring_y2 $top_y
}
odb::dbStringProperty_create $block "ring_span" "$ring_y1 $ring_y2"

# The demapper wraps the notch's inner corner, where the payload enters: three
# squares of side d on the junction, the west arm and the south arm, cut off
# above R_SW, with room for its cells at the common density. Left free, the
# placer put the sigma-delta unit at the far end of the west arm, beyond the
# register bank, a millimetre from the port registers and the compaction.
set demap_need [expr {$demap_cells / $logic_density}]
set demap_bottom [expr {$sw_y2 + $row_gap}]
for {set d 100.0} {$d < $half} {set d [expr {$d + 5.0}]} {
  set y1 [expr {max($notch_y - $d, $demap_bottom)}]
  set demap_boxes [list \
    [list [expr {$notch_x - $d}] $y1 $notch_x $notch_y] \
    [list $notch_x $y1 [expr {min($notch_x + $d, $core_x2)}] $notch_y] \
    [list [expr {$notch_x - $d}] $notch_y $notch_x [expr {$notch_y + $d}]]]
  set area 0.0
  foreach box $demap_boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  if {$area >= $demap_need} {
    break
  }
}

# -----------------------------------------------------------------------------
# Die, rows and region
# -----------------------------------------------------------------------------

# R_SW gets rows of its own; -gap keeps the always-on rows clear of it, so the
# Metal1 rails of the two supplies never meet.
create_voltage_domain R_SW -area [list $sw_x1 $sw_y1 $sw_x2 $sw_y2]
initialize_floorplan \
  -die_area  $die_outline \
  -core_area $core_outline \
  -site      $::env(PLACE_SITE) \
  -gap       $row_gap

if {[env_var_exists_and_non_empty MAKE_TRACKS]} {
  source $::env(MAKE_TRACKS)
} else {
  source $::env(PLATFORM_DIR)/make_tracks.tcl
}

# The notch lies outside the die polygon, but global placement spreads cells
# over the die's bounding box; a blockage keeps them out of it.
create_blockage -region [list $half $half $side $side]

# Switched channels
set region [$block findRegion R_SW]
$region setRegionType EXCLUSIVE
set group [lindex [$region getGroups] 0]
set switched 0
foreach inst [$block getInsts] {
  if {[regexp $chan_regex [$inst getName] -> chan] && $chan >= $first_switched} {
    $region addInst $inst
    $group addInst $inst
    incr switched
  }
}

# Tie cells that the flow added for switched loads join them.
source [file join [file dirname [info script]] sw_buffers.tcl]

# Demapper: an inclusive region, so other cells may fill it as well
set demap_region [odb::dbRegion_create $block R_DEMAP]
$demap_region setRegionType INCLUSIVE
foreach box $demap_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $demap_region \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set demap_group [odb::dbGroup_create $demap_region R_DEMAP]
set demapper 0
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] .] 0] in $demap_units} {
    $demap_group addInst $inst
    incr demapper
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "Floorplan: side %.2f um, L %.3f mm2 (core %.3f mm2), cells %.3f mm2, SRAMs %.3f mm2" \
  $side [expr {0.75 * $side * $side / 1e6}] [expr {$core_l_area / 1e6}] \
  [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]
puts [format "Floorplan: the netlist alone would give a side of %.2f um and R_SW from x %.2f um" $sized_side $sized_sw_x1]
puts [format "Floorplan: utilization over the core L %.1f %%, logic density outside SRAM keep-outs %.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}] [expr {100.0 * $logic_density}]]
set sw_free [expr {($sw_x2 - $sw_x1) * ($sw_y2 - $sw_y1) - $num_switched * $tile_keepout}]
set sw_cells 0.0
for {set chan $first_switched} {$chan < $num_chan} {incr chan} {
  set sw_cells [expr {$sw_cells + $chan_cells($chan)}]
}
puts [format "Floorplan: R_SW %.2f %.2f %.2f %.2f, %d instances, logic density %.1f %%" \
  $sw_x1 $sw_y1 $sw_x2 $sw_y2 $switched [expr {100.0 * $sw_cells / $sw_free}]]
for {set chan 0} {$chan < $num_chan} {incr chan} {
  puts [format "Floorplan: tile %d box %s, SRAMs at %s, cells %.3f mm2, needs %.3f mm2" $chan \
    [join [lmap v $tile_box($chan) {format %.2f $v}]] [join [lmap v $tile_origin($chan) {format %.2f $v}]] \
    [expr {$chan_cells($chan) / 1e6}] [expr {$tile_need($chan) / 1e6}]]
}
puts [format "Floorplan: demapper region R_DEMAP, squares of %.0f um at the notch corner, %d instances, cells %.3f mm2, logic density %.1f %%" \
  $d $demapper [expr {$demap_cells / 1e6}] [expr {100.0 * $demap_cells / $area}]]
set aon_free [expr {$core_l_area - ($sw_x2 - $sw_x1) * ($sw_y2 - $sw_y1) - $num_aon * $tile_keepout}]
puts [format "Floorplan: shared cells %.3f mm2, always-on logic density %.1f %%" \
  [expr {$shared_cells / 1e6}] [expr {100.0 * ($cell_area - $sw_cells) / $aon_free}]]

# -----------------------------------------------------------------------------
# SRAM ties
# -----------------------------------------------------------------------------

# The outline above counts one tie cell for each constant pin, as tie repair left them
source [file join [file dirname [info script]] ties.tcl]
