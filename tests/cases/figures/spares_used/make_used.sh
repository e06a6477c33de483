#!/bin/bash
# Good input for the spare checks: two spares used by an ECO and marked so.
# The flop's D leaves its tie net for the rst_cfg_n port net, and the
# inverter's output drives the rst_tl_n port net.
set -euo pipefail
awk '
function swap(from, to, label,   at) {
    at = index($0, from)
    if (at) {
        $0 = substr($0, 1, at - 1) to substr($0, at + length(from))
        edits[label]++
    }
}

/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }
components {
    swap("- spare_rate_01_dff_0 ", "- spare_rate_01_dff_0_used ", "flop renamed")
    swap("- spare_rate_01_inv_0 ", "- spare_rate_01_inv_0_used ", "inverter renamed")
}
/^NETS /     { nets = 1 }
/^END NETS/  { nets = 0 }
nets {
    swap(" ( spare_rate_01_dff_0 D )", "", "flop input off its tie net")
    swap(" ( spare_rate_01_dff_0 CLK )", " ( spare_rate_01_dff_0_used CLK )", "flop clock renamed")
    swap(" ( spare_rate_01_inv_0 A )", " ( spare_rate_01_inv_0_used A )", "inverter input renamed")
    if ($1 == "-" && $2 == "rst_cfg_n")
        swap(" ( PIN rst_cfg_n )", " ( PIN rst_cfg_n ) ( spare_rate_01_dff_0_used D )", "flop input on the port net")
    if ($1 == "-" && $2 == "rst_tl_n")
        swap(" ( PIN rst_tl_n )", " ( PIN rst_tl_n ) ( spare_rate_01_inv_0_used Y )", "inverter output on the port net")
}
{ print }

END {
    count = split("flop renamed|inverter renamed|flop input off its tie net|flop clock renamed|inverter input renamed|flop input on the port net|inverter output on the port net", wanted, "|")
    for (i = 1; i <= count; i++) {
        if (edits[wanted[i]] != 1) {
            print "make_used: " wanted[i] ": " (edits[wanted[i]] + 0) " edits, not 1" > "/dev/stderr"
            failed = 1
        }
    }
    exit failed
}
' "$1" > "$2" || { rm -f "$2"; exit 1; }
