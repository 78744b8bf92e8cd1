#!/usr/bin/env python3
"""Port registers' clock window: one round of choices.

Reads the measurements of flow/lib/clock_window.tcl at SS and FF and moves each clock leaf whose
port registers lie outside the window by one step on a ladder of threshold flavours of the leaf
and of the delay buffer that drives it (a fanout-one buffer), slower for a leaf that is early at
either corner and faster for one that is late. A swap between flavours keeps the footprint and
the pins, so the routed wires stay as they are. A leaf that is early at one corner and late at the
other, or at the end of its ladder, or that would return to a state it has had, is left and
listed. The swaps so far are in SWAPS (lines of "instance master"); the states each leaf has had
are in HISTORY. Exit status 0 when a leaf moved, 3 when none did, 1 on an error.

With --removals FILE, for a round that may reroute, the choice is instead which delay buffers to
take out: a flavour step moves a leaf by about 6 ps at SS but under 2 ps at FF, while a buffer's
own delay is about half as long at FF as at SS, so a leaf late at FF with room at SS loses the
fanout-one delay buffer ahead of it when the buffer's measured delay at each corner leaves no port
register of the leaf early at either corner (at SS within what a flavour round can lift again);
a leaf still late after the removal loses the buffer too. With --branches SS FF (each corner's
branch buffers above the leaves, with the balance's delay buffers ahead of each), a branch buffer
whose leaves' port registers are still late loses those delay buffers too, nearest it first,
while none of its port registers ends early: the balance delays a branch buffer that drives
registers itself by what they need, and every leaf below takes that delay. The buffers are
written to FILE.

With --chains CHAINS (the FF measurement's chains of fanout-one buffers above each leaf, with the
wire delay into each) and --moves FILE as well, a leaf still late at FF after that choice, whose
chain holds a buffer at the end of at least MOVE_WIRE ps of wire, gets that buffer (the one with
the longest such wire) moved to the midpoint of the wire by the ECO (flow/lib/clock_moves.tcl).
A wire's delay grows with the square of its length, so the move takes about half of it at both
corners, where a flavour step takes 6 ps at SS and under 2 ps at FF; the flavour rounds after
the route give the leaf back what it needs at SS. The buffers are written to FILE.
"""
import argparse
import json
import re
import sys

FLAVOUR = re.compile(r'^(.+)_ASAP7_75t_(SL|L|R)$')
# From fastest to slowest: (delay buffer, leaf)
LADDER = [('SL', 'SL'), ('SL', 'L'), ('L', 'L'), ('R', 'L'), ('R', 'R')]
LEAF_ONLY = ['SL', 'L', 'R']
# What a flavour round can still add at SS to a leaf after its delay buffer is removed, in ps
LIFT = 6.0
# The least wire delay into a fanout-one buffer, at FF, that a move to the wire's midpoint serves
MOVE_WIRE = 15.0


def read_stats(path):
    leaves = {}
    figure = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'figure' and len(fields) == 2:
                figure = float(fields[1])
                continue
            if len(fields) != 9:
                raise SystemExit(f'clock_window: {path}:{number}: cannot read "{line.strip()}"')
            leaf, leaf_master, parent, parent_master, fanout, count, low, high, delay = fields
            leaves[leaf] = dict(leaf_master=leaf_master, parent=parent, parent_master=parent_master,
                                fanout=int(fanout), count=int(count), low=float(low), high=float(high),
                                delay=float(delay))
    if figure is None or not leaves:
        raise SystemExit(f'clock_window: {path} has no figure or no leaf')
    return figure, leaves


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) % 2 != 1:
                raise SystemExit(f'clock_window: {path}:{number}: a buffer without its wire delay')
            try:
                chains[fields[0]] = [(fields[i], float(fields[i + 1])) for i in range(1, len(fields), 2)]
            except ValueError:
                raise SystemExit(f'clock_window: {path}:{number}: unreadable wire delay')
    return chains


