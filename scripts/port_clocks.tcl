# -----------------------------------------------------------------------------
# port_clocks.tcl  Clock arrival at the port registers of each clock
# -----------------------------------------------------------------------------

# design
foreach file $::env(PORT_CLOCKS_LIBERTY) { read_liberty $file }
foreach file $::env(PORT_CLOCKS_LEF) { read_lef $file }
read_def $::env(PORT_CLOCKS_DEF)
read_spef $::env(PORT_CLOCKS_SPEF)

# The constraints propagate the clocks only once the tree is built, as after
# the clock tree stage of the flow.
set ::clock_tree_built 1
read_sdc $::env(PORT_CLOCKS_SDC)

# ports that count
set skipped {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skipped [get_full_name $source] }
}
proc counts {port} {
    set name [get_full_name $port]
    if {$name in $::skipped} { return 0 }
    foreach pattern $::env(PORT_CLOCKS_SKIP) {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}
set inputs  [lmap port [all_inputs]  { if {[counts $port]} { set port } else continue }]
set outputs [lmap port [all_outputs] { if {[counts $port]} { set port } else continue }]
puts "ports [llength $inputs] [llength $outputs]"

# register pins by name
set register_of [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    dict set register_of [get_full_name $pin] [get_full_name [$pin instance]]
}
set clock_pins [dict create]
set clock_of [dict create]
foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    dict set clock_pins [get_name $clock] $pins
    foreach pin $pins {
        set name [get_full_name [$pin instance]]
        dict set register_of [get_full_name $pin] $name
        dict set clock_of $name [list [get_name $clock] $pin]
    }
}

# Tracing keeps to the timing arcs that the case analysis leaves, so a port
# that test_mode gates reaches nothing in the functional modes.
set found [dict create]
if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $register_of $name]} { dict set found [dict get $register_of $name] in 1 }
    }
}
if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $register_of $name]} { dict set found [dict get $register_of $name] out 1 }
    }
}

# mean arrival of the rising edge over every register of a clock
dict for {clock pins} $clock_pins {
    if {![llength $pins]} continue
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]}]
    }
    puts "clock $clock [llength $pins] [expr {$total / 2 / [llength $pins]}]"
}

# early and late arrival at each port register
foreach name [lsort [dict keys $found]] {
    if {![dict exists $clock_of $name]} {
        puts "unclocked $name"
        continue
    }
    lassign [dict get $clock_of $name] clock pin
    set sides [join [lsort [dict keys [dict get $found $name]]] +]
    puts "register $clock $sides [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]"
}
