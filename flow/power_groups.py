#!/usr/bin/env python3
"""Instance groups of a sign-off power report, largest first."""

import argparse
import csv
import re
import sys

FLOW_CLASSES = [
    (r'^clock_gate_\d+(_\d+)?$', 'functional clock gates'),
    (r'^u_(core|apb)_gate\d*\.u_gate$', 'group clock gates'),
    (r'^u_\w+_clock_mux\.u_mux$', 'clock muxes'),
    (r'^delaybuf_\d+_', 'clock latency balancing buffers'),
    (r'^(core|apb)_balance_', 'group gate balancing buffers'),
    (r'^sram_clock_delay_', 'SRAM clock delay buffers'),
    (r'^branch_delay_\d+$', 'clock branch delay buffers'),
    (r'^electrical_buffer_\d+$', 'slew and load buffers'),
    (r'^clkbuf_.*(clock_gate_\d+_\d+_gclk|__\d+_)$', 'clock tree behind functional gates'),
    (r'^(clkbuf_|clkload\d+$)', 'clock tree ahead of functional gates'),
    (r'^hold\d+$', 'hold buffers'),
    (r'^sram_pin_buffer_\d+$', 'SRAM pin buffers'),
    (r'^spare_', 'spare cells'),
    (r'^(place|wire|input|output|rebuffer|split|max_length|load_slew|fanout|max_cap)\d+$', 'repair and port buffers'),
    (r'^fanout_tree_\d+_', 'fanout tree buffers'),
    (r'^_\d+_$', 'synthesized logic'),
]


def classify(name, cell):
    if cell.startswith('RM_IHPSG13'):
        return 'SRAM ' + re.sub(r'\d+', 'N', name.split('.')[0])
    if cell in ('sg13g2_tielo', 'sg13g2_tiehi'):
        return 'tie cells'
    if cell.startswith(('sg13g2_fill', 'sg13g2_decap')) or cell == 'sg13g2_antennanp':
        return 'fill and diodes'
    for pattern, label in FLOW_CLASSES:
        if re.search(pattern, name):
            return label
    if '.' in name and re.search(r'\$_[A-Z]+', name):
        base = re.sub(r'\$_.*$', '', name)
        base = re.sub(r'\[\d+\]', '', base)
        return 'registers ' + base
    if cell.startswith(('sg13g2_sdf', 'sg13g2_df', 'sg13g2_dl')):
        return 'registers ' + re.sub(r'\[\d+\]', '', name)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('instances', help='instances.tsv of a sign-off power run')
    parser.add_argument('--top', type=int, default=10)
    args = parser.parse_args()

    groups = {}
    total = 0.0
    with open(args.instances) as handle:
        rows = csv.DictReader(handle, delimiter='\t')
        for field in ('instance', 'cell', 'total_w'):
            if field not in (rows.fieldnames or []):
                sys.exit(f'power_groups: no {field} column in {args.instances}')
        for row in rows:
            label = classify(row['instance'], row['cell'])
            if label is None:
                sys.exit(f"power_groups: no group for {row['instance']} ({row['cell']})")
            watts = float(row['total_w'])
            count, power = groups.get(label, (0, 0.0))
            groups[label] = (count + 1, power + watts)
            total += watts
    if not groups:
        sys.exit(f'power_groups: no instance in {args.instances}')

    print(f'total {total * 1e3:.2f} mW over {sum(c for c, _ in groups.values())} instances')
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    for label, (count, power) in ranked[:args.top]:
        print(f'{power * 1e3:8.2f} mW  {100 * power / total:5.1f}%  {count:6d}  {label}')


if __name__ == '__main__':
    main()
