#!/bin/bash
# Bad input for the spare checks: the inputs on the second and third tie nets
# of encoder_1_03 are moved onto its first tie net, which then holds all 46.
# A layout from before the cluster had three tie cells (release 2.1) already
# holds them on one net, so it is copied as it is.
set -euo pipefail
awk -v cluster=spare_encoder_1_03 '
BEGIN {
    first_net = cluster "_tie_lo"
    extra[cluster "_tie_lo_1"] = cluster "_tie_1"
    extra[cluster "_tie_lo_2"] = cluster "_tie_2"
}

# Pins are read up to the first "+" or ";" of a net
/^NETS /    { nets = 1 }
/^END NETS/ { nets = 0 }
nets && $1 == "-" { net = $2; pins = 1 }

# First reading: the loads on the extra tie nets
FNR == NR {
    if (nets && $1 == "-" && net in extra) extra_nets++
    if (nets && pins && net in extra) {
        for (i = 1; i <= NF; i++) {
            if ($i ~ /^[+;]/) { pins = 0; break }
            if ($i == "(" && i + 3 <= NF && $(i + 3) == ")" && $(i + 1) != extra[net]) {
                moved = moved " ( " $(i + 1) " " $(i + 2) " )"
                found++
                i += 3
            }
        }
    } else if (nets && pins && /[+;]/) {
        pins = 0
    }
    next
}

# Second reading: the loads leave their nets and join the first
nets && pins && net in extra {
    line = ""
    for (i = 1; i <= NF; i++) {
        if (pins && $i ~ /^[+;]/) pins = 0
        if (pins && $i == "(" && i + 3 <= NF && $(i + 3) == ")" && $(i + 1) != extra[net]) {
            taken++
            i += 3
            continue
        }
        line = line (line == "" ? "    " : " ") $i
    }
    if (line != "") print line
    next
}
nets && pins && net == first_net {
    at = index($0, " ( " cluster "_tie L )")
    if (at) {
        from = at + length(" ( " cluster "_tie L )")
        $0 = substr($0, 1, from - 1) moved substr($0, from)
        joined++
    }
}
nets && pins && /[+;]/ { pins = 0 }
{ print }

END {
    if (!extra_nets && joined == 1) {
        print "make_bad: " cluster " has one tie net, copied as it is" > "/dev/stderr"
        exit 0
    }
    if (!found || taken != found) {
        print "make_bad: " (found + 0) " loads found on the extra tie nets of " cluster ", " (taken + 0) " moved" > "/dev/stderr"
        failed = 1
    }
    if (joined != 1) {
        print "make_bad: " (joined + 0) " edits of " first_net ", not 1" > "/dev/stderr"
        failed = 1
    }
    exit failed
}
' "$1" "$1" > "$2" || { rm -f "$2"; exit 1; }
