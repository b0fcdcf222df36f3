#!/usr/bin/env bash
# Usage: tools/equivalence.sh FOLDER TOP JOB NETLIST STAGES LIBERTY PORT RTL...
#
# Proves NETLIST equal to the RTL with eqcheck, with the output PORT taken off
# both. eqcheck refuses inputs in its working folder and paths through a
# symbolic link, so the job runs in the real FOLDER with its inputs in in/.
set -euo pipefail

folder=$(realpath -m "$1")
top=$2
job=$3
netlist=$4
stages=$5
liberty=$6
port=$7
shift 7

rm -rf "$folder"
mkdir -p "$folder/in"
gatesyn ref --threads "${EQ_THREADS:-8}" --top "$top" --lib "$liberty" --remove-port "$port" \
  --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" "$@"
"${PYTHON:-python3}" tools/strip_ports.py --remove-port "$port" "$netlist" > "$folder/in/netlist.v"
cp "$liberty" "$folder/in/cells.lib"
cp -r "$stages" "$folder/in/stages"
grep -v '^threads:' "$job" > "$folder/job.yaml"
echo "threads: ${EQ_THREADS:-8}" >> "$folder/job.yaml"
cd "$folder"
eqcheck --config job.yaml
