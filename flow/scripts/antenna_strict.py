"""Stricter antenna check of a merged GDS with the kit's antenna deck.

The kit's antenna deck counts a gate as protected whenever any diffusion of
more than 0.16 um2 joins its net, even where only a higher metal joins it.
This script writes a copy of the deck, at run time and into the build folder,
that judges each metal layer with only the diffusion joined up to that layer,
runs it in KLayout and lists every marker. It exits with status 1 on any
marker, and with status 2 when the deck cannot be written or run or its
report cannot be read.

    python3 flow/scripts/antenna_strict.py GDS TOPCELL WORKDIR
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET


def fail(message):
    print(f"FAIL antenna-strict: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 4:
        fail("usage: antenna_strict.py GDS TOPCELL WORKDIR")
    # KLayout reads a relative report path from the layout's folder.
    gds, top, work = sys.argv[1:]
    gds, work = os.path.abspath(gds), os.path.abspath(work)
    if not os.path.isfile(gds):
        fail(f"no layout {gds}")
    decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck {source}")
    text = open(source).read()

    # Each edit must apply exactly as often as stated, or the deck has changed.
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
        (r"\{ var =>", '{ "d" => diode, var =>', 1),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'", 1),
    ]
    for pattern, replacement, count in edits:
        text, made = re.subn(pattern, lambda m: replacement, text)
        if made != count:
            fail(f"the kit's deck changed: '{pattern}' matched {made} times, expected {count}")

    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    open(deck, "w").write(text)
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as out:
        status = subprocess.call(
            ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}"],
            stdout=out, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"klayout stopped with status {status}, log in {log}")
    if not os.path.isfile(report):
        fail(f"no report {report}, log in {log}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"unreadable report {report}: {error}")

    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((v for v in values if v.startswith(("polygon", "box"))), "")
        sums = {}
        for value in values:
            found = re.match(r"\[#(sum_\w+)\] float: ([0-9.eE+-]+)", value)
            if found:
                sums[found.group(1)] = float(found.group(2))
        ratio = max(sums.values()) if sums else float("nan")
        markers.append((category, ratio, shape))

    for category, ratio, shape in sorted(markers, key=lambda m: -m[1] if m[1] == m[1] else 0):
        print(f"MARKER {category:18s} cumulative ratio {ratio:8.2f}  {shape[:90]}")
    if markers:
        print(f"FAIL antenna-strict: {len(markers)} markers in {report}")
        sys.exit(1)
    print(f"PASS antenna-strict: no marker ({gds})")


if __name__ == "__main__":
    main()
