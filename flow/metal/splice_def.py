#!/usr/bin/env python3
# ============================================================================
# splice_def.py
# Splices rerouted nets into a patched DEF
# ============================================================================

import argparse
import re
import sys

SECTION = re.compile(r'^([A-Z]+) (\d+) ;\s*$')


def read_def(path):
    """Top-level statements and sections, in file order."""
    try:
        with open(path) as handle:
            lines = handle.read().split('\n')
    except OSError as error:
        sys.exit(f'splice: cannot read {path}: {error}')
    parts = []
    index = 0
    while index < len(lines):
        match = SECTION.match(lines[index])
        if match and match.group(1) not in ('UNITS', 'DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID'):
            name = match.group(1)
            end = index + 1
            while end < len(lines) and lines[end].strip() != f'END {name}':
                end += 1
            if end == len(lines):
                sys.exit(f'splice: {path}: section {name} has no end')
            parts.append((name, lines[index:end + 1]))
            index = end + 1
        else:
            parts.append(('', [lines[index]]))
            index += 1
    if not any(name == 'NETS' for name, _ in parts):
        sys.exit(f'splice: {path}: no NETS section')
    return parts


def entries(section):
    """Entries of a section keyed by name, each its lines joined."""
    result = {}
    order = []
    current = None
    for line in section[1:-1]:
        if line.startswith('    - '):
            current = line.split()[1]
            if current in result:
                sys.exit(f'splice: {current} is listed twice')
            result[current] = [line]
            order.append(current)
        elif current is None:
            sys.exit(f'splice: unparsed line in section {section[0].split()[0]}: {line!r}')
        else:
            result[current].append(line)
    return order, {name: '\n'.join(body) for name, body in result.items()}


def section(parts, name):
    for part_name, lines in parts:
        if part_name == name:
            return lines
    return None


def main():
    parser = argparse.ArgumentParser(description='Splice rerouted nets into a patched DEF')
    parser.add_argument('--start', required=True, help="release 1.4's routed DEF")
    parser.add_argument('--patched', required=True, help='DEF after the netlist edit')
    parser.add_argument('--routed', required=True, help='DEF of the route with every other net held')
    parser.add_argument('--changed', required=True, help='list of the changed nets')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = set(handle.read().split())
    if not changed:
        sys.exit('splice: the list of changed nets is empty')

    start = read_def(args.start)
    patched = read_def(args.patched)
    routed = read_def(args.routed)

    start_order, start_nets = entries(section(start, 'NETS'))
    patched_order, patched_nets = entries(section(patched, 'NETS'))
    _, routed_nets = entries(section(routed, 'NETS'))

    failures = []
    missing = sorted(changed - set(routed_nets))
    if missing:
        failures.append(f'changed nets missing from the routed DEF: {missing[:10]}')

    # nets: the changed ones from the route, the rest from the patched DEF
    net_lines = [section(patched, 'NETS')[0]]
    for name in patched_order:
        text = routed_nets[name] if name in changed and name in routed_nets else patched_nets[name]
        net_lines.extend(text.split('\n'))
    net_lines.append('END NETS')

    # vias that the route made and the patched DEF lacks
    vias = section(patched, 'VIAS')
    routed_vias = section(routed, 'VIAS')
    new_vias = []
    if routed_vias is not None:
        via_order, via_text = entries(routed_vias)
        known = entries(vias)[1] if vias is not None else {}
        for name in via_order:
            if name in known:
                if known[name] != via_text[name]:
                    failures.append(f'via {name} differs between the patched and routed DEF')
            else:
                new_vias.append(name)
        if new_vias:
            if vias is None:
                failures.append('the route made vias and the patched DEF has no VIAS section')
            else:
                body = vias[1:-1] + [line for name in new_vias for line in via_text[name].split('\n')]
                count = len(entries(vias)[0]) + len(new_vias)
                vias[:] = [f'VIAS {count} ;'] + body + ['END VIAS']

    final = []
    for name, lines in patched:
        final.extend(net_lines if name == 'NETS' else lines)

    # ------------------------------------------------------------------------
    # Against release 1.4
    # ------------------------------------------------------------------------
    final_parts = read_def_text('\n'.join(final))
    start_sections = {name: lines for name, lines in start if name and name not in ('NETS', 'VIAS')}
    for name, lines in start_sections.items():
        if section(final_parts, name) != lines:
            failures.append(f'section {name} differs from release 1.4')
    start_top = [lines[0] for name, lines in start if not name]
    final_top = [lines[0] for name, lines in final_parts if not name]
    if start_top != final_top:
        failures.append('a statement outside the sections differs from release 1.4')
    start_vias = section(start, 'VIAS')
    if start_vias is not None:
        final_via_text = entries(section(final_parts, 'VIAS'))[1]
        for name, text in entries(start_vias)[1].items():
            if final_via_text.get(name) != text:
                failures.append(f'via {name} differs from release 1.4')

    _, final_nets = entries(section(final_parts, 'NETS'))
    rows = []
    held = clock_nets = 0
    for name in start_order:
        is_clock = '+ USE CLOCK' in start_nets[name]
        clock_nets += is_clock
        if name not in final_nets:
            failures.append(f'net {name} of release 1.4 is gone')
            continue
        if name in changed:
            if is_clock:
                failures.append(f'clock net {name} was changed')
            rows.append((name, 'rerouted', 'clock' if is_clock else 'signal'))
            continue
        if final_nets[name] != start_nets[name]:
            failures.append(f'{"clock " if is_clock else ""}net {name} differs from release 1.4 and is not listed as changed')
        else:
            held += 1
    for name in final_nets:
        if name not in start_nets:
            if name not in changed:
                failures.append(f'new net {name} is not listed as changed')
            rows.append((name, 'new', 'signal'))
    for name in changed:
        text = final_nets.get(name, '')
        if text.count('(') >= 4 and 'ROUTED' not in text:
            failures.append(f'changed net {name} has no wiring')

    with open(args.report, 'w') as handle:
        handle.write('# Nets of the metal-only stage, written by flow/metal/splice_def.py\n')
        handle.write('net\tstatus\tuse\n')
        for row in rows:
            handle.write('\t'.join(row) + '\n')

    print(f'metal splice: {held} nets of release 1.4 held byte for byte, {clock_nets} of them clock nets '
          f'checked equal, {sum(1 for row in rows if row[1] == "rerouted")} rerouted, '
          f'{sum(1 for row in rows if row[1] == "new")} new, {len(new_vias)} new vias')
    if failures:
        for failure in failures[:20]:
            print(f'metal splice: FAIL, {failure}')
        sys.exit(1)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(final))
    print(f'metal splice: PASS, every cell, pin, blockage, special net and clock net as in release 1.4; {args.out}')


def read_def_text(text):
    import tempfile
    import os
    with tempfile.NamedTemporaryFile('w', suffix='.def', delete=False) as handle:
        handle.write(text)
        path = handle.name
    try:
        return read_def(path)
    finally:
        os.unlink(path)


if __name__ == '__main__':
    main()
