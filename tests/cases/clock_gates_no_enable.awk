# -----------------------------------------------------------------------------
# clock_gates_no_enable.awk  Drops one clock gate's enable activity
# -----------------------------------------------------------------------------

# The GATE pin of u_pwr.g_seq[2].u_cgate.u_cell loses its line, so the gate
# has no enable duty.
BEGIN {
    if (gate == "") gate = "u_pwr.g_seq[2].u_cgate.u_cell"
    pin = gate ".GATE"
    gsub(/\[/, "\\[", pin)
    gsub(/\]/, "\\]", pin)
    key = "\"::so::activity(" pin ")\""
}

index($0, key) {
    done = 1
    next
}

{ print }

END {
    if (!done) {
        print "clock_gates_no_enable.awk: no activity line of " gate ".GATE" > "/dev/stderr"
        exit 1
    }
}
