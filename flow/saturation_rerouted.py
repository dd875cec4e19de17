#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one design.

Usage: saturation_rerouted.py BEFORE.def AFTER.def CHANGED_NETS.txt REPORT.txt

A net's wiring is the list of its routing statements (everything from its
first '+ ROUTED' or '+ FIXED' on) as the DEF writer puts them. A net that is
in one file only counts as routed again. The report lists every such net,
marked 'changed' when it is in CHANGED_NETS.txt (nets whose pins the ECO
changed) and 'untouched' otherwise. The script fails when a file has no
NETS section or an entry that does not end.
"""
import re
import sys


def net_routes(path):
    routes = {}
    section = False
    entry = []
    found = False
    with open(path) as handle:
        for line in handle:
            if not section:
                if line.startswith('NETS '):
                    section = found = True
                continue
            if line.startswith('END NETS'):
                section = False
                break
            entry.append(line.strip())
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(entry)
            entry = []
            match = re.match(r'- (\S+)', text)
            if not match:
                raise SystemExit(f'{path}: net entry without a name: {text[:80]}')
            start = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) ', text)
            routes[match.group(1)] = text[start.start():] if start else ''
    if not found or section or entry:
        raise SystemExit(f'{path}: no complete NETS section')
    return routes


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    before, after, changed_file, report = sys.argv[1:]
    old = net_routes(before)
    new = net_routes(after)
    with open(changed_file) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    differ = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    untouched = [name for name in differ if name not in changed]
    with open(report, 'w') as handle:
        handle.write(f'# {len(differ)} nets routed again: {len(differ) - len(untouched)} changed, '
                     f'{len(untouched)} untouched\n')
        for name in differ:
            handle.write(f'{"changed" if name in changed else "untouched"} {name}\n')
    print(f'saturation_rerouted: {len(differ)} nets routed again of {len(new)}, '
          f'{len(differ) - len(untouched)} of them changed nets and {len(untouched)} untouched nets')


if __name__ == '__main__':
    main()
