# GDS of the layout, with the cells' own layouts merged in
#
# Run by klayout in batch mode:
#   klayout -zz -r flow/merge_gds.py -rd def=DEF -rd out=GDS -rd platform=DIR
#           -rd cells="A.gds B.gds" -rd allow_empty=REGEX

import re
import sys

import klayout.db as db

settings = {name: globals().get(name, '') for name in ('def', 'out', 'platform', 'cells', 'allow_empty')}
missing = [name for name in ('def', 'out', 'platform', 'cells') if not settings[name]]
if missing:
    print(f'merge-gds: missing settings: {", ".join(missing)}')
    sys.exit(2)

# Read the DEF with the platform's layer map.
# The LEFs are named by their full paths, since the map's own paths count from the DEF's folder
# and the vias would be lost without a warning that stops the run. The cells' LEFs give their
# sizes, without which a mirrored cell lands one cell width away from its place.
technology = db.Technology()
technology.load(f'{settings["platform"]}/KLayout/asap7.lyt')
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f'{settings["platform"]}/lef/asap7_tech_1x_201209.lef',
    f'{settings["platform"]}/lef/asap7sc7p5t_28_L_1x_220121a.lef',
    f'{settings["platform"]}/lef/asap7sc7p5t_28_SL_1x_220121a.lef',
    f'{settings["platform"]}/lef/fakeregfile_32x46.lef',
]
layout = db.Layout()
print(f'merge-gds: reading {settings["def"]}')
layout.read(settings['def'], options)
top = layout.top_cell()
print(f'merge-gds: top cell {top.name}, {layout.cells()} cells')

# Empty the cells that stand for library masters, keeping the vias, and read the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA'):
        cell.clear()
for path in settings['cells'].split():
    print(f'merge-gds: reading {path}')
    layout.read(path)

# Copy the design's tree alone into the output, so that unused library cells are left behind
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# Stop on cells without a layout, but for those that may have none
allowed = re.compile(settings['allow_empty']) if settings['allow_empty'] else None
empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f'merge-gds: {cell.name} has no layout, as allowed')
    else:
        empty.append(cell.name)
if empty:
    print(f'merge-gds: {len(empty)} cells have no layout: {", ".join(sorted(empty)[:20])}')
    sys.exit(1)

# Write no time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(settings['out'], save_options)
print(f'merge-gds: wrote {settings["out"]}, {merged.cells()} cells')
