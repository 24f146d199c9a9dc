# -----------------------------------------------------------------------------
# liberty_port_arcs.awk  Optimistic setup arc and an output without arcs
# -----------------------------------------------------------------------------

# The setup constraint of pl_data[0] is lowered by 0.3 ns, which makes the
# view 0.3 ns too optimistic there, and ser_valid[0] loses its timing groups.
BEGIN {
    if (input == "") input = "pl_data[0]"
    if (output == "") output = "ser_valid[0]"
    if (lower == "") lower = 0.3
}

# pin groups
pin == "" && index($0, "pin(\"" input "\")") { pin = input; depth = 0 }
pin == "" && index($0, "pin(\"" output "\")") { pin = output; depth = 0 }

# timing groups of the chosen pins
pin != "" && /timing\(\) \{/ { timing = 1; kind = ""; held = ""; level = 0 }
timing {
    level += gsub(/\{/, "{") - gsub(/\}/, "}")
    if ($0 ~ /timing_type : setup_rising/) kind = "setup"
    if (pin == output) {
        dropped = 1
        if (level == 0) timing = 0
        next
    }
    held = held $0 "\n"
    if (level == 0) {
        if (kind == "setup") {
            lowered = 1
            count = split(held, lines, "\n")
            for (index_ = 1; index_ < count; index_++) {
                line = lines[index_]
                if (line ~ /values\(|^ *"/) {
                    result = ""
                    while (match(line, /-?[0-9]+\.[0-9]+/)) {
                        result = result substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) - lower)
                        line = substr(line, RSTART + RLENGTH)
                    }
                    line = result line
                }
                print line
            }
        } else {
            printf "%s", held
        }
        timing = 0
    }
    next
}
{ print }

pin != "" {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) pin = ""
}

END {
    if (!lowered || !dropped) {
        print "liberty_port_arcs.awk: no setup arc of " input " or no arc of " output > "/dev/stderr"
        exit 1
    }
}
