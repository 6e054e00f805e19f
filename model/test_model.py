import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from jdc_model import (  # noqa: E402
    CHANNELS, CTRL, IND_ADDR, IND_CTRL, IND_DATA, INTERVAL, STATUS, STEP, SWEEPS,
    SYMBOLS, JdcModel, cancel, equalize, gradient_term, pack_input, pack_lane,
    residual_sign, round_shift, saturate, signed, slice_axis, sweep_lane)


def word(y=(0, 0), e=(4096, 0), h=(16384, 0), r1=(0, 0), r3=(0, 0), grant=0, code=0):
    return pack_input(y, e, h, r1, r3, grant, code)


def x_of(output):
    return signed(output, 16), signed(output >> 16, 16)


def host_write(model, address, lanes):
    model.write(IND_ADDR, address)
    for n, lane in enumerate(lanes):
        model.write(IND_DATA + 4 * n, pack_lane(lane))
    model.write(IND_CTRL, 0x3)


def host_read(model, address):
    model.write(IND_ADDR, address)
    model.write(IND_CTRL, 0x1)
    status = model.read(IND_CTRL)
    lanes = []
    for n in range(model.lanes):
        data = model.read(IND_DATA + 4 * n)
        lanes.append((signed(data, 16), signed(data >> 16, 16)))
    return status, lanes


class Rounding(unittest.TestCase):
    def test_half_up_on_negative_values(self):
        self.assertEqual(round_shift(-3, 1), -1)
        self.assertEqual(round_shift(-1, 1), 0)
        self.assertEqual(round_shift(-6, 2), -1)
        self.assertEqual(round_shift(-7, 2), -2)
        self.assertEqual(round_shift(-2, 2), 0)
        self.assertEqual(round_shift(-512, 10), 0)
        self.assertEqual(round_shift(-513, 10), -1)
        self.assertEqual(round_shift(5, 1), 3)

    def test_saturation_at_both_ends(self):
        self.assertEqual(saturate(32767), 32767)
        self.assertEqual(saturate(32768), 32767)
        self.assertEqual(saturate(100000), 32767)
        self.assertEqual(saturate(-32768), -32768)
        self.assertEqual(saturate(-32769), -32768)
        self.assertEqual(saturate(-100000), -32768)


class Datapath(unittest.TestCase):
    def test_canceller(self):
        one = [(16384, 0)] + [(0, 0)] * 5
        self.assertEqual(cancel((100, -100), one, [(1024, 0)] + [(0, 0)] * 5), (-16284, -100))
        # exactly -0.5 LSB rounds up to zero, just below it rounds down
        small = [(1, 0)] + [(0, 0)] * 5
        self.assertEqual(cancel((7, 7), small, [(-512, 0)] + [(0, 0)] * 5), (7, 7))
        self.assertEqual(cancel((7, 7), small, [(-513, 0)] + [(0, 0)] * 5), (8, 7))
        # j x j = -1
        self.assertEqual(cancel((0, 0), [(0, 16384)], [(0, 1024)]), (16384, 0))
        big = [(32767, 0)] * 6
        self.assertEqual(cancel((-32768, 0), big, [(2047, 0)] * 6), (-32768, 0))
        self.assertEqual(cancel((32767, 0), big, [(-2048, 0)] * 6), (32767, 0))

    def test_equalizer(self):
        self.assertEqual(equalize((4096, 0), (1000, -1000)), (1000, -1000))
        self.assertEqual(equalize((-32768, 0), (-32768, 0)), (32767, 0))
        self.assertEqual(equalize((-32768, 0), (32767, 0)), (-32768, 0))
        self.assertEqual(equalize((32767, 32767), (32767, 32767)), (0, 32767))
        self.assertEqual(equalize((1, 0), (2048, 0)), (1, 0))
        self.assertEqual(equalize((1, 0), (-2048, 0)), (0, 0))
        self.assertEqual(equalize((1, 0), (-2049, 0)), (-1, 0))

    def test_slicer_at_every_code(self):
        expected = {
            # code: (index, decision, error) at x = 32767, then at x = -32768
            0: ((0, 0, 63), (0, 0, -64)),
            1: ((1, 16384, 63), (0, -16384, -64)),
            2: ((3, 24576, 63), (0, -24576, -64)),
            3: ((7, 28672, 63), (0, -28672, -64)),
            4: ((15, 30720, 63), (0, -30720, -64)),
            5: ((31, 31744, 63), (0, -31744, -64)),
            6: ((63, 32256, 63), (0, -32256, -64)),
        }
        for code in range(7, 16):
            expected[code] = expected[0]
        for code, (high, low) in expected.items():
            with self.subTest(code=code):
                self.assertEqual(slice_axis(32767, code), high)
                self.assertEqual(slice_axis(-32768, code), low)

    def test_slicer_inside_the_range(self):
        self.assertEqual(slice_axis(0, 4), (8, 2048, -64))
        self.assertEqual(slice_axis(2047, 4), (8, 2048, -1))
        self.assertEqual(slice_axis(2048, 4), (8, 2048, 0))
        self.assertEqual(slice_axis(4095, 4), (8, 2048, 63))
        self.assertEqual(slice_axis(4096, 4), (9, 6144, -64))
        self.assertEqual(slice_axis(-1, 1), (0, -16384, 63))
        self.assertEqual(slice_axis(-1000, 0), (0, 0, -2))

    def test_slicer_error_range(self):
        for code in range(16):
            errors = [slice_axis(x, code)[2] for x in range(-32768, 32768, 7)]
            errors += [slice_axis(x, code)[2] for x in (-32768, 32767)]
            with self.subTest(code=code):
                self.assertEqual(min(errors), -64)
                self.assertEqual(max(errors), 63)

    def test_residual_sign(self):
        # granted: e = Z - H x D with H = 1
        self.assertEqual(residual_sign((100, -100), (16384, 0), (101, -101), 1), (-1, 1))
        self.assertEqual(residual_sign((100, -100), (16384, 0), (100, -100), 1), (1, 1))
        self.assertEqual(residual_sign((100, -100), (16384, 0), (0, 0), 0), (1, -1))
        # H = j rotates the decision: H x D = (-5, 3) in Q1.15
        self.assertEqual(residual_sign((-6, 4), (0, 16384), (3, 5), 1), (-1, 1))

    def test_gradient_term(self):
        self.assertEqual(gradient_term((1, -1), (8, 4)), (32, -96))
        self.assertEqual(gradient_term((-1, -1), (-2048, -2048)), (32768, 0))
        self.assertEqual(gradient_term((1, 1), (-2048, -2048)), (-32768, 0))
        self.assertEqual(gradient_term((-1, 1), (0, 0)), (0, 0))


