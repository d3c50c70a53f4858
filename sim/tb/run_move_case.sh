#!/usr/bin/env bash
# usage: run_move_case.sh "SIMULATOR [OPTION...]" CASE RUN_FOLDER [PLUSARG...]
# Runs a schedule move through run_case.sh with the line edges logged, and then checks the line
# around the move with check_move.py. The verdict passes only when both pass.
set -u -o pipefail

simulator=$1
case_name=$2
run=$3
shift 3
python=${PYTHON:-python3}

mkdir -p "$run"
rm -f "$run"/edges_*.txt "$run/timeline.txt"
sim/tb/run_case.sh "$simulator" "$case_name" "$run" +edge_log="$(realpath "$run")/edges" \
  +timeline="$(realpath "$run")/timeline.txt" "$@" > /dev/null
simulation=$(sed -E 's/^[^:]*: //' "$run/verdict" 2>/dev/null || echo "no verdict")
grep -E '^(schedule move|INPUT_DELAY|output [01]:|[0-9]+ passed)' "$run/sim.log" 2>/dev/null

"$python" sim/tb/check_move.py "$run" > "$run/check.log" 2>&1
check_status=$?
cat "$run/check.log"
checks=$(tail -n 1 "$run/check.log")

verdict=pass
if [[ "$simulation" != pass,* ]] || [ "$check_status" -ne 0 ]; then
  verdict=fail
fi
echo "$(basename "$run"): $verdict, simulation ${simulation}, line checks: $checks" | tee "$run/verdict"
[ "$verdict" = pass ]
