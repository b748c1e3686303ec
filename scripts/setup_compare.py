#!/usr/bin/env python3
"""End-by-end setup slack of the flow against sign-off's, on the worst endpoints."""
import argparse
import os
import statistics
import sys

FLOW_COLUMNS = ['endpoint', 'role', 'startpoint', 'launch_clock', 'capture_clock', 'slack_ps', 'arrival_ps',
                'required_ps', 'launch_ps', 'clock_to_q_ps', 'cell_ps', 'wire_ps', 'capture_ps', 'crpr_ps',
                'setup_ps']
NUMBERS = ['slack_ps', 'arrival_ps', 'required_ps', 'cell_ps', 'wire_ps', 'crpr_ps', 'setup_ps']
OPTIONAL_NUMBERS = ['launch_ps', 'clock_to_q_ps', 'capture_ps']
PARTS = ['launch', 'clock_to_q', 'cells', 'wires', 'capture', 'crpr', 'setup']


class InputError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f'{where}: "{text}" is not a number') from None


def read_flow(path):
    if not os.path.isfile(path):
        raise InputError(f'{path}: no such file')
    with open(path) as table:
        lines = table.read().split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    if not lines or lines[0].split('\t') != FLOW_COLUMNS:
        raise InputError(f'{path}: the header is not that of flow/setup_endpoints.tcl')
    closing = lines[-1].split('\t')
    if len(closing) != 2 or closing[0] != 'end':
        raise InputError(f'{path}: no closing line, so the table was cut short')
    rows = {}
    body = lines[1:-1]
    if int(number(closing[1], f'{path}: closing line')) != len(body):
        raise InputError(f'{path}: the closing line counts {closing[1]} rows and the table holds {len(body)}')
    for index, line in enumerate(body, start=2):
        fields = line.split('\t')
        where = f'{path}:{index}'
        if len(fields) != len(FLOW_COLUMNS):
            raise InputError(f'{where}: {len(fields)} fields, {len(FLOW_COLUMNS)} expected')
        row = dict(zip(FLOW_COLUMNS, fields))
        for column in NUMBERS:
            row[column] = number(row[column], where)
        for column in OPTIONAL_NUMBERS:
            row[column] = None if row[column] == '-' else number(row[column], where)
        key = plain(row['endpoint'])
        if key not in rows or row['slack_ps'] < rows[key]['slack_ps']:
            rows[key] = row
    if not rows:
        raise InputError(f'{path}: no endpoints')
    return rows


def read_signoff(path, side='max'):
    if os.path.isdir(path):
        raise InputError(f'{path}: a folder; give timing/MODE/CORNER/sta.tsv of the sign-off run')
    if not os.path.isfile(path):
        raise InputError(f'{path}: no such file')
    rows = {}
    ended = False
    with open(path) as facts:
        for index, line in enumerate(facts, start=1):
            fields = line.rstrip('\n').split('\t')
            if ended:
                raise InputError(f'{path}:{index}: lines after the closing one')
            if fields[0] == 'end':
                ended = True
                continue
            if fields[0] != 'slack' or len(fields) < 2 or fields[1] != side:
                continue
            if len(fields) != 7:
                raise InputError(f'{path}:{index}: {len(fields)} fields in a slack line, 7 expected')
            _, _, role, _, slack, endpoint, startpoint = fields
            slack = number(slack, f'{path}:{index}') * 1000.0
            key = plain(endpoint)
            if key not in rows or slack < rows[key]['slack_ps']:
                rows[key] = {'endpoint': endpoint, 'role': role, 'startpoint': startpoint, 'slack_ps': slack}
    if not ended:
        raise InputError(f'{path}: no closing line, so sign-off\'s timing run did not finish')
    if not rows:
        raise InputError(f'{path}: no setup slack lines')
    return rows


def parts(row):
    launch = row['arrival_ps'] - row['cell_ps'] - row['wire_ps']
    clock_to_q = row['clock_to_q_ps'] if row['clock_to_q_ps'] is not None else 0.0
    return {
        'launch': launch - clock_to_q,
        'clock_to_q': clock_to_q,
        'cells': row['cell_ps'],
        'wires': row['wire_ps'],
        'capture': row['capture_ps'] if row['capture_ps'] is not None else 0.0,
        'crpr': row['crpr_ps'],
        'setup': row['setup_ps'],
    }


