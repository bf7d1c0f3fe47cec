#!/usr/bin/env bash
# Clock gate check
# Usage: tests/gates/run.sh   (from the repository root; output in $GATES_OUT, default build/gates)

set -u
out=${GATES_OUT:-build/gates}
jobs=${GATES_JOBS:-4}
limit=${GATES_SECONDS:-60}
bench=tests/gates/esker_ec_gates_tb.sv
model=tests/xcheck/ICGx1_ASAP7_75t_R.sv

verdict() {
  echo "GATE CHECK $*"
  [ "$1" = PASS ]
  exit $?
}

# Collect the sources from design.json
echo "gate check: output in $out"
if ! listing=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
  verdict FAIL "cannot read the RTL list from design.json"
fi
sources=()
for file in $listing rtl/models/*.sv "$model" "$bench"; do
  if [ ! -f "$file" ]; then
    verdict FAIL "missing source $file"
  fi
  sources+=("$file")
done
echo "gate check: ${#sources[@]} sources"

# Build the bench
rm -rf "$out/obj"
mkdir -p "$out"
echo "gate check: building with Verilator, $jobs jobs"
start=$SECONDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module esker_ec_gates_tb --Mdir "$out/obj" -o gates_tb -j "$jobs" \
    "${sources[@]}" >"$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  verdict FAIL "the bench did not build, see $out/build.log"
fi
echo "gate check: built in $((SECONDS - start)) s"

# Run it under a time limit and keep its verdict
start=$SECONDS
timeout "$limit" "$out/obj/gates_tb" >"$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "gate check: simulated in $((SECONDS - start)) s, status $status"
if [ "$status" -eq 124 ]; then
  verdict FAIL "the simulation passed its limit of $limit s"
fi
failure=$(grep -m1 "^GATES FAIL" "$out/run.log")
if [ -n "$failure" ]; then
  verdict FAIL "${failure#GATES FAIL }"
fi
if [ "$status" -ne 0 ]; then
  verdict FAIL "the simulation stopped with status $status"
fi
if [ "$(grep "^GATES " "$out/run.log" | tail -n 1)" != "GATES PASS" ]; then
  verdict FAIL "the simulation ended without GATES PASS"
fi
verdict PASS
