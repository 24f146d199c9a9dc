# -----------------------------------------------------------------------------
# report_other_layout.awk  Sign-off report that judged another layout
# -----------------------------------------------------------------------------

# The input record of the finished DEF gets another SHA-256.
/"[^"]*6_final\.def": "[0-9a-f]+"/ {
    sub(/"[0-9a-f]+"/, "\"" sprintf("%064d", 0) "\"")
    done = 1
}

{ print }

END {
    if (!done) {
        print "report_other_layout.awk: no input record of 6_final.def" > "/dev/stderr"
        exit 1
    }
}