class Steps(unittest.TestCase):
    def test_step_zero(self):
        self.assertEqual(sweep_lane((100, -100), (5, -7), 0), (105, -107))
        self.assertEqual(sweep_lane((32767, -32768), (32767, -32768), 0), (32767, -32768))
        self.assertEqual(sweep_lane((-32768, 32767), (32767, -32768), 0), (-1, -1))

    def test_step_one(self):
        self.assertEqual(sweep_lane((0, 0), (3, -3), 1), (2, -1))
        self.assertEqual(sweep_lane((0, 0), (1, -1), 1), (1, 0))
        self.assertEqual(sweep_lane((0, 0), (-2, 2), 1), (-1, 1))
        self.assertEqual(sweep_lane((32767, -32768), (2, -4), 1), (32767, -32768))

    def test_step_fifteen(self):
        self.assertEqual(sweep_lane((0, 0), (-2, 2), 15), (0, 0))
        self.assertEqual(sweep_lane((0, 0), (-32768, 32767), 15), (-1, 1))
        self.assertEqual(sweep_lane((0, 0), (16384, -16384), 15), (1, 0))
        self.assertEqual(sweep_lane((0, 0), (16383, -16385), 15), (0, -1))

    def test_sweep_uses_each_reference_step(self):
        model = JdcModel(2)
        model.write(CHANNELS, 1)
        model.write(STEP, 0x0F01)
        host_write(model, 0x10000, [(3, -3), (-2, 2), (3, -3), (-2, 2)])
        model.symbol([(word(), k == 2047) for k in range(2048)])
        status, lanes = host_read(model, 0x00000)
        self.assertEqual(status, 0x4)
        self.assertEqual(lanes, [(2, -1), (-1, 1), (0, 0), (0, 0)])
        self.assertEqual(model.read(SWEEPS), 1)


