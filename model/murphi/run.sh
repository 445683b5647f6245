#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/murphi}
threads=2
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: FAIL, $tool is not installed (apt-get install -y rumur)"
    exit 1
  fi
done
mkdir -p "$build"

status=0
for model in llc_messages llc_pipeline; do
  source=$here/$model.m
  verifier=$build/$model
  log=$build/$model.log

  if ! rumur --threads "$threads" --output "$verifier.c" "$source" > "$verifier.rumur.log" 2>&1; then
    echo "$model: FAIL, rumur could not read the model (see $verifier.rumur.log)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread > "$verifier.cc.log" 2>&1; then
    echo "$model: FAIL, the verifier did not compile (see $verifier.cc.log)"
    status=1
    continue
  fi

  start=$SECONDS
  code=0
  timeout "$limit" "$verifier" > "$log" 2>&1 || code=$?
  seconds=$((SECONDS - start))
  explored=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)

  # The verifier exits with 0 only when it explored every state and found
  # no error, but the summary line is checked too.
  if [ "$code" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$explored" ]; then
    echo "$model: PASS, ${explored%%,*}, $seconds s"
  elif [ "$code" -eq 124 ]; then
    echo "$model: FAIL, not finished within $limit s"
    status=1
  else
    reason=$(grep -m 1 -E 'Assertion failed|invariant .* failed|deadlock|not hit|liveness' "$log" | sed 's/^[[:space:]]*//' || true)
    echo "$model: FAIL, ${reason:-exit code $code} (see $log)"
    status=1
  fi
done
exit "$status"
