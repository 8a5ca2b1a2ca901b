"""Bit-exact reference model of the rsc output stream, written from the interface specification."""

from collections import namedtuple

Beat = namedtuple("Beat", "data tag keep last frame_last")

SECTIONS = ("thresholds", "scale", "templates", "vertical", "horizontal")

SECTION_SPANS = {
    "thresholds": (0x000, 0x000),
    "scale": (0x001, 0x001),
    "templates": (0x010, 0x04F),
    "vertical": (0x080, 0x0BF),
    "horizontal": (0x100, 0x17F),
}

LAST_ADDRESS = 0x17F

TYPE_FRAME = 1
TYPE_CONFIG = 2
TYPE_LINE = 3

TEMPLATE_COUNT = 32
PHASES = 16
VERTICAL_TAPS = 4
LINE_BUFFERS = 6
PIXELS_PER_WORD = 4

# Words per line buffer: 512 in release 4.0 (2,048 source pixels), 256 in the
# narrow derivative (1,024 source pixels)
LINE_WORDS = 512
NARROW_LINE_WORDS = 256


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed9(word):
    value = word & 0x1FF
    return value - 512 if value & 0x100 else value


class Config:
    """Decoded configuration registers, all zero after a pixel reset."""

    def __init__(self, h_taps=4):
        self.h_taps = h_taps
        self.bin_threshold = 0
        self.range_threshold = 0
        self.grad_threshold = 0
        self.unmatched_interp = 0
        self.step_x = 0
        self.step_y = 0
        self.pattern = [0] * TEMPLATE_COUNT
        self.care = [0] * TEMPLATE_COUNT
        self.quadrant = [0] * TEMPLATE_COUNT
        self.enable = [0] * TEMPLATE_COUNT
        self.vc = [[0] * VERTICAL_TAPS for _ in range(PHASES)]
        self.hc = [[0] * h_taps for _ in range(PHASES)]

    def copy(self):
        other = Config(self.h_taps)
        other.bin_threshold = self.bin_threshold
        other.range_threshold = self.range_threshold
        other.grad_threshold = self.grad_threshold
        other.unmatched_interp = self.unmatched_interp
        other.step_x = self.step_x
        other.step_y = self.step_y
        other.pattern = list(self.pattern)
        other.care = list(self.care)
        other.quadrant = list(self.quadrant)
        other.enable = list(self.enable)
        other.vc = [list(row) for row in self.vc]
        other.hc = [list(row) for row in self.hc]
        return other

    def write(self, address, word):
        word &= 0xFFFFFFFF
        if address == 0x000:
            self.bin_threshold = word & 0xFF
            self.range_threshold = (word >> 8) & 0xFF
            self.grad_threshold = (word >> 16) & 0x7FF
            self.unmatched_interp = (word >> 31) & 1
        elif address == 0x001:
            self.step_x = clamp(word & 0x1FFF, 1024, 4096)
            self.step_y = clamp((word >> 16) & 0x1FFF, 1024, 4096)
        elif 0x010 <= address <= 0x04F:
            template = (address - 0x010) >> 1
            if address & 1 == 0:
                self.pattern[template] = word & 0x1FFFFFF
            else:
                self.care[template] = word & 0x1FFFFFF
                self.quadrant[template] = (word >> 25) & 0xF
                self.enable[template] = (word >> 31) & 1
        elif 0x080 <= address <= 0x0BF:
            phase, tap = divmod(address - 0x080, 4)
            self.vc[phase][tap] = signed9(word)
        elif 0x100 <= address <= 0x17F:
            phase, tap = divmod(address - 0x100, 8)
            if tap < self.h_taps:
                self.hc[phase][tap] = signed9(word)


class Frame:
    """Source image of one frame as the output sees it.

    height is the number of rows that P(i, j) clamps to. rows may hold fewer
    entries than height for a frame still open, and then only output lines that
    reach complete rows can be rendered.
    """

    def __init__(self, width, height, out_width, out_height, rows):
        self.width = width
        self.height = height
        self.out_width = out_width
        self.out_height = out_height
        self.rows = rows


# Output pixel arithmetic, written literally

def source_pixel(frame, i, j):
    return frame.rows[clamp(i, 0, frame.height - 1)][clamp(j, 0, frame.width - 1)]


