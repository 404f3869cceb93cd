#!/usr/bin/env bash
# the functional patch of the release netlist: eqcheck lists the registers that the patched
# synthesis changes, scripts/eco_patch.py copies their cones, and eqcheck proves the result;
# a cut point in the cone of a point that the proof refuses is copied instead, and the patch
# is made again
set -euo pipefail
release_synth=$1 patched_synth=$2 release_netlist=$3 out=$4 prefix=${5:-eco_patch}
proof=$(mkdir -p "$out" && cd "$out" && pwd -P)/proof
library=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$proof"
mkdir -p "$proof/in"
cp "$library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$proof/in/cells.lib"
cp "$library/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" "$proof/in/sram_2p512x32.lib"
cp "$library/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" "$proof/in/sram_1p512x64.lib"
cp "$library/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib" "$proof/in/sram_1p256x48.lib"
cp "$release_synth" "$proof/in/release.v"
cp "$patched_synth" "$proof/in/patched.v"
cp tools/eco_changed.yaml "$proof/changed.yaml"
cp tools/eco_proof.yaml "$proof/proof.yaml"

# compare points where the patched synthesis differs from the release's
set +e
(cd "$proof" && eqcheck --config changed.yaml > changed.log 2>&1)
status=$?
set -e
# registers that only the patched synthesis has leave that comparison without an answer (exit 2):
# the release synthesis then gets a stand-in of each, and the comparison is made again
unpartnered=$(grep -o 'registers without partner (none found): .*' "$proof/changed.log" | head -1 || true)
if [ $status -eq 2 ] && [ -n "$unpartnered" ] && ! grep -q 'golden ' <<< "$unpartnered"; then
    mv "$proof/changed.log" "$proof/unpartnered.log"
    python3 scripts/eco_pair_registers.py --release "$release_synth" --patched "$patched_synth" \
        --liberty "$proof/in/cells.lib" --out "$proof/in/release.v"
    set +e
    (cd "$proof" && eqcheck --config changed.yaml > changed.log 2>&1)
    status=$?
    set -e
fi
if [ $status -ne 1 ]; then
    echo "eqcheck exit $status on the two syntheses: expected exit 1, a difference"
    tail -5 "$proof/changed.log"
    exit 1
fi
points() {
    grep -o 'Found difference for PO: [^ ]*' "$1" | awk '{print $5}' | sort -u | while read -r point; do
        case $point in
            *:data) echo "${point%:data} D" ;;
            *:*) echo "unknown compare point $point" >&2; return 1 ;;
            *) echo "port $point" ;;
        esac
    done
}
points "$proof/changed.log" > "$out/changed_points.txt"
echo "eco: $(wc -l < "$out/changed_points.txt") compare points changed"

# a new register becomes the scan flop that the flow swaps its master for
twins=$(sed -n 's/^set scan_twin(\(.*\)) \(.*\)$/--scan-twin \1=\2/p' flow/settings.tcl)
[ -n "$twins" ] || { echo "no scan twins in flow/settings.tcl"; exit 1; }

: > "$out/forbidden_cuts.txt"
for round in 1 2 3 4 5 6 7 8; do
    python3 scripts/eco_patch.py --old "$release_netlist" --new "$patched_synth" --liberty "$proof/in/cells.lib" \
        --changed "$out/changed_points.txt" --forbid "$out/forbidden_cuts.txt" --cuts "$out/cuts.txt" \
        ${PATCH_CHANGED_BY_SIMULATION:+--changed-by-simulation} --ignore-port 'scan_out*' --scan-latch 'sg13g2_dllrq*' $twins --prefix "$prefix" \
        --tcl "$out/patch_edits.tcl" --report "$out/patch.rpt" --verilog "$out/patch_netlist.v" \
        --proof-candidate "$proof/in/candidate.v" --proof-golden "$proof/in/golden.v"
    set +e
    (cd "$proof" && eqcheck --config proof.yaml > proof_$round.log 2>&1)
    status=$?
    set -e
    grep -h "Verdict" "$proof/proof_$round.log" | tail -1
    if [ $status -eq 0 ]; then
        echo "eco: the patched netlist is proved equal to the patched synthesis in round $round"
        exit 0
    fi
    [ $status -eq 1 ] || { echo "eqcheck exit $status on the patched netlist"; exit 1; }
    points "$proof/proof_$round.log" > "$proof/failing_$round.txt"
    [ -s "$proof/failing_$round.txt" ] || { echo "eqcheck names no failing point"; exit 1; }
    awk 'NR == FNR {failing[$1 " " $2] = 1; next} ($1 " " $2) in failing {print $3}' \
        "$proof/failing_$round.txt" "$out/cuts.txt" >> "$out/forbidden_cuts.txt"
    sort -u -o "$out/forbidden_cuts.txt" "$out/forbidden_cuts.txt"
    echo "eco: round $round, $(wc -l < "$proof/failing_$round.txt") points refused, $(wc -l < "$out/forbidden_cuts.txt") cut points copied instead"
done
echo "eco: no proof after eight rounds"
exit 1
