BINS_PER_CHANNEL = 2048
BINS_PER_SUBBAND = 4096
BINS_PER_GROUP = 16
GROUPS = 256
SUBBANDS = 3

ID = 0x00
CTRL = 0x04
CHANNELS = 0x08
INTERVAL = 0x0C
STEP = 0x10
STATUS = 0x14
SYMBOLS = 0x18
SWEEPS = 0x1C
IND_ADDR = 0x20
IND_CTRL = 0x24
IND_DATA = 0x30

RESET_VALUES = {CTRL: 0x3, CHANNELS: 6, INTERVAL: 0, STEP: 0x0808}
WRITE_MASKS = {CTRL: 0x3, CHANNELS: 0x7, INTERVAL: 0xF, STEP: 0x0F0F}
IND_ADDR_MASK = 0x103FF

STATUS_CORE_BUSY = 0x1
STATUS_SWEEP = 0x2
STATUS_FRAMING = 0x4

IND_START = 0x1
IND_WRITE = 0x2
IND_BUSY = 0x1
IND_DONE = 0x4
IND_ERROR = 0x8


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# per-bin arithmetic

def cancel(y, weights, references):
    total_re = 0
    total_im = 0
    for (w_re, w_im), (r_re, r_im) in zip(weights, references):
        total_re += w_re * r_re - w_im * r_im
        total_im += w_re * r_im + w_im * r_re
    return (saturate(y[0] - round_shift(total_re, 10)),
            saturate(y[1] - round_shift(total_im, 10)))


def equalize(e, z):
    x_re = e[0] * z[0] - e[1] * z[1]
    x_im = e[0] * z[1] + e[1] * z[0]
    return saturate(round_shift(x_re, 12)), saturate(round_shift(x_im, 12))


def slicer_bits(code):
    # codes 7 to 15 are zero-bit bins, so they slice and scale like code 0
    return code if 1 <= code <= 6 else 0


def slice_axis(x, code):
    bits = slicer_bits(code)
    if bits == 0:
        index = 0
        decision = 0
    else:
        index = (x + 32768) >> (16 - bits)
        decision = (2 * index + 1) * (1 << (15 - bits)) - 32768
    error = ((x - decision) << bits) >> 9
    return index, decision, error


def remodulate(h, d):
    return h[0] * d[0] - h[1] * d[1], h[0] * d[1] + h[1] * d[0]


def residual_sign(z, h, d, granted):
    if granted:
        s = remodulate(h, d)
        e_re = (z[0] << 14) - s[0]
        e_im = (z[1] << 14) - s[1]
    else:
        e_re, e_im = z
    return (-1 if e_re < 0 else 1), (-1 if e_im < 0 else 1)


def gradient_term(sign, reference):
    # both parts at -2048 give +2.0, one code beyond Q2.14, so the term is
    # returned unsaturated and clamped where it enters the accumulator
    s_re, s_im = sign
    r_re, r_im = reference
    return (s_re * r_re + s_im * r_im) << 3, (s_im * r_re - s_re * r_im) << 3


def sweep_lane(weight, gradient, step):
    return tuple(saturate(w + round_shift(g, step)) for w, g in zip(weight, gradient))


# words

def unpack_input(word):
    return {
        "y": (signed(word, 16), signed(word >> 16, 16)),
        "e": (signed(word >> 32, 16), signed(word >> 48, 16)),
        "h": (signed(word >> 64, 16), signed(word >> 80, 16)),
        "r1": (signed(word >> 96, 12), signed(word >> 108, 12)),
        "r3": (signed(word >> 120, 12), signed(word >> 132, 12)),
        "grant": (word >> 144) & 1,
        "code": (word >> 145) & 0xF,
    }


def pack_input(y, e, h, r1, r3, grant, code):
    word = (y[0] & 0xFFFF) | (y[1] & 0xFFFF) << 16
    word |= (e[0] & 0xFFFF) << 32 | (e[1] & 0xFFFF) << 48
    word |= (h[0] & 0xFFFF) << 64 | (h[1] & 0xFFFF) << 80
    word |= (r1[0] & 0xFFF) << 96 | (r1[1] & 0xFFF) << 108
    word |= (r3[0] & 0xFFF) << 120 | (r3[1] & 0xFFF) << 132
    word |= (grant & 1) << 144 | (code & 0xF) << 145
    return word


