"""Plain pictures of boxes, text and colour maps in um, drawn with KLayout's Python module."""

import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("picture: the klayout Python module is missing")


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = []
        self.images = []

    def style(self, colour, fill=True):
        """A layer drawn in one colour, over every layer made before it."""
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((layer, colour, fill))
        return layer

    def box(self, layer, x1, y1, x2, y2):
        self.cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def text(self, layer, string, x, y, size, centre=False):
        # Text drawn as polygons, because a text object gets an origin mark
        # in the saved image.
        generator = db.TextGenerator.default_generator()
        scale = size / (generator.height() * generator.dbu())
        region = generator.text(string, self.layout.dbu, scale)
        shift_x = x - (region.bbox().width() * self.layout.dbu / 2 if centre else 0)
        region.transform(db.ICplxTrans(1, 0, False, db.DVector(shift_x, y) * (1 / self.layout.dbu)))
        self.cell.shapes(layer).insert(region)

    def image(self, columns, rows, pixel, x, y, red, green, blue):
        """Colours from 0 to 1, row by row from the south-west pixel."""
        trans = db.DCplxTrans(pixel, 0, False, db.DVector(x, y))
        self.images.append(lay.Image(columns, rows, trans, red, green, blue))

    def save(self, path, x1, y1, x2, y2, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("markers-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        view.max_hier()
        for layer, colour, fill in self.styles:
            info = self.layout.get_info(layer)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0 if fill else 1
            view.insert_layer(view.end_layers(), node)
        for image in self.images:
            view.insert_image(image)
        view.zoom_box(db.DBox(x1, y1, x2, y2))
        height = round(width * (y2 - y1) / (x2 - x1))
        view.save_image(path, width, height)
