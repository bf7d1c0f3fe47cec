#!/usr/bin/env bash
# Four-state reset check
# Usage: scripts/xcheck.sh [RTL_DIR]   (from the repository root; RTL_DIR defaults to rtl, output in $XCHECK_OUT)

set -u
rtl_dir=${1:-rtl}
out=${XCHECK_OUT:-build/checks/xcheck}
cases=tests/cases/small
failed=0

fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

# Collect the sources
echo "xcheck: RTL from $rtl_dir, output in $out"
mkdir -p "$out"
sources=()
if listing=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
  for file in $listing; do
    sources+=("$rtl_dir/${file#rtl/}")
  done
else
  fail "cannot read the RTL list from design.json"
fi
sources+=("$rtl_dir"/models/*.sv tests/xcheck/ICGx1_ASAP7_75t_R.sv tests/xcheck/esker_ec_xcheck_tb.sv)
missing=0
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    fail "missing source $file"
    missing=1
  fi
done
if [ ! -d "$cases" ]; then
  fail "missing case folder $cases"
  missing=1
fi
if [ "$missing" -ne 0 ] || [ "$failed" -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "PASS ${#sources[@]} sources found"

# Compile
# Icarus reports every constant select in an always_* block as a "sorry". The process is then
# only sensitive to the whole vector, which changes no result, so those lines are counted.
echo "xcheck: compiling with iverilog -g2012"
iverilog -g2012 -o "$out/xcheck.vvp" -s esker_ec_xcheck_tb "${sources[@]}" >"$out/compile.log" 2>&1
status=$?
notes=$(grep -c "sorry: constant selects in always_\* processes are not fully supported" "$out/compile.log")
others=$(grep -v "sorry: constant selects in always_\* processes are not fully supported" "$out/compile.log")
if [ -n "$others" ]; then
  echo "$others"
fi
if [ "$status" -ne 0 ]; then
  fail "iverilog stopped with status $status"
elif [ -n "$others" ]; then
  fail "iverilog printed $(echo "$others" | wc -l) unexpected lines"
else
  echo "PASS compiled, $notes notes on constant selects"
fi
if [ "$failed" -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi

# Simulate and read every line
echo "xcheck: simulating $cases"
verdict=""
while IFS= read -r line; do
  echo "$line"
  case "$line" in
    "xcheck: vvp status 0") ;;
    "xcheck: vvp status "*) fail "vvp stopped with ${line#xcheck: vvp }" ;;
    "xcheck: "* | "PASS "*) ;;
    "FAIL "*) failed=$((failed + 1)) ;;
    "TESTBENCH PASS" | "TESTBENCH FAIL"*) verdict=$line ;;
    *) fail "unparsed line above" ;;
  esac
done < <(timeout 600 vvp -n "$out/xcheck.vvp" "+cases=$cases" 2>&1; echo "xcheck: vvp status $?")

# Judge the run
if [ -z "$verdict" ]; then
  fail "simulation ended without a verdict"
elif [ "$verdict" != "TESTBENCH PASS" ] && [ "$failed" -eq 0 ]; then
  fail "simulation gave $verdict"
fi
if [ "$failed" -ne 0 ]; then
  echo "XCHECK FAIL $failed items"
  exit 1
fi
echo "XCHECK PASS"
