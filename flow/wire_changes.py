#!/usr/bin/env python3
"""Lists the nets whose wires differ between two DEF files of the block.

An ECO route should change only the nets that it was asked to route again. This reads the
NETS section of the DEF before the ECO and of the DEF after it, compares each net's wires as a
set of segments and vias (the order and the TAPER keyword aside), and prints the nets whose
wires changed, split by whether the ECO's list (its eco_route.txt) names them.

    python3 flow/wire_changes.py build/route/rime_acq.def build/final/rime_acq.def \
        build/final/eco_route.txt
"""
import argparse
import sys


def read_nets(path):
    """Each regular net's routing text, from '+ ROUTED' to the end of its statement."""
    nets = {}
    inside = False
    name = None
    parts = []
    with open(path) as stream:
        for line in stream:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1]
                parts = []
            if name is None:
                continue
            parts.append(text)
            if text.endswith(';'):
                statement = ' '.join(parts)
                start = statement.find('+ ROUTED')
                nets[name] = statement[start:] if start >= 0 else ''
                name = None
    if not inside:
        sys.exit(f'wire_changes: no NETS section in {path}')
    return nets


def segments(routing):
    text = routing.replace(' TAPER', '').replace('+ ROUTED', 'NEW', 1)
    return sorted(part.strip().rstrip(';').strip() for part in text.split('NEW') if part.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('eco_list', help="the ECO's list of nets routed again (eco_route.txt)")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    listed = set()
    with open(args.eco_list) as stream:
        for line in stream:
            if line.startswith('  net '):
                name = line.split()[1]
                listed.add(name)
                listed.add(name.replace('[', '\\[').replace(']', '\\]'))

    new = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    changed = sorted(name for name in before
                     if name in after and segments(before[name]) != segments(after[name]))
    unlisted = [name for name in changed if name not in listed]
    print(f'nets: {len(before)} before, {len(after)} after, {len(new)} new, {len(gone)} removed')
    print(f'wires changed on {len(changed)} nets that were there before, '
          f'{len(changed) - len(unlisted)} of them routed again by the ECO')
    print(f'wires changed on {len(unlisted)} nets that the ECO did not route again:')
    for name in unlisted:
        print(f'  {name}')


if __name__ == '__main__':
    main()
