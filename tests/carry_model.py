#!/usr/bin/env python3
"""Exhaustive model of the dequeue's carry-over of a write of QUANTUM, without charges or refills.

For every old and new QUANTUM (0 to 132, and 200, 255, 256, 511, 512, 1000 and 1023 beside them) and every deficit
that the plan allows at or below zero (down to -132, as turns and rest of the old value), the model steps the carry
as rtl/ibuf_dequeue.sv does: the highest power of two of the old turns into the cells, and the largest power of two
of the new value that the cells hold into the carried turns, or the cells under one turn into the carried rest. It
checks in every cycle that the carried part plus the cells less the old turns times the old value is the deficit,
that each register stays inside its width, and at the end that the carried part is the deficit in turns and rest of
the new value. It prints the most cycles that a carry took, counting the cycle that starts it, and exits non-zero on
the first miss or when a carry takes more than the bound given with --bound.

--fault drops the cells' residual step, a planted fault that the model must report.
"""
import argparse
import sys

TURNS_W = 11        # carry_turns, signed
CELLS_W = 12        # carry_cells, signed
OWED_W = 10         # carry_owed, signed
SUM_W = 13          # rest_sum, signed


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def carry(q_old, q_new, turns, rest, fault):
    old_full = max(q_old, 1)
    new_full = max(q_new, 1)
    deficit = rest - turns * old_full
    c_turns, c_rest, cells, owed = 1, new_full, rest, turns
    cycles = 1
    while owed != 0 or cells != 0:
        cycles += 1
        if cycles > 100:
            return None, "no end after 100 cycles"
        owed_step = owed_cells = 0
        if owed != 0:
            sign = 1 if owed > 0 else -1
            i = abs(owed).bit_length() - 1
            owed_step, owed_cells = sign * (1 << i), sign * (old_full << i)
        fold = step = residual = 0
        if abs(cells) >= new_full:
            sign = 1 if cells > 0 else -1
            i = max(j for j in range(CELLS_W - 1) if (new_full << j) <= abs(cells))
            fold, step = sign * (new_full << i), -sign * (1 << i)
        elif cells != 0 and not fault:
            residual = fold = cells
        total = c_rest + residual
        if not fits(total, SUM_W):
            return None, "rest sum %d outside %d bits" % (total, SUM_W)
        c_turns += step
        if total < 1:
            total, c_turns = total + new_full, c_turns + 1
        elif total > 2 * new_full:
            total, c_turns = total - 2 * new_full, c_turns - 2
        elif total > new_full:
            total, c_turns = total - new_full, c_turns - 1
        c_rest = total
        cells -= fold + owed_cells
        owed -= owed_step
        for name, value, width in (("carry_turns", c_turns, TURNS_W), ("carry_cells", cells, CELLS_W),
                                   ("carry_owed", owed, OWED_W)):
            if not fits(value, width):
                return None, "%s %d outside %d bits" % (name, value, width)
        if c_rest - c_turns * new_full + cells - owed * old_full != deficit:
            return None, "the carried deficit moved in cycle %d" % cycles
    if not (1 <= c_rest <= new_full and c_turns >= 1 and c_rest - c_turns * new_full == deficit):
        return None, "ended at turns %d and rest %d" % (c_turns, c_rest)
    return cycles, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=int, default=10)
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()
    values = list(range(0, 133)) + [200, 255, 256, 511, 512, 1000, 1023]
    worst = 0
    worst_case = None
    count = 0
    for q_old in values:
        old_full = max(q_old, 1)
        for q_new in values:
            for turns in range(1, 134):
                if (turns - 1) * old_full > 132:
                    break
                for rest in range(1, old_full + 1):
                    if rest - turns * old_full < -132:
                        continue
                    cycles, miss = carry(q_old, q_new, turns, rest, args.fault)
                    count += 1
                    if miss:
                        print("MISS: QUANTUM %d to %d, turns %d, rest %d: %s" % (q_old, q_new, turns, rest, miss))
                        return 1
                    if cycles > worst:
                        worst, worst_case = cycles, (q_old, q_new, turns, rest)
    print("carry model: %d carries, at most %d cycles (QUANTUM %d to %d, turns %d, rest %d)" %
          ((count, worst) + worst_case))
    if worst > args.bound:
        print("MISS: %d cycles, above the bound of %d" % (worst, args.bound))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
