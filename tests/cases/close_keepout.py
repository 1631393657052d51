#!/usr/bin/env python3
# Abstract with the monitor keep-out closed again

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r'^\s*SIZE (\S+) BY (\S+) ;', text, re.M)
if not size:
    sys.exit(f'close_keepout: no SIZE in {source}')
full = f'     RECT  0 0 {size.group(1)} {size.group(2)} ;'

# Put one rectangle over the whole block back in place of each layer's obstructions
lines = []
in_obs = False
layer_seen = False
for line in text.splitlines():
    stripped = line.strip()
    if stripped == 'OBS':
        in_obs = True
    elif in_obs and stripped == 'END':
        in_obs = False
    elif in_obs and stripped.startswith('LAYER'):
        lines.append(line)
        lines.append(full)
        layer_seen = True
        continue
    elif in_obs and stripped.startswith('RECT'):
        continue
    lines.append(line)
if not layer_seen:
    sys.exit(f'close_keepout: no obstructions in {source}')
open(target, 'w').write('\n'.join(lines) + '\n')
print(f'close_keepout: wrote {target}')
