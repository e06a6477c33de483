#!/bin/bash
# Bad input for the spare checks: a spare inverter's output on the rst_tl_n
# port net, and a spare buffer's output on its own cluster's tie-low net.
set -euo pipefail
awk '
function swap(from, to, label,   at) {
    at = index($0, from)
    if (at) {
        $0 = substr($0, 1, at - 1) to substr($0, at + length(from))
        edits[label]++
    }
}

/^NETS /     { nets = 1 }
/^END NETS/  { nets = 0 }
nets {
    if ($1 == "-" && $2 == "rst_tl_n")
        swap(" ( PIN rst_tl_n )", " ( PIN rst_tl_n ) ( spare_encoder_1_05_inv_0 Y )", "output on the port net")
    swap(" ( spare_encoder_0_07_tie L )", " ( spare_encoder_0_07_tie L ) ( spare_encoder_0_07_buf_0 Y )",
         "output on the tie net")
}
{ print }

END {
    count = split("output on the port net|output on the tie net", wanted, "|")
    for (i = 1; i <= count; i++) {
        if (edits[wanted[i]] != 1) {
            print "make_bad: " wanted[i] ": " (edits[wanted[i]] + 0) " edits, not 1" > "/dev/stderr"
            failed = 1
        }
    }
    exit failed
}
' "$1" > "$2" || { rm -f "$2"; exit 1; }
