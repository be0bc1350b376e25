#!/usr/bin/env python3
# Spoiled copies of a build for the power table

import json
import os
import sys


def linked_copy(source, target, keep):
    # Link every entry of a folder but those that the caller writes itself
    os.makedirs(target)
    for entry in os.listdir(source):
        if entry not in keep:
            os.symlink(os.path.join(source, entry), os.path.join(target, entry))


def spoiled_build(build, bank, folder, spoil):
    build = os.path.abspath(build)
    linked_copy(build, folder, {'signoff'})
    linked_copy(os.path.join(build, 'signoff'), os.path.join(folder, 'signoff'), {bank})
    source = os.path.join(build, 'signoff', bank)
    target = os.path.join(folder, 'signoff', bank)
    linked_copy(source, target, {'power', 'report.json'})
    linked_copy(os.path.join(source, 'power'), os.path.join(target, 'power'), {'instances.tsv'})
    with open(os.path.join(source, 'power', 'instances.tsv')) as handle:
        lines = handle.readlines()
    with open(os.path.join(source, 'report.json')) as handle:
        report = json.load(handle)
    spoil(lines, report)
    with open(os.path.join(target, 'power', 'instances.tsv'), 'w') as handle:
        handle.writelines(lines)
    with open(os.path.join(target, 'report.json'), 'w') as handle:
        json.dump(report, handle, indent=1)


def cut_line(lines, report):
    # Cut the line of the instance with the most power in half
    index = max(range(1, len(lines)), key=lambda i: float(lines[i].split('\t')[-1]))
    lines[index] = lines[index][:len(lines[index]) // 2] + '\n'
    print(f'power-table-bad: instances.tsv line {index + 1} cut to {lines[index].strip()!r}')


def drop_figure(lines, report):
    del report['figures']['clock_power_mw']
    print('power-table-bad: clock_power_mw taken out of report.json')


def main():
    if len(sys.argv) != 4:
        print('usage: power_table_bad.py BUILD BANK_RUN FOLDER')
        return 1
    build, bank, folder = sys.argv[1:]
    if not os.path.isdir(os.path.join(build, 'signoff', bank)):
        print(f'power-table-bad: no sign-off run {bank} in {build}')
        return 1
    spoiled_build(build, bank, os.path.join(folder, 'cut'), cut_line)
    spoiled_build(build, bank, os.path.join(folder, 'figure'), drop_figure)
    return 0


if __name__ == '__main__':
    sys.exit(main())
