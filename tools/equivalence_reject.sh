#!/usr/bin/env bash
# Usage: tools/equivalence_reject.sh FOLDER INSTANCE TOP JOB NETLIST STAGES LIBERTY PORT RTL...
#
# Passes only when eqcheck fails the job on each copy of NETLIST in which the
# clock gate INSTANCE can glitch, and fails in the way expected of that form.
set -euo pipefail

folder=$(realpath -m "$1")
instance=$2
top=$3
job=$4
netlist=$5
shift 5

rm -rf "$folder"
mkdir -p "$folder"
failed=0

# Expected ends
# and: the registers behind the AND no longer match the golden's, and the
# control rule names a hazard on them.
# mux: the clock depends on the enable flop only through logic that cancels,
# which the control rule refuses before any search.
for case in "and 1 NOT-EQUIVALENT control-hazard" "mux 3 REJECTED candidate-logic-that-cancels"; do
  read -r form expected_status expected_verdict expected_code <<< "$case"
  "${PYTHON:-python3}" tools/glitch_clock.py --form "$form" --instance "$instance" "$netlist" > "$folder/$form.v"

  status=0
  tools/equivalence.sh "$folder/$form" "$top" "$job" "$folder/$form.v" "$@" > "$folder/$form.log" 2>&1 || status=$?

  report="$folder/$form/report.json"
  verdict=$("${PYTHON:-python3}" -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report" 2>/dev/null || echo none)
  grep 'Verdict:' "$folder/$form.log" || true
  if [ "$status" -ne "$expected_status" ] || [ "$verdict" != "$expected_verdict" ] || ! grep -q -- "$expected_code" "$report"; then
    echo "FAIL $form: exit $status, verdict $verdict; expected exit $expected_status, $expected_verdict naming $expected_code (log $folder/$form.log)"
    failed=1
  else
    echo "PASS $form: exit $status, $verdict naming $expected_code"
  fi
done

exit "$failed"
