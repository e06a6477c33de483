#!/bin/bash
# Bad input for the spare checks: a NAND2 input with no net, a spare flop's D
# on the rst_cfg_n port net, and a tie-low net without its tie cell's output.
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
    swap(" ( spare_input_00_nand2_0 A )", "", "open input")
    swap(" ( spare_rate_01_dff_0 D )", "", "flop input off its tie net")
    if ($1 == "-" && $2 == "rst_cfg_n")
        swap(" ( PIN rst_cfg_n )", " ( PIN rst_cfg_n ) ( spare_rate_01_dff_0 D )", "flop input on the port net")
    swap(" ( spare_scheduler_03_tie L )", "", "tie output off its net")
}
{ print }

END {
    count = split("open input|flop input off its tie net|flop input on the port net|tie output off its net", wanted, "|")
    for (i = 1; i <= count; i++) {
        if (edits[wanted[i]] != 1) {
            print "make_bad: " wanted[i] ": " (edits[wanted[i]] + 0) " edits, not 1" > "/dev/stderr"
            failed = 1
        }
    }
    exit failed
}
' "$1" > "$2" || { rm -f "$2"; exit 1; }
