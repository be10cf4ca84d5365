"""Digest of the inputs of one flow stage

    python3 flow/stage_digest.py synthesis|floorplan|place|cts|global_route|route|eco|final|views

Prints one line per setting of flow/config.mk that the stage reads, as the flow
expands it, and one per project file named in those settings with its SHA-256.
A stage is rerun when this text changes. The flow's own description of its
variables says which stage reads each one; a setting that it does not list
counts for every stage. The constraints count from the floorplan on.
"""

import hashlib
import os
import re
import subprocess
import sys

import yaml

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CONFIG = os.path.join(ROOT, "flow", "config.mk")
ROOT_NAME = "$ENGINE_HOME"
STAGES = {
    "synthesis": ["synth"],
    "floorplan": ["floorplan"],
    "place": ["place"],
    "cts": ["cts"],
    "global_route": ["grt"],
    "route": ["route"],
    "eco": ["eco"],
    "final": ["final"],
    "views": ["generate_abstract"],
}
LATER = ["cts", "grt", "route", "eco", "final", "generate_abstract"]

# Synthesis takes its period from ABC_CLOCK_PERIOD_IN_PS and only copies the
# SDC, so the constraints count from the floorplan on, where flow.mk copies them.
MOVED = {"SDC_FILE": ["floorplan", "place"] + LATER, "ENGINE_SDC": ["floorplan", "place"] + LATER}

# The metrics report changes no database. It is skipped from the clock tree on,
# so it counts only there, and the placed database stands when it is set.
MOVED["SKIP_REPORT_METRICS"] = LATER

# The clock gates are split in the placement repair hook.
MOVED["CLOCK_GATE_MAX_SINKS"] = ["place"]
MOVED["CLOCK_GATE_SPLIT_TCL"] = ["place"]

# The clock balance and the scan repair run in the hook after the tree.
MOVED["CLOCK_BALANCE_TCL"] = ["cts"]
MOVED["SCAN_REPAIR_TCL"] = ["cts"]

# Resistance-aware routing is a global-route option.
MOVED["ENABLE_RESISTANCE_AWARE"] = ["grt"]

# The ECO's detailed placement keeps the placement padding.
MOVED["CELL_PAD_IN_SITES_DETAIL_PLACEMENT"] = ["place", "cts", "grt", "eco"]

# Detailed route and the ECO have their own thread count.
MOVED["ROUTE_CORES"] = ["route", "eco"]

# The ECO on the routed database has settings of its own, which the flow does
# not know. The thread count and the corners count there too.
for name in ["ECO_TCL", "ECO_ROUTE_TCL", "ECO_EXTRACT_TCL", "ECO_SETUP_MARGIN", "ECO_HOLD_MARGIN", "ECO_SETUP_TNS_PERCENT", "ECO_SETUP_PASSES", "ECO_SLEW_MARGIN", "ECO_PASSES"]:
    MOVED[name] = ["eco"]


def settings_in_config():
    names = []
    with open(CONFIG) as handle:
        for line in handle:
            match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?+]?=", line)
            if match and match.group(1) not in names:
                names.append(match.group(1))
    return names


def main():
    stages_read = STAGES[sys.argv[1]]
    flow_home = os.environ["FLOW_HOME"]
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        known = yaml.safe_load(handle)
    names = []
    for name in settings_in_config():
        stages = MOVED.get(name) or known.get(name, {}).get("stages")
        if not stages or "All stages" in stages or set(stages) & set(stages_read):
            names.append(name)
    output = subprocess.run(
        ["make", "-s", "-f", os.path.join(flow_home, "Makefile"), f"DESIGN_CONFIG={CONFIG}"]
        + [f"print-{name}" for name in names],
        capture_output=True, text=True, check=True, cwd=ROOT).stdout
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name not in names:
            continue
        # Name the checkout's own paths from its root, so that a build folder
        # serves a checkout laid anew at another path.
        shown = [ROOT_NAME + word[len(ROOT):] if word == ROOT or word.startswith(ROOT + os.sep) else word
                 for word in value.split()]
        print(f"{name}={' '.join(shown)}")
        for word in value.split():
            if word.startswith(ROOT + os.sep) and os.path.isfile(word):
                with open(word, "rb") as handle:
                    digest = hashlib.sha256(handle.read()).hexdigest()
                print(f"  {os.path.relpath(word, ROOT)} {digest}")


main()
