# -----------------------------------------------------------------------------
# clamp_bypass.awk  Turns the first clamp of a netlist into a buffer
# -----------------------------------------------------------------------------
!done && $1 ~ /^sg13g2_and2_[0-9]+$/ && $2 ~ /clamp/ {
    sub(/sg13g2_and2_[0-9]+/, "sg13g2_buf_1")
    inside = 1
}
inside && /\.B\(/ {
    next
}
inside && /\);/ {
    inside = 0
    done = 1
}
{ print }
