#!/bin/bash
# Proves a tile netlist equal to the RTL: prove_tile.sh [--scan] NETLIST WORK STAGES RTL_FILES..
set -euo pipefail

job=swd_tile_synth.yaml
if [ "$1" = --scan ]; then
    job=swd_tile_scan.yaml
    shift
fi
netlist=$(realpath "$1")
work=$(realpath -m "$2")
stages=$(realpath "$3")
shift 3
here=$(dirname "$(realpath "$0")")

# The checker follows no symbolic link and reads nothing in its own folder, so every
# input is a plain copy one folder below the real working folder.
rm -rf "$work"
mkdir -p "$work/in/lib"
for flavour in LVT RVT; do
    for library in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_${flavour}_SS_nldm_2*.lib*; do
        name=$(basename "$library" .gz)
        zcat -f "$library" > "$work/in/lib/${name/_nldm_*/.lib}"
    done
done
cp -r "$stages" "$work/in/stages"
cp "$here/$job" "$work/job.yaml"

if [ "$job" = swd_tile_scan.yaml ]; then
    gatesyn ref --top swd_tile -G "WINDOW_DEPTH=$WINDOW_DEPTH" --lib "$work/in/lib/asap7sc7p5t_SEQ_RVT_SS.lib" \
        --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
    tclsh "$here/drop_ports.tcl" "$netlist" scan_out > "$work/in/net.v"
else
    gatesyn ref --top swd_tile -G "WINDOW_DEPTH=$WINDOW_DEPTH" --lib "$work/in/lib/asap7sc7p5t_SEQ_RVT_SS.lib" \
        --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
    cp "$netlist" "$work/in/net.v"
fi

cd "$work"
eqcheck --config job.yaml
