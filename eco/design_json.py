#!/usr/bin/env python3
# Writes the design description of the patched copy: its files under the copy, and the runs that the ECO
# adds, which read their cases from the copy. The release's runs keep their names and read the committed
# cases, which the copy's model writes again byte for byte.
import json
import sys

source, tree, target = sys.argv[1:4]
added_runs = sys.argv[4:]
with open(source) as handle:
    design = json.load(handle)

design['files'] = [f'{tree}/{path}' for path in design['files']]
design['inc'] = [f'{tree}/{path}' for path in design['inc']]
bench = design['bench']
bench['files'] = [f'{tree}/{path}' for path in bench['files']]
bench['inc'] = [f'{tree}/{path}' for path in bench['inc']]
bench['data'] = bench['data'] + [f'{tree}/{path}' for path in bench['data']]
bench['plusargs'] = bench['plusargs'] + [f'{run} +cases={tree}/tests/cases' for run in added_runs]
design['model'] = f'{tree}/{design["model"]}'

with open(target, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
