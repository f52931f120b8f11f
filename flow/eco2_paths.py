"""Table of the worst setup (SS) and hold (FF) path through each net of ECO 2, before and after the change."""
import sys


def read(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[1] in ("absent", "untimed"):
            figures[words[0]] = (words[1], "")
        elif len(words) == 3:
            figures[words[0]] = (f"{float(words[1]):.1f}", words[2])
        else:
            sys.exit(f"eco2_paths: cannot read the line '{line.rstrip()}' of {path}")
    return figures


setup_before, setup_after, hold_before, hold_after = (read(path) for path in sys.argv[1:5])
if not setup_after:
    sys.exit("eco2_paths: no nets")
print(f"{'net':<26} {'setup SS before':>15} {'after':>8} {'hold FF before':>15} {'after':>8}  endpoint after (setup)")
for net in setup_after:
    row = [setup_before.get(net, ("absent", ""))[0], setup_after[net][0], hold_before.get(net, ("absent", ""))[0],
           hold_after[net][0]]
    print(f"{net:<26} {row[0]:>15} {row[1]:>8} {row[2]:>15} {row[3]:>8}  {setup_after[net][1]}")
