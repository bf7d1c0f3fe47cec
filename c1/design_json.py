#!/usr/bin/env python3
"""Write C1's design description from C0's: the RTL and the bench from the patched copies, C1's cases,
B0's constraints and C1's flow."""

import json
import os
import sys

if len(sys.argv) != 4:
    raise SystemExit('usage: design_json.py C0_JSON C1_DIR OUT_JSON')
c0_json, c1_dir, out = sys.argv[1:]
with open(c0_json) as source:
    design = json.load(source)

# Move every source to the C1 copy
c0_rtl = os.path.join(os.path.dirname(c0_json), 'rtl') + '/'
for name in design['files']:
    if not name.startswith(c0_rtl):
        raise SystemExit(f'{c0_json} names {name}, outside {c0_rtl}')
design['files'] = [f'{c1_dir}/rtl/{name[len(c0_rtl):]}' for name in design['files']]
design['flow'] = {'config': 'c1/config.mk', 'sdc': ['build/b0/constraints/esker_ec_func.sdc']}

# Point the bench at its C1 copy and C1's cases, with C1's revision in ID
bench = design['bench']
bench['files'] = [f'{c1_dir}/tb/{os.path.basename(name)}' for name in bench['files']]
bench['data'] = bench['data'] + ['tests/cases/c1']
bench['defines'] = {'ESKER_EC_REVISION': '2'}

with open(out, 'w') as target:
    json.dump(design, target, indent=2)
    target.write('\n')
print(f'design_json: wrote {out} with {len(design["files"])} sources')
