import struct
import sys
import zlib

SIZE = 480
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (150, 180, 215)
PIN = (200, 30, 30)
CLOCK = (20, 140, 40)


def read_shapes(path):
    outline, macros, cells, pins, clocks = [], [], [], [], []
    with open(path) as handle:
        for line in handle:
            kind, *values = line.split()
            numbers = [float(value) for value in values]
            if kind == "outline":
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif kind == "macro":
                macros.append(numbers)
            elif kind == "cell":
                cells.append(numbers)
            elif kind == "pin":
                pins.append(numbers)
            elif kind == "clock":
                clocks.append(numbers)
            else:
                raise ValueError(f"unknown shape line: {line.strip()}")
    if not outline:
        raise ValueError("no outline in the shapes file")
    return outline, macros, cells, pins, clocks


def inside(polygon, x, y):
    crossings = False
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings = not crossings
    return crossings


def draw(outline, macros, cells, pins, clocks):
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    scale = (SIZE - 1) / max(width, height)
    image = [[BACKGROUND] * SIZE for _ in range(SIZE)]

    for row in range(SIZE):
        for column in range(SIZE):
            if inside(outline, (column + 0.5) / scale, (SIZE - row - 0.5) / scale):
                image[row][column] = CORE

    # cell density, darker where more cells fall in a pixel
    density = [[0] * SIZE for _ in range(SIZE)]
    for x, y in cells:
        density[SIZE - 1 - int(y * scale)][int(x * scale)] += 1
    peak = max(max(row) for row in density) or 1
    for row in range(SIZE):
        for column in range(SIZE):
            if density[row][column]:
                shade = int(200 - 170 * min(1.0, density[row][column] / (0.6 * peak)))
                image[row][column] = (shade, shade, shade)

    for x1, y1, x2, y2 in macros:
        for row in range(SIZE - 1 - int(y2 * scale), SIZE - int(y1 * scale)):
            for column in range(int(x1 * scale), int(x2 * scale) + 1):
                image[row][column] = MACRO

    for x, y in pins:
        row = min(SIZE - 1, SIZE - 1 - int(y * scale))
        column = min(SIZE - 1, int(x * scale))
        image[row][column] = PIN

    # trunk inverters and regional gates as small squares
    for x, y in clocks:
        row = min(SIZE - 1, SIZE - 1 - int(y * scale))
        column = min(SIZE - 1, int(x * scale))
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= row + dy < SIZE and 0 <= column + dx < SIZE:
                    image[row + dy][column + dx] = CLOCK
    return image


def write_png(image, path):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    write_png(draw(*read_shapes(sys.argv[1])), sys.argv[2])
