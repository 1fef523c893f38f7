#!/usr/bin/env bash
# Usage: eco/run_faults -source DIR -out DIR [-jobs N] [-test NAME] FAULT.patch ...
set -u
cd "$(dirname "$0")/.."

source=""
out=""
jobs=2
test=class_priority
faults=()
while [ $# -gt 0 ]; do
  case "$1" in
    -source) source="$2"; shift 2 ;;
    -out) out="$2"; shift 2 ;;
    -jobs) jobs="$2"; shift 2 ;;
    -test) test="$2"; shift 2 ;;
    -*) echo "unknown argument $1"; exit 2 ;;
    *) faults+=("$1"); shift ;;
  esac
done
[ -f "$source/design.json" ] || { echo "ECO FAULTS FAIL: no patched sources in $source"; exit 1; }
[ "${#faults[@]}" -gt 0 ] || { echo "ECO FAULTS FAIL: no wrong designs"; exit 1; }

# A wrong design is caught when the chosen run fails with every line that its patch names after "Fails:".
# A run that passes, or fails only in other ways, leaves the check unproven.
missed=0
for fault in "${faults[@]}"; do
  name=$(basename "$fault" .patch)
  copy="$out/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source/rtl" "$source/tb" "$source/models" "$copy/"
  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$copy" -i "$PWD/$fault" > "$copy/patch.log" 2>&1; then
    echo "MISSED  $name: the patch does not apply"
    missed=$((missed + 1))
    continue
  fi

  read -r -a files <<< "$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$source/design.json")"
  # Built without optimization, which halves the build and costs little on one short run
  verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps --top-module hasp_arb_tb --Mdir "$copy/obj" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$copy"/models/*.sv "${files[@]/#$source/$copy}" > "$copy/build.log" 2>&1
  if [ ! -x "$copy/obj/Vhasp_arb_tb" ]; then
    echo "MISSED  $name: the wrong design does not build"
    missed=$((missed + 1))
    continue
  fi

  log="$copy/$test.log"
  timeout 300 "$copy/obj/Vhasp_arb_tb" +test="$test" +period_ns=1.2 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log"; then
    echo "MISSED  $name: the $test run passed"
    missed=$((missed + 1))
    continue
  fi
  if ! grep -q "^Fails: " "$fault"; then
    echo "MISSED  $name: the patch names no failure"
    missed=$((missed + 1))
    continue
  fi
  while read -r expected; do
    count=$(grep -c -F "BENCH FAIL $expected" "$log")
    if [ "$count" -eq 0 ]; then
      echo "MISSED  $name: no failure '$expected'"
      missed=$((missed + 1))
    else
      echo "CAUGHT  $name: '$expected' ($count lines)"
    fi
  done < <(sed -n 's/^Fails: //p' "$fault")
done

if [ "$missed" -gt 0 ]; then
  echo "ECO FAULTS FAIL: $missed checks not seen to fail"
  exit 1
fi
echo "ECO FAULTS PASS: ${#faults[@]} wrong designs"
