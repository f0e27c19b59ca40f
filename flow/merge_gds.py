import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
flavours = ["R", "L", "SL"]

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in flavours]
    + [platform + "/lef/fakeram_256x64.lef"]
)
config.macro_layout_files = [platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavour for flavour in flavours]

# hardened blocks of a top level come with their own abstract and layout; the reader takes
# relative LEF paths from the DEF's folder and drops a file it can't find with a warning only
blocks = os.environ.get("BLOCKS", "").split()
config.lef_files = list(config.lef_files) + [os.path.abspath("build/%s/views/%s.lef" % (block, block)) for block in blocks]
config.macro_layout_files = list(config.macro_layout_files) + [os.path.abspath("build/%s/views/%s.gds" % (block, block)) for block in blocks]
config.read_lef_with_def = False


def fail(message):
    # the layout tool ends with status 0 on SystemExit, so the message and status are given here
    print("gds: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


layout = pya.Layout()
layout.read(routed, options)

# every hardened block must arrive drawn, not as the reader's empty stand-in
for block in blocks:
    cell = layout.cell(block)
    if cell is None or cell.bbox().empty():
        fail("%s has no drawn layout in %s" % (block, routed))

# the SRAM has no drawn view, so its cell stays an empty box
drawn = set()
for name in config.macro_layout_files:
    cells = pya.Layout()
    cells.read(name)
    drawn.update(cell.name for cell in cells.each_cell())
missing = []
for cell in layout.each_cell():
    # a cell that a block's layout brings again under a kit cell's name gets a $N suffix
    if cell.name == design or re.sub(r"\$\d+$", "", cell.name) in drawn or "VIA" in cell.name.upper():
        continue
    if cell.name.startswith("fakeram"):
        cell.clear()
    else:
        missing.append(cell.name)
if missing:
    fail("no drawn view for %s" % ", ".join(sorted(missing)[:20]))

# no dates in the header, so that a rebuilt layout gives the same file as the one signed off
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print("gds: wrote %s with %d cells" % (gds, layout.cells()))
