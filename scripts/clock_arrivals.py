"""Clock arrival spread of a clock-tree trial

    python3 scripts/clock_arrivals.py build/flow/trials/NAME/arrivals.txt ...

Prints, for flops and for clock gates, the count and the minimum, 1st,
10th, 50th, 90th and 99th percentile and maximum arrival in ps.
"""

import sys


def main():
    for path in sys.argv[1:]:
        groups = {"flops": [], "gates": []}
        with open(path) as handle:
            for line in handle:
                name, cell, arrival = line.split()
                if cell.startswith("ICG"):
                    groups["gates"].append(float(arrival))
                elif cell.startswith(("DFF", "SDF")):
                    groups["flops"].append(float(arrival))
        print(path)
        for group, arrivals in groups.items():
            if not arrivals:
                raise SystemExit(f"{path}: no {group}")
            arrivals.sort()
            count = len(arrivals)
            figures = [arrivals[0], arrivals[count // 100], arrivals[count // 10], arrivals[count // 2],
                       arrivals[9 * count // 10], arrivals[99 * count // 100], arrivals[-1]]
            print(f"  {group:5} {count:6}  " + " ".join(f"{figure:6.0f}" for figure in figures))


main()
