# ============================================================================
# gds_merge.py  --  final DEF and cell layouts merged into one GDS
# ============================================================================
import pya

def_file = globals()["def"]
out_file = globals()["out"]
lef_files = globals()["lefs"].split(",")
gds_files = globals()["gds"].split(",")

# The platform's technology file gives the layer map and database unit. Its
# own LEF path is relative to another folder, so the LEFs are named here.
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_layout_files = gds_files
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# Every standard cell must come from its GDS. The SRAM has no layout of its
# own, so it keeps the abstract of its LEF.
top = layout.top_cell()
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(set(missing))[:20]))

# The library and cell records are written without dates, so that a rebuild
# of the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out_file, save)
print("gds_merge: wrote %s, top %s, %d cells" % (out_file, top.name, layout.cells()))
