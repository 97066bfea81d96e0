#!/bin/sh
# ===========================================================================
# prove.sh: eqcheck of one dtu netlist against the RTL
# ===========================================================================

set -eu

netlist=$1
stages=$2
work=$3
shift 3

pdk_root=${PDK_ROOT:-/opt/pdk}
cell_lib=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=${EQUIV_SRAM:-sky130_sram_1kbyte_1rw1r_8x1024_8}
sram_lib=$pdk_root/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
here=$(pwd)

# eqcheck refuses paths through the build link, so work in the real folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")

# Reference, without the scan outputs that the chains drive
defines=""
for name in ${EQUIV_DEFINES:-}; do
    defines="$defines -D$name"
done
gatesyn ref --top dtu --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" $defines "$@"

# Netlist copy without the scan outputs
python3 "$here/scripts/drop_ports.py" "$netlist" "$work/in/net.v" scan_out

hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="'in/stages'"
fi

sed -e "s|@LIBERTY@|'$cell_lib', '$sram_lib'|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
    "$here/tools/eqcheck/job.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
