# -----------------------------------------------------------------------------
# pdn.tcl  Supplies VDD, VDD_SW, VSS and their grids
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# Cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM periphery, array and ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Switched domain: its rules go first when the flow connects cells it adds
add_global_connection -net VDD_SW -region R_SW -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -region R_SW -pin_pattern {^VDD!$}
add_global_connection -net VDD_SW -region R_SW -pin_pattern {^VDDARRAY!$}
global_connect

# A region rule can leave its cells on the first rule's supply without a
# message, so every power pin of R_SW is moved to VDD_SW here and counted.
# Cells rebuilt by the scan swap come back in the group only; they are put in
# the region again first.
set vdd    [$block findNet VDD]
set vdd_sw [$block findNet VDD_SW]
set region [$block findRegion R_SW]
set group  [lindex [$region getGroups] 0]
set rejoined 0
foreach inst [$group getInsts] {
  if {[$inst getRegion] ne $region} {
    $region addInst $inst
    incr rejoined
  }
}
set moved  0
set on_sw  0
foreach inst [$group getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "POWER"} {
      continue
    }
    if {[$iterm getNet] ne $vdd_sw} {
      $iterm disconnect
      $iterm connect $vdd_sw
      incr moved
    }
    incr on_sw
  }
}

# Nothing outside R_SW may sit on VDD_SW.
set strays 0
foreach iterm [$vdd_sw getITerms] {
  if {[[$iterm getInst] getGroup] ne $group} {
    incr strays
  }
}
if {$strays > 0} {
  utl::error FLW 401 "$strays power pins outside R_SW are on VDD_SW."
}
set sw_srams 0
foreach inst [$group getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sw_srams
  }
}
puts "Supplies: [llength [$group getInsts]] instances in R_SW ($sw_srams SRAMs, $rejoined put back in the region), $on_sw power pins on VDD_SW, $moved moved there by script"
puts "Supplies: [llength [$vdd getITerms]] power pins on VDD"

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------

set_voltage_domain -name Core -power VDD -ground VSS
set_voltage_domain -region R_SW -power VDD_SW -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grids
# -----------------------------------------------------------------------------

# Both domains get the same grid. Metal4 straps are cut at the SRAMs, whose
# supply pins are Metal4; Metal5 runs over them at a pitch that crosses every
# lying macro at least twice per net. TopMetal1 carries no signals, so its
# straps stand close enough to cross each upright macro's pins four times.
#
# Each VDD tap feeds about 24 mA. With 2.2 um straps on every layer the drop
# spread out from the taps reached 17 mV on average, so TopMetal1 is widened
# to 6 um (53% of the layer, below its 70% density limit) and Metal5 to 4.4 um,
# which also gives each crossing 25 TopVia1 cuts instead of 4. Clusters of
# clock buffers at the region edges drew their current over 37 um of Metal1
# rail, so Metal4 stands at half its former pitch.
set rail_width     0.44
set metal4_width   2.2
set metal4_pitch   37.8
set metal5_width   4.4
set metal5_pitch   37.8
set top_width      6.0
set top_pitch      22.48

# Straps of R_SW continue those of the core grid, on the same tracks, so that
# the ground can be joined across the boundary once the grids exist.
set core     [$block getCoreArea]
set sw_box   [lindex [$region getBoundaries] 0]
set core_x1  [expr {double([$core xMin]) / $dbu}]
set core_y1  [expr {double([$core yMin]) / $dbu}]
set sw_x1    [expr {double([$sw_box xMin]) / $dbu}]
set sw_y1    [expr {double([$sw_box yMin]) / $dbu}]
set metal4_offset 10.0
set metal5_offset 5.0
set top_offset    20.0
proc continued {offset pitch core_edge region_edge} {
  set shifted [expr {fmod($core_edge + $offset - $region_edge, $pitch)}]
  expr {$shifted < 0 ? $shifted + $pitch : $shifted}
}
set offsets(core_grid) [list $metal4_offset $metal5_offset $top_offset]
set offsets(sw_grid) [list \
  [continued $metal4_offset $metal4_pitch $core_x1 $sw_x1] \
  [continued $metal5_offset $metal5_pitch $core_y1 $sw_y1] \
  [continued $top_offset    $top_pitch    $core_x1 $sw_x1]]

foreach {grid domain} {core_grid Core sw_grid R_SW} {
  lassign $offsets($grid) offset4 offset5 offset_top
  define_pdn_grid -name $grid -voltage_domains $domain -pins TopMetal1
  add_pdn_stripe -grid $grid -layer Metal1    -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer Metal4    -width $metal4_width -pitch $metal4_pitch -offset $offset4
  add_pdn_stripe -grid $grid -layer Metal5    -width $metal5_width -pitch $metal5_pitch -offset $offset5
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $top_width    -pitch $top_pitch    -offset $offset_top
  add_pdn_connect -grid $grid -layers {Metal1 Metal4}
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# Lying SRAMs: the domain's Metal5 straps cross their upright Metal4 supply
# pins. Upright SRAMs turn those pins horizontal, parallel to Metal5, so they
# join the TopMetal1 straps above by stacked vias. The grids
# take the SRAMs by exact instance name, split by domain and orientation.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set domain [expr {[$inst getGroup] eq $group ? "R_SW" : "Core"}]
  set lie    [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90} ? "upright" : "lying"}]
  regsub -all {[][\\.()*+?^$|{}]} [$inst getName] {\\&} pattern
  lappend sram_names($domain,$lie) "^$pattern\$"
}

# R_SW's SRAMs get no macro grid from the generator; pdn_join.tcl joins them.
foreach key [lsort [array names sram_names]] {
  lassign [split $key ,] domain lie
  if {$domain eq "R_SW"} {
    continue
  }
  set grid "sram_[string tolower $domain]_$lie"
  define_pdn_grid -macro -name $grid -voltage_domains $domain -instances $sram_names($key) -grid_over_boundary
  if {$lie eq "lying"} {
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  } else {
    add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
  }
}
