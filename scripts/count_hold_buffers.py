#!/usr/bin/env python3
"""Count the hold buffers of a layout and sort them by what they serve.

A hold buffer is an instance that the flow's hold repair or the scan links'
hold padding inserted: its name starts with "hold" and its cell is a buffer
or a delay cell (BUF*, HB*). Each one is put in the class of the endpoints
that its output reaches through further hold buffers:

  scan_in    only SI pins of scan flops
  data       only D pins of flops or latches
  sram       only SRAM macro pins
  logic      only other cell inputs
  port       only output ports
  mixed      more than one of these

and is also counted by its first load (another hold buffer or an endpoint).
The count is held to HOLD_BUFFER_MAX when that is given, either a number of
buffers or a share of the placed standard cells such as 7% (fill, decap,
tap cells and macros not counted). Prints a table and one verdict line;
fails on a missing or unparsed DEF, a design with no buffers at all, or a
hold buffer whose output net is not found.

  count_hold_buffers.py FINAL.def [HOLD_BUFFER_MAX]
"""
import re
import sys
from collections import Counter


def fail(message):
    print(f'FAIL hold_buffers: {message}')
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    components = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS', text, re.M | re.S)
    nets = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS', text, re.M | re.S)
    if not components or not nets:
        fail(f'{path} has no COMPONENTS or NETS section')
    masters = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)', components.group(2), re.M):
        masters[match.group(1)] = match.group(2)
    if len(masters) != int(components.group(1)):
        fail(f'{path}: {len(masters)} components read, {components.group(1)} declared')
    # Each net: its name and the (instance pin) pairs before the routing
    connections = {}
    count = 0
    for block in re.split(r'^\s*- ', nets.group(2), flags=re.M)[1:]:
        head = block.split('+', 1)[0]
        name = head.split(None, 1)[0]
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        connections[name] = pins
        count += 1
    if count != int(nets.group(1)):
        fail(f'{path}: {count} nets read, {nets.group(1)} declared')
    return masters, connections


def is_hold_buffer(name, master):
    return name.startswith('hold') and re.match(r'^(BUF|HB)', master) is not None


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    masters, connections = read_def(path)
    limit = None
    if len(sys.argv) == 3 and sys.argv[2].endswith('%'):
        placed = [m for m in masters.values() if not re.match(r'^(FILLER|DECAP|TAPCELL|fakeram)', m)]
        share = float(sys.argv[2][:-1])
        limit = int(share * len(placed) / 100)
        print(f'Placed standard cells: {len(placed)}, so {sys.argv[2]} allows {limit} hold buffers')
    elif len(sys.argv) == 3:
        limit = int(sys.argv[2])
    if not any(re.match(r'^(BUF|HB)', m) for m in masters.values()):
        fail(f'{path} holds no buffer at all')
    holds = {name for name, master in masters.items() if is_hold_buffer(name, master)}

    # Loads of each hold buffer's output net
    output_loads = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst in holds and pin == 'Y':
                output_loads[inst] = [(i, p) for i, p in pins if not (i == inst and p == 'Y')]
    missing = holds - set(output_loads)
    if missing:
        fail(f'{len(missing)} hold buffers drive no net, for example {sorted(missing)[0]}')

    def endpoint_class(inst, pin):
        if inst == 'PIN':
            return 'port'
        master = masters.get(inst)
        if master is None:
            fail(f'net load {inst} is not a component')
        if master.startswith('fakeram'):
            return 'sram'
        if pin == 'SI' and master.startswith('SDFH'):
            return 'scan_in'
        if pin == 'D' and re.match(r'^(SDFH|DFF|DLL)', master):
            return 'data'
        return 'logic'

    def classes_below(inst, seen):
        found = set()
        for load, pin in output_loads[inst]:
            if load in holds:
                if load not in seen:
                    seen.add(load)
                    found |= classes_below(load, seen)
            else:
                found.add(endpoint_class(load, pin))
        return found

    by_class = Counter()
    by_first_load = Counter()
    by_master = Counter()
    for inst in sorted(holds):
        found = classes_below(inst, {inst})
        by_class['mixed' if len(found) > 1 else (found.pop() if found else 'nothing')] += 1
        loads = output_loads[inst]
        if any(load in holds for load, _ in loads):
            by_first_load['another hold buffer'] += 1
        else:
            first = {endpoint_class(load, pin) for load, pin in loads}
            by_first_load['mixed' if len(first) > 1 else (first.pop() if first else 'nothing')] += 1
        by_master[masters[inst]] += 1

    print(f'Hold buffers of {path}: {len(holds)}')
    print('  by the endpoints reached: ' + ', '.join(f'{k} {v}' for k, v in sorted(by_class.items())))
    print('  by the first load: ' + ', '.join(f'{k} {v}' for k, v in sorted(by_first_load.items())))
    print('  by cell: ' + ', '.join(f'{k} {v}' for k, v in sorted(by_master.items())))
    if by_class.get('nothing'):
        fail(f'{by_class["nothing"]} hold buffers reach no endpoint')
    if limit is None:
        print(f'INFO hold_buffers: {len(holds)}, no target given')
        return
    verdict = 'PASS' if len(holds) <= limit else 'FAIL'
    print(f'{verdict} hold_buffers: {len(holds)}, target at most {limit}')
    if verdict != 'PASS':
        sys.exit(1)


if __name__ == '__main__':
    main()
