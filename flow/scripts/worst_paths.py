"""Writes the worst setup and hold path of a sign-off run as a short excerpt.

    python3 flow/scripts/worst_paths.py SIGNOFF_FOLDER RUN OUTPUT
"""

import re
import sys
from pathlib import Path

REPORTS = [
    ("setup", "func", "slow_1p08V_125C", "setup.rpt"),
    ("hold", "func", "fast_1p32V_m40C", "hold.rpt"),
]


def worst_path(path):
    text = path.read_text()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    best = None
    for block in blocks:
        found = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not block.startswith("Startpoint: ") or not found:
            continue
        slack = float(found.group(1))
        if best is None or slack < best[0]:
            best = (slack, block[:found.end()])
    return best


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: worst_paths.py SIGNOFF_FOLDER RUN OUTPUT")
    folder, run, output = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    parts = [f"Worst setup and hold paths of sign-off run {run}, written by flow/scripts/worst_paths.py.\n"]
    for check, mode, corner, name in REPORTS:
        report = folder / "timing" / mode / corner / name
        if not report.is_file():
            sys.exit(f"no report {report}")
        best = worst_path(report)
        if best is None:
            sys.exit(f"no path with a slack in {report}")
        parts.append(f"Worst {check}, {corner}, {mode} mode (timing/{mode}/{corner}/{name})\n\n{best[1].rstrip()}\n")
    output.write_text("\n".join(parts))
    print(f"wrote {output}")


main()
