#!/usr/bin/env python3
"""Hold the loop groups' setup slack at the slow corner to their floors.

Reads the table of the flow's final timing report (flow/report_timing.tcl:
corner, group, setup WNS, ...) and compares the setup WNS of each named
path group at the slow corner with its floor in ps, and reports the
group's setup and hold at the fast corner. Fails on a missing report, a
missing table or group at either corner, or an unparsed figure.

  check_loop_slack.py REPORT GROUP=FLOOR [GROUP=FLOOR ...]
"""
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    report = sys.argv[1]
    floors = {}
    for item in sys.argv[2:]:
        group, _, floor = item.partition('=')
        floors[group] = float(floor)
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        print(f'FAIL loop_slack: cannot read {report}: {error}')
        sys.exit(1)
    if not any(line.split()[:2] == ['corner', 'group'] for line in lines if line.strip()):
        print(f'FAIL loop_slack: {report} has no slack table')
        sys.exit(1)
    found = {}
    fast = {}
    for line in lines:
        cells = line.split()
        if len(cells) == 8 and cells[0] in ('slow', 'fast') and cells[1] in floors:
            try:
                figures = (float(cells[2]), float(cells[5]))
            except ValueError:
                print(f'FAIL loop_slack: unparsed slack in "{line.strip()}"')
                sys.exit(1)
            if cells[0] == 'slow':
                found[cells[1]] = figures[0]
            else:
                fast[cells[1]] = figures
    failed = False
    for group, floor in floors.items():
        if group not in found:
            print(f'FAIL loop_slack: no slow-corner row for {group} in {report}')
            failed = True
            continue
        verdict = 'PASS' if found[group] >= floor else 'FAIL'
        failed |= verdict == 'FAIL'
        print(f'{verdict} loop_slack: {group} setup WNS at slow {found[group]:.1f} ps, floor {floor:.1f} ps')
        if group in fast:
            print(f'NOTE loop_slack: {group} at fast, setup WNS {fast[group][0]:.1f} ps and hold WNS '
                  f'{fast[group][1]:.1f} ps (reported, not judged)')
        else:
            print(f'FAIL loop_slack: no fast-corner row for {group} in {report}')
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
