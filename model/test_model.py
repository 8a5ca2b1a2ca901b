"""Self-test of the reference model against hand-computed cases."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from packets import (config_packet, default_configuration, frame_header, frame_packets,
                     horizontal_coefficients, line_packet, packet, scale_word,
                     template_words, thresholds_word, vertical_coefficients, words)
from rsc_model import (NARROW_LINE_WORDS, Config, Frame, RscModel, output_pixel, render_frame,
                       render_frame_literal)

NO_EDGE = (128, 255, 1530)

CORNER_IMAGE = [
    [10, 50, 90],
    [30, 70, 110],
    [200, 20, 40],
]

EDGE_IMAGE = [[0, 0, 0, 0, 255, 255, 255, 255] for _ in range(5)]


def configured(h_taps=4, step_x=4096, step_y=4096, thresholds=(128, 64, 192), line_words=512):
    model = RscModel(h_taps, line_words)
    model.feed(words(default_configuration(step_x, step_y, h_taps, thresholds)))
    return model


def lanes(beat):
    return (beat.data & 0xFF, beat.tag & 3), (beat.data >> 8, beat.tag >> 2)


def flat(value, width, height):
    return [[value] * width for _ in range(height)]


def template_config(entries):
    """Template section from (pattern, care, quadrant, enable) tuples, the rest disabled."""
    values = []
    for pattern, care, quadrant, enable in entries:
        values.extend(template_words(pattern, care, quadrant, enable))
    values.extend([0] * (64 - len(values)))
    return config_packet(0x010, values)


class OutputPixels(unittest.TestCase):

    def test_corner_replication(self):
        model = configured(step_x=2048, step_y=2048, thresholds=NO_EDGE)
        model.feed(words(frame_packets(CORNER_IMAGE, 6, 6)))
        self.assertEqual(len(model.beats), 18)

        # x 0 and 1 of line 0, x 0 of line 1, x 5 of line 5
        self.assertEqual(lanes(model.beats[0]), ((10, 0), (28, 0)))
        self.assertEqual(lanes(model.beats[3])[0], (9, 0))
        self.assertEqual(lanes(model.beats[17])[1], (37, 0))

        frame = Frame(3, 3, 6, 6, CORNER_IMAGE)
        config = model.frames[0]["config"]
        self.assertEqual(output_pixel(frame, config, 1, 0), (28, 0))
        self.assertEqual(output_pixel(frame, config, 0, 1), (9, 0))
        self.assertEqual(output_pixel(frame, config, 5, 5), (37, 0))

    def test_flat_image_gives_flat_output(self):
        model = configured(step_x=2048, step_y=2048)
        model.feed(words(frame_packets(flat(77, 8, 4), 16, 8)))
        self.assertEqual(len(model.beats), 64)
        for index, beat in enumerate(model.beats):
            self.assertEqual(beat.data, 77 | (77 << 8))
            self.assertEqual(beat.tag, 0)
            self.assertEqual(beat.keep, 0b11)
            self.assertEqual(beat.last, index % 8 == 7)
            self.assertEqual(beat.frame_last, index == 63)

    def test_vertical_edge_is_edge(self):
        model = configured()
        model.feed(words(frame_packets(EDGE_IMAGE, 8, 5)))
        line = model.beats[8:12]

        # c 2 and 5 see no gradient, c 3 hits the paper template, c 4 the ink one
        self.assertEqual(lanes(line[1]), ((0, 0), (0, 2)))
        self.assertEqual(lanes(line[2]), ((255, 3), (255, 0)))
        self.assertEqual(lanes(line[0]), ((0, 0), (0, 0)))

    def test_template_priority(self):
        centre = 1 << 12
        model = configured()
        model.feed(template_config([
            (0, 0, 0b1111, False),
            (0, 0, 0b0000, True),
            (0, 0, 0b1111, True),
        ]))
        model.feed(words(frame_packets(EDGE_IMAGE, 8, 5)))
        self.assertEqual(lanes(model.beats[10])[0], (0, 2))

        model.feed(template_config([
            (0, 0, 0b1111, False),
            (0, centre, 0b0000, True),
            (0, 0, 0b1111, True),
        ]))
        model.feed(words(frame_packets(EDGE_IMAGE, 8, 5)))
        self.assertEqual(lanes(model.beats[30])[0], (255, 3))

        model.feed(template_config([(0, 0, 0b1111, False)]))
        model.feed(words(frame_packets(EDGE_IMAGE, 8, 5)))
        self.assertEqual(lanes(model.beats[50])[0], (255, 1))

    def test_quadrant_from_phases(self):
        model = configured(step_x=2048, step_y=2048)
        model.feed(template_config([(0, 0, 0b0010, True)]))
        model.feed(words(frame_packets(EDGE_IMAGE, 16, 10)))

        # only the upper right quarter of source pixel (2, 4) takes the ink level
        self.assertEqual(model.beats[4 * 8 + 4].data, 0xFF00)
        self.assertEqual(model.beats[4 * 8 + 4].tag, 2 | (3 << 2))
        self.assertEqual(model.beats[5 * 8 + 4].data, 0x0000)
        self.assertEqual(model.beats[5 * 8 + 4].tag, 2 | (2 << 2))

    def test_odd_width_keep(self):
        model = configured(thresholds=(128, 0, 0))
        model.feed(words(frame_packets(flat(77, 5, 2), 5, 2)))
        self.assertEqual(len(model.beats), 6)

        # every pixel is an edge with no hit, so tag 1 shows in both lanes
        self.assertEqual(model.beats[0], (77 | (77 << 8), 0b0101, 0b11, False, False))
        self.assertEqual(model.beats[2], (77, 0b01, 0b01, True, False))
        self.assertEqual(model.beats[5], (77, 0b01, 0b01, True, True))

    def test_unmatched_edge_value(self):
        # a lone bright dot on a ramp binarizes to a window that no template takes
        image = [[30 + 6 * x for x in range(8)] for _ in range(6)]
        image[2][3] = 220
        beats = []
        for setting in (0, 1):
            model = configured(step_x=2048, step_y=2048, thresholds=(128, 0, 0, setting))
            model.feed(words(frame_packets(image, 16, 12)))
            self.assertEqual(model.frames[0]["config"].unmatched_interp, setting)
            beats.append(model.beats)

        # output (5, 3) sits at r 1, c 2, both phases 8: P(1, 2) is 42, and the
        # cubic taps over columns 1 to 4 and rows 0 to 3 give 101,808 >> 10 = 99
        self.assertEqual(lanes(beats[0][3 * 8 + 2])[1], (42, 1))
        self.assertEqual(lanes(beats[1][3 * 8 + 2])[1], (99, 0))

        # at phase 0 on both axes the interpolated value is P(r, c) itself, so
        # only the tag tells the two settings apart
        self.assertEqual(lanes(beats[0][4 * 8 + 3])[0], (220, 1))
        self.assertEqual(lanes(beats[1][4 * 8 + 3])[0], (220, 0))

    def test_unmatched_tag_follows_setting(self):
        frame = Frame(5, 2, 5, 2, flat(77, 5, 2))
        for setting, tag in ((0, 1), (1, 0)):
            model = configured(thresholds=(128, 0, 0, setting))
            model.feed(words(frame_packets(frame.rows, 5, 2)))
            self.assertEqual(render_frame_literal(frame, model.frames[0]["config"]), model.beats)

            # every pixel is an edge that no template takes; lane 1 of the odd last beat stays 0
            self.assertEqual(model.beats[0], (77 | (77 << 8), tag | (tag << 2), 0b11, False, False))
            self.assertEqual(model.beats[1], (77 | (77 << 8), tag | (tag << 2), 0b11, False, False))
            self.assertEqual(model.beats[2], (77, tag, 0b01, True, False))
            self.assertEqual(model.beats[5], (77, tag, 0b01, True, True))

    def test_unmatched_setting_leaves_other_tags(self):
        image = [[30 + 6 * x if x < 8 else 240 for x in range(12)] for _ in range(7)]
        image[3][3] = 220
        beats = []
        for setting in (0, 1):
            model = configured(step_x=2048, step_y=2048, thresholds=(128, 64, 192, setting))
            model.feed(words(frame_packets(image, 24, 14)))
            beats.append(model.beats)

        tags = [0, 0, 0, 0]
        changed = 0
        for clear, interpolated in zip(*beats):
            self.assertEqual(clear.keep, interpolated.keep)
            for lane in range(2):
                tag = (clear.tag >> (2 * lane)) & 3
                tags[tag] += 1
                self.assertEqual((interpolated.tag >> (2 * lane)) & 3, 0 if tag == 1 else tag)
                if (clear.data >> (8 * lane)) & 0xFF != (interpolated.data >> (8 * lane)) & 0xFF:
                    self.assertEqual(tag, 1)
                    changed += 1
        self.assertTrue(all(tags))
        self.assertGreater(changed, 0)

    def test_fast_render_matches_literal(self):
        generator = random.Random(5)
        for h_taps in (3, 4, 5):
            for _ in range(6):
                config = Config(h_taps)
                config.write(0, generator.getrandbits(32))
                config.write(1, generator.getrandbits(32))
                for address in range(0x010, 0x050):
                    word = generator.getrandbits(32)
                    if address & 1:
                        word &= ~generator.getrandbits(25)
                    config.write(address, word)
                for address in list(range(0x080, 0x0C0)) + list(range(0x100, 0x180)):
                    config.write(address, generator.getrandbits(9))
                width = generator.randint(1, 9)
                height = generator.randint(1, 5)
                rows = [[generator.choice([0, 255, generator.randrange(256)]) for _ in range(width)]
                        for _ in range(height)]
                frame = Frame(width, height, generator.randint(1, 20), generator.randint(1, 8), rows)
                self.assertEqual(render_frame(frame, config), render_frame_literal(frame, config))

    def test_coefficient_sets(self):
        self.assertEqual(vertical_coefficients()[8], [-8, 72, 72, -8])
        for h_taps in (3, 4, 5):
            for row in horizontal_coefficients(h_taps):
                self.assertEqual(len(row), h_taps)
                self.assertEqual(sum(row), 128)


class Frames(unittest.TestCase):

    def test_early_end_equals_shorter_frame(self):
        tall = [[40] * 6, [40] * 6, [40] * 6, [200] * 6, [200] * 6]
        model = configured()
        model.feed(words(frame_packets(tall, 6, 5)[:4]))
        self.assertEqual(model.beats, [])
        model.feed(frame_header(6, 1, 6, 1))
        self.assertEqual(len(model.beats), 15)
        self.assertTrue(all(beat.data == 40 | (40 << 8) and beat.tag == 0 for beat in model.beats))

        short = configured()
        short.feed(words(frame_packets(tall[:3], 6, 5)))
        self.assertEqual(model.beats, short.beats)

        full = configured()
        full.feed(words(frame_packets(tall, 6, 5)))
        self.assertNotEqual(full.beats, short.beats)

    def test_frame_header_inside_open_frame(self):
        model = configured()
        model.feed(words(frame_packets(flat(30, 4, 4), 4, 3)[:3]))
        model.feed(words(frame_packets(flat(90, 3, 1), 3, 2)))
        self.assertEqual(len(model.beats), 3 * 2 + 2 * 2)
        self.assertEqual(model.beats[5], (30 | (30 << 8), 0, 0b11, True, True))
        self.assertEqual(model.beats[9], (90, 0, 0b01, True, True))
        self.assertFalse(model.status()["st_malformed"])

    def test_dropped_frame_without_configuration(self):
        model = RscModel()
        model.feed(words(default_configuration()[:3]))
        self.assertFalse(model.status()["st_config_valid"])
        model.feed(words(frame_packets(flat(50, 4, 2), 4, 2)))
        self.assertEqual(model.beats, [])
        self.assertEqual(model.status(), {
            "st_malformed": False, "st_config_cut": False,
            "st_frame_dropped": True, "st_config_valid": False,
        })

        model.feed(words(default_configuration()[3:]))
        model.feed(words(frame_packets(flat(50, 4, 2), 4, 2)))
        self.assertEqual(len(model.beats), 4)
        self.assertEqual(model.beats[0].data, 50 | (50 << 8))

    def test_configuration_after_frame_without_lines(self):
        model = configured()
        model.feed(frame_header(4, 3, 4, 3))
        model.feed(config_packet(0x000, [thresholds_word(128, 0, 0)]))
        self.assertEqual(model.beats, [])

        # the first frame is over, so its line 0 is malformed
        model.feed(line_packet(0, [77] * 4, 4))
        self.assertTrue(model.status()["st_malformed"])
        self.assertEqual(model.beats, [])

        model.feed(words(frame_packets(flat(77, 4, 1), 4, 1)))
        self.assertEqual(model.beats, [(77 | (77 << 8), 0b0101, 0b11, False, False),
                                       (77 | (77 << 8), 0b0101, 0b11, True, True)])
        self.assertEqual(model.status()["st_config_valid"], True)


class Configuration(unittest.TestCase):

    def test_cut_by_early_last(self):
        model = configured()
        values = [0x1000000 + index for index in range(64)]
        cut = config_packet(0x010, values)[:21]
        cut[-1] = (cut[-1][0], True)
        model.feed(cut)
        self.assertEqual(model.status(), {
            "st_malformed": True, "st_config_cut": True,
            "st_frame_dropped": False, "st_config_valid": False,
        })
        self.assertEqual(model.valid["templates"], False)
        self.assertEqual(model.valid["thresholds"], True)
        self.assertEqual(model.config.pattern[9], 0x1000000 + 18)
        self.assertNotEqual(model.config.pattern[10], 0x1000000 + 20)

        # a complete packet elsewhere leaves the templates invalid
        model.feed(config_packet(0x000, [thresholds_word(128, 64, 192)]))
        model.feed(words(frame_packets(flat(5, 4, 1), 4, 1)))
        self.assertEqual(model.beats, [])
        self.assertTrue(model.status()["st_frame_dropped"])

        model.feed(default_configuration()[1])
        self.assertTrue(model.status()["st_config_valid"])

    def test_cut_by_missing_last(self):
        model = configured()
        header, scale = config_packet(0x001, [scale_word(2048, 2048)])
        model.feed([header, (scale[0], False), (7, False), (0x20000000, True)])
        self.assertEqual(model.valid["scale"], False)
        self.assertEqual(model.valid["thresholds"], True)
        self.assertEqual(model.config.step_x, 2048)
        self.assertTrue(model.status()["st_malformed"])
        self.assertTrue(model.status()["st_config_cut"])

        model.feed(config_packet(0x001, [scale_word(4096, 4096)]))
        self.assertTrue(model.status()["st_config_valid"])

    def test_cut_by_fabric_reset(self):
        model = configured()
        model.feed(config_packet(0x080, [0] * 64)[:10])
        model.fabric_reset_cut()
        self.assertEqual(model.status(), {
            "st_malformed": False, "st_config_cut": True,
            "st_frame_dropped": False, "st_config_valid": False,
        })
        self.assertEqual(model.valid["vertical"], False)
        self.assertEqual(model.valid["horizontal"], True)
        self.assertEqual(model.config.vc[1], [0, 0, 0, 0])
        self.assertEqual(model.config.vc[2], [0, 123, 12, -1])
        self.assertEqual(model.config.vc[3], [-8, 118, 20, -2])

    def test_thresholds_packet_rewrites_unmatched_interp(self):
        model = configured(thresholds=(128, 64, 192, 1))
        self.assertEqual(model.config.unmatched_interp, 1)
        self.assertEqual(model.config.grad_threshold, 192)
        model.feed(words(frame_packets(flat(40, 4, 1), 4, 1)))
        model.feed(config_packet(0x000, [thresholds_word(128, 64, 192)]))
        self.assertEqual(model.frames[0]["config"].unmatched_interp, 1)
        self.assertEqual(model.config.unmatched_interp, 0)

        # bits 30:27 are not named and leave the setting alone
        model.feed(config_packet(0x000, [0x78000000 | thresholds_word(128, 64, 192, 1)]))
        self.assertEqual(model.config.unmatched_interp, 1)
        self.assertEqual(model.config.grad_threshold, 192)
        model.pixel_reset()
        self.assertEqual(model.config.unmatched_interp, 0)

    def test_partial_section_and_clamp(self):
        model = RscModel()
        model.feed(config_packet(0x001, [scale_word(100, 8000)]))
        self.assertEqual((model.config.step_x, model.config.step_y), (1024, 4096))
        model.feed(config_packet(0x050, [1, 2, 3]))
        model.feed(config_packet(0x010, [0] * 63))
        self.assertEqual(model.valid, {"thresholds": False, "scale": True, "templates": False,
                                       "vertical": False, "horizontal": False})

    def test_horizontal_taps_beyond_h_taps_ignored(self):
        model = RscModel(h_taps=3)
        model.feed(config_packet(0x100, [1, 2, 3, 4, 5, 6, 7, 0x1FF]))
        self.assertEqual(model.config.hc[0], [1, 2, 3])
        model.feed(config_packet(0x0FF, [0x1FF, 0x1F0]))
        self.assertEqual(model.config.hc[0], [-16, 2, 3])
        self.assertEqual(model.config.hc[1], [0, 0, 0])
        model.feed(config_packet(0x108, [0x1FE]))
        self.assertEqual(model.config.hc[1], [-2, 0, 0])


class Malformed(unittest.TestCase):

    def assert_malformed_only(self, model):
        self.assertEqual(model.status(), {
            "st_malformed": True, "st_config_cut": False,
            "st_frame_dropped": False, "st_config_valid": True,
        })

    def test_bad_types_inside_frame(self):
        image = [[10] * 4, [20] * 4]
        for kind in (0, 4, 15):
            model = configured()
            stream = frame_packets(image, 4, 2)
            stream.insert(2, packet(kind << 28, [0x30000000, 0x10000001]))
            model.feed(words(stream))
            self.assert_malformed_only(model)
            self.assertEqual(len(model.beats), 4)
            self.assertEqual(lanes(model.beats[3])[0][0], 20)

    def test_line_ends_early(self):
        image = [[10] * 8, [20] * 8, [30] * 8]
        model = configured()
        stream = frame_packets(image, 8, 3)
        short = stream[2][:2]
        short[-1] = (short[-1][0], True)
        model.feed(words(stream[:2]) + short)

        # the frame has ended, so a resent line 1 is no longer taken
        model.feed(words(stream[2:]))
        self.assert_malformed_only(model)
        self.assertEqual(len(model.beats), 12)
        self.assertTrue(all(lanes(beat)[0][0] == 10 for beat in model.beats))

    def test_line_one_word_long(self):
        image = [[10] * 8, [20] * 8, [30] * 8]
        model = configured()
        stream = frame_packets(image, 8, 3)
        stream[2] = [(data, False) for data, _ in stream[2]] + [(0x10010007, True)]
        model.feed(words(stream))
        self.assert_malformed_only(model)
        self.assertEqual(len(model.beats), 12)
        self.assertTrue(all(lanes(beat)[0][0] == 10 for beat in model.beats))

        model.feed(words(frame_packets(image, 8, 3)))
        self.assertEqual(len(model.beats), 24)
        self.assertEqual(lanes(model.beats[23])[0][0], 30)

    def test_wrong_line_number(self):
        model = configured()
        model.feed(frame_header(4, 3, 4, 3))
        model.feed(line_packet(0, [60] * 4, 4))
        model.feed(line_packet(2, [90] * 4, 4))
        self.assert_malformed_only(model)
        self.assertEqual(len(model.beats), 6)
        self.assertTrue(all(beat.data == 60 | (60 << 8) for beat in model.beats))

    def test_line_without_frame(self):
        model = configured()
        model.feed(line_packet(0, [60] * 4, 4))
        self.assert_malformed_only(model)
        self.assertEqual(model.beats, [])

        model = configured()
        model.feed(words(frame_packets(flat(60, 4, 1), 4, 1)))
        model.feed(line_packet(1, [60] * 4, 4))
        self.assert_malformed_only(model)
        self.assertEqual(len(model.beats), 2)

    def test_configuration_beyond_map(self):
        model = configured()
        model.feed(config_packet(0x170, [0] * 17))
        self.assert_malformed_only(model)
        self.assertEqual(model.config.hc[14], [-1, 12, 123, -6])

    def test_frame_header_lengths(self):
        model = configured()
        model.feed(packet((1 << 28) | 3, []))
        self.assert_malformed_only(model)
        model.feed(words(frame_packets(flat(3, 4, 1), 4, 1)))
        self.assertEqual(len(model.beats), 2)

        model = configured()
        model.feed(packet((1 << 28) | 3, [0x00010003, 0x40000000]))
        model.feed(line_packet(0, [3] * 4, 4))
        self.assert_malformed_only(model)
        self.assertEqual(model.beats, [])


class Resets(unittest.TestCase):

    def test_pixel_reset_clears_everything(self):
        model = configured()
        model.feed(line_packet(0, [1] * 4, 4))
        model.feed(words(frame_packets(flat(9, 4, 6), 4, 6)[:4]))
        model.pixel_reset(in_packet=True)
        self.assertEqual(model.status(), {
            "st_malformed": False, "st_config_cut": False,
            "st_frame_dropped": False, "st_config_valid": False,
        })
        self.assertEqual(model.resets[0]["index"], 0)
        self.assertEqual(len(model.resets[0]["optional"]), 2)

        # rest of the cut line, then a frame while unconfigured
        model.feed(line_packet(3, [9] * 8, 8)[2:])
        model.feed(words(frame_packets(flat(9, 4, 1), 4, 1)))
        self.assertEqual(model.status()["st_frame_dropped"], True)
        self.assertEqual(model.status()["st_malformed"], False)
        self.assertEqual(model.beats, [])

    def test_fabric_reset_ends_frame(self):
        model = configured()
        stream = frame_packets([[10] * 4, [20] * 4, [30] * 4], 4, 3)
        model.feed(words(stream[:3]))
        model.feed(stream[3][:1])
        model.fabric_reset_cut()
        self.assertEqual(len(model.beats), 6)
        self.assertEqual(lanes(model.beats[5])[0][0], 20)
        self.assertTrue(model.status()["st_config_valid"])
        self.assertFalse(model.status()["st_malformed"])

        model.fabric_reset_cut()
        model.feed(words(stream))
        self.assertEqual(len(model.beats), 12)


class LineBufferSelects(unittest.TestCase):

    def test_wide_line_at_1x(self):
        model = configured()
        model.feed(words(frame_packets(flat(7, 2048, 8), 2048, 8)))
        self.assertEqual(model.line_writes, [[row % 6, 512] for row in range(8)])
        self.assertEqual(model.line_reads[0], (0b000111, 1026))
        self.assertEqual(model.line_reads[3], (0b111110, 1026))
        self.assertEqual(model.line_reads[7], (0b000011 | 0b100000, 1026))

    def test_narrow_line_at_1x(self):
        model = configured(line_words=NARROW_LINE_WORDS)
        model.feed(words(frame_packets(flat(7, 1024, 4), 1024, 4)))
        self.assertEqual(model.line_writes, [[row % 6, 256] for row in range(4)])
        self.assertEqual(model.line_reads[0], (0b000111, 514))
        self.assertEqual(model.line_reads[3], (0b001110, 514))

    def test_early_end_reads_the_last_row_again(self):
        model = configured(step_x=2048, step_y=2048)
        stream = frame_packets(flat(5, 8, 6), 16, 12)
        model.feed(words(stream[:4]))
        model.feed(config_packet(0x000, [thresholds_word(128, 64, 192)]))
        self.assertEqual(len(model.line_reads), 12)
        self.assertEqual(model.line_reads[0], (0b000111, 10))
        self.assertEqual(model.line_reads[7], (0b000110, 10))
        self.assertEqual(model.line_reads[11], (0b000100, 10))

    def test_cut_line_and_dropped_frame(self):
        model = configured()
        stream = frame_packets(flat(5, 12, 3), 12, 3)
        model.feed(words(stream[:2]))
        model.feed(stream[2][:2])
        model.fabric_reset_cut()
        self.assertEqual(model.line_writes, [[0, 3], [1, 1]])
        self.assertEqual(model.line_reads, [(0b000001, 8)] * 3)

        dropped = RscModel(4)
        dropped.feed(words(frame_packets(flat(5, 12, 3), 12, 3)))
        self.assertEqual((dropped.line_writes, dropped.line_reads), ([], []))



class NarrowLineBuffers(unittest.TestCase):

    def ramp(self, width, height, seed):
        return [[(7 * x + 13 * y + seed) % 256 for x in range(width)] for y in range(height)]

    def alone(self, rows, out_width, out_height):
        model = configured(step_x=2048, line_words=NARROW_LINE_WORDS)
        model.feed(words(frame_packets(rows, out_width, out_height)))
        return model.beats

    def test_widths_up_to_a_buffer_are_taken(self):
        for width in (1023, 1024):
            model = configured(step_x=2048, line_words=NARROW_LINE_WORDS)
            model.feed(words(frame_packets(self.ramp(width, 2, width), 2 * width, 2)))
            self.assertEqual(len(model.frames), 1)
            self.assertEqual(len(model.beats), 2 * width)
            self.assertEqual(model.line_writes, [[0, 256], [1, 256]])
            self.assertFalse(model.status()["st_malformed"])

    def test_wider_headers_are_malformed(self):
        after = self.ramp(9, 3, 1)
        expected = self.alone(after, 18, 3)
        for width in (1025, 2048):
            model = configured(step_x=2048, line_words=NARROW_LINE_WORDS)
            model.feed(words(frame_packets(self.ramp(width, 3, width), width, 3)))
            self.assertEqual(model.status(), {
                "st_malformed": True, "st_config_cut": False,
                "st_frame_dropped": False, "st_config_valid": True,
            })
            self.assertEqual((model.frames, model.beats, model.line_writes, model.line_reads), ([], [], [], []))

            # the frame that follows comes out as if it were alone
            model.feed(words(frame_packets(after, 18, 3)))
            self.assertEqual(model.beats, expected)
            self.assertEqual(model.line_writes, [[0, 3], [1, 3], [2, 3]])

    def test_wider_header_ends_an_open_frame(self):
        first = self.ramp(8, 4, 2)
        model = configured(step_x=2048, line_words=NARROW_LINE_WORDS)
        model.feed(words(frame_packets(first, 16, 4)[:3]))
        model.feed(frame_header(1025, 2, 1025, 2))
        self.assertEqual(model.beats, self.alone(first[:2], 16, 4))
        self.assertTrue(model.status()["st_malformed"])

    def test_cut_after_a_wide_header_word(self):
        model = configured(line_words=NARROW_LINE_WORDS)
        model.feed(frame_header(1025, 2, 1025, 2)[:1])
        model.fabric_reset_cut()
        self.assertTrue(model.status()["st_malformed"])

        model = configured(line_words=NARROW_LINE_WORDS)
        model.feed(frame_header(1024, 2, 1024, 2)[:1])
        model.fabric_reset_cut()
        self.assertFalse(model.status()["st_malformed"])

    def test_release_4_takes_every_width(self):
        for width in (1025, 2048):
            model = configured(step_x=2048)
            model.feed(words(frame_packets(self.ramp(width, 1, width), width, 1)))
            self.assertEqual(len(model.frames), 1)
            self.assertFalse(model.status()["st_malformed"])

    def test_only_two_depths(self):
        with self.assertRaises(ValueError):
            RscModel(4, 128)


if __name__ == "__main__":
    unittest.main()
