# ----------------------------------------------------------------------------
# test_rdg_model.py: worked examples for the reference model
# ----------------------------------------------------------------------------
import json
import os
import unittest

import rdg_model as rdg


CASES    = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
RATE_ONE = 0x40000


def value(group, n, e):
    return group * 4096 + 16 * n + e


def feed(gather, group, count, lead=0):
    capture = gather.groups[group]
    begin = capture.index
    capture.acquire([[value(group, n, e) for e in range(16)] for n in range(begin, begin + lead)],
                    sof=False, idle=False)

    # The shot starts on the next even index
    first = begin + lead + (begin + lead) % 2
    capture.acquire([[value(group, n, e) for e in range(16)] for n in range(first, first + count)])


def load(gather, slot, lane, start, rate=RATE_ONE, accel=0, **flags):
    word = rdg.Descriptor(start=start, rate=rate, accel=accel, active=1, **flags).pack()
    gather.descriptors[slot][lane] = word


def unpack_status(gather):
    return rdg.unpack_fields(rdg.STATUS_FIELDS, gather.status())


def aperture(starts, rate=RATE_ONE, accel=0):
    return [rdg.Descriptor(start=start, rate=rate, accel=accel, active=1) for start in starts]


# ----------------------------------------------------------------------------
# Recurrence and formats
# ----------------------------------------------------------------------------

class TestDescriptor(unittest.TestCase):

    def test_pack_unpack(self):
        descriptor = rdg.Descriptor(start=0xA80, rate=0x30000, accel=-2, lap_inject=1, active=1)
        self.assertEqual(descriptor.pack(), 0xAFFF_FE30_0000_0A80)
        self.assertEqual(rdg.Descriptor.unpack(0xAFFF_FE30_0000_0A80), descriptor)

        # Reserved bit 60 is dropped
        self.assertEqual(rdg.Descriptor.unpack(0xBFFF_FE30_0000_0A80), descriptor)
        self.assertEqual(rdg.Descriptor.unpack(0), rdg.Descriptor())
        with self.assertRaises(ValueError):
            rdg.Descriptor(accel=1 << 19).pack()

    def test_steered_recurrence(self):
        rising = rdg.Descriptor(start=0xA80, rate=0x30000, accel=0x40000, active=1)
        falling = rdg.Descriptor(start=0x300, rate=0x50000, accel=-0x40000, active=1)
        rising_times = rising.samples(33)
        falling_times = falling.samples(33)
        self.assertEqual(rising_times[:8], [10, 11, 12, 12, 13, 14, 15, 15])
        self.assertEqual(rising_times[32], 36)
        self.assertEqual(falling_times[:4], [3, 4, 5, 6])
        self.assertEqual(falling_times[7], 11)
        self.assertEqual(falling_times[32], 41)

    def test_modular_recurrence(self):
        # Rate wraps below zero to almost 4 samples per depth
        wrapping = rdg.Descriptor(start=0, rate=0, accel=-1, active=1)
        self.assertEqual(wrapping.samples(5), [0, 0, 3, 7, 11])

        # Position wraps at 8192 samples
        late = rdg.Descriptor(start=0xFFF00, rate=0xC0000, active=1).samples(1367)
        self.assertEqual(late[1365:], [8190, 1])


