# Merged top GDS against the partition's own, in klayout -b -r
# Usage: klayout -b -r flow/handoff_gds.py -rd top_gds=TOP.gds -rd partition_gds=PARTITION.gds
import sys

import pya

PARTITIONS = 8
EMPTY_ALLOWED = {"fakeram_256x64"}


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


top = pya.Layout()
top.read(top_gds)
partition = pya.Layout()
partition.read(partition_gds)

failures = []
top_cell = top.cell("bsi_top")
merged = top.cell("bsi_partition")
original = partition.cell("bsi_partition")
if top_cell is None or merged is None or original is None:
    sys.exit("bsi_top or bsi_partition is missing from the layouts")

# Partition copies
copies = sum(1 for instance in top_cell.each_inst() if instance.cell_index == merged.cell_index())
if copies != PARTITIONS:
    failures.append(f"bsi_top places {copies} copies of bsi_partition, not {PARTITIONS}")

# The merged partition against its own GDS
merged_shapes = own_shapes(top, merged)
original_shapes = own_shapes(partition, original)
if merged_shapes != original_shapes:
    failures.append(f"bsi_partition's shapes differ from its own GDS: {sum(merged_shapes.values())} against {sum(original_shapes.values())}")
if merged.child_instances() != original.child_instances():
    failures.append(f"bsi_partition has {merged.child_instances()} cells, its own GDS {original.child_instances()}")

# Cells without layout
empty = sorted(cell.name for cell in top.each_cell() if cell.bbox().empty())
for name in empty:
    if name not in EMPTY_ALLOWED:
        failures.append(f"{name} has no layout")

fill = sum(1 for instance in top_cell.each_inst() if instance.cell.name.startswith("FILLER"))
print(f"bsi_top: {copies} partitions, {top_cell.child_instances()} cells of which {fill} fill")
print(f"bsi_partition: {sum(merged_shapes.values())} shapes and {merged.child_instances()} cells, its own GDS {sum(original_shapes.values())} and {original.child_instances()}")
print(f"cells without layout: {', '.join(empty) if empty else 'none'}")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
