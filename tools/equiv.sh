#!/usr/bin/env bash
# Equivalence of the flow's last netlist with the RTL
set -euo pipefail

level=$EQUIV_LEVEL
results=$EQUIV_RESULTS
out=$EQUIV_DIR
inputs=$out/inputs
report=$(dirname "$out")/equivalence.json
mkdir -p "$(dirname "$out")"
rm -f "$report"
echo "equivalence on $level: started"

# Write the verdict where the other checks write theirs
verdict() {
    local passed=$1 detail=$2
    printf '{\n  "level": "%s",\n  "check": "equivalence",\n  "passed": %s,\n  "netlist": "%s",\n  "detail": "%s"\n}\n' \
        "$level" "$passed" "${netlist_source:-none}" "$detail" > "$report"
    if [ "$passed" = true ]; then
        echo "PASS  equivalence of $netlist_source with the RTL  (limit: proved, exit 0)"
    else
        echo "FAIL  equivalence: $detail"
    fi
    echo "equivalence on $level: written to $report"
}
fail() {
    verdict false "$1"
    exit 1
}

# Stop early where the RTL changed after the netlist was synthesized
if [ ! -d "$EQUIV_SYNTH_DIR/stages" ]; then
    fail "no synthesis stages in $EQUIV_SYNTH_DIR; run make synth LEVEL=$level"
fi
if [ -f "$EQUIV_STAMPS/synth.hash" ] && [ -f "$EQUIV_STAMPS/synth.variables" ]; then
    now=$(python3 flow/common/stage_hash.py --stage synth --variables "$EQUIV_STAMPS/synth.variables" \
        --files $EQUIV_HASH_FILES 2>/dev/null)
    if [ "$now" != "$(cat "$EQUIV_STAMPS/synth.hash")" ]; then
        fail "the RTL or the synthesis settings changed after the last synthesis of $level"
    fi
fi

# The checker refuses inputs in its own folder and paths through links, so its inputs lie one
# folder below the real one
rm -rf "$out"
mkdir -p "$inputs"
cd "$out"

# Take the last netlist of the flow: the final one, else one written from the last saved stage
netlist_source=""
if [ -f "$results/6_final.v" ]; then
    netlist_source=$results/6_final.v
    cp "$netlist_source" inputs/last.v
else
    for stage in 5_route 4_cts 3_place 2_floorplan; do
        if [ -f "$results/$stage.odb" ]; then
            netlist_source=$results/$stage.odb
            NETLIST_DATABASE=$netlist_source NETLIST_FILE=inputs/last.v \
                $PNR_EXE -no_splash -exit "$EQUIV_ROOT/scripts/write_netlist.tcl" > write_netlist.log 2>&1 \
                || fail "no netlist could be written from $netlist_source; see $out/write_netlist.log"
            break
        fi
    done
fi
if [ -z "$netlist_source" ] && [ -f "$results/1_2_yosys.v" ]; then
    netlist_source=$results/1_2_yosys.v
    cp "$netlist_source" inputs/last.v
fi
[ -n "$netlist_source" ] || fail "the flow of $level has written no netlist in $results"
echo "equivalence: proving $netlist_source"

# Write the reference from the RTL, with blocks as boxes and the scan outputs left out, since the
# RTL ties them and the layout stitches the chains
library_flags=()
library_list=""
for library in $EQUIV_LIBERTY; do
    library_flags+=(--lib "$library")
    library_list+="'$library', "
done
box_flags=()
for box in $EQUIV_BLACKBOXES; do
    box_flags+=(--blackbox "$box")
done
rtl=()
for file in $EQUIV_RTL; do
    rtl+=("$EQUIV_ROOT/$file")
done
$SYNTH_EXE ref --top "$level" "${library_flags[@]}" "${box_flags[@]}" --remove-port scan_out \
    -o inputs/ref.v --findings inputs/ref.findings "${rtl[@]}" > reference.log 2>&1 \
    || fail "the reference could not be written; see $out/reference.log"

# Take the scan outputs off a copy of the netlist too, and give the synthesis stages as hints
python3 "$EQUIV_ROOT/tools/drop_port.py" inputs/last.v "$level" scan_out inputs/netlist.v
rm inputs/last.v
cp -r "$EQUIV_SYNTH_DIR/stages" inputs/stages

# Hold scan_en low, list every clock, and leave the glitch rule off where clocks are several
clocks=""
for clock in $EQUIV_CLOCKS; do
    clocks+="'$clock', "
done
{
    echo "input_paths:"
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [${library_list%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [${clocks%, }]"
    if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "hints: ['inputs/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
} > job.yaml

# Prove it; only exit 0 is a pass, and 2 is no answer
echo "equivalence: running the checker, log in $out/equiv.log"
set +e
timeout $((EQUIV_WALL_S + 300)) $EQUIV_EXE --config job.yaml > equiv.log 2>&1
code=$?
set -e
grep -E "Verdict|Found difference|diagnosis: suspect" equiv.log | head -8 || true
if [ $code -ne 0 ]; then
    fail "the checker ended with exit code $code; see $out/equiv.log"
fi
verdict true "proved"
