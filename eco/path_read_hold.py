#!/usr/bin/env python3
# ==============================================================================
# path_read_hold.py : held nets' wires made FIXED in a scratch DEF
# ==============================================================================
"""Copy a DEF, turning the routing of every regular net that is not to be
routed from ROUTED into FIXED.

    path_read_hold.py IN.def NETS.txt OUT.def

NETS.txt lists the nets to route, one name a line, as the database names
them. The detailed router does not take up a FIXED wire, and checks every
rule against it, the corner spacing of LEF58 included, which it does not do
against a special net's wires. The script fails if a listed net is not in
the DEF, or if the DEF's NETS section cannot be read.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listed, target = sys.argv[1:]
    with open(listed) as handle:
        to_route = {line.strip() for line in handle if line.strip() and not line.startswith('#')}

    entry = re.compile(r'^\s*-\s+(\S+)')
    in_nets = False
    name = None
    seen = set()
    fixed = 0
    kept = 0
    declared = None
    with open(source) as inp, open(target, 'w') as out:
        for line in inp:
            if not in_nets:
                match = re.match(r'^NETS\s+(\d+)\s*;', line)
                if match:
                    in_nets = True
                    declared = int(match.group(1))
                out.write(line)
                continue
            if line.startswith('END NETS'):
                in_nets = False
                name = None
                out.write(line)
                continue
            match = entry.match(line)
            if match:
                name = match.group(1)
                seen.add(name)
            if name is not None and '+ ROUTED' in line:
                if name in to_route:
                    kept += 1
                else:
                    line = line.replace('+ ROUTED', '+ FIXED', 1)
                    fixed += 1
            out.write(line)

    if declared is None or in_nets:
        sys.exit(f'path_read_hold: no complete NETS section in {source}')
    if len(seen) != declared:
        sys.exit(f'path_read_hold: NETS declares {declared} nets, {len(seen)} read in {source}')
    missing = sorted(to_route - seen)
    if missing:
        sys.exit(f'path_read_hold: {len(missing)} nets to route are not in {source}, first {missing[0]}')
    print(f'path_read_hold: {fixed} nets held as FIXED, {kept} of {len(to_route)} nets to route had wires')


if __name__ == '__main__':
    main()