class Framing(unittest.TestCase):
    def setUp(self):
        self.model = JdcModel(3)
        self.model.write(CHANNELS, 1)
        self.model.write(INTERVAL, 15)

    def test_earlier_taps_are_zero_at_a_symbol_start(self):
        model = self.model
        host_write(model, 0x00000, [(0, 0), (16384, 0), (0, 16384), (0, 0), (0, 0), (0, 0)])
        first = model.symbol([(word(r1=(1024, 0)), 0), (word(), 0), (word(), 1)])
        self.assertEqual([x_of(out) for out, _ in first], [(0, 0), (-16384, 0), (0, -16384)])
        second = model.symbol([(word(), 0), (word(), 0), (word(), 1)])
        self.assertEqual([x_of(out) for out, _ in second], [(0, 0), (0, 0), (0, 0)])
        self.assertEqual([out >> 63 for out, _ in second], [1, 0, 0])

    def test_early_tlast(self):
        model = self.model
        bins = [(word(y=(1000, -1000), r1=(8, 4)), k == 3) for k in range(4)]
        results = model.symbol(bins)
        self.assertEqual([last for _, last in results], [0, 0, 0, 1])
        self.assertEqual(model.read(STATUS), 0x4)
        status, lanes = host_read(model, 0x10000)
        self.assertEqual(lanes, [(128, -384), (96, -288), (64, -192), (0, 0), (0, 0), (0, 0)])
        model.write(STATUS, 0x4)
        self.assertEqual(model.read(STATUS), 0x0)
        self.assertEqual(model.read(SYMBOLS), 1)

    def test_late_tlast(self):
        model = self.model
        results = model.symbol([(word(), k == 2049) for k in range(2050)])
        self.assertEqual(results[2047][1], 1)
        self.assertEqual(results[2048:], [None, None])
        self.assertEqual(model.read(STATUS), 0x4)
        next_symbol = model.symbol([(word(), 0)])
        self.assertEqual(next_symbol[0][0] >> 63, 1)

    def test_missing_tlast(self):
        model = self.model
        results = model.symbol([(word(), 0) for _ in range(2048)])
        self.assertEqual(results[-1][1], 1)
        self.assertEqual(model.read(STATUS), 0x0)
        dropped = model.symbol([(word(), k == 4) for k in range(5)])
        self.assertEqual(dropped, [None] * 5)
        self.assertEqual(model.read(STATUS), 0x4)
        self.assertEqual(model.read(SYMBOLS), 1)
        self.assertEqual(model.symbol([(word(), 0)])[0][0] >> 63, 1)


class Registers(unittest.TestCase):
    def test_reset_values_and_fields(self):
        model = JdcModel(2)
        self.assertEqual(model.read(0x00), 0x4A444302)
        self.assertEqual([model.read(a) for a in (CTRL, CHANNELS, INTERVAL, STEP)], [3, 6, 0, 0x0808])
        for address, value in ((CTRL, 0x3), (CHANNELS, 0x7), (INTERVAL, 0xF), (STEP, 0x0F0F),
                               (IND_ADDR, 0x103FF), (IND_DATA, 0xFFFFFFFF), (IND_DATA + 16, 0),
                               (0x28, 0), (0x05, 0), (SYMBOLS, 0)):
            model.write(address, 0xFFFFFFFF)
            with self.subTest(address=address):
                self.assertEqual(model.read(address), value)
        self.assertEqual(model.read(CTRL), 0x3)

    def test_indirect_outcomes(self):
        model = JdcModel(3)
        model.write(IND_ADDR, 0x300)
        model.write(IND_CTRL, 0x1)
        self.assertEqual(model.read(IND_CTRL), 0xC)
        model.write(CHANNELS, 1)
        model.bin(word(), 0)
        host_write(model, 0x00005, [(1, 2)] * 6)
        self.assertEqual(model.read(IND_CTRL), 0x3)
        model.write(IND_ADDR, 0x00009)
        self.assertEqual(model.read(IND_ADDR), 0x00005)
        model.symbol([(word(), k == 2046) for k in range(2047)])
        self.assertEqual(model.read(IND_CTRL), 0x6)
        self.assertEqual(host_read(model, 0x00005)[1], [(1, 2)] * 6)

    def test_register_reset_cancels_a_waiting_access(self):
        model = JdcModel(3)
        model.write(CHANNELS, 1)
        model.symbol([(word(), k == 2047) for k in range(2048)])
        host_write(model, 0x00007, [(5, 5)] * 6)
        model.reset_registers()
        self.assertEqual(model.read(IND_CTRL), 0x0)
        self.assertEqual(model.read(SWEEPS), 1)
        self.assertEqual(host_read(model, 0x00007)[1], [(0, 0)] * 6)

    def test_core_reset_clears_stores_and_keeps_registers(self):
        model = JdcModel(3)
        model.write(STEP, 0x0305)
        host_write(model, 0x10102, [(9, 9)] * 6)
        model.bin(word(), 0)
        model.write(IND_CTRL, 0x1)
        model.reset_core()
        self.assertEqual(model.peek(STATUS), 0x1)
        self.assertEqual(model.read(IND_CTRL), 0xC)
        self.assertEqual(model.read(STEP), 0x0305)
        self.assertEqual(host_read(model, 0x10102)[1], [(0, 0)] * 6)


if __name__ == "__main__":
    unittest.main()