# Share of each part in the slack difference, positive where the flow reads better
def contributions(flow, other):
    mine, theirs = parts(flow), parts(other)
    sign = {'launch': -1, 'clock_to_q': -1, 'cells': -1, 'wires': -1, 'capture': 1, 'crpr': 1, 'setup': -1}
    shares = {part: sign[part] * (mine[part] - theirs[part]) for part in PARTS}
    shares['rest'] = flow['slack_ps'] - other['slack_ps'] - sum(shares.values())
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--flow', required=True, help="table of flow/setup_endpoints.tcl on the flow's parasitics")
    parser.add_argument('--signoff', required=True, help="sign-off's timing/func/SS/sta.tsv")
    parser.add_argument('--explain', help="table of flow/setup_endpoints.tcl on sign-off's parasitics")
    parser.add_argument('--count', type=int, default=100, help='worst endpoints compared')
    parser.add_argument('--rank', choices=['signoff', 'flow'], default='signoff', help='whose slack picks the worst')
    parser.add_argument('--detail', type=int, default=10, help='largest differences broken down by part')
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        signoff = read_signoff(args.signoff)
        explain = read_flow(args.explain) if args.explain else None
        ranked = signoff if args.rank == 'signoff' else flow
        chosen = sorted(ranked, key=lambda key: ranked[key]['slack_ps'])[:args.count]
        if len(chosen) < args.count:
            raise InputError(f'only {len(chosen)} endpoints to compare, {args.count} asked for')
        for key in chosen:
            for name, table in (('flow', flow), ('sign-off', signoff), ('explain', explain)):
                if table is not None and key not in table:
                    raise InputError(f'{key}: missing from the {name} table')
    except InputError as error:
        print(f'setup_compare: {error}', file=sys.stderr)
        return 2

    # End by end
    columns = '%4s  %-72s %9s %9s %8s'
    head = ('rank', 'endpoint', 'flow_ps', 'signoff_ps', 'diff_ps')
    if explain:
        columns += ' %12s %11s'
        head += ('explained_ps', 'residual_ps')
    print(columns % head)
    differences = []
    residuals = []
    for rank, key in enumerate(chosen, start=1):
        difference = flow[key]['slack_ps'] - signoff[key]['slack_ps']
        differences.append(difference)
        values = (rank, key, f"{flow[key]['slack_ps']:.2f}", f"{signoff[key]['slack_ps']:.2f}", f'{difference:+.2f}')
        if explain:
            residual = explain[key]['slack_ps'] - signoff[key]['slack_ps']
            residuals.append(residual)
            values += (f"{explain[key]['slack_ps']:.2f}", f'{residual:+.2f}')
        print(columns % values)

    # Summary
    print()
    print(f'{len(chosen)} worst endpoints by {args.rank} slack, flow minus sign-off (ps): '
          f'mean {statistics.mean(differences):+.2f}, min {min(differences):+.2f}, max {max(differences):+.2f}; '
          f'flow lower on {sum(1 for value in differences if value < 0)}')
    print(f"worst slack (ps): flow {min(row['slack_ps'] for row in flow.values()):.2f}, "
          f"sign-off {min(row['slack_ps'] for row in signoff.values()):.2f}")
    other_rank = flow if args.rank == 'signoff' else signoff
    other_worst = set(sorted(other_rank, key=lambda key: other_rank[key]['slack_ps'])[:args.count])
    print(f'endpoints in both lists of the {args.count} worst: {len(other_worst & set(chosen))}')
    if not explain:
        return 0
    print(f"flow's timer on sign-off's parasitics minus sign-off (ps): mean {statistics.mean(residuals):+.2f}, "
          f'min {min(residuals):+.2f}, max {max(residuals):+.2f}')

    # Parts of the path
    print()
    print("Parts: flow minus flow's timer on sign-off's parasitics, in ps of slack (positive: the flow reads better);")
    print('diff: flow minus sign-off')
    shares = {key: contributions(flow[key], explain[key]) for key in chosen}
    print('%-72s %8s ' % ('endpoint', 'diff') + ' '.join('%10s' % part for part in PARTS + ['rest']) + '  same_start')
    largest = sorted(chosen, key=lambda key: abs(flow[key]['slack_ps'] - signoff[key]['slack_ps']), reverse=True)
    for key in largest[:args.detail]:
        same = plain(flow[key]['startpoint']) == plain(explain[key]['startpoint'])
        print('%-72s %+8.2f ' % (key, flow[key]['slack_ps'] - signoff[key]['slack_ps'])
              + ' '.join('%+10.2f' % shares[key][part] for part in PARTS + ['rest']) + ('  yes' if same else '  no'))
    means = {part: statistics.mean(shares[key][part] for key in chosen) for part in PARTS + ['rest']}
    print('%-72s %+8.2f ' % (f'mean of the {len(chosen)}', statistics.mean(differences))
          + ' '.join('%+10.2f' % means[part] for part in PARTS + ['rest']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
