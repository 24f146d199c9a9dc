# -----------------------------------------------------------------------------
# floorplan_into_notch.awk  Moves the first placed cell into the notch
# -----------------------------------------------------------------------------
/^DIEAREA/ {
    for (field = 1; field <= NF; field++) {
        if ($field ~ /^-?[0-9]+$/) {
            value = $field + 0
            if (count % 2 == 0 && value > width) width = value
            if (count % 2 == 1 && value > height) height = value
            count++
        }
    }
}
/^COMPONENTS/ { components = 1 }
/^END COMPONENTS/ { components = 0 }
components && !moved && /\+ PLACED \(/ {
    sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/, "+ PLACED ( " int(width * 3 / 4) " " int(height * 3 / 4) " )")
    moved = 1
}
{ print }
