# -----------------------------------------------------------------------------
# set_rc.tcl  Wire capacitance of each corner as sign-off extracts
# -----------------------------------------------------------------------------

# Sign-off times the slow corner with 1.12 times the extracted nominal
# capacitance and the fast corner with 0.88 times it, resistance unchanged. The
# platform's layer and wire values are nominal, so each of its commands is
# given again for both corners with the capacitance scaled. Repair then sees
# the delays that sign-off will see.
set ::dsync_cap_scale {slow 1.12 fast 0.88}

set rc_file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set rc_lines [split [read $rc_file] \n]
close $rc_file

set rc_commands 0
foreach line $rc_lines {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} {
    continue
  }
  dict for {corner scale} $::dsync_cap_scale {
    set scaled {}
    set next_is_cap 0
    foreach word $arguments {
      if {$next_is_cap} {
        set word [expr {$word * $scale}]
      }
      set next_is_cap [expr {$word eq "-capacitance"}]
      lappend scaled $word
    }
    $command {*}$scaled -corner $corner
  }
  incr rc_commands
}

# A platform file that no longer reads as expected must stop the flow
if {$rc_commands < 8} {
  utl::error FLW 921 "set_rc: only $rc_commands layer and wire commands found in the platform's RC settings"
}
utl::info FLW 922 "set_rc: $rc_commands layer and wire commands set for corners [dict keys $::dsync_cap_scale]"

# Extracted SPEF at each corner
proc dsync_read_corner_spef {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  dict for {corner scale} $::dsync_cap_scale {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
      utl::error FLW 923 "set_rc: no '*C_UNIT 1 PF' line in $spef"
    }
    set corner_spef "[file rootname $spef]_$corner.spef"
    set file [open $corner_spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $corner_spef
  }
}

# Extraction as sign-off runs it
# The platform's set_layer_rc -via stores 2 ohm a cut in the technology, where
# the technology LEF and sign-off's extraction have 20 (Via1 to Via4), 4 and
# 2.2. On layout L42 that read hold at the fast corner 0.1 ns better than
# sign-off on its worst path, so the cuts take the LEF's values while the
# routed wires are extracted, and get the platform's back afterwards.
proc dsync_cut_resistances {} {
  set file [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set values [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $file
  if {[dict size $values] < 5} {
    utl::error FLW 924 "set_rc: only [dict size $values] cut layers with a resistance in $::env(TECH_LEF)"
  }
  return $values
}

proc dsync_extract {spef} {
  set tech [ord::get_db_tech]
  set platform [dict create]
  dict for {name ohms} [dsync_cut_resistances] {
    set layer [$tech findLayer $name]
    dict set platform $name [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  dict for {name ohms} $platform {
    [$tech findLayer $name] setResistance $ohms
  }
  dsync_read_corner_spef $spef

  # Sign-off places the port budgets at the routed mean clock arrival of each corner.
  set ::clock_tree_built 1
  source $::env(DSYNC_FLOW_SDC)
}
