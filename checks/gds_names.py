import argparse
import os
import sys

import klayout.db as db

# Strict GDS-II readers take structure names of at most 32 characters.
NAME_LIMIT = 32


def check(path):
    if not os.path.isfile(path):
        print(f"FAIL gds names: {path} is missing")
        return False
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL gds names: {path} can't be read: {error}")
        return False
    names = sorted(cell.name for cell in layout.each_cell())
    if not names:
        print(f"FAIL gds names: {path} holds no structure")
        return False

    # Structures that the file only refers to count too, because a reader meets their names in the references.
    long_names = [name for name in names if len(name) > NAME_LIMIT]
    if long_names:
        print(f"FAIL gds names: {path} has {len(long_names)} of {len(names)} structure names over {NAME_LIMIT} "
              f"characters")
        for name in long_names:
            print(f"  {name} ({len(name)})")
        return False
    longest = max(names, key=len)
    print(f"PASS gds names: {path} has {len(names)} structure names, the longest {longest} ({len(longest)})")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+", help="GDS files whose structure names are checked")
    arguments = parser.parse_args()
    results = [check(path) for path in arguments.gds]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
