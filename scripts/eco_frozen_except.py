#!/usr/bin/env python3
"""Writes the except list of the ECO's [frozen] table from the ECO's change list."""

import re
import sys

changes, config = sys.argv[1:3]
names = []
with open(changes) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        kind, name = words[0], words[1].replace('\\', '')
        if kind == 'removed':
            names.append(name)
        elif kind == 'added' and re.match(r'sg13g2_s?df', words[2]):
            names.append(name)
if not names:
    raise SystemExit(f'no removed cell or added flop in {changes}')

listing = 'except = [\n' + ''.join(f'  "{name}",\n' for name in sorted(names)) + ']'
with open(config) as text:
    content = text.read()
updated, count = re.subn(r'^except = \[\]$|^except = \[\n.*?^\]$', lambda match: listing, content, flags=re.M | re.S)
if count != 1:
    raise SystemExit(f'{config} has no single except list')
with open(config, 'w') as text:
    text.write(updated)
print(f'{len(names)} names in the except list of {config}')
