#!/usr/bin/env python3
"""Write C0's design description from A0's: the RTL from the patched copy, B0's constraints and C0's flow."""

import json
import sys

if len(sys.argv) != 3:
    raise SystemExit('usage: design_json.py C0_DIR OUT_JSON')
c0_dir, out = sys.argv[1:]
with open('design.json') as source:
    design = json.load(source)
for name in design['files']:
    if not name.startswith('rtl/'):
        raise SystemExit(f'design.json names {name}, outside rtl/')

# Add C0's own sources ahead of the top
top = design['files'].index(f'rtl/{design["top"]}.sv')
design['files'][top:top] = ['rtl/esker_revision_bit.sv']

design['files'] = [f'{c0_dir}/{name}' for name in design['files']]
design['flow'] = {'config': 'c0/config.mk', 'sdc': ['build/b0/constraints/esker_ec_func.sdc']}
with open(out, 'w') as target:
    json.dump(design, target, indent=2)
    target.write('\n')
print(f'design_json: wrote {out} with {len(design["files"])} sources')