def read_branches(path):
    branches = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 2 or len(fields) % 2 != 0:
                raise SystemExit(f'clock_window: {path}:{number}: cannot read "{line.strip()}"')
            try:
                delays = [(fields[i], float(fields[i + 1])) for i in range(2, len(fields), 2)]
            except ValueError:
                raise SystemExit(f'clock_window: {path}:{number}: unreadable delay')
            branches[fields[0]] = (fields[1], delays)
    return branches


def branch_removals(paths, ss, ff, limit):
    """The balance's delay buffers ahead of a branch buffer whose port registers lie late.

    A branch buffer whose leaves' port registers are late at either corner loses its delay
    buffers, nearest it first, while some of them are still late and no port register below it
    ends early: at FF under the window, at SS under what a flavour round can lift again. This runs
    before the leaves' own removals, so that a whole late branch moves together, and the leaves'
    offsets in SS and FF are taken down by what their branch lost.
    """
    by_corner = [read_branches(path) for path in paths]
    for branches in by_corner:
        if set(branches) != set(ss):
            raise SystemExit('clock_window: the branches name other leaves than the measurement')
    groups = {}
    for leaf in sorted(ss):
        branch, chain_ss = by_corner[0][leaf]
        if by_corner[1][leaf][0] != branch:
            raise SystemExit(f'clock_window: {leaf} has two branch buffers')
        chain_ff = by_corner[1][leaf][1]
        if [name for name, _ in chain_ss] != [name for name, _ in chain_ff]:
            raise SystemExit(f'clock_window: the delay buffers above {branch} differ between the corners')
        groups.setdefault(branch, {'chain': list(zip(chain_ss, chain_ff)), 'leaves': []})['leaves'].append(leaf)
    chosen = []
    for branch, group in sorted(groups.items()):
        if not group['chain']:
            continue
        leaves = group['leaves']
        low = (min(ss[leaf]['low'] for leaf in leaves), min(ff[leaf]['low'] for leaf in leaves))
        high = (max(ss[leaf]['high'] for leaf in leaves), max(ff[leaf]['high'] for leaf in leaves))
        if high[0] <= limit and high[1] <= limit:
            continue
        taken = []
        cut = [0.0, 0.0]
        for (name, delay_ss), (_, delay_ff) in group['chain']:
            if high[0] - cut[0] <= limit and high[1] - cut[1] <= limit:
                break
            if low[0] - cut[0] - delay_ss < -limit - LIFT or low[1] - cut[1] - delay_ff < -limit:
                break
            taken.append(name)
            cut[0] += delay_ss
            cut[1] += delay_ff
        line = (f'{branch} ({len(leaves)} leaves of port registers): SS {low[0]:+.1f} to {high[0]:+.1f} ps, '
                f'FF {low[1]:+.1f} to {high[1]:+.1f} ps')
        if not taken:
            print(f'clock_window: kept the delay buffers above {line}')
            continue
        print(f'clock_window: remove {len(taken)} delay buffers above {line}; without them SS '
              f'{low[0] - cut[0]:+.1f} to {high[0] - cut[0]:+.1f}, FF {low[1] - cut[1]:+.1f} to {high[1] - cut[1]:+.1f}: '
              + ' '.join(taken))
        # The branch buffer's own port registers, if it drives any, move with it and are not
        # weighed here: the leaves below hold the most port registers. Those that end early are
        # listed.
        if branch in ss:
            own = (ss[branch]['low'] - cut[0], ff[branch]['low'] - cut[1])
            if own[0] < -limit or own[1] < -limit:
                print(f'clock_window: {branch}\'s own {ss[branch]["count"]} port registers end early: '
                      f'SS {own[0]:+.1f} ps, FF {own[1]:+.1f} ps')
            leaves = leaves + [branch]
        for leaf in leaves:
            for corner, amount in ((ss, cut[0]), (ff, cut[1])):
                corner[leaf]['low'] -= amount
                corner[leaf]['high'] -= amount
        chosen += taken
    return chosen


