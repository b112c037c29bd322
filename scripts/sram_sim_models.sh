#!/bin/sh
# Run-time SRAM models for Icarus
set -eu
out=$1
shift
mkdir -p "$out"
for master in "$@"; do
    source_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$master.v
    test -f "$source_model"
    # Icarus cannot bind the memory array, which the kit's model declares after
    # its first use, so the copy declares it before the port blocks. The copy
    # also stays quiet by default and carries its own time scale.
    copy=$out/$master.v
    declaration='reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];'
    {
        echo '`timescale 1ns/1ps'
        sed -e "/^ *$declaration/d" \
            -e '0,/All inputs are registers/s/^.*All inputs are registers/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\n&/' \
            -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
            "$source_model"
    } > "$copy.tmp"
    first_use=$(grep -n 'mem\[' "$copy.tmp" | head -1 | cut -d: -f1)
    declared=$(grep -n "$declaration" "$copy.tmp" | cut -d: -f1)
    if [ "$(echo "$declared" | wc -l)" -ne 1 ] || [ -z "$declared" ] || [ -z "$first_use" ] \
        || [ "$declared" -ge "$first_use" ] || ! grep -q 'parameter VERBOSE = 0 ;' "$copy.tmp"; then
        echo "sram_sim_models: $copy not written as intended" >&2
        exit 1
    fi
    mv "$copy.tmp" "$copy"
done
