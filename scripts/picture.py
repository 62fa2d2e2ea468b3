# Picture rendering shared by the layout and clock tree pictures

import pya


# Shapes of a picture on one layer per colour, drawn in the order of first use
class Drawing:
    def __init__(self, cell_name):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(cell_name)
        self.layers = {}

    # Find or add a colour's layer
    def layer(self, colour):
        if colour not in self.layers:
            self.layers[colour] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[colour])

    # Cut diagonal stripes to a box
    def hatching(self, box, pitch, thickness):
        stripes = pya.Region()
        step = 0.0
        while step < box.width() + box.height():
            x = box.left - box.height() + step
            stripes.insert(pya.DPolygon([
                pya.DPoint(x, box.bottom),
                pya.DPoint(x + thickness, box.bottom),
                pya.DPoint(x + thickness + box.height(), box.top),
                pya.DPoint(x + box.height(), box.top),
            ]).to_itype(self.layout.dbu))
            step += pitch
        return stripes & pya.Region(box.to_itype(self.layout.dbu))

    # Draw a box outline as a ring
    def ring(self, colour, box, thickness):
        outer = pya.Region(box.to_itype(self.layout.dbu))
        inner = pya.Region(box.enlarged(-thickness, -thickness).to_itype(self.layout.dbu))
        self.layer(colour).insert(outer - inner)


# Mix a colour with white
def tint(colour, strength):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(255 - strength * (255 - channel)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


# Render every layer of a layout in its colour, solid and framed in the same colour
def render(layout, layers, width_pixels, height_pixels, oversampling, canvas, workers=None):
    view = pya.LayoutView()
    if workers is not None:
        view.set_config("drawing-workers", str(workers))
    view.show_layout(layout, False)
    view.clear_layers()
    for colour, index in layers.items():
        properties = pya.LayerPropertiesNode()
        info = layout.get_info(index)
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    return view.get_image_with_options(width_pixels, height_pixels, 0, oversampling, 0, canvas, False)


# Paint labels on a rendered image with a system font, because the stroke font of KLayout has
# capitals only. Points are in microns of the canvas, at scale microns a pixel.
class Labels:
    def __init__(self, image, canvas, scale):
        self.canvas = canvas
        self.scale = scale
        self.painter = pya.QPainter(image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    # Write text level with a point
    def write(self, text, point, size, colour, bold=False, align="left", backing=False):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        font.setBold(bold)
        self.painter.setFont(font)
        metrics = pya.QFontMetricsF(font)
        centre = pya.QPointF((point.x - self.canvas.left) / self.scale, (self.canvas.top - point.y) / self.scale)
        width = metrics.horizontalAdvance(text)
        height = metrics.capHeight()
        if align == "centre":
            left = centre.x - width / 2
        elif align == "right":
            left = centre.x - width
        else:
            left = centre.x
        baseline = centre.y + height / 2
        if backing:
            self.painter.fillRect(pya.QRectF(left - 5, baseline - height - 5, width + 10, height + 10), pya.QColor(255, 255, 255))
        self.painter.setPen(pya.QColor((colour >> 16) & 0xFF, (colour >> 8) & 0xFF, colour & 0xFF))
        self.painter.drawText(pya.QPointF(left, baseline), text)

    def end(self):
        self.painter.end()
