#!/usr/bin/env python3
"""Share of SLVT cells in the tile, in the top's own cells and overall, from the final netlists."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The limit is the specification's (Clocking and power), for each level and overall.
LIMIT_PCT = 25.0
TILES = 16
MACROS = {"phmm_tile", "fakeram_256x64", "fakeram7_64x256"}
KIT_CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL)$")
# Fillers, decaps and taps hold no logic and are not counted.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\S", re.S)


class CheckError(Exception):
    pass


def read_masters(path, module):
    """Master of every instance in one module of a structural netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = {}
    current = None
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        if current is None:
            if token == "module":
                statement = [token]
                current = ""
            else:
                raise CheckError(f"{path}: '{token}' outside a module")
            continue
        if token == "endmodule" and not statement:
            current = None
            continue
        statement.append(token)
        if token != ";":
            continue
        if statement[0] == "module":
            if len(statement) < 3:
                raise CheckError(f"{path}: module header not understood")
            current = statement[1]
            modules[current] = []
        elif statement[0] not in DECLARATIONS:
            if len(statement) < 4 or statement[2] != "(" or statement[-2] != ")":
                raise CheckError(f"{path}: statement not understood: {' '.join(statement[:8])}")
            modules[current].append(statement[0])
        statement = []
    if current is not None:
        raise CheckError(f"{path}: the last module has no endmodule")
    if module not in modules:
        raise CheckError(f"{path}: no module {module}")
    return Counter(modules[module])


def count_level(path, module):
    masters = read_masters(path, module)
    cells = slvt = physical = 0
    macros = Counter()
    for master, number in masters.items():
        if master in MACROS:
            macros[master] += number
        elif not KIT_CELL.match(master):
            raise CheckError(f"{path}: {number} instances of {master}, which is neither a kit cell nor a macro")
        elif PHYSICAL_ONLY.match(master):
            physical += number
        else:
            cells += number
            if master.endswith("_SL"):
                slvt += number
    if cells == 0:
        raise CheckError(f"{path}: no standard cells in {module}")
    return {"cells": cells, "slvt": slvt, "physical": physical, "macros": macros}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="netlist of phmm_tile")
    parser.add_argument("--top", required=True, help="netlist of phmm_top")
    args = parser.parse_args()

    try:
        tile = count_level(args.tile, "phmm_tile")
        top = count_level(args.top, "phmm_top")
        if top["macros"]["phmm_tile"] != TILES:
            raise CheckError(f"{args.top} holds {top['macros']['phmm_tile']} tiles, not {TILES}")
    except CheckError as error:
        print(f"slvt_share: FAIL: {error}")
        sys.exit(1)

    overall = {"cells": TILES * tile["cells"] + top["cells"], "slvt": TILES * tile["slvt"] + top["slvt"]}
    print("slvt_share: fillers, decaps and taps are left out, and so are the macros")
    print(f"slvt_share: tile {args.tile}: {tile['slvt']} of {tile['cells']} cells "
          f"({tile['physical']} fillers, decaps and taps left out)")
    print(f"slvt_share: top {args.top}: {top['slvt']} of {top['cells']} cells of its own "
          f"({top['physical']} fillers, decaps and taps and "
          f"{sum(top['macros'].values())} macros left out)")
    print(f"slvt_share: overall, {TILES} tiles and the top: {overall['slvt']} of {overall['cells']} cells")

    failed = []
    for name, counts in (("tile", tile), ("top", top), ("overall", overall)):
        share = 100.0 * counts["slvt"] / counts["cells"]
        print(f"FIGURE slvt_share_{name}_pct {share:.2f}")
        if share > LIMIT_PCT:
            failed.append(f"{name} {share:.2f}%")
    if failed:
        print(f"slvt_share: FAIL: SLVT share above {LIMIT_PCT:g}%: {', '.join(failed)}")
        sys.exit(1)
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