class TestRegisters(unittest.TestCase):

    def test_line_cmd(self):
        command = rdg.LineCommand(slot=3, a0=16, rows=2048, tag=9)
        self.assertEqual(command.pack(), 0x4C0_0203)
        self.assertEqual(rdg.LineCommand.unpack(0x4C0_0203), command)
        self.assertFalse(rdg.LineCommand(0, 33, 1).valid())
        self.assertFalse(rdg.LineCommand(0, 0, 0).valid())
        self.assertFalse(rdg.LineCommand(0, 0, 2049).valid())

    def test_status_errors(self):
        self.assertEqual(rdg.pack_status(group_up=0b1011, queue=2, active=1, tag=0xC), 0xCAB)
        self.assertEqual(rdg.pack_status(group_up=0xF, queue=0, active=0, tag=0, refused=0b101), 0x500F)
        self.assertEqual(rdg.pack_errors(overrun=1, lap=1, rejected=1), 0x52)

    def test_register_access(self):
        gather = rdg.Gather()
        self.assertEqual(gather.access(0, rdg.ADDR_ID), (0, 0x4A52_4447_0001_0000))
        self.assertEqual(gather.access(1, rdg.ADDR_ID, 1), (1, 0))
        self.assertEqual(gather.access(0, 0x0405), (1, 0))

        # Descriptor 0x3E1 is slot 31, lane 1
        gather.access(1, 0x3E1, 0x1234)
        self.assertEqual(gather.descriptors[31][1], 0x1234)
        self.assertEqual(gather.access(0, 0x3E1), (0, 0x1234))

        # Queue of four, then rejected
        for tag in range(4):
            self.assertEqual(gather.access(1, rdg.ADDR_LINE_CMD, rdg.LineCommand(0, 0, 1, tag).pack()), (0, 0))
        self.assertEqual(gather.access(1, rdg.ADDR_LINE_CMD, rdg.LineCommand(0, 0, 1).pack()), (1, 0))
        self.assertEqual(gather.access(0, rdg.ADDR_STATUS), (0, 0x4F))
        self.assertEqual(gather.access(0, rdg.ADDR_LINE_CMD), (0, 0))

        # Write one to clear
        gather.errors = 0x41
        self.assertEqual(gather.access(1, rdg.ADDR_ERRORS, 0x40), (0, 0))
        self.assertEqual(gather.access(0, rdg.ADDR_ERRORS), (0, 0x01))

    def test_invalid_command(self):
        gather = rdg.Gather()
        self.assertEqual(gather.access(1, rdg.ADDR_LINE_CMD, 33 << 5 | 1 << 11), (1, 0))
        self.assertEqual(gather.errors, rdg.ERR_REJECTED)
        self.assertEqual(gather.queue, [])


class TestRing(unittest.TestCase):

    def test_round_trip(self):
        message = rdg.RingMessage(node=5, response=0, write=1, address=0x0021, data=0x0123_4567_89AB_CDEF)
        flits = [0x5400, 0x0021, 0xCDEF, 0x89AB, 0x4567, 0x0123]
        self.assertEqual(message.flits(), flits)
        self.assertEqual(rdg.RingMessage.parse(flits), message)

        read = rdg.RingMessage(node=5, response=0, write=0, address=0x0404)
        self.assertEqual(read.flits(), [0x5000, 0x0404])
        self.assertEqual(rdg.RingMessage.parse([0x5000, 0x0404]), read)
        with self.assertRaises(ValueError):
            rdg.RingMessage.parse([0x5000, 0x0404, 0x0000])

    def test_node(self):
        gather = rdg.Gather()
        write = [0x5400, 0x0021, 0xCDEF, 0x89AB, 0x4567, 0x0123]
        self.assertEqual(gather.ring(write), [0x5C00, 0x0021])
        self.assertEqual(gather.ring([0x5000, 0x0021]), [0x5800, 0x0021, 0xCDEF, 0x89AB, 0x4567, 0x0123])
        self.assertEqual(gather.ring([0x5000, 0x0404]), [0x5800, 0x0404, 0x0000, 0x0001, 0x4447, 0x4A52])

        # Other nodes and responses pass unchanged
        self.assertEqual(gather.ring([0x3000, 0x0404]), [0x3000, 0x0404])
        self.assertEqual(gather.ring([0x5800, 0x0404, 1, 2, 3, 4]), [0x5800, 0x0404, 1, 2, 3, 4])

        # Unknown address, length error, bad header
        self.assertEqual(gather.ring([0x5000, 0x0500]), [0x5A00, 0x0500, 0, 0, 0, 0])
        self.assertEqual(gather.ring([0x5400, 0x0021, 0x0001]), [0x5E00, 0x0021])
        self.assertEqual(gather.ring([0x5001, 0x0404]), [0x5A00, 0x0404, 0, 0, 0, 0])


class TestBeat(unittest.TestCase):

    def test_pack(self):
        row = rdg.Row(depth=3, tag=0xA, first=0, last=1)
        row.data[0] = 5
        row.data[31] = 0x3FFF
        expected = 5 | 0x3FFF << 434 | 3 << 448 | 0xA << 459 | 1 << 464
        self.assertEqual(row.pack(), expected)

        row.err[7] = 1
        self.assertEqual(row.pack(), expected | 1 << 465)
        fields = rdg.unpack_beat(expected | 1 << 465)
        self.assertEqual((fields["depth"], fields["tag"], fields["last"], fields["error"]), (3, 0xA, 1, 1))
        self.assertEqual(fields["data"][31], 0x3FFF)