def split(master):
    match = FLAVOUR.match(master)
    if not match:
        return None, None
    return match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--ss', required=True)
    parser.add_argument('--ff', required=True)
    parser.add_argument('--swaps', required=True)
    parser.add_argument('--history', required=True)
    parser.add_argument('--window', type=float, default=15.0)
    parser.add_argument('--guard', type=float, default=2.0)
    parser.add_argument('--removals')
    parser.add_argument('--chains')
    parser.add_argument('--moves')
    parser.add_argument('--branches', nargs=2, metavar=('SS', 'FF'))
    args = parser.parse_args()
    if bool(args.chains) != bool(args.moves) or (args.moves and not args.removals):
        raise SystemExit('clock_window: --chains and --moves go together, with --removals')

    _, ss = read_stats(args.ss)
    _, ff = read_stats(args.ff)
    if set(ss) != set(ff):
        raise SystemExit('clock_window: the two corners name different leaves')
    limit = args.window - args.guard

    if args.removals:
        removals = []
        if args.branches:
            removals += branch_removals(args.branches, ss, ff, limit)
        for leaf in sorted(ss):
            s, f = ss[leaf], ff[leaf]
            if f['high'] <= limit and s['high'] <= limit:
                continue
            if s['parent'] in removals:
                continue
            if not (s['parent_master'].startswith('BUF') and s['fanout'] == 1):
                print(f'clock_window: {leaf} is late, and its parent {s["parent_master"]} is no fanout-one buffer')
                continue
            after = (s['low'] - s['delay'], s['high'] - s['delay'], f['low'] - f['delay'], f['high'] - f['delay'])
            line = (f'{leaf} ({s["count"]} port registers): SS {s["low"]:+.1f} to {s["high"]:+.1f} ps, '
                    f'FF {f["low"]:+.1f} to {f["high"]:+.1f} ps; without {s["parent"]} ({s["delay"]:.1f} ps at SS, '
                    f'{f["delay"]:.1f} ps at FF) SS {after[0]:+.1f} to {after[1]:+.1f}, FF {after[2]:+.1f} to {after[3]:+.1f}')
            # A leaf left early at SS by the removal is lifted again by the flavour rounds that
            # follow: a leaf's step to RVT measured +7.7 ps at SS and under 3 ps at FF on route 7.
            # A leaf that stays late after the removal still loses the buffer, as long as no port
            # register of it ends early: the buffer is the only delay there that the rounds can
            # take out, and a flavour step takes under 2 ps at FF.
            early = after[0] < -limit - LIFT or after[2] < -limit
            if early:
                print(f'clock_window: kept {line}')
                continue
            removals.append(s['parent'])
            print(f'clock_window: remove {line}')
        with open(args.removals, 'w') as handle:
            for name in removals:
                handle.write(name + '\n')
        print(f'clock_window: {len(removals)} delay buffers to remove')
        if args.moves:
            chains = read_chains(args.chains)
            if set(chains) != set(ff):
                raise SystemExit('clock_window: the chains name other leaves than the measurement')
            moves = []
            for leaf in sorted(ff):
                f = ff[leaf]
                if ss[leaf]['parent'] in removals or f['high'] <= limit:
                    continue
                if not chains[leaf]:
                    print(f'clock_window: {leaf} is late at FF and has no fanout-one buffer above it')
                    continue
                name, wire = max(chains[leaf], key=lambda entry: entry[1])
                line = (f'{leaf} ({f["count"]} port registers): FF {f["low"]:+.1f} to {f["high"]:+.1f} ps, '
                        f'SS {ss[leaf]["low"]:+.1f} to {ss[leaf]["high"]:+.1f} ps; {name} at the end of {wire:.1f} ps '
                        f'of wire at FF')
                if wire < MOVE_WIRE:
                    print(f'clock_window: kept {line}')
                    continue
                moves.append(name)
                print(f'clock_window: move {line}')
            with open(args.moves, 'w') as handle:
                for name in moves:
                    handle.write(name + '\n')
            print(f'clock_window: {len(moves)} delay buffers to move')
        return 0

    swaps = {}
    try:
        with open(args.swaps) as handle:
            for line in handle:
                if line.strip():
                    inst, master = line.split()
                    swaps[inst] = master
    except FileNotFoundError:
        pass
    try:
        with open(args.history) as handle:
            history = json.load(handle)
    except FileNotFoundError:
        history = {}

    # A leaf that also drives other leaves' buffers (a branch buffer of the tree with port
    # registers of its own) is no leaf for a flavour step: its step moves every leaf below it.
    # On the stock round of 11b88ca, two steps of clkbuf_5_3__f for its one port register took
    # its six leaves' 93 port registers from inside the window to +27.3 ps at SS.
    drivers = {ss[leaf]['parent'] for leaf in ss}
    if args.branches:
        for path in args.branches:
            drivers |= {branch for branch, _ in read_branches(path).values()}
    moved = 0
    left = []
    for leaf in sorted(ss):
        s, f = ss[leaf], ff[leaf]
        if leaf in drivers:
            if s['high'] > limit or s['low'] < -limit or f['high'] > limit or f['low'] < -limit:
                left.append(f'{leaf} ({s["count"]} port registers): it drives other leaves')
            continue
        low = min(s['low'], f['low'])
        high = max(s['high'], f['high'])
        leaf_stem, leaf_flavour = split(s['leaf_master'])
        parent_stem, parent_flavour = split(s['parent_master'])
        if leaf_stem is None or not leaf_stem.startswith('BUF'):
            left.append(f'{leaf}: a {s["leaf_master"]}, not a buffer with a flavour in its name')
            continue
        with_parent = (parent_stem is not None and parent_stem.startswith('BUF') and s['fanout'] == 1)
        if with_parent:
            ladder = LADDER
            state = (parent_flavour, leaf_flavour)
        else:
            ladder = [(None, flavour) for flavour in LEAF_ONLY]
            state = (None, leaf_flavour)
        seen = history.setdefault(leaf, [])
        if list(state) not in seen:
            seen.append(list(state))
        early, late = low < -limit, high > limit
        describe = (f'{leaf} ({s["count"]} port registers, SS {s["low"]:+.1f} to {s["high"]:+.1f} ps, '
                    f'FF {f["low"]:+.1f} to {f["high"]:+.1f} ps)')
        if not early and not late:
            continue
        if early and late:
            left.append(f'{describe}: early at one corner and late at the other')
            continue
        if state not in ladder:
            left.append(f'{describe}: flavours {state} are not on the ladder')
            continue
        index = ladder.index(state) + (1 if early else -1)
        if index < 0 or index >= len(ladder):
            left.append(f'{describe}: at the {"slow" if early else "fast"} end of its ladder')
            continue
        target = ladder[index]
        if list(target) in seen:
            left.append(f'{describe}: the next state {target} was had before')
            continue
        if with_parent and target[0] != parent_flavour:
            swaps[s['parent']] = f'{parent_stem}_ASAP7_75t_{target[0]}'
        if target[1] != leaf_flavour:
            swaps[leaf] = f'{leaf_stem}_ASAP7_75t_{target[1]}'
        seen.append(list(target))
        moved += 1
        print(f'clock_window: {describe}: {"slower" if early else "faster"}, to {target}')

    for line in left:
        print(f'clock_window: left {line}')
    with open(args.swaps, 'w') as handle:
        for inst in sorted(swaps):
            handle.write(f'{inst} {swaps[inst]}\n')
    with open(args.history, 'w') as handle:
        json.dump(history, handle, indent=1, sort_keys=True)
    print(f'clock_window: {moved} leaves moved, {len(left)} left, {len(swaps)} swaps in all')
    return 0 if moved else 3


if __name__ == '__main__':
    sys.exit(main())
