#!/usr/bin/env bash
# C1 testbench runs
# Usage: c1/bench.sh DESIGN_JSON [PLUSARGS ...]   (from the repository root)
# Each PLUSARGS argument is one run, for example '+test=ring'; without any,
# the runs of the design description. $BENCH_RTL names another description
# whose RTL replaces DESIGN_JSON's, and $BENCH_REVISION the revision that the
# bench expects in ID. Output goes to $BENCH_OUT, by default
# build/c1/bench_<name of the description>.

set -u
design=${1:?usage: c1/bench.sh DESIGN_JSON [PLUSARGS ...]}
shift
rtl=${BENCH_RTL:-$design}
out=${BENCH_OUT:-build/c1/bench_$(basename "$design" .json)}
jobs=${BENCH_JOBS:-4}
limit=${BENCH_SECONDS:-120}

verdict() {
  echo "C1 BENCH $*"
  [ "$1" = PASS ]
  exit $?
}

# Read sources, bench, defines and runs from the description
echo "c1 bench: design $design, RTL of $rtl, output in $out"
if ! listing=$(python3 - "$design" "$rtl" "${BENCH_REVISION:-}" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
rtl = json.load(open(sys.argv[2]))
bench = design["bench"]
folder = os.path.join(os.path.dirname(sys.argv[2]), "rtl", "models")
models = sorted(os.path.join(folder, name) for name in os.listdir(folder))
defines = bench.get("defines") or {}
if sys.argv[3]:
    defines["ESKER_EC_REVISION"] = sys.argv[3]
print("files", *rtl["files"], *models, *bench["files"])
print("top", bench["top"])
print("defines", *("-D%s=%s" % item for item in defines.items()))
for plusargs in bench["plusargs"]:
    print("run", plusargs)
EOF
); then
  verdict FAIL "cannot read $design"
fi
# Kit cells instantiated in the RTL take the project's own models
sources=($(sed -n 's/^files //p' <<<"$listing") tests/xcheck/*_ASAP7_75t_R.sv)
top=$(sed -n 's/^top //p' <<<"$listing")
defines=($(sed -n 's/^defines *//p' <<<"$listing"))
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  while IFS= read -r line; do runs+=("$line"); done < <(sed -n 's/^run //p' <<<"$listing")
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || verdict FAIL "missing source $file"
done

# Build
rm -rf "$out"
mkdir -p "$out"
echo "c1 bench: building ${#sources[@]} sources, ${defines[*]:-no defines}"
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups "$jobs" \
     --output-split-cfuncs 1000 --Mdir "$out/obj" --prefix Vbench --top-module "$top" -o bench \
     "${defines[@]}" "${sources[@]}" > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  verdict FAIL "build failed, see $out/build.log"
fi

# Run
failed=0
for plusargs in "${runs[@]}"; do
  name=$(tr -d '+' <<<"$plusargs" | tr ' /' ',_')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  timeout "$limit" "$out/obj/bench" $plusargs +period_ns=1.111 > "$log" 2>&1
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  echo "run $plusargs: ${last:-no verdict, see $log}"
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
[ "$failed" -eq 0 ] || verdict FAIL "$failed of ${#runs[@]} runs failed"
verdict PASS "${#runs[@]} runs"
