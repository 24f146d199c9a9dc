# -----------------------------------------------------------------------------
# lef_notch_obstruction.awk  Blocks the notch and moves one pin
# -----------------------------------------------------------------------------

# A Metal3 obstruction of 10 um square goes into the notch, 100 um from its
# inner corner, and pin pl_data[0] moves 1 um along its edge.
BEGIN {
    if (pin == "") pin = "pl_data[0]"
}

$1 == "PIN" && $2 == pin { moving = 1 }
moving && $1 == "RECT" {
    $2 = $2 + 0; $3 = $3 + 1; $4 = $4 + 0; $5 = $5 + 1
    $0 = "        " $0
    moved = 1
}
$1 == "END" && $2 == pin { moving = 0 }

{ print }

$1 == "OBS" { obstructions = 1 }
obstructions && $1 == "LAYER" && $2 == "Metal3" {
    print "      RECT 1521.28 1521.28 1531.28 1531.28 ;"
    blocked = 1
}

END {
    if (!moved || !blocked) {
        print "lef_notch_obstruction.awk: no pin " pin " or no Metal3 obstruction" > "/dev/stderr"
        exit 1
    }
}
