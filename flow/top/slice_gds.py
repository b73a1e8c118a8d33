# ==========================================================================
# slice_gds.py : slice layout with its own via cells renamed
# ==========================================================================
import pya

# The slice and the top name their generated via cells alike (VIA_VIA34,
# VIA_VIA34_1_2_58_52), but not every pair draws the same M4. The merge
# joins cells of one name, which widened the slice's M4 and broke the deck's
# M4 rules. The slice's own cells other than standard cells and SRAMs
# therefore take its name as a prefix. The drawing of fmc_slice is unchanged.
layout = pya.Layout()
layout.read(source)

top = layout.cell("fmc_slice")
if top is None:
    raise RuntimeError(f"slice_gds: no cell fmc_slice in {source}")
renamed = 0
for cell in layout.each_cell():
    name = cell.name
    if name == "fmc_slice" or "_ASAP7_75t_" in name or name.startswith("fakeram"):
        continue
    cell.name = "fmc_slice_" + name
    renamed += 1

layout.write(target)
print(f"slice_gds: {renamed} cells renamed in {target}")
