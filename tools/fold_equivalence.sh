#!/usr/bin/env bash
# Usage: tools/fold_equivalence.sh rtl FOLDER JOB TOP BOX LIBERTY GOLDEN_RTL... -- CANDIDATE_RTL...
#        tools/fold_equivalence.sh netlist FOLDER JOB TOP LIBERTY GOLDEN_NETLIST CANDIDATE_NETLIST
#        tools/fold_equivalence.sh reject FOLDER PORT JOB TOP BOX LIBERTY GOLDEN_RTL... -- CANDIDATE_RTL...
#
# LIBERTY is one word with every Liberty file, parted by spaces. reject passes
# only when the rtl proof finds a difference at an output whose name starts
# with PORT, with a trace.
set -euo pipefail

threads=${EQ_THREADS:-8}
python=${PYTHON:-python3}

# Job folder
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job runs in the real folder with its inputs in in/.
prepare() {
  folder=$(realpath -m "$1")
  local job=$2
  local liberty=$3
  rm -rf "$folder"
  mkdir -p "$folder/in"
  libraries=()
  local listed=""
  local index=0
  for file in $liberty; do
    index=$((index + 1))
    cp "$file" "$folder/in/library_$index.lib"
    libraries+=("--lib" "$file")
    listed+="${listed:+, }'in/library_$index.lib'"
  done
  grep -v '^threads:\|^liberty_files:' "$job" > "$folder/job.yaml"
  echo "liberty_files: [$listed]" >> "$folder/job.yaml"
  echo "threads: $threads" >> "$folder/job.yaml"
}

# RTL against RTL
# eqcheck takes word-level cells only in the golden, so the candidate RTL goes
# in as the synthesis front end's generic gates, written before any
# optimisation.
prove_rtl() {
  prepare "$1" "$2" "$5"
  local top=$3
  local box=$4
  shift 5
  local golden=()
  while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    golden+=("$1")
    shift
  done
  if [ "$#" -eq 0 ] || [ "${#golden[@]}" -eq 0 ]; then
    echo "fold_equivalence: the golden and candidate sources must be parted by --" >&2
    exit 2
  fi
  shift
  if [ "$#" -eq 0 ]; then
    echo "fold_equivalence: no candidate sources" >&2
    exit 2
  fi

  gatesyn ref --threads "$threads" --top "$top" --blackbox "$box" "${libraries[@]}" \
    --findings "$folder/in/findings.txt" -o "$folder/in/golden.v" "${golden[@]}" > "$folder/golden.log" 2>&1 \
    || { tail -n 5 "$folder/golden.log"; exit 2; }
  gatesyn --threads "$threads" --top "$top" --blackbox "$box" "${libraries[@]}" --same-polarity --registers keep \
    --dump blast="$folder/in/candidate.gates.v" --stop-after blast "$@" > "$folder/candidate.log" 2>&1 \
    || { tail -n 5 "$folder/candidate.log"; exit 2; }

  cd "$folder"
  eqcheck --config job.yaml
}

# Netlist against netlist
prove_netlist() {
  prepare "$1" "$2" "$4"
  cp "$5" "$folder/in/golden.v"
  cp "$6" "$folder/in/candidate.v"
  cd "$folder"
  eqcheck --config job.yaml
}

mode=${1:-}
shift || true
case "$mode" in
  rtl)
    prove_rtl "$@"
    ;;
  netlist)
    [ "$#" -eq 6 ] || { echo "fold_equivalence: netlist takes six arguments" >&2; exit 2; }
    prove_netlist "$@"
    ;;
  reject)
    reject_folder=$(realpath -m "$1")
    port=$2
    shift 2
    mkdir -p "$(dirname "$reject_folder")"
    status=0
    (prove_rtl "$reject_folder" "$@") > "$reject_folder.log" 2>&1 || status=$?
    grep 'Verdict:' "$reject_folder.log" || true

    # Expected end: exit 1, NOT-EQUIVALENT, a traced difference at PORT
    found=$("$python" - "$reject_folder/report.json" "$port" 2> /dev/null <<'EOF' || echo "none none none 0 untraced"
import json
import sys

report = json.load(open(sys.argv[1]))
differences = report["comparison"]["differences"]
first = differences[0] if differences else {}
traced = first.get("frames", 0) > 0 and bool(first.get("witness"))
at_port = str(first.get("golden", "")).startswith(sys.argv[2])
print(report["verdict"], report["exit_code"], first.get("golden", "none"), first.get("frames", 0),
      "traced" if traced and at_port else "untraced")
EOF
)
    read -r verdict code point frames traced <<< "$found"
    if [ "$status" -eq 1 ] && [ "$verdict" = NOT-EQUIVALENT ] && [ "$code" = 1 ] && [ "$traced" = traced ]; then
      echo "PASS reject: exit $status, $verdict at $point in frame $frames"
    else
      echo "FAIL reject: exit $status, verdict $verdict at $point ($traced); expected exit 1, NOT-EQUIVALENT with a trace at $port* (log $reject_folder.log)"
      exit 1
    fi
    ;;
  *)
    echo "fold_equivalence: the first word is rtl, netlist or reject" >&2
    exit 2
    ;;
esac