def source_position(cfg, x, y):
    u = x * cfg.step_x
    v = y * cfg.step_y
    return u >> 12, (u >> 8) & 15, v >> 12, (v >> 8) & 15


def vertical_sum(frame, cfg, r, pv, j):
    total = 8
    for k in range(VERTICAL_TAPS):
        total += cfg.vc[pv][k] * source_pixel(frame, r - 1 + k, j)
    return total >> 4


def contone_value(frame, cfg, r, c, pv, ph):
    middle = (cfg.h_taps - 1) // 2
    h = 0
    for k in range(cfg.h_taps):
        h += cfg.hc[ph][k] * vertical_sum(frame, cfg, r, pv, c - middle + k)
    return clamp((h + 512) >> 10, 0, 255)


def window_pixels(frame, r, c):
    return [source_pixel(frame, r + a, c + b) for a in range(-2, 3) for b in range(-2, 3)]


def segmentation(frame, cfg, r, c):
    """Returns (edge, range, grad, max, min) of the window at (r, c)."""
    pixels = window_pixels(frame, r, c)
    high = max(pixels)
    low = min(pixels)
    gx = sum(source_pixel(frame, r + a, c + 1) - source_pixel(frame, r + a, c - 1) for a in range(-1, 2))
    gy = sum(source_pixel(frame, r + 1, c + b) - source_pixel(frame, r - 1, c + b) for b in range(-1, 2))
    grad = abs(gx) + abs(gy)
    edge = high - low >= cfg.range_threshold and grad >= cfg.grad_threshold
    return edge, high - low, grad, high, low


def window_bits(frame, cfg, r, c):
    bits = 0
    for n, pixel in enumerate(window_pixels(frame, r, c)):
        if pixel >= cfg.bin_threshold:
            bits |= 1 << n
    return bits


def template_hit(frame, cfg, r, c):
    """Lowest-numbered template that hits, or None."""
    bits = window_bits(frame, cfg, r, c)
    for template in range(TEMPLATE_COUNT):
        if cfg.enable[template] and (bits ^ cfg.pattern[template]) & cfg.care[template] == 0:
            return template
    return None


def output_pixel(frame, cfg, x, y):
    """Value and tag of output column x on output line y."""
    c, ph, r, pv = source_position(cfg, x, y)
    edge, _, _, high, low = segmentation(frame, cfg, r, c)
    if not edge:
        return contone_value(frame, cfg, r, c, pv, ph), 0
    template = template_hit(frame, cfg, r, c)
    if template is None:
        if cfg.unmatched_interp:
            return contone_value(frame, cfg, r, c, pv, ph), 0
        return source_pixel(frame, r, c), 1
    q = 2 * (pv >> 3) + (ph >> 3)
    if (cfg.quadrant[template] >> q) & 1:
        return high, 3
    return low, 2


def make_beat(lane0, lane1, last, frame_last):
    """lane1 is None on the last beat of a line of odd width."""
    if lane1 is None:
        return Beat(lane0[0], lane0[1], 0b01, last, frame_last)
    return Beat(lane0[0] | (lane1[0] << 8), lane0[1] | (lane1[1] << 2), 0b11, last, frame_last)


def render_line_literal(frame, cfg, y):
    beats = []
    count = (frame.out_width + 1) // 2
    for k in range(count):
        lane0 = output_pixel(frame, cfg, 2 * k, y)
        lane1 = output_pixel(frame, cfg, 2 * k + 1, y) if 2 * k + 1 < frame.out_width else None
        last = k == count - 1
        beats.append(make_beat(lane0, lane1, last, last and y == frame.out_height - 1))
    return beats


def render_frame_literal(frame, cfg):
    beats = []
    for y in range(frame.out_height):
        beats.extend(render_line_literal(frame, cfg, y))
    return beats


# Same arithmetic with per-line column tables, used for whole frames

