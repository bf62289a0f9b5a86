#!/usr/bin/env bash
# Proofs that three mutants of the RTL change no port
#
#   tests/formal/prove_mutants.sh [PROOF ...]
#
# Each proof runs its proof task, which must end PASS, and its other tasks, which must end with
# a counterexample. Run from the project's root. A task that runs past TASK_SECONDS fails.

set -u -o pipefail

root=$(pwd)
out=$root/build/formal
limit=${TASK_SECONDS:-3600}
proofs=("$@")
if [[ ${#proofs[@]} -eq 0 ]]; then
  proofs=(frame_begin traceback_busy design prefix_write_memory prefix_write_consumer)
fi

for tool in sby yosys yosys-smtbmc yices-smt2 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove_mutants: $tool is missing"
    echo "PROVE FAIL"
    exit 1
  fi
done

# Mutants, written from the RTL as it stands
mkdir -p "$out/mutants"
for mutant in prefix_write prefix_write_idle traceback_busy frame_begin frame_begin_foot; do
  if ! python3 tests/formal/mutate.py "$mutant" "$out/mutants/$mutant.sv"; then
    echo "PROVE FAIL"
    exit 1
  fi
done

# Tasks of each proof
failed=0
cd tests/formal
for proof in "${proofs[@]}"; do
  if [[ ! -f $proof.sby ]]; then
    echo "prove_mutants: no proof named $proof"
    failed=1
    continue
  fi
  for task in $(sed -n '/^\[tasks\]/,/^\[/{/^\[/d;/^$/d;p}' "$proof.sby"); do
    start=$SECONDS
    timeout "$limit" sby -f --prefix "$out/$proof" "$proof.sby" "$task" > "$out/${proof}_$task.log" 2>&1
    status=$?
    result=$(grep -o 'DONE ([A-Z]*' "$out/${proof}_$task.log" | tail -1 | cut -c7-)
    printf '%-24s %-8s %-8s %5d s\n' "$proof" "$task" "${result:-ERROR}" $((SECONDS - start))
    if [[ $task == proof && $result != PASS ]] || [[ $task != proof && $result != FAIL ]] \
        || [[ $status -ne 0 ]]; then
      failed=1
    fi
  done
done

if [[ $failed -ne 0 ]]; then
  echo "PROVE FAIL"
  exit 1
fi
echo "PROVE PASS"
