# ---------------------------------------------------------------------------
# empty_cells.py : cells of a GDS that hold no shape
# ---------------------------------------------------------------------------

# Run in KLayout: klayout -b -r empty_cells.py -rd gds=FILE -rd out=FILE
import pya

layout = pya.Layout()
layout.read(gds)

names = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
with open(out, "w") as listing:
    for name in names:
        listing.write(name + "\n")
print(f"empty_cells.py: {len(names)} empty cells in {gds}")
