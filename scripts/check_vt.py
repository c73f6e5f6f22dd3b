#!/usr/bin/env python3
# ==============================================================
# check_vt.py  Threshold voltage shares of a netlist
# ==============================================================

import argparse
import collections
import pathlib
import re
import sys


# --------------------------------------------------------------
# Reader
# --------------------------------------------------------------
class Unreadable(Exception):
    pass


CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\S+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
# Instances of the clock trees: the tree builder's, the root and hclk
# delay buffers and the register files' clock buffers of the flow
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|clk_core_delay_|hclk_delay_|clk_macro_)")


def read_cells(path):
    """(master, flavour, instance) of every instance of the kit's cells, physical-only cells left out."""
    text = path.read_text()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        raise Unreadable(f"{path}: no module")
    cells = [(master, flavor, name.lstrip("\\")) for master, flavor, name in CELL.findall(text)
             if not PHYSICAL.match(master)]
    if not cells:
        raise Unreadable(f"{path}: no cells of the kit")
    return cells


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--slvt-max", type=float, required=True, help="share of cells, 0 to 1")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.netlist)
    except (Unreadable, OSError) as error:
        print(f"FAIL could not run: {error}")
        return 1

    counts = collections.Counter(flavor for _, flavor, _ in cells)
    share = counts["SL"] / len(cells)
    fast_registers = sorted({master for master, flavor, _ in cells if flavor == "SL" and SEQUENTIAL.match(master)})
    clock_buffers = [(name, flavor) for _, flavor, name in cells if CLOCK_BUFFER.match(name)]
    fast_clock = sorted(name for name, flavor in clock_buffers if flavor == "SL")
    failed = 0
    good = share <= arguments.slvt_max
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} SLVT share: {counts['SL']} of {len(cells)} cells, "
          f"{100 * share:.1f}%, at most {100 * arguments.slvt_max:.0f}% "
          f"(RVT {counts['R']}, LVT {counts['L']})")
    good = not fast_registers
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} registers and clock gates in LVT or RVT: "
          + (f"SLVT masters {', '.join(fast_registers[:5])}" if fast_registers else "none in SLVT"))
    good = not fast_clock
    failed += not good
    print(f"{'PASS' if good else 'FAIL'} clock tree buffers in LVT or RVT: {len(clock_buffers)} found, "
          + (f"SLVT {', '.join(fast_clock[:5])}" if fast_clock else "none in SLVT"))
    print(f"{3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
