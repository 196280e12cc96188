#!/usr/bin/env bash
# Usage: model/murphi/run.sh [model.m ...]
# Without arguments it checks both protocol models and then every broken case in tests/cases/murphi.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/murphi
cases=$root/tests/cases/murphi
threads=2
limit=300
failed=0

for tool in rumur cc timeout patch; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$build"

# BUILD AND RUN ONE MODEL
# Sets result to pass, error, timeout or incomplete, and summary to the explored line.
verify() {
  local name=$1 model=$2 count=$3
  shift 3
  local dir=$build/$name
  mkdir -p "$dir"
  result=incomplete
  summary=""
  if ! rumur --threads "$count" "$@" --output "$dir/$name.c" "$model" >"$dir/rumur.log" 2>&1; then
    cat "$dir/rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread >"$dir/cc.log" 2>&1; then
    cat "$dir/cc.log"
    return
  fi

  local code=0
  timeout "$limit" "$dir/$name" >"$dir/verifier.log" 2>&1 || code=$?
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$dir/verifier.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$code" -eq 124 ]; then
    result=timeout
  elif [ -z "$summary" ]; then
    result=incomplete
  elif [ "$code" -eq 0 ] && grep -q 'No error found\.' "$dir/verifier.log"; then
    result=pass
  elif grep -qE '[0-9]+ error\(s\) found\.' "$dir/verifier.log"; then
    # Below the --max-errors limit the verifier exits with 0 even when it found errors.
    result=error
  fi
}

# PROTOCOL MODELS
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=("$here/messages.m" "$here/pipeline.m")
fi
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  verify "$name" "$model" "$threads"
  if [ "$result" = pass ]; then
    echo "PASS: $name: $summary"
  else
    echo "FAIL: $name: $result ${summary:+($summary)}, log in $build/$name/verifier.log"
    grep -A2 'error trace for' "$build/$name/verifier.log" | sed -n 3p || true
    failed=1
  fi
done

# BROKEN CASES
# Each case patches one model and lists the failures it must show. A case with one runs on one thread, because the
# failure found first then repeats exactly. A case with several runs to the end of the state space on both threads.
if [ $# -eq 0 ]; then
  shopt -s nullglob
  patches=("$cases"/*.patch)
  [ ${#patches[@]} -gt 0 ] || { echo "FAIL: no broken cases in $cases"; failed=1; }
  for patchfile in "${patches[@]}"; do
    name=case_$(basename "$patchfile" .patch)
    target=$(sed -n 's/^--- \([^[:space:]]*\).*/\1/p' "$patchfile" | head -1)
    mapfile -t expected < <(sed -n 's/^Expect: //p' "$patchfile")
    if [ ! -f "$here/$target" ] || [ ${#expected[@]} -eq 0 ]; then
      echo "FAIL: $name: no model or no expected failure named"
      failed=1
      continue
    fi
    mkdir -p "$build/$name"
    cp "$here/$target" "$build/$name/$target"
    if ! patch -s -p0 -d "$build/$name" <"$patchfile"; then
      echo "FAIL: $name: patch does not apply"
      failed=1
      continue
    fi

    if [ ${#expected[@]} -gt 1 ]; then
      verify "$name" "$build/$name/$target" "$threads" --max-errors 1000000 --counterexample-trace off
    else
      verify "$name" "$build/$name/$target" 1
    fi
    missing=""
    for message in "${expected[@]}"; do
      grep -qF "$message" "$build/$name/verifier.log" || missing="$missing [$message]"
    done
    if [ "$result" = error ] && [ -z "$missing" ]; then
      echo "PASS: $name fails as expected: $summary"
    else
      echo "FAIL: $name: $result, missing:${missing:- none}"
      failed=1
    fi
  done
fi

exit $failed
