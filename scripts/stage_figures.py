#!/usr/bin/env python3
"""Setup and hold after each stage of a level, from the stage reports.

usage: stage_figures.py BUILD_DIR

Prints one line a stage: setup WNS and TNS at slow in the func mode, the
worst hold at fast and at slow over both modes, and utilization where the
stage gives it. A stage report that exists but lacks its timing lines is an
error; a stage not yet run is left out.
"""
import glob
import os
import re
import sys

MODE = re.compile(r'^(.*), mode (func|shift)$')
FIGURE = re.compile(r'^\s*(setup at slow|hold at fast|hold at slow)\s+WNS\s+(\S+) ns\s+TNS\s+(\S+) ns')
AREA = re.compile(r'utilization (\S+) %')


def sections(path):
    """Title -> {mode: {figure: (wns, tns)}} in file order."""
    result = {}
    title = None
    for line in open(path):
        line = line.rstrip('\n')
        match = MODE.match(line)
        if match:
            title, mode = match.groups()
            result.setdefault(title, {})[mode] = {}
            continue
        match = FIGURE.match(line)
        if match and title is not None:
            result[title][mode][match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return result


def row(stage, modes, utilization=''):
    for mode in ('func', 'shift'):
        for figure in ('setup at slow', 'hold at fast', 'hold at slow'):
            if figure not in modes.get(mode, {}):
                raise SystemExit('stage_figures: %s has no "%s" line in mode %s' % (stage, figure, mode))
    setup = modes['func']['setup at slow']
    hold_fast = min(modes[m]['hold at fast'][0] for m in ('func', 'shift'))
    hold_slow = min(modes[m]['hold at slow'][0] for m in ('func', 'shift'))
    return '%-34s %8.3f %10.3f %8.3f %8.3f  %s' % (stage, setup[0], setup[1], hold_fast, hold_slow, utilization)


def utilization(path):
    match = AREA.search(open(path).read())
    return match.group(1) + ' %' if match else ''


def main():
    build = sys.argv[1]
    reports = os.path.join(build, 'reports')
    lines = ['%-34s %8s %10s %8s %8s  %s' % ('stage (func setup, worst hold)', 'WNS', 'TNS', 'hold f', 'hold s', 'utilization')]

    place = os.path.join(reports, 'place_timing.txt')
    if os.path.exists(place):
        text = open(place).read()
        match = re.search(r'^design\s+WNS\s+(\S+) ns\s+TNS\s+(\S+) ns', text, re.M)
        if not match:
            raise SystemExit('stage_figures: %s has no design line' % place)
        area = os.path.join(reports, 'place_area.txt')
        share = ''
        if os.path.exists(area):
            found = re.search(r'utilization\s+(\S+) %', open(area).read())
            share = found.group(1) + ' %' if found else ''
        lines.append('%-34s %8.3f %10.3f %8s %8s  %s' % ('placement (estimate, setup only)', float(match.group(1)), float(match.group(2)), '-', '-', share))

    staged = [
        ('cts.txt', 'placement parasitics', 'clock tree'),
        ('groute.txt', 'global-route parasitics, after repair and antennas', 'global route, after repair'),
    ]
    for name, title, stage in staged:
        path = os.path.join(reports, name)
        if os.path.exists(path):
            found = sections(path)
            if title not in found and name == 'groute.txt':
                title = 'global-route parasitics, after repair, before rerouting'
            if title not in found:
                raise SystemExit('stage_figures: %s has no section "%s"' % (path, title))
            lines.append(row(stage, found[title], utilization(path)))

    route = os.path.join(reports, 'route.txt')
    if os.path.exists(route) and 'setup at slow' in open(route).read():
        text = open(route).read()
        setup = re.search(r'^setup at slow\s+WNS\s+(\S+) ns\s+TNS\s+(\S+) ns', text, re.M)
        hold = re.search(r'^hold at fast\s+WNS\s+(\S+) ns', text, re.M)
        if not setup or not hold:
            raise SystemExit('stage_figures: %s has no timing lines' % route)
        lines.append('%-34s %8.3f %10.3f %8.3f %8s' % ('global route again, func only', float(setup.group(1)), float(setup.group(2)), float(hold.group(1)), '-'))

    rounds = sorted(glob.glob(os.path.join(reports, 'eco_[0-9]*.txt')), key=lambda p: int(re.search(r'eco_(\d+)', p).group(1)))
    for path in rounds:
        number = re.search(r'eco_(\d+)', path).group(1)
        found = sections(path)
        before = [t for t in found if t.startswith('extracted parasitics, before')]
        after = [t for t in found if t.startswith('extracted parasitics, after')]
        if number == '1':
            if not before:
                raise SystemExit('stage_figures: %s has no extracted timing before the round' % path)
            lines.append(row('extracted, before ECO', found[before[0]]))
        if after:
            lines.append(row('after ECO round %s' % number, found[after[0]]))
        elif not open(path).read().count('nothing left to repair'):
            raise SystemExit('stage_figures: %s has no timing after the round' % path)

    final = os.path.join(reports, 'final.txt')
    if os.path.exists(final):
        found = sections(final)
        if 'extracted parasitics' not in found:
            raise SystemExit('stage_figures: %s has no extracted timing' % final)
        lines.append(row('final', found['extracted parasitics'], utilization(final)))

    if len(lines) == 1:
        raise SystemExit('stage_figures: no stage report in %s' % reports)
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
