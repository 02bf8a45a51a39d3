# Bit-exact reference model of the Kilkee-PC arithmetic.

import math

POINTS = 256
BLOCK = 128
HYPOTHESES = 8
COEF_FRACTION = 11
MAG_BITS = 20
DESIGN_WIDTH = 14  # DATA_WIDTH of both levels as built


# OPERATORS

def sat(v, W):
    top = (1 << (W - 1)) - 1
    return max(-top - 1, min(top, v))


def rnd(v, k):
    if k == 0:
        return v
    return (v + (1 << (k - 1))) >> k


def br2(q):
    return ((q & 1) << 1) | ((q >> 1) & 1)


def br8(p):
    return int(format(p, "08b")[::-1], 2)


def sign_extend(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


# WORD PACKING

def pack_coef(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_coef(word):
    return sign_extend(word >> 12, 12), sign_extend(word, 12)


def pack_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return sign_extend(word >> 16, 16), sign_extend(word, 16)


def pack_result(window_start, hypothesis, magnitude):
    return (int(window_start) << 23) | ((hypothesis & 7) << 20) | magnitude


def unpack_result(word):
    return (word >> 23) & 1, (word >> 20) & 7, word & 0xFFFFF


# TWIDDLES

def twiddle_table(W):
    one = 1 << (W - 1)
    table = [None] * POINTS
    for m in range(33):
        angle = 2 * math.pi * m / POINTS
        c = min(math.floor(math.cos(angle) * one + 0.5), one - 1)
        s = math.floor(math.sin(angle) * one + 0.5)
        table[m] = (c, s)
    for m in range(33, 65):
        c, s = table[64 - m]
        table[m] = (s, c)
    for m in range(65, 129):
        c, s = table[m - 64]
        table[m] = (-s, c)
    for m in range(129, POINTS):
        c, s = table[m - 128]
        table[m] = (-c, -s)
    return table


def rotate_forward(point, twiddle, W):
    xr, xi = point
    c, s = twiddle
    return (sat(rnd(xr * c + xi * s, W - 1), W),
            sat(rnd(xi * c - xr * s, W - 1), W))


def rotate_inverse(point, twiddle, W):
    xr, xi = point
    c, s = twiddle
    return (sat(rnd(xr * c - xi * s, W - 1), W),
            sat(rnd(xr * s + xi * c, W - 1), W))


# BUTTERFLIES

def butterfly(x, top, bottom, shift, W):
    (ar, ai), (br, bi) = x[top], x[bottom]
    x[top] = (sat(rnd(ar + br, shift), W), sat(rnd(ai + bi, shift), W))
    x[bottom] = (sat(rnd(ar - br, shift), W), sat(rnd(ai - bi, shift), W))


def twiddle_groups(x, g, D, table, rotate, W):
    for q in range(4):
        for k in range(D):
            m = k * br2(q) * (64 // D)
            x[g + q * D + k] = rotate(x[g + q * D + k], table[m], W)


# INPUT

def quantize_input(x, W):
    if W == 16:
        return x
    return sat(rnd(x, 16 - W), W)


# FORWARD TRANSFORM

def fft_forward(points, W):
    x = [tuple(point) for point in points]
    table = twiddle_table(W)
    for D in (64, 16, 4, 1):
        for g in range(0, POINTS, 4 * D):
            for k in range(2 * D):
                butterfly(x, g + k, g + k + 2 * D, 1, W)
            for k in range(D):
                re, im = x[g + 3 * D + k]
                x[g + 3 * D + k] = (im, sat(-re, W))
            for s in (0, 2 * D):
                for k in range(D):
                    butterfly(x, g + s + k, g + s + k + D, 1, W)
            if D > 1:
                twiddle_groups(x, g, D, table, rotate_forward, W)
    return x


# FILTER PRODUCT

def filter_product(spectrum, coefs, hyp, W):
    product = []
    for p, (xr, xi) in enumerate(spectrum):
        hr, hi = unpack_coef(coefs[hyp][br8(p)])
        product.append((sat(rnd(xr * hr - xi * hi, COEF_FRACTION), W),
                        sat(rnd(xr * hi + xi * hr, COEF_FRACTION), W)))
    return product


# INVERSE TRANSFORM

def fft_inverse(points, W):
    y = [tuple(point) for point in points]
    table = twiddle_table(W)
    for D in (1, 4, 16, 64):
        for g in range(0, POINTS, 4 * D):
            if D > 1:
                twiddle_groups(y, g, D, table, rotate_inverse, W)
            for s in (0, 2 * D):
                for k in range(D):
                    butterfly(y, g + s + k, g + s + k + D, 1, W)
            for k in range(D):
                re, im = y[g + 3 * D + k]
                y[g + 3 * D + k] = (sat(-im, W), re)
            for k in range(2 * D):
                butterfly(y, g + k, g + k + 2 * D, 0, W)
    return y


# MAGNITUDE

def magnitude(re, im, W):
    return math.isqrt((re * re + im * im) << (2 * (MAG_BITS - W)))


# WINDOWS AND DWELLS

def window_points(prev_block, new_block, W):
    return [(quantize_input(i, W), quantize_input(q, W))
            for i, q in list(prev_block) + list(new_block)]


def hypothesis_magnitudes(spectrum, coefs, hyp, W):
    output = fft_inverse(filter_product(spectrum, coefs, hyp, W), W)
    return [magnitude(re, im, W) for re, im in output[BLOCK:]]


def window_results(prev_block, new_block, coefs, W):
    spectrum = fft_forward(window_points(prev_block, new_block, W), W)
    best = [(0, 0)] * BLOCK
    for hyp in range(HYPOTHESES):
        mags = hypothesis_magnitudes(spectrum, coefs, hyp, W)
        for cell, mag in enumerate(mags):
            # strictly larger only, so ties stay with the lower hypothesis
            if hyp == 0 or mag > best[cell][1]:
                best[cell] = (hyp, mag)
    return [pack_result(cell == 0, hyp, mag)
            for cell, (hyp, mag) in enumerate(best)]


def dwell_blocks(samples):
    count = -(-len(samples) // BLOCK)
    padded = list(samples) + [(0, 0)] * (count * BLOCK - len(samples))
    return [padded[BLOCK * w:BLOCK * (w + 1)] for w in range(count)]


def dwell_results(samples, coefs, W):
    results = []
    previous = [(0, 0)] * BLOCK
    for block in dwell_blocks(samples):
        results += window_results(previous, block, coefs, W)
        previous = block
    return results


# CONTROL REGISTERS

ID_PREFIX = 0x4B50
STATUS_BUSY = 1 << 0
STATUS_OVERRUN = 1 << 1
STATUS_ACCESS_ERROR = 1 << 2
STATUS_START_REFUSED = 1 << 3
STATUS_DONE = 1 << 4
STATUS_START_HELD = 1 << 5
STATUS_POSITIONS = {"busy": 0, "overrun": 1, "access_error": 2, "start_refused": 3, "done": 4,
                    "start_held": 5}


class ControlRegisters:
    # A read returns the state left by the last cycle() call, which is what
    # a register access in the next clock cycle sees.

    def __init__(self, version=2, width=DESIGN_WIDTH):
        if version not in (1, 2, 3):
            raise ValueError(f"register interface version {version} does not exist")
        self.version = version
        self.width = width
        self.clear()

    def clear(self):
        self.busy = False
        self.overrun = False
        self.access_error = False
        self.start_refused = False
        self.done = False
        self.start_held = False

    # start_write is a CTRL write of 1 that the core takes while enable is 0,
    # and stop_write a CTRL write of 0. The model then works out the start,
    # hold or refusal itself.
    def cycle(self, dwell_start=False, dwell_end=False, overrun_event=False,
              access_error_event=False, start_refused_event=False,
              status_write=None, start_write=False, stop_write=False,
              core_reset=False, port_reset=False):
        if core_reset:
            self.clear()
            return

        if sum((start_write, stop_write, status_write is not None)) > 1:
            raise ValueError("the core takes one register access a cycle")
        if dwell_start and self.busy:
            raise ValueError("a dwell cannot start while busy")
        if dwell_end and not self.busy:
            raise ValueError("a dwell cannot end while idle")
        if start_refused_event and not self.busy and not self.start_held:
            raise ValueError("a start is refused only while busy or while one is held")

        # CTRL
        held_start = self.start_held and not self.busy and not stop_write
        hold = False
        if start_write:
            refused = self.start_held if self.version >= 3 else self.busy
            hold = self.version >= 3 and self.busy and not self.start_held
            start_refused_event = start_refused_event or refused
            dwell_start = dwell_start or not (refused or hold)
        dwell_start = dwell_start or held_start
        if dwell_start and self.busy:
            raise ValueError("a dwell cannot start while busy")

        # Port reset acts on the port side only. An access that the core has
        # taken still completes, so status_write stays in force with it.
        clear = 0 if status_write is None else status_write
        events = {
            "overrun": overrun_event,
            "access_error": access_error_event,
            "start_refused": start_refused_event,
            "done": dwell_end and self.version >= 2,
        }
        for name, event in events.items():
            cleared = bool((clear >> STATUS_POSITIONS[name]) & 1)
            # the event wins over a clear in the same cycle
            setattr(self, name, (getattr(self, name) and not cleared) or event)

        # The held start waits out the cycle in which busy falls and takes
        # effect in the idle cycle after it.
        self.start_held = self.busy and not stop_write and (self.start_held or hold)
        self.busy = dwell_start or (self.busy and not dwell_end)

    def filter_access_refused(self):
        # enable 1 always comes with busy 1
        return self.busy or self.start_held

    def read_status(self):
        return sum(int(getattr(self, name)) << position
                   for name, position in STATUS_POSITIONS.items())

    def read_id(self):
        return (ID_PREFIX << 16) | (self.version << 8) | self.width
