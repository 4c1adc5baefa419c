import pya

rows = [line.split() for line in open(source)]
die_width, die_height = float(rows[0][0]), float(rows[0][1])
image_width = int(width)
scale = image_width / die_width
image_height = int(die_height * scale) + 1

palette = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x7f7f7f, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd]
units = {}
pixels = pya.PixelBuffer(image_width, image_height)
pixels.fill(0xffffffff)


def paint(x0, y0, x1, y1, colour):
    left = max(0, int(x0 * scale))
    right = min(image_width - 1, max(left, int(x1 * scale)))
    top = max(0, int((die_height - y1) * scale))
    bottom = min(image_height - 1, max(top, int((die_height - y0) * scale)))
    for x in range(left, right + 1):
        for y in range(top, bottom + 1):
            pixels.set_pixel(x, y, 0xff000000 | colour)


# macros grey, standard cells coloured by unit
for row in rows[1:]:
    x0, y0, x1, y1 = map(float, row[:4])
    kind = row[4]
    if kind == "macro":
        paint(x0, y0, x1, y1, 0xb0b0b0)
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            paint(*edge, 0x404040)
    else:
        colour = units.setdefault(kind, palette[len(units) % len(palette)])
        paint(x0, y0, x1, y1, colour)
pixels.write_png(image)