class _LineTables:

    def __init__(self, frame, cfg, y):
        self.frame = frame
        self.cfg = cfg
        v = y * cfg.step_y
        self.r = v >> 12
        self.pv = (v >> 8) & 15
        width = frame.width
        rows = [frame.rows[clamp(self.r + a, 0, frame.height - 1)] for a in range(-2, 3)]
        threshold = cfg.bin_threshold
        taps = cfg.vc[self.pv]

        self.column_max = [max(row[j] for row in rows) for j in range(width)]
        self.column_min = [min(row[j] for row in rows) for j in range(width)]
        self.column_bits = []
        for j in range(width):
            bits = 0
            for a in range(5):
                if rows[a][j] >= threshold:
                    bits |= 1 << (5 * a)
            self.column_bits.append(bits)
        self.column_sum3 = [rows[1][j] + rows[2][j] + rows[3][j] for j in range(width)]
        self.column_diff = [rows[3][j] - rows[1][j] for j in range(width)]
        self.vertical = [
            (taps[0] * rows[1][j] + taps[1] * rows[2][j] + taps[2] * rows[3][j] + taps[3] * rows[4][j] + 8) >> 4
            for j in range(width)
        ]
        self.center = rows[2]
        self.edge_cache = {}
        self.contone_cache = {}

    def column(self, j):
        return clamp(j, 0, self.frame.width - 1)

    def edge_result(self, c):
        """(edge, template or None, max, min) for source column c."""
        if c in self.edge_cache:
            return self.edge_cache[c]
        cfg = self.cfg
        columns = [self.column(c + b) for b in range(-2, 3)]
        high = max(self.column_max[j] for j in columns)
        low = min(self.column_min[j] for j in columns)
        gx = self.column_sum3[columns[3]] - self.column_sum3[columns[1]]
        gy = self.column_diff[columns[1]] + self.column_diff[columns[2]] + self.column_diff[columns[3]]
        edge = high - low >= cfg.range_threshold and abs(gx) + abs(gy) >= cfg.grad_threshold
        template = None
        if edge:
            bits = 0
            for b in range(5):
                bits |= self.column_bits[columns[b]] << b
            for t in range(TEMPLATE_COUNT):
                if cfg.enable[t] and (bits ^ cfg.pattern[t]) & cfg.care[t] == 0:
                    template = t
                    break
        result = (edge, template, high, low)
        self.edge_cache[c] = result
        return result

    def contone(self, c, ph):
        key = (c, ph)
        if key in self.contone_cache:
            return self.contone_cache[key]
        cfg = self.cfg
        middle = (cfg.h_taps - 1) // 2
        h = 0
        for k in range(cfg.h_taps):
            h += cfg.hc[ph][k] * self.vertical[self.column(c - middle + k)]
        value = clamp((h + 512) >> 10, 0, 255)
        self.contone_cache[key] = value
        return value

    def pixel(self, x):
        u = x * self.cfg.step_x
        c = u >> 12
        ph = (u >> 8) & 15
        edge, template, high, low = self.edge_result(c)
        if not edge:
            return self.contone(c, ph), 0
        if template is None:
            if self.cfg.unmatched_interp:
                return self.contone(c, ph), 0
            return self.center[self.column(c)], 1
        q = 2 * (self.pv >> 3) + (ph >> 3)
        if (self.cfg.quadrant[template] >> q) & 1:
            return high, 3
        return low, 2


def render_line(frame, cfg, y):
    tables = _LineTables(frame, cfg, y)
    beats = []
    count = (frame.out_width + 1) // 2
    for k in range(count):
        lane0 = tables.pixel(2 * k)
        lane1 = tables.pixel(2 * k + 1) if 2 * k + 1 < frame.out_width else None
        last = k == count - 1
        beats.append(make_beat(lane0, lane1, last, last and y == frame.out_height - 1))
    return beats


def render_frame(frame, cfg):
    beats = []
    for y in range(frame.out_height):
        beats.extend(render_line(frame, cfg, y))
    return beats


def line_reads(frame, cfg):
    """(buffer mask, steps) of each output line's line-buffer reads.

    Source row n sits in buffer n mod 6. Every step of a line reads each buffer that
    holds one of its five window rows once, and a line has two fill steps and one
    step per beat.
    """
    reads = []
    steps = (frame.out_width + 1) // 2 + 2
    for y in range(frame.out_height):
        r = (y * cfg.step_y) >> 12
        mask = 0
        for a in range(-2, 3):
            mask |= 1 << (clamp(r + a, 0, frame.height - 1) % LINE_BUFFERS)
        reads.append((mask, steps))
    return reads


