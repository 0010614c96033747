#!/usr/bin/env python3
"""Splices the wiring of the routed nets from the scratch route's DEF into the patched DEF.

Only the nets listed in the patch session's nets.txt are taken; every other net keeps its wiring from the
patched DEF, byte for byte. A routed net must have the same pins in both DEFs, and its new wiring may use
only the layers and vias given.
"""
import argparse
import re
import sys

NET = re.compile(r'^    - (\S+) .*?;\n', re.M | re.S)


def nets_section(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    return start, end


def statements(text):
    start, end = nets_section(text)
    found = {}
    for match in NET.finditer(text, start, end):
        found[match.group(1)] = (match.start(), match.end(), match.group(0))
    return found


def pins(statement):
    head = re.split(r'\n\s*\+ ', statement, maxsplit=1)[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', head))


def items(statement):
    """The routing statement's paths, one for each ROUTED or NEW."""
    parts = re.split(r'\n\s*\+ ROUTED ', statement, maxsplit=1)
    if len(parts) < 2:
        return []
    return [item.strip() for item in re.split(r'\n\s*NEW ', parts[1].rstrip().rstrip(';'))]


def added_items(before, after):
    """Paths of the routed net that its patched statement does not hold, each counted once."""
    left = list(before)
    added = []
    for item in after:
        if item in left:
            left.remove(item)
        else:
            added.append(item)
    return added, left


def item_layers(item):
    layer = item.split()[0]
    vias = re.findall(r'\) (\w+)(?: [NSEFW]+)?$', item)
    return {layer}, set(vias)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('patched')
    parser.add_argument('routed')
    parser.add_argument('nets')
    parser.add_argument('out')
    parser.add_argument('--layers', required=True, help='metal layers the spliced wiring may use')
    parser.add_argument('--vias', required=True, help='vias the spliced wiring may use')
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.nets) if line.strip() and not line.startswith('#')]
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    old = statements(patched)
    new = statements(routed)
    allowed_layers = set(args.layers.split(','))
    allowed_vias = set(args.vias.split(','))

    replacements = []
    counts = []
    for name in names:
        if name not in old or name not in new:
            sys.exit(f'splice: {name} is missing from the {"patched" if name not in old else "routed"} DEF')
        if pins(old[name][2]) != pins(new[name][2]):
            sys.exit(f'splice: {name} has other pins in the routed DEF')
        added, lost = added_items(items(old[name][2]), items(new[name][2]))
        if lost:
            sys.exit(f'splice: {name} lost {len(lost)} paths of its patched wiring, such as {lost[0]}')
        if not added:
            sys.exit(f'splice: {name} gained no wiring in the routed DEF')
        layers, vias = set(), set()
        for item in added:
            item_layer, item_vias = item_layers(item)
            layers |= item_layer
            vias |= item_vias
        if layers - allowed_layers or vias - allowed_vias:
            sys.exit(f'splice: {name} uses {sorted((layers - allowed_layers) | (vias - allowed_vias))}')
        counts.append(f'{name} +{len(added)}')
        replacements.append((old[name][0], old[name][1], new[name][2]))

    text = patched
    for start, end, statement in sorted(replacements, reverse=True):
        text = text[:start] + statement + text[end:]
    open(args.out, 'w').write(text)
    print(f'splice: {len(replacements)} nets spliced into {args.out}: {", ".join(counts)}')


if __name__ == '__main__':
    main()
