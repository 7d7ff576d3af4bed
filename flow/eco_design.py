#!/usr/bin/env python3
import json
import sys

# The patched copy's design description, with its RTL, bench and case paths under the copy, seen from the
# repository's root, where the sign-off runs. The spec, model and flow stay the repository's own.
source, prefix, target = sys.argv[1:4]
design = json.load(open(source))
if not design.get('files') or not design.get('bench', {}).get('files'):
    sys.exit(f'eco_design: {source} lists no RTL or bench files')
design['files'] = [prefix + path for path in design['files']]
bench = design['bench']
bench['files'] = [prefix + path for path in bench['files']]
bench['data'] = [prefix + path for path in bench['data']]
bench['plusargs'] = [arguments + f' +cases={prefix}tests/cases' for arguments in bench['plusargs']]
json.dump(design, open(target, 'w'), indent=2)
open(target, 'a').write('\n')
