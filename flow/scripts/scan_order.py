#!/usr/bin/env python3
"""Scan chain order by clock-gate branch.

Reads the stitcher's flop table (instance, x, y, clock, branch, first_stage)
and writes each chain's flops in order (chain, position, instance). For each
clock:

1. Each branch's flops are toured in location order: a nearest-neighbour
   path from the branch's lowest-left flop, shortened by 2-opt.
2. The branch tours are put in sequence along one path: nearest endpoint
   first, each tour run forwards or backwards, then 2-opt over the sequence.
3. The path is cut into the clock's chains, every chain within the balance
   bound of the mean length; a cut falls between two branches wherever the
   bound allows it, so that a branch is split between chains only where the
   balance needs it.

A branch is then entered once, or twice where a cut splits it. The
synchronizer rule holds throughout. The first_stage column is 0 for a plain
flop, 1 for a flop that takes a reset port or another clock's data within a
few cells, and 2 for a synchronizer's named first stage. No chain ends on a
flop of 1 or 2. A flop of 2 is never the last of a branch's run (it would be
followed by a lockup latch and a flop of another branch): where a run ends on
one, the nearest flop of the run that is not a first stage moves to its end.

    scan_order.py --flops FLOPS.tsv --plan clk:0-14 --plan pclk:15 --out ORDER.tsv
                  [--balance 0.01] [--max-length N]
"""

import argparse
import sys
from collections import OrderedDict


def fail(message):
    raise SystemExit("scan order: " + message)


def read_flops(path):
    flops = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "x", "y", "clock", "branch", "first_stage"]:
            fail("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: %d fields, expected 6" % (path, number, len(fields)))
            name, x, y, clock, branch, first = fields
            if first not in ("0", "1", "2"):
                fail("%s:%d: first_stage is %s" % (path, number, first))
            flops.append((name, int(x), int(y), clock, branch, int(first)))
    if not flops:
        fail("%s holds no flop" % path)
    return flops


def distance(a, b):
    return abs(a[1] - b[1]) + abs(a[2] - b[2])


def path_length(path):
    return sum(distance(a, b) for a, b in zip(path, path[1:]))


def tour(flops, passes):
    """Nearest-neighbour path from the lowest-left flop, then 2-opt."""
    rest = sorted(flops, key=lambda f: (f[1], f[2], f[0]))
    path = [rest.pop(0)]
    while rest:
        last = path[-1]
        best = min(range(len(rest)), key=lambda k: (distance(last, rest[k]), rest[k][0]))
        path.append(rest.pop(best))
    count = len(path)
    for _ in range(passes):
        improved = False
        for i in range(count - 2):
            for j in range(i + 2, count - 1):
                a, b, c, d = path[i], path[i + 1], path[j], path[j + 1]
                if distance(a, c) + distance(b, d) < distance(a, b) + distance(c, d):
                    path[i + 1:j + 1] = path[i + 1:j + 1][::-1]
                    improved = True
        if not improved:
            break
    return path


def sequence(tours, passes):
    """Order the branch tours along one path; returns [(branch, reversed)]."""
    names = sorted(tours)

    def start(item):
        branch, reverse = item
        return tours[branch][-1] if reverse else tours[branch][0]

    def end(item):
        branch, reverse = item
        return tours[branch][0] if reverse else tours[branch][-1]

    first = min(names, key=lambda b: (min(tours[b][0][1] + tours[b][0][2],
                                          tours[b][-1][1] + tours[b][-1][2]), b))
    reverse = (tours[first][-1][1] + tours[first][-1][2]) < (tours[first][0][1] + tours[first][0][2])
    order = [(first, reverse)]
    left = set(names) - {first}
    while left:
        here = end(order[-1])
        best = None
        for branch in sorted(left):
            for reverse in (False, True):
                key = (distance(here, start((branch, reverse))), branch, reverse)
                if best is None or key < best:
                    best = key
        order.append((best[1], best[2]))
        left.remove(best[1])

    count = len(order)
    for _ in range(passes):
        improved = False
        for i in range(count - 2):
            for j in range(i + 2, count + 1):
                a_end = end(order[i])
                b_start = start(order[i + 1])
                c_end = end(order[j - 1])
                old = distance(a_end, b_start)
                new = distance(a_end, c_end)
                if j < count:
                    d_start = start(order[j])
                    old += distance(c_end, d_start)
                    new += distance(b_start, d_start)
                if new < old:
                    order[i + 1:j] = [(b, not r) for b, r in reversed(order[i + 1:j])]
                    improved = True
        if not improved:
            break
    return order


def end_on_a_flop(run, level=2):
    """Move the nearest flop below a first-stage level to the end of a run that ends on one."""
    if run[-1][5] < level:
        return run
    last = run[-1]
    candidates = [k for k, f in enumerate(run) if f[5] < level]
    if not candidates:
        return None
    best = min(candidates, key=lambda k: (distance(run[k], last), k))
    return run[:best] + run[best + 1:] + [run[best]]