# ----------------------------------------------------------------------------
# Word domain
# ----------------------------------------------------------------------------

class TestWordCapture(unittest.TestCase):

    def test_slot(self):
        self.assertEqual(rdg.make_slot(0x0003, 0), 0x0003)
        self.assertEqual(rdg.make_slot(0x0007, 0), 0x4007)
        self.assertEqual(rdg.make_slot(0x0000, 256), 0x8000)
        self.assertEqual(rdg.make_slot(0x3FFF, 511), 0xBFFF)

    def test_shot_on_even_index(self):
        gather = rdg.Gather()
        feed(gather, 1, 20, lead=3)
        capture = gather.groups[1]
        self.assertEqual(capture.shots, [4])
        self.assertEqual(capture.shot_base(0), 2)
        self.assertEqual(capture.memory[3], [0] * 16)
        self.assertEqual(capture.memory[4][5] & rdg.SAMPLE_MASK, value(1, 4, 5))

    def test_half_sample_dropped(self):
        capture = rdg.WordCapture()
        capture.beat(1, 1, rdg.pack_word([3] * 8))
        capture.beat(1, 1, rdg.pack_word([5] * 8))
        capture.beat(1, 0, rdg.pack_word([6] * 8))
        self.assertEqual(capture.shots, [0, 0])
        self.assertEqual(capture.memory[0][0], 5)
        self.assertEqual(capture.memory[0][8], 6)

    def test_odd_length_flush(self):
        with open(os.path.join(CASES, "odd_length_flush.json")) as handle:
            case = json.load(handle)
        gather = rdg.Gather()
        for valid, sof, samples in case["beats"]:
            gather.groups[case["group"]].beat(valid, sof, rdg.pack_word(samples))
        for entry in case["descriptors"]:
            load(gather, entry["slot"], entry["lane"], entry["start"], entry["rate"], entry["accel"])

        for line in case["lines"]:
            rows = gather.run_line(rdg.LineCommand(line["slot"], line["a0"], line["rows"], line["tag"]))
            self.assertEqual([row.data[line["lane"]] for row in rows], line["expect"])
            self.assertEqual([row.error for row in rows], [0] * line["rows"])
            self.assertEqual([(row.first, row.last) for row in rows], [(1, 0), (0, 0), (0, 0), (0, 1)])

    def test_no_flush_without_idle(self):
        gather = rdg.Gather()
        gather.groups[0].acquire([[7] * 16] * 5, idle=False)
        self.assertEqual(gather.groups[0].index, 5)
        load(gather, 0, 0, 0x100)
        with self.assertRaises(rdg.ModelError):
            gather.run_line(rdg.LineCommand(0, 0, 4))


# ----------------------------------------------------------------------------
# Lines
# ----------------------------------------------------------------------------

