#!/bin/sh
# Run-time SRAM views for the flow
set -eu
out=$1
shift
mkdir -p "$out"
for master in "$@"; do
    source_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
    test -f "$source_lib"
    # The 0.04 ns transition limit on address and mask pins is one that no kit
    # cell meets, so the copies drop it and the SDC sets the limit instead.
    # Each corner's copy gets its own library name, because the timer keeps
    # one library of a name and would leave the second corner without macros.
    for corner in slow fast; do
        copy=$out/${master}.$corner.lib
        sed -e '/max_transition *: *0\.04 *;/d' \
            -e "1s/^library *( *\([A-Za-z0-9_]*\) *)/library (\1_$corner)/" \
            "$source_lib" > "$copy.tmp"
        if grep -q 'max_transition *: *0\.04' "$copy.tmp" || ! head -1 "$copy.tmp" | grep -q "_$corner)"; then
            echo "sram_views: $copy not written as intended" >&2
            exit 1
        fi
        mv "$copy.tmp" "$copy"
    done

    # The kit's LEF gives no antenna figures, so the router would leave long
    # nets into the macro unprotected. The copy gives every input pin a gate
    # area, which lets antenna repair see those nets.
    source_lef=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/${master}.lef
    test -f "$source_lef"
    copy=$out/${master}.lef
    sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' "$source_lef" > "$copy.tmp"
    inputs=$(grep -c 'DIRECTION INPUT ;' "$copy.tmp")
    areas=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$copy.tmp")
    if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$areas" ]; then
        echo "sram_views: $copy not written as intended" >&2
        exit 1
    fi
    mv "$copy.tmp" "$copy"
done
