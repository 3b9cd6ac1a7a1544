#!/usr/bin/env python3
"""Add hold buffers to a routed DEF.

Spoils the final DEF for the hold-buffer count: 6,000 more BUFx2 cells named
as hold buffers, each driving a net of its own to the scan_out[0] port, are
added to the components and nets, with the declared counts raised. Without
arguments the DEF build/flow/final.def is spoiled in place.
"""
import re
import sys

ADDED = 6000


def main():
    source = sys.argv[1] if len(sys.argv) > 1 else 'build/flow/final.def'
    target = sys.argv[2] if len(sys.argv) > 2 else source
    text = open(source).read()
    components = re.search(r'^COMPONENTS (\d+) ;\n', text, re.M)
    nets = re.search(r'^NETS (\d+) ;\n', text, re.M)
    if not components or not nets:
        sys.exit(f'add_hold_buffers: {source} has no COMPONENTS or NETS section')
    new_components = ''.join(
        f'    - hold_fault_{i} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n' for i in range(ADDED))
    new_nets = ''.join(
        f'    - hold_fault_net_{i} ( hold_fault_{i} Y ) ( PIN scan_out[0] ) + USE SIGNAL ;\n'
        for i in range(ADDED))
    # Later section first, so that the earlier match positions stay valid
    text = (text[:nets.start()] + f'NETS {int(nets.group(1)) + ADDED} ;\n' + new_nets
            + text[nets.end():])
    text = (text[:components.start()] + f'COMPONENTS {int(components.group(1)) + ADDED} ;\n'
            + new_components + text[components.end():])
    open(target, 'w').write(text)
    print(f'add_hold_buffers: wrote {target} with {ADDED} more hold buffers')


if __name__ == '__main__':
    main()
