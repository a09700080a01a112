import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    'die': 0x404040, 'macro': 0xa0a0a0, 'pin': 0x000000,
    'cell_u_stream_in': 0xe6194b, 'cell_u_syndrome_unit': 0xf58231, 'cell_u_bm_solver': 0x3cb44b,
    'cell_u_chien_search': 0x4363d8, 'cell_u_error_list': 0x911eb4, 'cell_u_stream_out': 0x42d4f4,
    'cell_u_sector_buffers': 0xbfef45, 'cell_u_reg_port': 0xf032e6, 'cell_u_core_reset': 0x000000,
    'cell_u_reg_reset': 0x000000, 'cell_top': 0x808000,
}
ORDER = ['die', 'macro'] + [kind for kind in COLOURS if kind.startswith('cell_')] + ['pin']

shapes_path, image_path = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('placement')
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(ORDER)}

with open(shapes_path) as shapes:
    for line in shapes:
        fields = line.split()
        kind, numbers = fields[0], [int(value) for value in fields[1:]]
        if kind not in layers:
            sys.exit(f'{shapes_path}: unknown shape kind {kind}')
        if kind == 'die':
            points = [db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
            top.shapes(layers[kind]).insert(db.Path(points, 2000))
        elif kind == 'pin':
            # pins are drawn as 8 um squares, so that they show at this scale
            x, y = (numbers[0] + numbers[2]) // 2, (numbers[1] + numbers[3]) // 2
            top.shapes(layers[kind]).insert(db.Box(x - 4000, y - 4000, x + 4000, y + 4000))
        else:
            top.shapes(layers[kind]).insert(db.Box(*numbers))

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
index = view.show_layout(layout, False)
view.clear_layers()
for kind in ORDER:
    properties = lay.LayerPropertiesNode()
    properties.source = f'{ORDER.index(kind)}/0@{index + 1}'
    properties.fill_color = COLOURS[kind]
    properties.frame_color = COLOURS[kind]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1200, 760)
