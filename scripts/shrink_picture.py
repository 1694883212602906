# Halves a layout picture in each direction by taking the brighter pixel of each 2x2 block, so thin cell
# outlines survive. Usage: shrink_picture.py IN.png OUT.png
import sys

import klayout.lay as lay

source = lay.PixelBuffer.read_png(sys.argv[1])
width = source.width() // 2
height = source.height() // 2
target = lay.PixelBuffer(width, height)

for y in range(height):
    for x in range(width):
        block = [source.pixel(2 * x + dx, 2 * y + dy) for dx in (0, 1) for dy in (0, 1)]
        target.set_pixel(x, y, max(block, key=lambda color: color & 0xFFFFFF))

target.write_png(sys.argv[2])
