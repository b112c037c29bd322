#!/bin/sh
# Run-time cell LEF for the flow
set -eu
out=$1
mkdir -p "$out"
source_lef=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
test -f "$source_lef"
copy=$out/sky130_fd_sc_hd.lef

# The kit gives the antenna diode's pin a gate area equal to its diffusion.
# A diode has no gate, and check_antennas divides a net's metal by all the
# gate area on it, so each diode that repair added made the net's ratio look
# smaller and hid nets that break the rule in the GDS. The copy drops the
# gate area of antenna cells, and gives any other input pin without one
# 0.06 um2, as for the SRAMs.
awk '
/^MACRO / { antenna_cell = 0; pin = 0 }
/^ *CLASS CORE ANTENNACELL *;/ { antenna_cell = 1 }
/^  PIN / { pin = 1; input = 0; area = 0 }
pin && /^ *DIRECTION INPUT *;/ { input = 1 }
/^ *ANTENNAGATEAREA / {
    if (antenna_cell) {
        next
    }
    area = 1
}
pin && /^ *PORT *$/ {
    if (input && !area && !antenna_cell) {
        print "    ANTENNAGATEAREA 0.06 ;"
    }
    pin = 0
}
{ print }
' "$source_lef" > "$copy.tmp"

# Every input pin of a logic cell has a gate area, and no antenna cell has one
awk '
/^MACRO / { antenna_cell = 0; pin = 0 }
/^ *CLASS CORE ANTENNACELL *;/ { antenna_cell = 1; antenna_cells++ }
/^  PIN / { pin = 1; input = 0; area = 0 }
pin && /^ *DIRECTION INPUT *;/ { input = 1 }
pin && /^ *ANTENNAGATEAREA / { area = 1 }
pin && /^  END / {
    if (antenna_cell && area) {
        bad++
    }
    if (!antenna_cell && input) {
        inputs++
        if (!area) {
            bad++
        }
    }
    pin = 0
}
END { exit (bad > 0 || antenna_cells == 0 || inputs == 0) }
' "$copy.tmp" || {
    echo "cell_views: $copy not written as intended" >&2
    exit 1
}
mv "$copy.tmp" "$copy"
