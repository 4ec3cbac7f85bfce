#!/usr/bin/env python3
"""Worst sign-off slack of each port group, over the corners of one mode.

Reads the per-endpoint slack lines of sign-off's timing folder (timing/MODE/CORNER/sta.tsv) and prints, for each
port group and check, the worst slack with its port, corner and the register at the other end. Scan data pins
(SCD, SCE) and antenna diodes are left out, as the port budgets are about functional paths. Used for the port timing
tables of doc/integration.rst.

Usage: port_slacks.py SIGNOFF_DIR [MODE]   (SIGNOFF_DIR is build/signoff/botley; MODE is func, shift or capture)
Exits 1 when no corner is found, a slack line does not parse, or a group has no slack (SPI_CS_N only in func,
SCAN_EN only in shift and capture).
"""
import glob
import re
import sys

GROUPS = {
    "FB": r"FB_(DATA|ADDR)\[\d+\]|FB_VALID|FB_TRIG",
    "SPI_MOSI": r"SPI_MOSI",
    "SPI_CS_N": r"SPI_CS_N",
    "SPI_MISO": r"SPI_MISO",
    "STATUS": r"FREEZE|IRQ|ARMED|TRIGGERED",
    "RST_N": r"RST_N",
    "SCAN_EN": r"SCAN_EN",
}


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    root = sys.argv[1]
    mode = sys.argv[2] if len(sys.argv) == 3 else "func"
    files = sorted(glob.glob(f"{root}/timing/{mode}/*/sta.tsv"))
    if not files:
        sys.exit(f"port_slacks: no timing/{mode}/*/sta.tsv under {root}")
    worst = {}
    for path in files:
        corner = path.split("/")[-2]
        for number, line in enumerate(open(path), 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                check, slack, end = fields[2], float(fields[4]), fields[5]
                start = fields[6]
            except (IndexError, ValueError):
                sys.exit(f"port_slacks: {path}:{number}: unparsed slack line")
            if end.endswith(("/SCD", "/SCE")) or end.startswith("antenna_"):
                continue
            for group, pattern in GROUPS.items():
                for side, port, other in (("in", start, end), ("out", end, start)):
                    if re.fullmatch(pattern, port):
                        key = (group, check, side)
                        if key not in worst or slack < worst[key][0]:
                            worst[key] = (slack, port, corner, other)
    # in the test modes SPI_CS_N clears nothing (the SPI target is reset from RST_N), so it has no timed path there,
    # and func mode holds SCAN_EN low
    required = [g for g in GROUPS if (g != "SPI_CS_N" or mode == "func") and (g != "SCAN_EN" or mode != "func")]
    missing = [g for g in required if not any(k[0] == g for k in worst)]
    if missing:
        sys.exit(f"port_slacks: no slack for {', '.join(missing)} in mode {mode}")
    print(f"# worst slack by port group, mode {mode}, {len(files)} corners")
    for (group, check, side), (slack, port, corner, other) in sorted(worst.items()):
        print(f"{group:9} {check:13} {slack:+9.3f}  {port:12} {corner:16} {other}")


main()