def lines_ready(frame, cfg, complete_rows):
    """Output lines, from the first, whose windows reach only complete source rows."""
    count = 0
    for y in range(frame.out_height):
        r = (y * cfg.step_y) >> 12
        if min(r + 2, frame.height - 1) > complete_rows - 1:
            break
        count += 1
    return count


# Packet parser and frame control

IDLE = "idle"
FRAME_HEADER = "frame_header"
CONFIG_DATA = "config_data"
LINE_DATA = "line_data"
DISCARD = "discard"


class RscModel:

    def __init__(self, h_taps=4, line_words=LINE_WORDS):
        if h_taps not in (3, 4, 5):
            raise ValueError("h_taps must be 3, 4 or 5")
        if line_words not in (LINE_WORDS, NARROW_LINE_WORDS):
            raise ValueError("line_words must be %d or %d" % (LINE_WORDS, NARROW_LINE_WORDS))
        self.h_taps = h_taps
        self.line_words = line_words
        self.max_width = PIXELS_PER_WORD * line_words
        self.beats = []
        self.frames = []
        self.resets = []
        # Line-buffer writes [buffer, words] per line packet, reads (mask, steps) per output line
        self.line_writes = []
        self.line_reads = []
        self._clear_pixel_domain()

    def _clear_pixel_domain(self):
        self.config = Config(self.h_taps)
        self.valid = dict.fromkeys(SECTIONS, False)
        self.st_malformed = False
        self.st_config_cut = False
        self.st_frame_dropped = False
        self.state = IDLE
        self.open_frame = None
        self.frame_config = None
        self.dropping_frame = False
        self.header = 0
        self.config_address = 0
        self.config_count = 0
        self.config_taken = 0
        self.line_pixels = []
        self.line_word_count = 0

    def status(self):
        return {
            "st_malformed": self.st_malformed,
            "st_config_cut": self.st_config_cut,
            "st_frame_dropped": self.st_frame_dropped,
            "st_config_valid": all(self.valid.values()),
        }

    def feed(self, words):
        for data, last in words:
            self._word(data & 0xFFFFFFFF, bool(last))

    def pixel_reset(self, in_packet=False):
        """Clear the pixel domain.

        The beats that the block may have sent before the reset are a prefix of
        beats[:index] followed by optional, where optional is the part of the open
        frame that needs only complete rows. Beats after the reset are compared
        from index on. By default the caller feeds the next words from a packet
        header. With in_packet set, the words up to the next s_last are taken as
        the rest of a packet cut at the fabric side and are discarded.
        """
        optional = self.pending_beats()
        self.resets.append({"index": len(self.beats), "optional": optional})
        self._clear_pixel_domain()
        if in_packet:
            self.state = DISCARD

    def fabric_reset_cut(self):
        """The packet in flight at the parser is cut. No effect between packets."""
        if self.state == CONFIG_DATA:
            self._cut_config(malformed=False)
        elif self.state == LINE_DATA:
            self._end_frame_early()
        self.state = IDLE

    def end_open_frame(self):
        """End the open frame early with no packet behind it.

        This is the case of a frame header or configuration header that ended
        the frame while held in the parser and was then lost whole in a flush.
        """
        self._end_frame_early()

    def pending_beats(self):
        """Beats of the open frame that the block can have sent so far."""
        if self.open_frame is None:
            return []
        frame = self.open_frame
        beats = []
        for y in range(lines_ready(frame, self.frame_config, len(frame.rows))):
            beats.extend(render_line(frame, self.frame_config, y))
        return beats

    # packet handling

    def _word(self, data, last):
        if self.state == IDLE:
            self._header(data, last)
        elif self.state == FRAME_HEADER:
            self._frame_sizes(data, last)
        elif self.state == CONFIG_DATA:
            self._config_data(data, last)
        elif self.state == LINE_DATA:
            self._line_data(data, last)
        elif self.state == DISCARD:
            if last:
                self.state = IDLE

    def _malformed(self, last):
        self.st_malformed = True
        self.state = IDLE if last else DISCARD

    def _header(self, data, last):
        kind = data >> 28
        if kind in (TYPE_FRAME, TYPE_CONFIG):
            # The type alone ends an open frame, before the rest of the packet is checked.
            if self.open_frame is not None:
                self._end_frame_early()
            self.dropping_frame = False

        if kind == TYPE_FRAME:
            # A source width beyond the line buffers is malformed on the header word
            # itself, like a bad type, so a cut after it still leaves st_malformed set
            if last or (data & 0x7FF) + 1 > self.max_width:
                self._malformed(last)
                return
            self.header = data
            self.state = FRAME_HEADER
        elif kind == TYPE_CONFIG:
            start = (data >> 16) & 0x1FF
            count = (data & 0x1FF) + 1
            if start + count - 1 > LAST_ADDRESS:
                self._malformed(last)
                return
            self.config_address = start
            self.config_count = count
            self.config_taken = 0
            if last:
                self._cut_config(malformed=True)
                self.state = IDLE
                return
            self.state = CONFIG_DATA
        elif kind == TYPE_LINE:
            if self.dropping_frame:
                self.state = IDLE if last else DISCARD
                return
            if self.open_frame is None:
                self._malformed(last)
                return
            number = data & 0xFFF
            if number != len(self.open_frame.rows) or last:
                self._end_frame_early()
                self._malformed(last)
                return
            self.line_pixels = []
            self.line_word_count = (self.open_frame.width + PIXELS_PER_WORD - 1) // PIXELS_PER_WORD
            self.line_writes.append([number % LINE_BUFFERS, 0])
            self.state = LINE_DATA
        else:
            self._malformed(last)

    def _frame_sizes(self, data, last):
        if not last:
            self._malformed(last)
            return
        width = (self.header & 0x7FF) + 1
        height = ((self.header >> 16) & 0xFFF) + 1
        out_width = (data & 0x1FFF) + 1
        out_height = ((data >> 16) & 0x1FFF) + 1
        self.state = IDLE
        if all(self.valid.values()):
            self.open_frame = Frame(width, height, out_width, out_height, [])
            self.frame_config = self.config.copy()
        else:
            self.st_frame_dropped = True
            self.dropping_frame = True

    def _config_range(self):
        return self.config_address, self.config_address + self.config_count - 1

    def _cut_config(self, malformed):
        first, final = self._config_range()
        for section, (low, high) in SECTION_SPANS.items():
            if low <= final and first <= high:
                self.valid[section] = False
        self.st_config_cut = True
        if malformed:
            self.st_malformed = True

    def _config_data(self, data, last):
        self.config.write(self.config_address + self.config_taken, data)
        self.config_taken += 1
        if self.config_taken < self.config_count:
            if last:
                self._cut_config(malformed=True)
                self.state = IDLE
            return
        if not last:
            self._cut_config(malformed=True)
            self.state = DISCARD
            return
        first, final = self._config_range()
        for section, (low, high) in SECTION_SPANS.items():
            if first <= low and high <= final:
                self.valid[section] = True
        self.state = IDLE

    def _line_data(self, data, last):
        self.line_writes[-1][1] += 1
        for shift in (0, 8, 16, 24):
            self.line_pixels.append((data >> shift) & 0xFF)
        complete = len(self.line_pixels) >= PIXELS_PER_WORD * self.line_word_count
        if not complete:
            if last:
                self._end_frame_early()
                self._malformed(last)
            return
        if not last:
            self._end_frame_early()
            self._malformed(last)
            return
        frame = self.open_frame
        frame.rows.append(self.line_pixels[:frame.width])
        self.state = IDLE
        if len(frame.rows) == frame.height:
            self._close_frame(frame)

    def _end_frame_early(self):
        frame = self.open_frame
        if frame is None:
            return
        if not frame.rows:
            self.open_frame = None
            self.frame_config = None
            return
        frame.height = len(frame.rows)
        self._close_frame(frame)

    def _close_frame(self, frame):
        first = len(self.beats)
        self.beats.extend(render_frame(frame, self.frame_config))
        self.line_reads.extend(line_reads(frame, self.frame_config))
        self.frames.append({"frame": frame, "config": self.frame_config, "first_beat": first})
        self.open_frame = None
        self.frame_config = None