def cut(path, branch_of, chains, balance, max_length):
    """Cut points into chains within the balance bound, fewest cuts inside a branch."""
    total = len(path)
    mean = total / chains
    low = max(1, int(-(-(mean * (1 - balance)) // 1)))
    high = min(max_length, int(mean * (1 + balance)))
    if low > high:
        fail("%d flops in %d chains leave no length within %.1f%% of the mean" % (total, chains, 100 * balance))
    # cost of ending a chain before position p, in branch changes: 0 between
    # branches, 1 inside one. A chain that would end on a first stage ends
    # instead on the nearest earlier plain flop, moved to its end: that costs
    # a change more where the flop comes from another branch, and is refused
    # where it would leave a named first stage ahead of another branch.
    def mover(p):
        if not path[p - 1][5]:
            return None
        for q in range(p - 2, max(-1, p - 1 - high), -1):
            if path[q][5]:
                continue
            if path[p - 1][5] == 2 and branch_of[q] != branch_of[p - 1]:
                return -1
            if q > 0 and path[q - 1][5] == 2 and branch_of[q - 1] == branch_of[q] \
                    and branch_of[q + 1] != branch_of[q]:
                continue
            return q
        return -1

    def cost(p):
        if p == total:
            return 0
        boundary = 0 if branch_of[p - 1] != branch_of[p] else 1
        q = mover(p)
        if q is None:
            return boundary
        if q < 0:
            return None
        return boundary + 1 + (0 if branch_of[q] == branch_of[p - 1] else 1)

    best = {0: (0, 0.0, None)}
    for k in range(1, chains + 1):
        following = {}
        for p in sorted(best):
            splits, drift, _ = best[p]
            for q in range(p + low, p + high + 1):
                if q > total or (k == chains and q != total):
                    continue
                remaining = chains - k
                if not (remaining * low <= total - q <= remaining * high):
                    continue
                c = cost(q)
                if c is None:
                    continue
                key = (splits + c, drift + abs(q - k * mean), p)
                if q not in following or key < following[q]:
                    following[q] = key
        if not following:
            fail("no cut of %d flops into %d chains of %d to %d meets the synchronizer rule" % (total, chains, low, high))
        best = following
        if k == 1:
            history = [dict(following)]
        else:
            history.append(dict(following))
    # walk back
    cuts = [total]
    for k in range(chains, 1, -1):
        cuts.append(history[k - 1][cuts[-1]][2])
    cuts.append(0)
    cuts.reverse()
    pieces = []
    for a, b in zip(cuts, cuts[1:]):
        piece = path[a:b]
        q = mover(b) if b < total else None
        if q is not None:
            if q < a:
                fail("the chain ending at %d would take its last flop from the chain before" % b)
            piece = path[a:q] + path[q + 1:b] + [path[q]]
        pieces.append(piece)
    return pieces, low, high


def parse_plan(items):
    plan = OrderedDict()
    for item in items:
        clock, _, indices = item.partition(":")
        chains = []
        for part in indices.split(","):
            if "-" in part:
                a, b = part.split("-")
                chains.extend(range(int(a), int(b) + 1))
            else:
                chains.append(int(part))
        plan[clock] = chains
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--flops", required=True)
    parser.add_argument("--plan", action="append", required=True, help="CLOCK:FIRST-LAST")
    parser.add_argument("--out", required=True)
    parser.add_argument("--balance", type=float, default=0.01)
    parser.add_argument("--max-length", type=int, default=1 << 30)
    parser.add_argument("--passes", type=int, default=6)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    plan = parse_plan(args.plan)
    clocks = sorted({f[3] for f in flops})
    for clock in clocks:
        if clock not in plan:
            fail("flops on %s, which has no chain in the plan" % clock)

    rows = []
    for clock, indices in plan.items():
        members = [f for f in flops if f[3] == clock]
        if not members:
            fail("no flop on %s" % clock)
        branches = OrderedDict()
        for f in sorted(members, key=lambda f: f[0]):
            branches.setdefault(f[4], []).append(f)
        tours = {}
        for branch, group in branches.items():
            path = tour(group, args.passes)
            # a run should start and end on a flop that is not a first stage,
            # so that it may run either way
            fixed = end_on_a_flop(path)
            if fixed is None:
                fail("branch %s holds only synchronizer first stages" % branch)
            fixed = end_on_a_flop(fixed[::-1])
            if fixed is None:
                fail("branch %s holds only synchronizer first stages" % branch)
            tours[branch] = fixed[::-1] if len(fixed) > 1 else fixed
        order = sequence(tours, args.passes)
        # a clock's path must end on a plain flop, so a last branch of first
        # stages alone changes places with the nearest one before it that has one
        for position in range(len(order) - 1, -1, -1):
            if any(f[5] == 0 for f in tours[order[position][0]]):
                order.append(order.pop(position))
                break
        path = []
        branch_of = []
        for number, (branch, reverse) in enumerate(order):
            run = tours[branch][::-1] if reverse else tours[branch]
            run = end_on_a_flop(run)
            if number == len(order) - 1:
                # the last chain must not end on any first stage
                run = end_on_a_flop(run, 1)
                if run is None:
                    fail("the last branch of %s holds only first stages" % clock)
            path.extend(run)
            branch_of.extend([branch] * len(run))
        pieces, low, high = cut(path, branch_of, len(indices), args.balance, args.max_length)
        for index, piece in zip(indices, pieces):
            if piece[-1][5]:
                fail("chain %d ends on a first stage, %s" % (index, piece[-1][0]))
            for a, b in zip(piece, piece[1:]):
                if a[5] == 2 and a[4] != b[4]:
                    fail("chain %d: first stage %s is followed by a flop of another branch" % (index, a[0]))
            for position, f in enumerate(piece):
                rows.append((index, position, f[0]))
        entered = 0
        for piece in pieces:
            entered += 1 + sum(1 for a, b in zip(piece, piece[1:]) if a[4] != b[4])
        print("scan order: %s: %d flops, %d branches, %d chains of %d to %d (bound %d to %d), "
              "%d branch entries, path %.1f um" % (
                  clock, len(members), len(branches), len(pieces), min(map(len, pieces)),
                  max(map(len, pieces)), low, high, entered, path_length(path) / 1000.0))

    with open(args.out, "w") as stream:
        stream.write("chain\tposition\tinstance\n")
        for row in rows:
            stream.write("%d\t%d\t%s\n" % row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
