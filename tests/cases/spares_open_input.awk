# -----------------------------------------------------------------------------
# spares_open_input.awk  Opens a spare input, moves a switched spare to VDD
# -----------------------------------------------------------------------------

# Read the DEF twice: the first pass finds the first switched spare, the second
# writes the DEF with that spare's supply pin on VDD and the first load of the
# first spare tie net taken off it.
FNR == NR {
    if (moved == "" && $1 == "-" && $2 ~ /^spare_sw_/) moved = $2
    next
}
/^SPECIALNETS/ { special = 1 }
/^END SPECIALNETS/ { special = 0 }
/^NETS/ { nets = 1 }
/^END NETS/ { nets = 0 }
special && moved != "" {
    gsub("\\( " moved " VDD \\) ?", "")
    if ($1 == "-" && $2 == "VDD" && $3 == "(") {
        sub(/ *$/, " ( " moved " VDD )")
        done_supply = 1
    }
}
nets && !done_open && $1 == "-" && $2 ~ /^spare_/ {
    if (match($0, /\) \( spare_[^ ]+ [A-Z0-9_]+ \)/)) {
        $0 = substr($0, 1, RSTART) substr($0, RSTART + RLENGTH)
        done_open = 1
    }
}
{ print }
END {
    if (!done_supply || !done_open) {
        print "spares_open_input.awk: no switched spare or no spare tie net" > "/dev/stderr"
        exit 1
    }
}
