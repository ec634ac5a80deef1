#!/usr/bin/env python3
"""Worst classification cycles a frame over every legal seed pattern.

No two seeds touch, in a row or between consecutive rows (diagonals
included), and a row of a seeds takes ceil(a/N) cycles.
"""

import sys

ROWS = 16
COLUMNS = 16
FULL = (1 << COLUMNS) - 1

# figures of the specification, section Classification capacity
SPECIFIED = {2: 40, 3: 32, 4: 24}


def shadow(mask):
    return (mask | (mask << 1) | (mask >> 1)) & FULL


def legal_rows():
    return [m for m in range(1 << COLUMNS) if m & (m >> 1) == 0]


def worst_frame(classifiers, rows, successors):
    def cost(mask):
        return -(-bin(mask).count("1") // classifiers)

    best = {m: cost(m) for m in rows}
    choice = []
    for _ in range(ROWS - 1):
        step = {}
        back = {}
        for m in rows:
            previous = max(successors[m], key=best.__getitem__)
            step[m] = best[previous] + cost(m)
            back[m] = previous
        choice.append(back)
        best = step

    last = max(rows, key=best.__getitem__)
    pattern = [last]
    for back in reversed(choice):
        pattern.append(back[pattern[-1]])
    pattern.reverse()
    return best[last], pattern


def main():
    rows = legal_rows()
    successors = {m: [p for p in rows if p & shadow(m) == 0] for m in rows}

    print("N  worst cycles  seeds per row of one worst pattern")
    failures = 0
    for classifiers in range(2, 7):
        cycles, pattern = worst_frame(classifiers, rows, successors)
        counts = " ".join(str(bin(m).count("1")) for m in pattern)
        print(f"{classifiers}  {cycles:12d}  {counts}")
        expected = SPECIFIED.get(classifiers)
        if expected is not None and expected != cycles:
            print(f"mismatch at N = {classifiers}: specified {expected}, found {cycles}")
            failures += 1

    if failures:
        return 1
    print("specified figures confirmed for N = " + ", ".join(str(n) for n in SPECIFIED))
    return 0


if __name__ == "__main__":
    sys.exit(main())