class TestLines(unittest.TestCase):

    def test_rate_one(self):
        gather = rdg.Gather()
        feed(gather, 0, 40)
        for lane in range(16):
            load(gather, 0, lane, 2 * lane << 8 | 0x80)
        rows = gather.run_line(rdg.LineCommand(slot=0, a0=0, rows=6, tag=5))

        self.assertEqual(len(rows), 6)
        self.assertEqual(rows[0].data[:3] + rows[0].data[15:17], [0, 33, 66, 495, 0])
        self.assertEqual(rows[5].data[:3] + rows[5].data[15:17], [80, 113, 146, 575, 0])
        self.assertEqual([(row.depth, row.first, row.last, row.error) for row in rows[::5]],
                         [(0, 1, 0, 0), (5, 0, 1, 0)])

        beat = rdg.unpack_beat(rows[5].pack())
        self.assertEqual((beat["depth"], beat["tag"], beat["first"], beat["last"]), (5, 5, 0, 1))
        self.assertEqual(beat["data"][1], 113)

    def test_steered(self):
        gather = rdg.Gather()
        feed(gather, 1, 50)
        load(gather, 2, 0, 0xA80, rate=0x30000, accel=0x40000)
        load(gather, 2, 1, 0x300, rate=0x50000, accel=-0x40000)
        rows = gather.run_line(rdg.LineCommand(slot=2, a0=16, rows=33))
        self.assertEqual([rows[d].data[0] for d in (0, 3, 7, 32)], [4256, 4288, 4336, 4672])
        self.assertEqual([rows[d].data[1] for d in (0, 3, 7, 32)], [4145, 4193, 4273, 4753])
        self.assertEqual(rows[32].data[2:], [0] * 30)

    def test_three_partitions(self):
        gather = rdg.Gather()
        feed(gather, 0, 20)
        feed(gather, 1, 20, lead=3)
        feed(gather, 2, 20, lead=2)
        for start, lane in enumerate((0, 7, 8, 23, 24, 31)):
            load(gather, 4, lane, start << 8)
        rows = gather.run_line(rdg.LineCommand(slot=4, a0=8, rows=4, tag=3))

        lanes = (0, 7, 8, 23, 24, 31)
        self.assertEqual([rows[0].data[lane] for lane in lanes], [8, 31, 4192, 4223, 8288, 8311])
        self.assertEqual([rows[3].data[lane] for lane in lanes], [56, 79, 4240, 4271, 8336, 8359])
        self.assertEqual(sum(rows[3].data), 56 + 79 + 4240 + 4271 + 8336 + 8359)
        self.assertEqual(gather.errors, 0)

    def test_shot_binding(self):
        gather = rdg.Gather()
        feed(gather, 0, 10)
        feed(gather, 0, 10)
        load(gather, 0, 0, 0)
        self.assertEqual(gather.groups[0].shots, [0, 10])
        self.assertEqual(gather.run_line(rdg.LineCommand(0, 0, 1))[0].data[0], value(0, 10, 0))
        self.assertEqual(gather.run_line(rdg.LineCommand(0, 0, 1), shot=0)[0].data[0], value(0, 0, 0))

    def test_inject(self):
        gather = rdg.Gather()
        feed(gather, 0, 10)
        load(gather, 0, 0, 0)
        load(gather, 0, 1, 0, parity_inject=1)
        load(gather, 0, 2, 0, lap_inject=1)
        load(gather, 0, 3, 0, parity_inject=1, lap_inject=1)
        rows = gather.run_line(rdg.LineCommand(0, 0, 2))
        self.assertEqual(rows[1].data[:5], [16, 0, 0, 0, 0])
        self.assertEqual(rows[1].err[:5], [0, 1, 1, 1, 0])
        self.assertEqual(rows[1].error, 1)
        self.assertEqual(gather.errors, rdg.ERR_PARITY | rdg.ERR_LAP)

    def test_inject_inverts(self):
        # Corrupted slot passes under parity_inject
        gather = rdg.Gather()
        feed(gather, 0, 10)
        gather.groups[0].memory[1][0] ^= 0x0001
        gather.groups[0].memory[1][1] ^= 0x8000
        load(gather, 0, 0, 0, parity_inject=1)
        load(gather, 0, 1, 0)
        rows = gather.run_line(rdg.LineCommand(0, 0, 2))
        self.assertEqual((rows[0].err[:2], rows[1].err[:2]), ([1, 0], [0, 1]))
        self.assertEqual(rows[1].data[:2], [17, 0])

    def test_out_of_range(self):
        gather = rdg.Gather()
        feed(gather, 0, 230)
        feed(gather, 1, 230)
        load(gather, 0, 0, 0)
        load(gather, 0, 1, 221 << 8)
        load(gather, 0, 20, 5 << 8)
        rows = gather.run_line(rdg.LineCommand(0, 0, 3))
        self.assertEqual([row.error for row in rows], [1, 1, 1])
        self.assertEqual(rows[2].err, [1] * 32)
        self.assertEqual(rows[2].data, [0] * 32)
        self.assertEqual(gather.errors, rdg.ERR_OUT_OF_RANGE)
        self.assertEqual(gather.access(0, rdg.ADDR_STATUS), (0, 0x200F))

        # 214 samples at rate 1 is the limit, and the reason holds over a good line
        load(gather, 0, 1, 214 << 8 | 0xFF)
        self.assertEqual(gather.run_line(rdg.LineCommand(0, 0, 3))[2].data[:2], [32, value(0, 216, 1)])
        self.assertEqual(gather.errors, rdg.ERR_OUT_OF_RANGE)
        self.assertEqual(unpack_status(gather)["refused"], rdg.REFUSED_SPREAD)

    def test_out_of_range_lanes(self):
        gather = rdg.Gather()
        load(gather, 0, 0, 0)
        load(gather, 0, 1, 300 << 8)
        rows = gather.run_line(rdg.LineCommand(0, 8, 2))
        self.assertEqual(rows[0].err, [1] * 8 + [0] * 24)

    def test_group_down(self):
        gather = rdg.Gather()
        feed(gather, 0, 20)
        feed(gather, 2, 20)
        gather.group_up[1] = 0
        for lane in (0, 8, 24):
            load(gather, 0, lane, 0)
        rows = gather.run_line(rdg.LineCommand(0, 8, 3))
        self.assertEqual(rows[2].err, [0] * 8 + [1] * 16 + [0] * 8)
        self.assertEqual((rows[2].data[0], rows[2].data[8], rows[2].data[24]), (40, 0, 8224))
        self.assertEqual(gather.errors, rdg.ERR_GROUP_DOWN)

    def test_events(self):
        gather = rdg.Gather()
        feed(gather, 0, 20)
        feed(gather, 1, 20)
        for lane in (0, 20):
            load(gather, 0, lane, 0)

        rows = gather.run_line(rdg.LineCommand(0, 0, 4), events={"overrun": {1: 2}, "down": {0: 9}})
        self.assertEqual([row.error for row in rows], [0, 0, 1, 1])
        self.assertEqual(rows[3].err, [0] * 16 + [1] * 16)
        self.assertEqual(rows[3].data[0], 48)
        self.assertEqual(gather.errors, rdg.ERR_OVERRUN)

        rows = gather.run_line(rdg.LineCommand(0, 0, 4), events={"abort": 3})
        self.assertEqual([row.error for row in rows], [0, 0, 0, 1])
        self.assertEqual(rows[3].err, [1] * 32)
        self.assertEqual(gather.errors, rdg.ERR_OVERRUN | rdg.ERR_ABORTED)

    def test_queue(self):
        gather = rdg.Gather()
        feed(gather, 0, 10)
        load(gather, 6, 0, 0)
        gather.access(1, rdg.ADDR_LINE_CMD, rdg.LineCommand(6, 0, 2, 7).pack())
        rows = gather.next_line()
        self.assertEqual([(row.tag, row.data[0]) for row in rows], [(7, 0), (7, 16)])
        self.assertEqual(gather.queue, [])


# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

class TestLatency(unittest.TestCase):

    def test_bound(self):
        self.assertEqual(rdg.latency_bound(2048), 6171)
        self.assertEqual(rdg.latency_bound(2248), 6771)
        self.assertEqual(rdg.largest_span(), 2124)
        self.assertEqual(rdg.latency_bound(2124), 6399)

    def test_span(self):
        near = rdg.Descriptor(start=0, rate=RATE_ONE, active=1)
        far = rdg.Descriptor(start=200 << 8, rate=RATE_ONE, active=1)
        self.assertEqual(rdg.line_span([near, far, rdg.Descriptor(start=0xFFF00)], 2048), 2248)
        self.assertEqual(rdg.line_span([near], 2048), 2048)


# ----------------------------------------------------------------------------
# Acceptance rule, each limit from both sides
# ----------------------------------------------------------------------------

class TestAcceptance(unittest.TestCase):

    def verdict(self, descriptors, rows):
        return rdg.acceptance(descriptors, rows)

    def test_span_at_rate_one(self):
        at = self.verdict(aperture([2 << 8, 72 << 8 | 0xFF]), 2048)
        past = self.verdict(aperture([2 << 8, 73 << 8]), 2048)
        self.assertEqual((at.span_bound, at.refused), (2124, 0))
        self.assertEqual((past.span_bound, past.refused), (2125, rdg.REFUSED_SPAN))

        # The bound is the span and the shot skew here
        self.assertEqual(rdg.line_span(aperture([2 << 8, 72 << 8 | 0xFF]), 2048), 2124 - rdg.SHOT_SKEW)

    def test_span_above_rate_one(self):
        # 1,411 steps of 1.5 samples reach 2,116.5, so B = 0 + 6 + 1 + 2,117
        at = self.verdict(aperture([10 << 8], rate=0x60000), 1412)
        past = self.verdict(aperture([10 << 8], rate=0x60000), 1413)
        self.assertEqual((at.span_bound, at.refused), (2124, 0))
        self.assertEqual((past.span_bound, past.refused), (2125, rdg.REFUSED_SPAN))

    def test_span_with_accel(self):
        # accel 1 adds 2,046 x 2^-26 to the rate bound, so 2,047 steps round up by one
        at = self.verdict(aperture([0, 69 << 8], accel=1), 2048)
        past = self.verdict(aperture([0, 70 << 8], accel=1), 2048)
        self.assertEqual((at.span_bound, at.refused), (2124, 0))
        self.assertEqual((past.span_bound, past.refused), (2125, rdg.REFUSED_SPAN))

    def test_spread_at_rate_one(self):
        at = self.verdict(aperture([0, 214 << 8 | 0xFF]), 96)
        past = self.verdict(aperture([0, 215 << 8]), 96)
        self.assertEqual((at.age_bound, at.refused), (220, 0))
        self.assertEqual((past.age_bound, past.refused), (221, rdg.REFUSED_SPREAD))

        # Above rate 1 the rows are paced by the samples, so only the start spread counts
        fast = self.verdict(aperture([0, 214 << 8], rate=0x80000), 500)
        self.assertEqual((fast.age_bound, fast.refused), (220, 0))

    def test_spread_at_low_rate(self):
        # Rate 0.75: each row may age the reads by a quarter of a sample
        at = self.verdict(aperture([2 << 8, 196 << 8 | 0xFF], rate=0x30000), 81)
        past = self.verdict(aperture([2 << 8, 196 << 8 | 0xFF], rate=0x30000), 82)
        self.assertEqual((at.age_bound, at.refused), (220, 0))
        self.assertEqual((past.age_bound, past.refused), (rdg.Fraction(881, 4), rdg.REFUSED_SPREAD))

        # Without spread a line at rate 0.5 may have 429 rows
        self.assertEqual(self.verdict(aperture([0], rate=0x20000), 429).refused, 0)
        self.assertEqual(self.verdict(aperture([0], rate=0x20000), 430).refused, rdg.REFUSED_SPREAD)

    def test_spread_growth(self):
        # Early lane at 0.875, late lane at 1: the spread may grow by 1/8 a row
        early = rdg.Descriptor(start=2 << 8, rate=0x38000, active=1)
        late = rdg.Descriptor(start=56 << 8, rate=RATE_ONE, active=1)
        self.assertEqual(self.verdict([early, late], 1281).age_bound, 220)
        self.assertEqual(self.verdict([early, late], 1281).refused, 0)
        self.assertEqual(self.verdict([early, late], 1282).refused, rdg.REFUSED_SPREAD)

        # Negative accel lowers the rate bound by (rows - 2) x accel: 2,047 x 2,046 x 3,429 / 2^26 is 213.999
        steady = rdg.Descriptor(start=0, rate=RATE_ONE, active=1)
        slowing = rdg.Descriptor(start=0, rate=RATE_ONE, accel=-3429, active=1)
        self.assertEqual(self.verdict([slowing, steady], 2048).refused, 0)
        slowing = rdg.Descriptor(start=0, rate=RATE_ONE, accel=-3430, active=1)
        self.assertEqual(self.verdict([slowing, steady], 2048).refused, rdg.REFUSED_SPREAD)

    def test_rate(self):
        self.assertEqual(self.verdict(aperture([0, 10 << 8], rate=0), 16).refused, 0)
        self.assertEqual(self.verdict(aperture([0, 10 << 8], rate=0, accel=-1), 16).refused, rdg.REFUSED_RATE)
        # The rate of the last row is never used, so two rows never see the accel
        self.assertEqual(self.verdict(aperture([0, 10 << 8], rate=0, accel=-1), 2).refused, 0)
        # Rate 4 - 2^-18 leaves 256 units of 2^-26, which 14 steps of accel 18 keep
        self.assertEqual(self.verdict(aperture([0, 10 << 8], rate=0xFFFFF, accel=18), 16).refused, 0)
        self.assertEqual(self.verdict(aperture([0, 10 << 8], rate=0xFFFFF, accel=19), 16).refused, rdg.REFUSED_RATE)

    def test_several_reasons(self):
        verdict = self.verdict(aperture([0, 300 << 8]), 2048)
        self.assertEqual(verdict.refused, rdg.REFUSED_SPAN | rdg.REFUSED_SPREAD)
        self.assertEqual(self.verdict([rdg.Descriptor(start=300 << 8)], 2048).refused, 0)

        # A spread past 2,123 fails the span condition even for one row
        self.assertEqual(self.verdict(aperture([0, 3000 << 8]), 1).refused, rdg.REFUSED_SPAN | rdg.REFUSED_SPREAD)

    def test_refused_line(self):
        gather = rdg.Gather()
        feed(gather, 0, 40)
        load(gather, 0, 0, 0, rate=0x30000)
        load(gather, 0, 1, 200 << 8 | 0xFF, rate=0x30000)
        rows = gather.run_line(rdg.LineCommand(0, 0, 82))
        self.assertEqual({row.error for row in rows}, {1})
        self.assertEqual(gather.errors, rdg.ERR_OUT_OF_RANGE)
        self.assertEqual(unpack_status(gather)["refused"], rdg.REFUSED_SPREAD)

        # Events of a refused line count for nothing, and the reasons gather until ERRORS bit 0 is cleared
        load(gather, 0, 1, 0, rate=0, accel=-1)
        gather.errors = 0
        gather.run_line(rdg.LineCommand(0, 0, 4), events={"overrun": {0: 1}})
        self.assertEqual(gather.errors, rdg.ERR_OUT_OF_RANGE)
        self.assertEqual(unpack_status(gather)["refused"], rdg.REFUSED_SPREAD | rdg.REFUSED_RATE)
        gather.access(1, rdg.ADDR_ERRORS, rdg.ERR_OVERRUN)
        self.assertEqual(unpack_status(gather)["refused"], rdg.REFUSED_SPREAD | rdg.REFUSED_RATE)
        gather.access(1, rdg.ADDR_ERRORS, rdg.ERR_OUT_OF_RANGE)
        self.assertEqual(unpack_status(gather)["refused"], 0)


