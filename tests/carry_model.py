#!/usr/bin/env python3
"""Exhaustive model of the dequeue's carry-over of a write of QUANTUM.

For every old and new QUANTUM (0 to 132, and 200, 255, 256, 511, 512, 1000 and 1023 beside them) and every deficit
that the plan allows at or below zero (down to -132, as turns and rest of the old value), the model steps the carry
as rtl/ibuf_dequeue.sv does, with the queue taking no turn, one turn in every cycle (its port moving in every cycle
under a winner that needs one turn), or one turn in every other cycle, and no charge:

- the first cycle starts the carry from the queue's turns and rest; a refill in it joins the old turns a cycle later;
- then in each cycle the highest power of two of the old turns moves into the cells, and the largest power of two of
  the new value that the cells hold into the carried turns, or the cells under one turn into the carried rest;
- a refill of one turn joins the carried part at once from the fifth cycle on, when one turn of the old value is
  known in the new one (old values below 256), and the old turns a cycle later before that;
- the carry ends in the first cycle in which nothing is left to carry and this cycle's refill joins the carried
  part (a refill that lifts the queue above zero leaves it its rest), or in which the queue is above zero.

It checks in every cycle that the carried part plus the cells less the old turns times the old value is the
deficit, that each register stays inside its width, and at the end that the loaded turns and rest are the deficit
in the new value. It prints the latest cycle of an end, counting the first cycle as 1, and exits non-zero on the
first miss or when an end comes after the cycle given with --bound.

--fault drops the cells' residual step, a planted fault that the model must report.
"""
import argparse
import sys

TURNS_W = 11        # carry_turns, signed
CELLS_W = 12        # carry_cells, signed
OWED_W = 10         # carry_owed, signed
SUM_W = 13          # rest_sum, signed

PATTERNS = {
    "no turns": lambda n: 0,
    "a turn in every cycle": lambda n: 1,
    "a turn in every other cycle": lambda n: n % 2,
}


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def carry(q_old, q_new, turns, rest, pattern, fault):
    old_full = max(q_old, 1)
    new_full = max(q_new, 1)
    unit_turns, unit_rest = divmod(old_full, new_full)
    live_turns = turns
    c_turns, c_rest, cells, owed = 1, new_full, rest, turns
    late, late_owed, step = 0, 0, 0
    for n in range(100):
        taken = pattern(n)
        deficit = rest - live_turns * old_full
        if n > 0:
            if live_turns == 0:
                return n + 1, None
            direct = step == 4 and old_full < 256
            if owed == 0 and cells == 0 and not late and (taken == 0 or direct):
                loaded_turns, loaded_rest = c_turns, c_rest
                after = deficit + taken * old_full
                if taken == 1 and live_turns == 1:
                    # the turn lifts the queue above zero, where the deficit is the rest in either value
                    if after != rest:
                        return None, "lifted to %d, not to the rest %d" % (after, rest)
                    return n + 1, None
                if taken == 1:
                    loaded_turns -= unit_turns
                    loaded_rest += unit_rest
                    if loaded_rest > new_full:
                        loaded_turns, loaded_rest = loaded_turns - 1, loaded_rest - new_full
                if not (1 <= loaded_rest <= new_full and loaded_turns >= 1 and
                        loaded_rest - loaded_turns * new_full == after):
                    return None, "loaded turns %d and rest %d for a deficit of %d" % (loaded_turns, loaded_rest, after)
                return n + 1, None
            owed_step = owed_cells = 0
            if owed != 0:
                sign = 1 if owed > 0 else -1
                i = abs(owed).bit_length() - 1
                owed_step, owed_cells = sign * (1 << i), sign * (old_full << i)
            fold = step_turns = residual = 0
            if abs(cells) >= new_full:
                sign = 1 if cells > 0 else -1
                i = max(j for j in range(CELLS_W - 1) if (new_full << j) <= abs(cells))
                fold, step_turns = sign * (new_full << i), -sign * (1 << i)
            elif cells != 0 and not fault:
                residual = fold = cells
            one = direct and taken == 1
            total = c_rest + residual + (unit_rest if one else 0)
            if not fits(total, SUM_W):
                return None, "rest sum %d outside %d bits" % (total, SUM_W)
            c_turns += step_turns - (unit_turns if one else 0)
            if total < 1:
                total, c_turns = total + new_full, c_turns + 1
            elif total > 2 * new_full:
                total, c_turns = total - 2 * new_full, c_turns - 2
            elif total > new_full:
                total, c_turns = total - new_full, c_turns - 1
            c_rest = total
            cells -= fold + owed_cells
            owed -= owed_step + (late_owed - live_turns if late else 0)
            late = taken > 0 and not direct
            late_owed = live_turns
            step = min(step + 1, 4)
        else:
            late = taken > 0
            late_owed = live_turns
            step = 1
        for name, value, width in (("carry_turns", c_turns, TURNS_W), ("carry_cells", cells, CELLS_W),
                                   ("carry_owed", owed, OWED_W)):
            if not fits(value, width):
                return None, "%s %d outside %d bits" % (name, value, width)
        # The queue's own update of this cycle
        live_turns -= taken
        if n > 0 and c_rest - c_turns * new_full + cells - (owed - (late_owed - live_turns if late else 0)) * old_full \
                != rest - live_turns * old_full:
            return None, "the carried deficit moved in cycle %d" % (n + 1)
    return None, "no end after 100 cycles"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=int, default=11)
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()
    values = list(range(0, 133)) + [200, 255, 256, 511, 512, 1000, 1023]
    worst = 0
    worst_case = None
    count = 0
    for name, pattern in PATTERNS.items():
        for q_old in values:
            old_full = max(q_old, 1)
            for q_new in values:
                for turns in range(1, 134):
                    if (turns - 1) * old_full > 132:
                        break
                    for rest in range(1, old_full + 1):
                        if rest - turns * old_full < -132:
                            continue
                        end, miss = carry(q_old, q_new, turns, rest, pattern, args.fault)
                        count += 1
                        if miss:
                            print("MISS: %s, QUANTUM %d to %d, turns %d, rest %d: %s" %
                                  (name, q_old, q_new, turns, rest, miss))
                            return 1
                        if end > worst:
                            worst, worst_case = end, (name, q_old, q_new, turns, rest)
    print("carry model: %d carries, the latest ends in cycle %d (%s, QUANTUM %d to %d, turns %d, rest %d)" %
          ((count, worst) + worst_case))
    if worst > args.bound:
        print("MISS: an end in cycle %d, after the bound of %d" % (worst, args.bound))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
