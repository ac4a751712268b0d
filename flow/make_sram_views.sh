#!/bin/sh
# ==============================================================================
# make_sram_views.sh
# Run-time copies of the SRAM timing and abstract views
# ==============================================================================

set -eu

out=${1:?usage: make_sram_views.sh OUTPUT_FOLDER}
name=sky130_sram_2kbyte_1rw1r_32x512_8
views=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# Liberty
# The 0.04 ns slew limit on the address and mask pins is met by no cell and
# stops repair at the slow corner. The SDC sets a limit of its own instead.
lib_in=$views/lib/${name}_TT_1p8V_25C.lib
lib_out=$out/${name}_TT_1p8V_25C.lib
sed '/^ *max_transition *: *0\.04 *;/d' "$lib_in" > "$lib_out.tmp"
removed=$(( $(wc -l < "$lib_in") - $(wc -l < "$lib_out.tmp") ))
if [ "$removed" -eq 0 ]; then
    echo "make_sram_views.sh: no 0.04 ns limit found in $lib_in" >&2
    exit 1
fi
mv "$lib_out.tmp" "$lib_out"

# LEF
# The abstract has no antenna values, so nets into the macro would pass the
# router's check and fail in the GDS. Each input gets a gate area so that
# the flow repairs them.
lef_in=$views/lef/$name.lef
lef_out=$out/$name.lef
awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' "$lef_in" > "$lef_out.tmp"
inputs=$(grep -c 'DIRECTION INPUT' "$lef_in")
added=$(grep -c 'ANTENNAGATEAREA 0.06' "$lef_out.tmp")
if [ "$inputs" -eq 0 ] || [ "$added" -ne "$inputs" ]; then
    echo "make_sram_views.sh: $added gate areas for $inputs inputs in $lef_in" >&2
    exit 1
fi
mv "$lef_out.tmp" "$lef_out"

echo "make_sram_views.sh: $removed slew limits removed, $added input pins given a gate area"
