#!/usr/bin/env bash
# the functional patch of the release netlist: eqcheck lists the registers that the patched
# synthesis changes, scripts/eco_patch.py copies their cones, and eqcheck proves the result;
# a cut point in the cone of a point that the proof refuses is copied instead, and the patch
# is made again
set -euo pipefail
release_synth=$1 patched_synth=$2 release_netlist=$3 out=$4 prefix=${5:-eco_patch}
proof=$(mkdir -p "$out" && cd "$out" && pwd -P)/proof
library=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$proof" "$out/changed_points.txt"
mkdir -p "$proof/in"
cp "$library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$proof/in/cells.lib"
cp "$library/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" "$proof/in/sram_2p512x32.lib"
cp "$library/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" "$proof/in/sram_1p512x64.lib"
cp "$library/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib" "$proof/in/sram_1p256x48.lib"
cp "$release_synth" "$proof/in/release.v"
cp "$patched_synth" "$proof/in/patched.v"
cp tools/eco_changed.yaml "$proof/changed.yaml"
cp tools/eco_proof.yaml "$proof/proof.yaml"
{ grep -v -e '^report_json:' tools/eco_proof.yaml; grep -e '^search:' -e '^budget_steps:' tools/eco_changed.yaml; \
  echo 'report_json: refused.json'; } > "$proof/refused.yaml"

# differing points of a sweep (search: points) as "INSTANCE D" or "port NAME". A point left
# open, an entry not read or a missing report stops the run.
swept() {
    python3 - "$1" <<'END'
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit(f"no sweep report: {error}")
reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
if report.get("exit_code") != 2 or len(reasons) != 1:
    sys.exit(f"the sweep did not end with points left: {report.get('verdict')} {report.get('why', '')[:200]}")
objects = reasons[0].get("objects", [])
if reasons[0].get("objects_count") != len(objects):
    sys.exit(f"the sweep report lists {len(objects)} of {reasons[0].get('objects_count')} points")
differing, left_open = set(), []
for entry in objects:
    kind, _, point = entry.partition(" ")
    if kind == "open":
        left_open.append(point)
    elif kind != "differs" or not point or " " in point:
        sys.exit(f"sweep entry not read: {entry}")
    else:
        differing.add(point)
if left_open:
    sys.exit(f"the sweep left {len(left_open)} points open, such as {left_open[0]}")
if not differing:
    sys.exit("the sweep names no differing point")

# sorted by byte before the names are mapped, so the order does not hang on the locale
for point in sorted(differing, key=str.encode):
    if point.endswith(":data"):
        print(f"{point[:-5]} D")
    elif ":" in point:
        sys.exit(f"unknown compare point {point}")
    else:
        print(f"port {point}")
END
}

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
    mv "$proof/changed.json" "$proof/unpartnered.json"
    python3 scripts/eco_pair_registers.py --release "$release_synth" --patched "$patched_synth" \
        --liberty "$proof/in/cells.lib" --out "$proof/in/release.v"
    set +e
    (cd "$proof" && eqcheck --config changed.yaml > changed.log 2>&1)
    status=$?
    set -e
fi
if [ $status -ne 2 ]; then
    echo "eqcheck exit $status on the two syntheses: expected exit 2, points left by the sweep"
    tail -5 "$proof/changed.log"
    exit 1
fi
swept "$proof/changed.json" > "$out/changed_points.txt"
echo "eco: $(wc -l < "$out/changed_points.txt") compare points changed"
if [ -n "${PATCH_POINTS:-}" ]; then
    diff "$PATCH_POINTS" "$out/changed_points.txt" > "$out/changed_points.diff" || {
        head -20 "$out/changed_points.diff"
        echo "eco: the changed points differ from $PATCH_POINTS"
        exit 1
    }
    echo "eco: the changed points equal $PATCH_POINTS"
fi

# a new register becomes the scan flop that the flow swaps its master for
twins=$(sed -n 's/^set scan_twin(\(.*\)) \(.*\)$/--scan-twin \1=\2/p' flow/settings.tcl)
[ -n "$twins" ] || { echo "no scan twins in flow/settings.tcl"; exit 1; }

: > "$out/forbidden_cuts.txt"
for round in 1 2 3 4 5 6 7 8; do
    python3 scripts/eco_patch.py --old "$release_netlist" --new "$patched_synth" --liberty "$proof/in/cells.lib" \
        --changed "$out/changed_points.txt" --forbid "$out/forbidden_cuts.txt" --cuts "$out/cuts.txt" \
        --ignore-port 'scan_out*' --scan-latch 'sg13g2_dllrq*' $twins --prefix "$prefix" \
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

    # the refused points from a sweep of the same job, since the proof's own list is cut short
    # on a loaded machine
    rm -f "$proof/refused.json"
    set +e
    (cd "$proof" && eqcheck --config refused.yaml > refused_$round.log 2>&1)
    status=$?
    set -e
    [ $status -eq 2 ] || { echo "eqcheck exit $status in the sweep of the refused points"; exit 1; }
    swept "$proof/refused.json" > "$proof/failing_$round.txt"
    awk 'NR == FNR {failing[$1 " " $2] = 1; next} ($1 " " $2) in failing {print $3}' \
        "$proof/failing_$round.txt" "$out/cuts.txt" >> "$out/forbidden_cuts.txt"
    sort -u -o "$out/forbidden_cuts.txt" "$out/forbidden_cuts.txt"
    echo "eco: round $round, $(wc -l < "$proof/failing_$round.txt") points refused, $(wc -l < "$out/forbidden_cuts.txt") cut points copied instead"
done
echo "eco: no proof after eight rounds"
exit 1
