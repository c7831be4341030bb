#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.lstrip().startswith("#"):
                keys.add(words[0])
    return keys


def figure(log, pattern, what):
    if not log.exists():
        raise SystemExit(f"{what}: {log} is missing")
    found = re.findall(pattern, log.read_text())
    if not found:
        raise SystemExit(f"{what}: no line matching '{pattern}' in {log}")
    return found[-1]


def negative(text):
    # the logs round to 0.1 ps, so a slack printed as -0.0 is a miss
    return text.startswith("-")


def main(build, levels):
    listed = pending_keys(Path("signoff/pending"))
    misses = []
    for level in levels:
        logs = Path(build) / level / "logs"
        setup, hold = figure(logs / "6_final.log", r"final: setup (-?[\d.]+) ps at SS, hold (-?[\d.]+) ps", f"{level} final timing")
        violations = figure(logs / "6_1_route.log", r"route: (\d+) violations after detailed routing", f"{level} router check")
        print(f"{level}: setup {setup} ps at SS, hold {hold} ps, {violations} router violations")
        for key, failed in ((f"flow_setup_{level}", negative(setup)), (f"flow_hold_{level}", negative(hold)),
                            (f"flow_drc_{level}", int(violations) > 0)):
            if failed and key not in listed:
                misses.append(key)
            elif failed:
                print(f"{level}: {key} misses and is listed in signoff/pending")
    if misses:
        raise SystemExit("not listed in signoff/pending: " + ", ".join(misses))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
