#!/usr/bin/env python3
"""Find pin shapes off the kit's 5 nm drawing grid in a GDS, and match DRC markers to them.

    offgrid_pins.py LAYOUT.gds [REPORT.lyrdb] [--layer 8/2]

Lists each cell whose own shapes on the layer (Metal1 pin, 8/2, by default) have a vertex off
the 5 nm grid, and how many placed copies of those shapes the top cell holds. With a KLayout
report, it counts the report's markers and how many of them touch a placed copy. Run it with
a Python that has the klayout module ($PYTHON_EXE). It exits with 1 when a marker touches no
off-grid shape, or when the report holds no marker to match.
"""
import argparse
import sys

import klayout.db as kdb
import klayout.rdb as krdb

GRID_DBU = 5


def off_grid(poly):
    return any(p.x % GRID_DBU or p.y % GRID_DBU for p in poly.each_point_hull())


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("gds")
    ap.add_argument("lyrdb", nargs="?")
    ap.add_argument("--layer", default="8/2")
    a = ap.parse_args()
    layout = kdb.Layout()
    layout.read(a.gds)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"database unit {layout.dbu} um, expected 0.001 um")
    layer, datatype = (int(v) for v in a.layer.split("/"))
    li = layout.find_layer(layer, datatype)
    if li is None:
        sys.exit(f"no layer {a.layer} in {a.gds}")
    for cell in layout.each_cell():
        for s in cell.shapes(li).each():
            if not s.is_text() and off_grid(s.polygon):
                print(f"cell {cell.name}: off-grid shape {s.polygon.to_dtype(layout.dbu)} um")
    top = layout.top_cell()
    placed = kdb.Region()
    it = top.begin_shapes_rec(li)
    while not it.at_end():
        s = it.shape()
        if not s.is_text():
            poly = s.polygon.transformed(it.trans())
            if off_grid(poly):
                placed.insert(poly)
        it.next()
    print(f"{top.name}: {placed.count()} placed off-grid shapes on {a.layer}")
    if not a.lyrdb:
        return 0
    report = krdb.ReportDatabase("")
    report.load(a.lyrdb)
    near = placed.sized(2)
    to_dbu = kdb.DCplxTrans(1 / layout.dbu)
    total = touching = 0
    for item in report.each_item():
        for v in item.each_value():
            total += 1
            if v.is_edge():
                geo = kdb.Region(v.edge().transformed(to_dbu).to_itype(1).bbox().enlarged(1))
            elif v.is_edge_pair():
                geo = kdb.Region(v.edge_pair().transformed(to_dbu).to_itype(1).bbox().enlarged(1))
            elif v.is_polygon():
                geo = kdb.Region(v.polygon().transformed(to_dbu).to_itype(1))
            elif v.is_box():
                geo = kdb.Region(v.box().transformed(to_dbu).to_itype(1))
            else:
                print(f"marker of a kind that this script does not read: {v}")
                return 1
            if not (geo & near).is_empty():
                touching += 1
    print(f"{a.lyrdb}: {total} markers, {touching} touch a placed off-grid shape")
    return 0 if total and touching == total else 1


if __name__ == "__main__":
    sys.exit(main())