def pack_output(x, index_i, index_q, code, grant, error_i, error_q, first):
    word = (x[0] & 0xFFFF) | (x[1] & 0xFFFF) << 16
    word |= index_i << 32 | index_q << 38 | code << 44 | grant << 48
    word |= (error_i & 0x7F) << 49 | (error_q & 0x7F) << 56 | first << 63
    return word


def pack_lane(value):
    return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16


def unpack_lane(data):
    return signed(data, 16), signed(data >> 16, 16)


class JdcModel:
    def __init__(self, taps=2):
        if taps not in (1, 2, 3):
            raise ValueError("TAPS must be 1, 2 or 3")
        self.taps = taps
        self.lanes = 2 * taps
        self._reset_registers()
        self.reset_core()
        self.clearing = False

    # resets

    def reset_core(self):
        zero = [(0, 0)] * self.lanes
        self.weights = [[list(zero) for _ in range(GROUPS)] for _ in range(SUBBANDS)]
        self.gradients = [[list(zero) for _ in range(GROUPS)] for _ in range(SUBBANDS)]
        self.in_symbol = False
        self.dropping = False
        self.adapted_since_update = 0
        self.sweeps_running = 0
        self.clearing = True
        if self.access_pending:
            self.access_pending = False
            self.ind_done = True
            self.ind_error = True

    def reset_registers(self):
        self._reset_registers()

    def reset_both(self):
        self.reset_core()
        self._reset_registers()

    def _reset_registers(self):
        self.registers = dict(RESET_VALUES)
        self.framing = False
        self.symbols = 0
        self.sweeps = 0
        self.ind_addr = 0
        self.ind_write = 0
        self.ind_done = False
        self.ind_error = False
        self.ind_data = [0] * 6
        # a pending access has not reached its SRAM, so it is cancelled
        self.access_pending = False

    # the core finishes its sweeps, the clear and any waiting access
    def settle(self):
        self.sweeps = (self.sweeps + self.sweeps_running) & 0xFFFFFFFF
        self.sweeps_running = 0
        self.clearing = False
        if self.access_pending and not self._symbol_open():
            self._carry_out_access()

    def _symbol_open(self):
        return self.in_symbol or self.dropping

    # registers

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address & 0x3:
            return
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
        elif address == STATUS:
            if data & STATUS_FRAMING:
                self.framing = False
        elif self.access_pending and (address in (IND_ADDR, IND_CTRL) or self._data_index(address) is not None):
            pass
        elif address == IND_ADDR:
            self.ind_addr = data & IND_ADDR_MASK
        elif address == IND_CTRL:
            self.ind_write = (data >> 1) & 1
            if data & IND_START:
                self._start_access()
        else:
            lane = self._data_index(address)
            if lane is not None and lane < self.lanes:
                self.ind_data[lane] = data

    # a read returns what a polling host sees once the core is idle, and peek
    # returns the contents at this point of the event order
    def read(self, address):
        self.settle()
        return self.peek(address)

    def peek(self, address):
        if address & 0x3:
            return 0
        if address == ID:
            return 0x4A444300 | self.taps
        if address in WRITE_MASKS:
            return self.registers[address]
        if address == STATUS:
            value = STATUS_FRAMING if self.framing else 0
            if self.clearing:
                value |= STATUS_CORE_BUSY
            if self.sweeps_running:
                value |= STATUS_SWEEP
            return value
        if address == SYMBOLS:
            return self.symbols
        if address == SWEEPS:
            return self.sweeps
        if address == IND_ADDR:
            return self.ind_addr
        if address == IND_CTRL:
            value = self.ind_write << 1
            if self.access_pending:
                value |= IND_BUSY
            if self.ind_done:
                value |= IND_DONE
            if self.ind_error:
                value |= IND_ERROR
            return value
        lane = self._data_index(address)
        if lane is not None:
            return self.ind_data[lane]
        return 0

    @staticmethod
    def _data_index(address):
        if IND_DATA <= address < IND_DATA + 24:
            return (address - IND_DATA) >> 2
        return None

    # indirect access

    def _start_access(self):
        self.ind_done = False
        self.ind_error = False
        if (self.ind_addr >> 8) & 0x3 == 3:
            self.ind_done = True
            self.ind_error = True
            return
        self.access_pending = True
        if not (self._symbol_open() or self.sweeps_running or self.clearing):
            self._carry_out_access()

    def _carry_out_access(self):
        group = self.ind_addr & 0xFF
        subband = (self.ind_addr >> 8) & 0x3
        store = self.gradients if self.ind_addr >> 16 else self.weights
        if self.ind_write:
            store[subband][group] = [unpack_lane(self.ind_data[n]) for n in range(self.lanes)]
        else:
            for n in range(self.lanes):
                self.ind_data[n] = pack_lane(store[subband][group][n])
        self.access_pending = False
        self.ind_done = True

    # stream

    def _open_symbol(self):
        ctrl = self.registers[CTRL]
        channels = min(max(self.registers[CHANNELS], 1), 6)
        step = self.registers[STEP]
        self.cancel_enable = ctrl & 1
        self.adapt_enable = (ctrl >> 1) & 1
        self.length = BINS_PER_CHANNEL * channels
        self.update_interval = self.registers[INTERVAL] + 1
        self.steps = (step & 0xF, (step >> 8) & 0xF)
        self.position = 0
        self.history = ([(0, 0)] * self.taps, [(0, 0)] * self.taps)
        self.accumulators = [(0, 0)] * self.lanes
        self.in_symbol = True
        self.clearing = False

    # returns (output word, m_out_tlast), or None for a dropped bin
    def bin(self, word, last):
        if self.dropping:
            self.framing = True
            if last:
                self.dropping = False
            return None
        if not self.in_symbol:
            # an access that waited for the previous symbol runs before this one
            if self.access_pending and not self.clearing:
                self._carry_out_access()
            self._open_symbol()

        k = self.position
        fields = unpack_input(word)
        subband = k // BINS_PER_SUBBAND
        group = (k // BINS_PER_GROUP) % GROUPS

        r1_line, r3_line = self.history
        r1_line = [fields["r1"]] + r1_line[:-1]
        r3_line = [fields["r3"]] + r3_line[:-1]
        self.history = (r1_line, r3_line)
        references = r1_line + r3_line

        if self.cancel_enable:
            z = cancel(fields["y"], self.weights[subband][group], references)
        else:
            z = fields["y"]
        x = equalize(fields["e"], z)
        code = fields["code"]
        index_i, decision_i, error_i = slice_axis(x[0], code)
        index_q, decision_q, error_q = slice_axis(x[1], code)
        sign = residual_sign(z, fields["h"], (decision_i, decision_q), fields["grant"])

        # group accumulators
        restart = k % BINS_PER_GROUP == 0
        updated = []
        for lane, reference in enumerate(references):
            term = gradient_term(sign, reference)
            base = (0, 0) if restart else self.accumulators[lane]
            updated.append((saturate(base[0] + term[0]), saturate(base[1] + term[1])))
        self.accumulators = updated

        closing = bool(last) or k == self.length - 1
        if k % BINS_PER_GROUP == BINS_PER_GROUP - 1 or closing:
            if self.adapt_enable:
                word_lanes = self.gradients[subband][group]
                self.gradients[subband][group] = [
                    (saturate(g[0] + a[0]), saturate(g[1] + a[1]))
                    for g, a in zip(word_lanes, self.accumulators)]

        output = pack_output(x, index_i, index_q, code, fields["grant"],
                             error_i, error_q, 1 if k == 0 else 0)

        self.position = k + 1
        if closing:
            if k < self.length - 1:
                self.framing = True
            if not last:
                self.dropping = True
            self._close_symbol()
        return output, 1 if closing else 0

    def _close_symbol(self):
        self.in_symbol = False
        self.symbols = (self.symbols + 1) & 0xFFFFFFFF
        if not self.adapt_enable:
            return
        self.adapted_since_update += 1
        if self.adapted_since_update >= self.update_interval:
            self.adapted_since_update = 0
            self._sweep(self.steps)

    def _sweep(self, steps):
        for subband in range(SUBBANDS):
            for group in range(GROUPS):
                weights = self.weights[subband][group]
                gradients = self.gradients[subband][group]
                self.weights[subband][group] = [
                    sweep_lane(weights[n], gradients[n], steps[n // self.taps])
                    for n in range(self.lanes)]
                self.gradients[subband][group] = [(0, 0)] * self.lanes
        self.sweeps_running += 1

    def symbol(self, bins):
        return [self.bin(word, last) for word, last in bins]
