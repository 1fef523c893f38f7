#!/usr/bin/env bash
# Usage: eco/run_bench -sim BINARY -design FILE -out DIR [RUN ...]
set -u
cd "$(dirname "$0")/.."

sim=""
design=""
out=""
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    -sim) sim="$2"; shift 2 ;;
    -design) design="$2"; shift 2 ;;
    -out) out="$2"; shift 2 ;;
    -*) echo "unknown argument $1"; exit 2 ;;
    *) extra+=("$1"); shift ;;
  esac
done
[ -x "$sim" ] || { echo "ECO BENCH FAIL: no simulator at $sim"; exit 1; }

# RUNS
# Each run gets the first clock's period last, as sign-off gives it
mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
runs+=("${extra[@]}")
[ "${#runs[@]}" -gt 0 ] || { echo "ECO BENCH FAIL: no runs"; exit 1; }

mkdir -p "$out"
: > "$out/runs.txt"
failed=0
for run in "${runs[@]}"; do
  log="$out/$(echo "$run" | tr -c 'a-z0-9\n' '_').log"
  start=$SECONDS
  timeout 600 "$sim" $run +period_ns="$period" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || [ "$(grep "^BENCH" "$log" | tail -1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    result="FAIL  $run ($(grep -c 'BENCH FAIL' "$log") failures, exit $status)"
    failed=$((failed + 1))
  else
    result="PASS  $run ($((SECONDS - start)) s)"
  fi
  echo "$result" | tee -a "$out/runs.txt"
  grep -m 3 "BENCH FAIL" "$log"
done

if [ "$failed" -gt 0 ]; then
  echo "ECO BENCH FAIL: $failed of ${#runs[@]} runs" | tee -a "$out/runs.txt"
  exit 1
fi
echo "ECO BENCH PASS: ${#runs[@]} runs" | tee -a "$out/runs.txt"
