#!/bin/bash
# Bad input for the spare checks. Cluster scheduler_05 is removed and rate_03
# is renamed rate_04. In the kits, input_03 has a NOR2 in place of a NAND2,
# rate_02 has lost an OR2, input_05 has a fourth inverter, registers_01 has no
# first tie cell, rate_02 has a fourth tie cell with its own net, and a buffer
# of scheduler_04 sits 20 um east of its cluster. A cell named
# spare_input_5_inv_0 matches no cluster.
set -euo pipefail
awk -v shift_um=20 '
function swap(from, to, label,   at) {
    at = index($0, from)
    if (at) {
        $0 = substr($0, 1, at - 1) to substr($0, at + length(from))
        edits[label]++
    }
}

# First reading: the size of the cluster that goes, and no clash with rate_04
FNR == NR {
    if (/^COMPONENTS /) components = 1
    else if (/^END COMPONENTS/) components = 0
    else if (components && $1 == "-" && index($2, "spare_scheduler_05_") == 1) dropped++
    if (/^NETS /) nets = 1
    else if (/^END NETS/) nets = 0
    else if (nets && $1 == "-" && $2 ~ /^spare_scheduler_05_tie_lo(_[1-9][0-9]*)?$/) dropped_nets++
    if (index($0, "spare_rate_04_")) clash++
    next
}

/^UNITS DISTANCE MICRONS/ { dbu = $4 }

# Components: scheduler_05 and two cells go, three come
/^COMPONENTS [0-9]+ ;/ { $2 -= dropped - 1; components = 1 }
/^END COMPONENTS/      { components = 0 }
components && $1 == "-" {
    name = $2
    if (index(name, "spare_scheduler_05_") == 1) { edits["cluster removed"]++; next }
    if (name == "spare_rate_02_or2_1") { edits["or2 removed"]++; next }
    if (name == "spare_registers_01_tie") { edits["tie removed"]++; next }
    if (name == "spare_input_03_nand2_0")
        swap(" NAND2x1_ASAP7_75t_R ", " NOR2x1_ASAP7_75t_R ", "master changed")
    if (name == "spare_scheduler_04_buf_0" && $6 == "(") {
        $7 += shift_um * dbu
        edits["buffer moved"]++
    }
    if (index(name, "spare_rate_03_") == 1) {
        sub(/spare_rate_03_/, "spare_rate_04_")
        edits["cluster renamed"]++
    }
    if (name == "spare_rate_02_tie_2") {
        print
        sub(/spare_rate_02_tie_2/, "spare_rate_02_tie_3")
        edits["tie added"]++
    }
    if (name == "spare_input_05_inv_2") {
        print
        line = $0
        sub(/spare_input_05_inv_2/, "spare_input_05_inv_3", line)
        print line
        edits["inverter added"]++
        line = $0
        sub(/spare_input_05_inv_2/, "spare_input_5_inv_0", line)
        print line
        edits["unparsed name added"]++
        next
    }
}

# Nets: the tie-low nets of scheduler_05 go with their routing, and the added
# tie cell gets a net
/^NETS [0-9]+ ;/ {
    $2 -= dropped_nets - 1
    print
    print "    - spare_rate_02_tie_lo_3 ( spare_rate_02_tie_3 L ) + USE SIGNAL ;"
    edits["tie net added"]++
    nets = 1
    next
}
/^END NETS/      { nets = 0 }
nets && skipping {
    if (/;[ \t]*$/) skipping = 0
    next
}
nets && $1 == "-" && $2 ~ /^spare_scheduler_05_tie_lo(_[1-9][0-9]*)?$/ {
    edits["tie nets removed"]++
    skipping = !/;[ \t]*$/
    next
}
nets {
    swap(" ( spare_rate_02_or2_1 A )", "", "or2 pin A removed")
    swap(" ( spare_rate_02_or2_1 B )", "", "or2 pin B removed")
    swap(" ( spare_registers_01_tie L )", "", "tie pin removed")
    swap(" ( spare_input_05_tie_2 L )", " ( spare_input_05_tie_2 L ) ( spare_input_05_inv_3 A )", "inverter tied")
    if (index($0, "spare_rate_03_")) {
        gsub(/spare_rate_03_/, "spare_rate_04_")
        edits["cluster nets renamed"]++
    }
}
{ print }

END {
    if (clash) {
        print "make_bad: the layout already has spare_rate_04_ cells or nets" > "/dev/stderr"
        exit 1
    }
    if (!dropped || edits["cluster removed"] != dropped || !dropped_nets || edits["tie nets removed"] != dropped_nets) {
        print "make_bad: cluster scheduler_05 not found" > "/dev/stderr"
        exit 1
    }
    count = split("or2 removed|tie removed|tie added|tie net added|master changed|buffer moved|inverter added|unparsed name added|" \
                  "or2 pin A removed|or2 pin B removed|tie pin removed|inverter tied", once, "|")
    for (i = 1; i <= count; i++) {
        if (edits[once[i]] != 1) {
            print "make_bad: " once[i] ": " (edits[once[i]] + 0) " edits, not 1" > "/dev/stderr"
            failed = 1
        }
    }
    if (!edits["cluster renamed"] || !edits["cluster nets renamed"]) {
        print "make_bad: cluster rate_03 not found" > "/dev/stderr"
        failed = 1
    }
    exit failed
}
' "$1" "$1" > "$2" || { rm -f "$2"; exit 1; }