# ----------------------------------------------------------------------------
# Shot set
# ----------------------------------------------------------------------------

class TestShotSet(unittest.TestCase):

    def test_together(self):
        self.assertEqual(rdg.shot_set({0: [100], 1: [108]}, [0, 1], 50), {0: 0, 1: 0})
        self.assertEqual(rdg.shot_set({0: [100], 1: [116]}, [0, 1], 50), {0: 0, 1: 0})

    def test_load_ends_between_pulses(self):
        # Group 1 about 10 cycles behind group 0, shots 444 cycles apart: the pulse
        # of group 0 falls inside the load, so both groups take the next shot
        pulses = {0: [98, 542], 1: [108, 552]}
        self.assertEqual(rdg.shot_set(pulses, [0, 1], 100), {0: 1, 1: 1})
        self.assertEqual(rdg.shot_set(pulses, [0, 1], 90), {0: 0, 1: 0})

    def test_skew_past_window(self):
        self.assertIsNone(rdg.shot_set({0: [100, 544], 1: [117, 561]}, [0, 1], 50))
        self.assertEqual(rdg.shot_set({0: [100, 544], 1: [117, 560]}, [0, 1], 50), {0: 1, 1: 1})

    def test_partitions_waited_for(self):
        self.assertEqual(rdg.shot_set({0: [100], 2: [101]}, [2], 50), {2: 0})

    def test_shot_train(self):
        # Shots 36 cycles (300 ns) apart, group 1 12 cycles (100 ns) behind,
        # and a load that ends between the two pulses of the first shot: group
        # 1's pulse opens a set that expires, and both groups take the second
        pulses = {0: [100, 136, 172], 1: [112, 148, 184]}
        self.assertEqual(rdg.shot_set(pulses, [0, 1], 105), {0: 1, 1: 1})
        self.assertEqual(rdg.shot_set(pulses, [0, 1], 99), {0: 0, 1: 0})


if __name__ == "__main__":
    unittest.main()
