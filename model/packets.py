"""Stream words (data, last) for rsc packets, and a default configuration."""

import math


def packet(header, body):
    data = [header] + list(body)
    return [(word & 0xFFFFFFFF, index == len(data) - 1) for index, word in enumerate(data)]


def words(packets):
    return [word for item in packets for word in item]


def frame_header(width, height, out_width, out_height):
    first = (1 << 28) | ((height - 1) << 16) | (width - 1)
    second = ((out_height - 1) << 16) | (out_width - 1)
    return packet(first, [second])


def config_packet(start, values):
    header = (2 << 28) | (start << 16) | (len(values) - 1)
    return packet(header, values)


def pixel_words(pixels, width):
    padded = list(pixels[:width]) + [0] * (-width % 4)
    return [
        padded[i] | (padded[i + 1] << 8) | (padded[i + 2] << 16) | (padded[i + 3] << 24)
        for i in range(0, width, 4)
    ]


def line_packet(number, pixels, width):
    return packet((3 << 28) | number, pixel_words(pixels, width))


def frame_packets(image, out_width, out_height):
    width = len(image[0])
    result = [frame_header(width, len(image), out_width, out_height)]
    for number, row in enumerate(image):
        result.append(line_packet(number, row, width))
    return result


# Register words

def thresholds_word(bin_threshold, range_threshold, grad_threshold, unmatched_interp=0):
    return bin_threshold | (range_threshold << 8) | (grad_threshold << 16) | (int(unmatched_interp) << 31)


def scale_word(step_x, step_y):
    return step_x | (step_y << 16)


def template_words(pattern, care, quadrant, enable=True):
    return [pattern, care | (quadrant << 25) | (int(enable) << 31)]


def window_mask(rule):
    """Pattern and care over the 3x3 core of the window from rule(a, b) -> 1, 0 or None."""
    pattern = 0
    care = 0
    for a in range(-1, 2):
        for b in range(-1, 2):
            value = rule(a, b)
            if value is None:
                continue
            bit = 1 << (5 * (a + 2) + (b + 2))
            care |= bit
            if value:
                pattern |= bit
    return pattern, care


def side(value):
    return None if value == 0 else int(value > 0)


# Ink is the bright side of the binarized window. Quadrant bits: 0 upper left,
# 1 upper right, 2 lower left, 3 lower right. The 45 degree templates come first
# and give ink to the quadrant on the ink side of the diagonal. A straight edge
# gives the whole pixel the level of its own side, which sharpens soft edges.
DEFAULT_TEMPLATES = [
    (lambda a, b: side(a + b), 0b1000),
    (lambda a, b: side(-a - b), 0b0001),
    (lambda a, b: side(a - b), 0b0100),
    (lambda a, b: side(b - a), 0b0010),
    (lambda a, b: int(b >= 0), 0b1111),
    (lambda a, b: int(b > 0), 0b0000),
    (lambda a, b: int(b <= 0), 0b1111),
    (lambda a, b: int(b < 0), 0b0000),
    (lambda a, b: int(a >= 0), 0b1111),
    (lambda a, b: int(a > 0), 0b0000),
    (lambda a, b: int(a <= 0), 0b1111),
    (lambda a, b: int(a < 0), 0b0000),
]


def cubic_weights(t):
    return [
        (-t ** 3 + 2 * t ** 2 - t) / 2,
        (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
        (-3 * t ** 3 + 4 * t ** 2 + t) / 2,
        (t ** 3 - t ** 2) / 2,
    ]


def quadratic_weights(t):
    return [t * (t - 1) / 2, (1 - t) * (1 + t), t * (t + 1) / 2]


def lanczos_weights(t, lobes=3):
    """Five taps at columns c - 2 to c + 2 for a source position c + t, Lanczos window, normalized."""
    def kernel(x):
        if x == 0:
            return 1.0
        if abs(x) >= lobes:
            return 0.0
        return lobes * math.sin(math.pi * x) * math.sin(math.pi * x / lobes) / (math.pi * x) ** 2
    weights = [kernel(tap - 2 - t) for tap in range(5)]
    total = sum(weights)
    return [weight / total for weight in weights]


def quantize(weights, gain=128):
    values = [round(weight * gain) for weight in weights]
    largest = values.index(max(values))
    values[largest] += gain - sum(values)
    return values


def vertical_coefficients():
    return [quantize(cubic_weights(phase / 16)) for phase in range(16)]


def horizontal_coefficients(h_taps=4):
    table = []
    for phase in range(16):
        t = phase / 16
        if h_taps == 3:
            table.append(quantize(quadratic_weights(t)))
        elif h_taps == 4:
            table.append(quantize(cubic_weights(t)))
        else:
            table.append(quantize(lanczos_weights(t)))
    return table


def default_configuration(step_x=2048, step_y=2048, h_taps=4, thresholds=(128, 64, 192)):
    """All five sections: Catmull-Rom taps (Lanczos at five horizontal taps, unity gain 128) and twelve edge templates."""
    templates = []
    for rule, quadrant in DEFAULT_TEMPLATES:
        pattern, care = window_mask(rule)
        templates.extend(template_words(pattern, care, quadrant))
    templates.extend([0] * (64 - len(templates)))

    vertical = [value for row in vertical_coefficients() for value in row]

    horizontal = []
    for row in horizontal_coefficients(h_taps):
        horizontal.extend(row + [0] * (8 - len(row)))

    return [
        config_packet(0x000, [thresholds_word(*thresholds), scale_word(step_x, step_y)]),
        config_packet(0x010, templates),
        config_packet(0x080, [value & 0x1FF for value in vertical]),
        config_packet(0x100, [value & 0x1FF for value in horizontal]),
    ]
