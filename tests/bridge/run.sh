#!/usr/bin/env bash
# eco/c1_bridge.py on a small layout
# The good case: a net whose wiring climbs to M6 over a gap and comes down to
# a pin that the patch moves to a new net. The new net must get the wiring
# above M4 and the wiring below it that reaches the moved pin, statement by
# statement, and one foot at the west via stack; the old net keeps nothing.
# Two bad cases must stop the step: a moved pin on the near side of the
# stack (pins of two nets on one side) and no moved pin at all.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/c1_bridge
out=${BRIDGE_OUT:-$root/build/bridge_test}
rm -rf "$out"
mkdir -p "$out"
status=0

cp "$cases/patched.def" "$out/patched.def"
python3 "$root/eco/c1_bridge.py" "$cases/start.def" "$out/patched.def" "$cases/pins.txt" M4 \
  "$out/bridges.txt" > "$out/good.log"
if ! diff "$cases/bridges.expected" "$out/bridges.txt"; then
  echo "bridge test: the bridges file differs"; status=1
fi
python3 - "$out/patched.def" "$cases/new.expected" <<'PY' || status=1
import re, sys
text = open(sys.argv[1]).read()
entries = dict(re.findall(r"^\s*- (\S+)(.*?;)\s*$", text, re.S | re.M))
expected = [line.strip() for line in open(sys.argv[2]) if line.strip()]
routing = entries["new"].split("+ ROUTED ", 1)
found = [part.strip() for part in re.split(r"\sNEW\s", routing[1].rstrip()[:-1])] if len(routing) == 2 else []
if found != expected:
    sys.exit(f"bridge test: net new holds {found}")
if "+ ROUTED" in entries["old"] or entries["other"].strip() != "( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 10 10 ) ( 50 * ) ;":
    sys.exit("bridge test: nets old or other changed")
PY

for bad in pins_mixed pins_kept; do
  cp "$cases/patched.def" "$out/$bad.def"
  if python3 "$root/eco/c1_bridge.py" "$cases/start.def" "$out/$bad.def" "$cases/$bad.txt" M4 \
    "$out/$bad.bridges" > "$out/$bad.log" 2>&1; then
    echo "bridge test: $bad did not stop the step"; status=1
  else
    echo "bridge test: $bad stops the step: $(tail -1 "$out/$bad.log")"
  fi
done
echo "bridge test: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
