#!/usr/bin/env python3
"""Share of SLVT cells in a placed DEF or a netlist, against the cap of the plan."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT = 0.28
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")


def masters_from_def(path):
    masters = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                masters.append(fields[2])
    raise ValueError("no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed DEF, or a structural netlist")
    args = parser.parse_args()
    try:
        if args.layout.endswith(".def"):
            masters = masters_from_def(args.layout)
        else:
            modules = netlist.read(args.layout)
            used = {cell for module in modules.values() for cell, _ in module.instances.values()}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise ValueError(f"no single top among {sorted(modules)}")
            masters = [cell for cell, _ in modules[tops[0]].instances.values()]
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"FAIL read: {error}")
        print("SLVT FAIL")
        return 1

    cells = [master for master in masters if CELL.match(master) and not PHYSICAL.match(master)]
    others = len(masters) - len(cells)
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    failures = 0
    if not cells:
        print("FAIL cells: no standard cell found")
        failures += 1
    else:
        share = slvt / len(cells)
        passed = share <= LIMIT
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} slvt: {slvt} of {len(cells)} cells, {100 * share:.1f}%, "
              f"limit {100 * LIMIT:.0f}% ({others} macros, blocks and physical cells left out)")
    print(f"SLVT {'FAIL' if failures else 'PASS'}: {os.path.basename(args.layout)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
