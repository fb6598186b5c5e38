# Bad layout for the extra rules check
# One Metal1 square of 0.2 x 0.2 um, under the minimum Metal1 area of
# 0.09 um2 (rule M1.d), which only the kit's extra rules check.
# Run with: klayout -b -r tests/cases/extra_rules_bad.py -rd out=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("extra_rules_bad")
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(0, 0, 200, 200))
layout.write(out)
