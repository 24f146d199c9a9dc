# -----------------------------------------------------------------------------
# clock_leaf_resistance.awk  Raises the resistance of one register's clock net
# -----------------------------------------------------------------------------

# The clock net of u_ring.ring_out_data[0], a port register of clk_ring, gets
# 20,000 times its resistance, which makes that register's clock late by
# several nanoseconds.
BEGIN {
    if (register == "") register = "u_ring.ring_out_data[0]$_DFF_PP0_"
    if (factor == "") factor = 20000
}

/^\*NAME_MAP/ { names = 1 }
/^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)/ { names = 0 }
names && NF == 2 {
    name = $2
    gsub(/\\/, "", name)
    if (name == register) target = $1 ":CLK"
}

/^\*D_NET/ { slowed = 0; section = "" }
/^\*(CONN|CAP|RES|END)/ { section = $1 }
section == "*CONN" && $1 == "*I" && $2 == target { slowed = 1 }
section == "*RES" && slowed && NF == 4 {
    $4 = $4 * factor
    done = 1
}

{ print }

END {
    if (!done) {
        print "clock_leaf_resistance.awk: no clock net of " register > "/dev/stderr"
        exit 1
    }
}
