#!/bin/sh
# Proves a mutated copy of one RTL file sequentially equal to the RTL from reset, for one module and all
# it instantiates, with the module's inputs free once the reset has been applied.
# usage: tools/mutant_equiv.sh WORK MUTATED_FILE TOP THREADS BUDGET_S "CLOCKS" "RESETS" "CONSTANTS"
#   RESETS and CONSTANTS are lists of PORT=VALUE, the resets held for the first four clock ticks.
# The exit status is the equivalence tool's: 0 equal, 1 a difference found, 2 no answer, above that a fault.
set -e
work=$(realpath -m "$1"); mutated=$(realpath "$2"); top=$3; threads=$4; budget=$5
clocks=$6; resets=$7; constants=$8
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
name=$(basename "$mutated")

grep -qx "rtl/$name" rtl/files.f || { echo "$name is not in rtl/files.f"; exit 4; }
if cmp -s "rtl/$name" "$mutated"; then
    echo "$mutated does not differ from rtl/$name"
    exit 4
fi

rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"

# slow-corner LVT cells and the SRAMs, as synthesis reads them
libs=""
for group in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
             SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_$group"
done
libs="$libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib"
lib_options=""
lib_list=""
for lib in $libs; do
    lib_options="$lib_options --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# mutated copy of the sources
files=""
for file in $(cat rtl/files.f); do
    if [ "$(basename "$file")" = "$name" ]; then
        cp "$mutated" "$work/rtl/$name"
    else
        cp "$file" "$work/rtl/"
    fi
    files="$files $work/rtl/$(basename "$file")"
done

# reference from the RTL as it is
gatesyn ref --top "$top" $lib_options --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(cat rtl/files.f) \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 5; }

# The whole block goes through the flow's synthesis script with its constraints. A module inside it is
# synthesized with the same cells and register policy, but without constraints, which name the block's ports.
if [ "$top" = "$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')" ]; then
    mkdir -p "$work/synth"
    env SYNTH_TOP="$top" SYNTH_FILES="$files" SYNTH_INCLUDES= SYNTH_PARAMS= SYNTH_SDC=constraints/bdm_func.sdc \
        SYNTH_OUT="$work/synth" SYNTH_THREADS="$threads" SYNTH_VTS=LVT PLATFORM_DIR="$platform" \
        gatesyn tools/synth.tcl > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 5; }
    cp "$work/synth/bdm.v" "$work/in/net.v"
    cp -r "$work/synth/stages" "$work/in/stages"
else
    gatesyn --top "$top" $lib_options --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'DFFHQx4_*' \
        --dont-use 'DFFLQ*' --dont-use 'SDF*' --dont-use 'DHL*' --dont-use 'DLL*' --registers keep --same-polarity \
        --stages "$work/in/stages" --threads "$threads" -o "$work/in/net.v" $files \
        > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 5; }
fi

# job: clocks, resets and held inputs as yaml lists and maps
yaml_list() { echo "$1" | awk '{ for (i = 1; i <= NF; i++) printf "%s'\''%s'\''", (i > 1 ? ", " : ""), $i }'; }
yaml_map() { echo "$1" | awk '{ for (i = 1; i <= NF; i++) { split($i, p, "="); printf "%s%s: %s", (i > 1 ? ", " : ""), p[1], p[2] } }'; }
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    -e "s|@CLOCKS@|$(yaml_list "$clocks")|" -e "s|@RESETS@|$(yaml_map "$resets")|" \
    -e "s|@CONSTANTS@|$(yaml_map "$constants")|" tools/mutant_eqcheck.yaml.in > "$work/job.yaml"

# MUTANT_UNSET=chosen_after_reset lets registers without a reset take any value chosen once the reset
# ends, the same in both designs; the pass line then names the key.
if [ -n "${MUTANT_UNSET:-}" ]; then
    echo "unset_registers: $MUTANT_UNSET" >> "$work/job.yaml"
fi

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "$name in $top: exit $status after $(( $(date +%s) - start )) s"
grep -m 1 'Verdict' run.log || tail -5 run.log
exit $status
