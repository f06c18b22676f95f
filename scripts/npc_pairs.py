"""Nitride poly cut (npc.2) between abutting standard cells.

Every ordered pair of the kit's cells is placed side by side in both mirror states (cells in one row share their
vertical flip, so it does not matter), and the merged nitride poly cut within 0.3 um of the shared edge is checked
for spacing and notches under 0.27 um. A pair that breaks the rule must hold at least one of the cells that the
flow keeps a site clear of its neighbours (padded_cells in the block's setup.tcl); the check fails otherwise, and
fails when it cannot read the kit.

usage: python npc_pairs.py SETUP_TCL [PADDED_CELL ...]   (cells given here replace the setup's list)
"""
import os
import re
import sys

import klayout.db as db

SPACING_UM = 0.27
REACH_UM = 0.3
NPC_LAYER = (95, 20)


def fail(message):
    print(f"FAIL npc_pairs: {message}")
    sys.exit(1)


def padded_cells(setup, override):
    if override:
        return set(override)
    match = re.search(r"^set padded_cells \{([^}]*)\}", open(setup).read(), re.M)
    if not match:
        fail(f"no padded_cells in {setup}")
    return set(match.group(1).split())


def main():
    if len(sys.argv) < 2:
        fail("usage: npc_pairs.py SETUP_TCL [PADDED_CELL ...]")
    padded = padded_cells(sys.argv[1], sys.argv[2:])
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
    lef_file = os.path.join(kit, "lef", "sky130_fd_sc_hd.lef")
    gds_file = os.path.join(kit, "gds", "sky130_fd_sc_hd.gds")
    for path in (lef_file, gds_file):
        if not os.path.isfile(path):
            fail(f"no {path}")
    widths = {m.group(1): float(m.group(2))
              for m in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY", open(lef_file).read(), re.S | re.M)}
    layout = db.Layout()
    layout.read(gds_file)
    npc = layout.layer(*NPC_LAYER)
    to_dbu = lambda um: int(round(um / layout.dbu))
    reach = to_dbu(REACH_UM)

    # each cell's cut near its east and west edges, in both mirror states
    edges = {}
    for name, width in widths.items():
        cell = layout.cell(name)
        if cell is None:
            continue
        shapes = db.Region(cell.begin_shapes_rec(npc))
        shapes.merge()
        if shapes.is_empty():
            continue
        w = to_dbu(width)
        east = db.Region(db.Box(w - reach, -reach, w, to_dbu(4)))
        west = db.Region(db.Box(0, -reach, reach, to_dbu(4)))
        for mirror, placed in (("N", shapes), ("FN", shapes.transformed(db.Trans(db.Trans.M90, w, 0)))):
            edges[(name, mirror)] = (w, placed & east, placed & west)
    if not edges:
        fail(f"no nitride poly cut read from {gds_file}")

    bad = []
    for (left, left_mirror), (width, east, _) in edges.items():
        if east.is_empty():
            continue
        for (right, right_mirror), (_, _, west) in edges.items():
            if west.is_empty():
                continue
            merged = east + west.moved(width, 0)
            merged.merge()
            faults = [pair for pair in merged.space_check(to_dbu(SPACING_UM)).each()
                      if min(abs(pair.first.p1.x - width), abs(pair.second.p1.x - width)) < reach]
            if faults:
                bad.append((left, left_mirror, right, right_mirror))
    if not bad:
        fail("no abutting pair breaks the rule, so the check read nothing it could judge")
    open_pairs = [pair for pair in bad if pair[0] not in padded and pair[2] not in padded]
    masters = sorted({pair[0] for pair in bad} | {pair[2] for pair in bad})
    print(f"npc_pairs: {len(edges) // 2} cells with a nitride poly cut, {len(bad)} abutting pairs under {SPACING_UM} um, "
          f"among {len(masters)} cells; padded: {' '.join(sorted(padded))}")
    if open_pairs:
        for left, left_mirror, right, right_mirror in open_pairs:
            print(f"    {left} ({left_mirror}) beside {right} ({right_mirror})")
        fail(f"{len(open_pairs)} pairs hold no padded cell")
    print("PASS npc_pairs: every pair under the spacing holds a padded cell")


main()
