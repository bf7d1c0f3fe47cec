#!/usr/bin/env bash
# Four-state reset check of C0 and C1
# A0's check (scripts/xcheck.sh) for a revision with sources of its own: the
# design description names them ($XCHECK_DESIGN), and the bench, patched by
# c0/xcheck_tb.patch into the output folder, reads the ID it expects from
# $XCHECK_ID (0x4543_0001 when unset).
# Usage: c0/xcheck.sh RTL_DIR   (from the repository root; output in $XCHECK_OUT)

set -u
rtl_dir=${1:-rtl}
out=${XCHECK_OUT:-build/checks/xcheck_c0}
design=${XCHECK_DESIGN:-design.json}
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
if listing=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
  for file in $listing; do
    sources+=("$rtl_dir/${file##*rtl/}")
  done
else
  fail "cannot read the RTL list from $design"
fi
bench="$out/esker_ec_xcheck_tb.sv"
rm -f "$bench"
patch_file="$PWD/c0/xcheck_tb.patch"
if ! { cp tests/xcheck/esker_ec_xcheck_tb.sv "$bench" &&
       (cd "$out" && patch -s --no-backup-if-mismatch esker_ec_xcheck_tb.sv < "$patch_file"); }; then
  fail "c0/xcheck_tb.patch does not apply to tests/xcheck/esker_ec_xcheck_tb.sv"
  rm -f "$bench"
fi
sources+=("$rtl_dir"/models/*.sv tests/xcheck/ICGx1_ASAP7_75t_R.sv "$bench")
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
done < <(timeout 600 vvp -n "$out/xcheck.vvp" "+cases=$cases" ${XCHECK_ID:+"+id=$XCHECK_ID"} 2>&1; echo "xcheck: vvp status $?")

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
