#!/bin/sh
# Proves the placed netlist equal to the RTL in functional mode (scan_en low, scan outputs left out).
# usage: tools/equiv.sh WORK NETLIST STAGES TOP THREADS "LIBS" "REF_OPTIONS" RTL_FILES...
set -e
work=$(realpath -m "$1"); netlist=$2; stages=$3; top=$4; threads=$5; libs=$6; ref_options=$7
shift 7

rm -rf "$work"
mkdir -p "$work/in"
lib_options=""
lib_list=""
for lib in $libs; do
    lib=$(realpath "$lib")
    lib_options="$lib_options --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# reference from the RTL, without the scan outputs that the stitch rewired
gatesyn ref --top "$top" $lib_options $ref_options --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# netlist copy with scan_out made an inner wire
python3 tools/drop_port.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$threads|" tools/eqcheck.yaml.in > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
