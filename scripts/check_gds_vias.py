# Via check of a streamed GDS

# KLayout drops the vias whose LEF it cannot find with a warning only. Count
# the via references in the DEF's wiring and the via instances in the GDS's
# top cell, and fail when the GDS holds fewer.
import sys

via_names = set()
references = 0
section = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section in ("NETS", "SPECIALNETS"):
            references += sum(1 for word in words if word in via_names or word.lower().startswith("via") or word.startswith("TopVia"))

layout = pya.Layout()
layout.read(gds)
streamed = 0
for instance in layout.cell(top).each_inst():
    if instance.cell.name.startswith("VIA"):
        streamed += instance.size()

print(f"via references in the DEF {references}, via instances in the GDS {streamed}")
if references == 0 or streamed < references:
    print("FAIL: vias were lost while streaming")
    sys.exit(1)
print("all vias streamed")
