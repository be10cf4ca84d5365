"""Violating endpoints grouped by register

    python3 scripts/endpoint_groups.py REPORT [COUNT]

Reads an endpoint report (report_checks -format end, as flow/report_synth.tcl
and flow/report_endpoints.tcl write it) and prints, for each path type, the
worst slack, the number of endpoints and the register name without bit
indices, worst first.
"""

import re
import sys


def main():
    report = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    sections = []
    groups = None
    with open(report) as handle:
        for line in handle:
            heading = re.match(r"^(max|min)_delay/(setup|hold) group (\S+)", line)
            if heading:
                groups = {}
                sections.append((f"{heading.group(2)} {heading.group(3)}", groups))
                continue
            if "VIOLATED" not in line or "slack (VIOLATED)" in line:
                continue
            endpoint = re.match(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \(VIOLATED\)", line)
            if endpoint is None or groups is None:
                raise SystemExit(f"{report}: cannot read this line: {line.strip()}")
            name = re.sub(r"\[\d+\]", "", endpoint.group(1))
            name = re.sub(r"\$.*", "", name)
            slack = float(endpoint.group(2))
            worst, endpoints = groups.get(name, (slack, 0))
            groups[name] = (min(worst, slack), endpoints + 1)
    if not sections:
        raise SystemExit(f"{report}: no endpoint groups found")
    for title, groups in sections:
        if not groups:
            continue
        total = sum(endpoints for _, endpoints in groups.values())
        print(f"{title}: {total} violating endpoints")
        for name, (worst, endpoints) in sorted(groups.items(), key=lambda item: item[1][0])[:count]:
            print(f"  {worst:9.1f} {endpoints:6} {name}")


main()
