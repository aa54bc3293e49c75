#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tests/layout/masks_bad.py: a GDS copy with one standard cell moved
# -----------------------------------------------------------------------------
import sys

# The first NAND2 of the top cell moves one placement site east
SITE_UM = 0.48
MASTER = "sg13g2_nand2_1"


def main():
    if len(sys.argv) != 3:
        sys.stderr.write("usage: masks_bad.py IN.gds OUT.gds\n")
        return 2
    import klayout.db as db
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name == MASTER:
            before = instance.trans.disp
            instance.transform(db.Trans(db.Vector(int(round(SITE_UM / layout.dbu)), 0)))
            layout.write(sys.argv[2])
            print(f"masks_bad: one {MASTER} moved from ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
                  f"by {SITE_UM} um east in {sys.argv[2]}")
            return 0
    sys.stderr.write(f"masks_bad: no instance of {MASTER} in the top cell of {sys.argv[1]}\n")
    return 1


if __name__ == "__main__":
    sys.exit(main())
