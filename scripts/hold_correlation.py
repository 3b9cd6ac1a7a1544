#!/usr/bin/env python3
"""Hold endpoints: requirement by class, and the flow's slack against sign-off's.

Reads the rows of scripts/hold_endpoints.tcl and, for the correlation, the
per-endpoint facts that the sign-off run leaves (sta.tsv of the func and
shift modes at FF). Prints tables in ps. Fails on a file that has no rows,
an unparsed row, or endpoints that do not match between the two sides.

  hold_correlation.py classes TREE.tsv [MARGIN]
  hold_correlation.py correlate FLOW.tsv SIGNOFF_FUNC.tsv SIGNOFF_SHIFT.tsv
"""
import statistics
import sys


def read_rows(path):
    rows = {}
    with open(path) as f:
        header = f.readline().rstrip('\n').split('\t')
        if header[:3] != ['endpoint', 'class', 'slack_ps']:
            sys.exit(f'FAIL {path}: not a hold endpoint table')
        for number, line in enumerate(f, 2):
            cells = line.rstrip('\n').split('\t')
            if len(cells) != len(header):
                sys.exit(f'FAIL {path}:{number}: unparsed row')
            row = dict(zip(header, cells))
            try:
                for key in ('slack_ps', 'hold_ps', 'uncertainty_ps'):
                    row[key] = float(row[key])
                # A port or a latch launches no clock edge at its pin
                for key in ('data_path_ps', 'skew_ps'):
                    row[key] = None if row[key] == '-' else float(row[key])
            except ValueError:
                sys.exit(f'FAIL {path}:{number}: unparsed number')
            rows[row['endpoint']] = row
    if not rows:
        sys.exit(f'FAIL {path}: no rows')
    return rows


def read_signoff(path):
    """Worst hold slack of each endpoint pin, in ps, from a sign-off sta.tsv."""
    slack = {}
    with open(path) as f:
        for line in f:
            cells = line.rstrip('\n').split('\t')
            if cells[0] != 'slack' or cells[1] != 'min':
                continue
            if len(cells) < 7:
                sys.exit(f'FAIL {path}: unparsed slack row: {line.strip()}')
            pin = cells[5]
            value = float(cells[4]) * 1000.0
            slack[pin] = min(value, slack.get(pin, value))
    if not slack:
        sys.exit(f'FAIL {path}: no hold slack rows')
    return slack


def quantile(values, q):
    values = sorted(values)
    return values[min(len(values) - 1, max(0, int(round(q * (len(values) - 1)))))]


def median(values):
    values = [v for v in values if v is not None]
    return statistics.median(values) if values else float('nan')


def classes(path, margin):
    rows = read_rows(path)
    by_class = {}
    for row in rows.values():
        by_class.setdefault(row['class'], []).append(row)
    print(f'{path}: {len(rows)} hold endpoints; medians over the endpoints under {margin:g} ps '
          f'(data path and skew from flip-flops only)')
    print(f"{'class':12} {'ends':>6} {'<0':>6} {'<margin':>7} {'slack':>7} {'data':>7} "
          f"{'skew':>7} {'hold':>6} {'unc':>5} {'short':>7} {'sum_short':>9}")
    for name in sorted(by_class):
        group = by_class[name]
        under = [r for r in group if r['slack_ps'] < margin]
        failing = sum(1 for r in group if r['slack_ps'] < 0)
        if under:
            short = [margin - r['slack_ps'] for r in under]
            print(f"{name:12} {len(group):6d} {failing:6d} {len(under):7d} "
                  f"{median(r['slack_ps'] for r in under):7.1f} "
                  f"{median(r['data_path_ps'] for r in under):7.1f} "
                  f"{median(r['skew_ps'] for r in under):7.1f} "
                  f"{median(r['hold_ps'] for r in under):6.1f} "
                  f"{median(r['uncertainty_ps'] for r in under):5.1f} "
                  f"{statistics.median(short):7.1f} {sum(short):9.0f}")
        else:
            print(f'{name:12} {len(group):6d} {failing:6d} {0:7d}')
    scan = [r for r in rows.values() if r['class'] == 'scan_in' and r['slack_ps'] < margin
            and r['skew_ps'] is not None]
    if scan:
        skews = [r['skew_ps'] for r in scan]
        later = sum(1 for v in skews if v > 0)
        print(f'scan_in under the margin: {later} of {len(scan)} with the capture clocked later '
              f'than the launch; skew quartiles {quantile(skews, 0.25):.1f} / '
              f'{quantile(skews, 0.5):.1f} / {quantile(skews, 0.75):.1f}, '
              f'slack without the skew: median {median(r["slack_ps"] + r["skew_ps"] for r in scan):.1f}')
    for threshold in (0, 5, 10, 15, 20):
        print(f'endpoints under {threshold:2d} ps: ' + ', '.join(
            f'{name} {sum(1 for r in by_class[name] if r["slack_ps"] < threshold)}'
            for name in sorted(by_class)))


def correlate(flow_path, func_path, shift_path):
    flow = read_rows(flow_path)
    func = read_signoff(func_path)
    shift = read_signoff(shift_path)
    pairs = []
    missing = 0
    for pin, row in flow.items():
        values = [s[pin] for s in (func, shift) if pin in s]
        if not values:
            missing += 1
            continue
        pairs.append((row['class'], row['slack_ps'], min(values)))
    if missing > len(flow) // 100:
        sys.exit(f'FAIL {missing} of {len(flow)} flow endpoints have no sign-off slack')
    print(f'{flow_path} against sign-off: {len(pairs)} endpoints matched, {missing} without a sign-off slack')
    print('difference = sign-off slack minus the flow\'s; a negative one is where the flow was optimistic')
    print(f"{'class':12} {'ends':>6} {'flow_min':>8} {'so_min':>8} {'mean':>7} {'p0.1':>7} "
          f"{'p1':>7} {'min':>7} {'max':>7} {'r':>6}")
    by_class = {}
    for item in pairs:
        by_class.setdefault(item[0], []).append(item)
    by_class['all'] = pairs
    for name in sorted(by_class):
        group = by_class[name]
        diffs = [s - f for _, f, s in group]
        xs = [f for _, f, _ in group]
        ys = [s for _, _, s in group]
        r = statistics.correlation(xs, ys) if len(group) > 2 and len(set(xs)) > 1 else float('nan')
        print(f'{name:12} {len(group):6d} {min(xs):8.1f} {min(ys):8.1f} {statistics.mean(diffs):7.1f} '
              f'{quantile(diffs, 0.001):7.1f} {quantile(diffs, 0.01):7.1f} {min(diffs):7.1f} '
              f'{max(diffs):7.1f} {r:6.3f}')
    near = [(f, s) for _, f, s in pairs if f < 30]
    if near:
        diffs = [s - f for f, s in near]
        print(f'endpoints under 30 ps in the flow: {len(near)}, difference mean {statistics.mean(diffs):.1f}, '
              f'p0.1 {quantile(diffs, 0.001):.1f}, min {min(diffs):.1f}')


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == 'classes':
        classes(sys.argv[2], float(sys.argv[3]) if len(sys.argv) > 3 else 20.0)
    elif len(sys.argv) == 5 and sys.argv[1] == 'correlate':
        correlate(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == '__main__':
    main()
