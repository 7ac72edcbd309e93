# ============================================================================
# rsp_model.py : Bit-exact reference model of the radar processor
# ============================================================================

import math


# ============================================================================
# Sizes
# ============================================================================

ANTENNAS       = 4
RANGE_BINS     = 20
FRAME_SAMPLES  = ANTENNAS * RANGE_BINS
WINDOW         = 64
CELLS          = 9
VECTORS        = 8
MAP_WORDS      = CELLS * RANGE_BINS * 2
COUNTER_MAX    = 0xFFFF


# ============================================================================
# Registers
# ============================================================================

ID                 = 0x000
CTRL               = 0x004
STATUS             = 0x008
IRQ_STATUS         = 0x00C
IRQ_ENABLE         = 0x010
UPDATE_EVERY       = 0x014
BG_SHIFT           = 0x018
BREATH_WIDTH       = 0x01C
LOADING            = 0x020
MOTION_BINS0       = 0x024
MOTION_BINS1       = 0x028
CFAR_CTRL          = 0x02C
CFAR_OFFSET        = 0x030
FRAME_COUNT        = 0x034
UPDATE_COUNT       = 0x038
TAG_DROP_COUNT     = 0x03C
FRAME_ERROR_COUNT  = 0x040
PIVOT_CLAMP_COUNT  = 0x044
TRIGGER_DROP_COUNT = 0x048
BIST_STATUS        = 0x04C
MAP_BASE           = 0x1000

ID_VALUE           = 0x52530100

REGISTER_RESET = {
    CTRL:         0x00000000,
    IRQ_ENABLE:   0x00000000,
    UPDATE_EVERY: 0x00000001,
    BG_SHIFT:     0x00000004,
    BREATH_WIDTH: 0x00000002,
    LOADING:      0x00000100,
    MOTION_BINS0: 0x100C0804,
    MOTION_BINS1: 0x3C383430,
    CFAR_CTRL:    0x00000401,
    CFAR_OFFSET:  0x00000C00,
}

# STATUS bits
STATUS_FRAME_ERROR  = 1 << 0
STATUS_OVERRUN      = 1 << 1
STATUS_PIVOT_CLAMP  = 1 << 2
STATUS_TRIGGER_DROP = 1 << 3
STATUS_TAG_DROP     = 1 << 4
STATUS_UPDATE_BUSY  = 1 << 8
STATUS_MAP_VALID    = 1 << 9
STATUS_BIST_BUSY    = 1 << 10
STATUS_ALIGNED      = 1 << 11
STATUS_CLEARING     = 1 << 12
STATUS_STICKY       = 0x1F

# IRQ_STATUS bits
IRQ_UPDATE_DONE     = 1 << 0
IRQ_DETECTION       = 1 << 1
IRQ_ERROR           = 1 << 2


def store_register(address, data):
    """Value a register holds after an AHB write of data, or None if not writable."""
    data &= 0xFFFFFFFF
    if address == CTRL:
        return data & 0x3
    if address == IRQ_ENABLE:
        return data & 0x7
    if address == UPDATE_EVERY:
        return min(max(data & 0x7F, 1), 64)
    if address == BG_SHIFT:
        return data & 0xF
    if address == BREATH_WIDTH:
        return max(data & 0x3, 1)
    if address == LOADING:
        return data & 0xFFFFFF
    if address in (MOTION_BINS0, MOTION_BINS1):
        return data & 0x3F3F3F3F
    if address == CFAR_CTRL:
        train = min(max((data >> 8) & 0xF, 1), 8)
        return (train << 8) | (data & 0x3)
    if address == CFAR_OFFSET:
        return data & 0xFFFF
    return None


def motion_bins(registers):
    words = (registers[MOTION_BINS0], registers[MOTION_BINS1])
    return [(words[m // 4] >> (8 * (m % 4))) & 0x3F for m in range(8)]


# ============================================================================
# Integer helpers
# ============================================================================

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def sat18(value):
    return saturate(value, 18)


def sat20(value):
    return saturate(value, 20)


def sat22(value):
    return saturate(value, 22)


def rhe16(value):
    quotient = value >> 16
    remainder = value & 0xFFFF
    if remainder > 0x8000 or (remainder == 0x8000 and quotient & 1):
        quotient += 1
    return quotient


def signed_length(value):
    return (value if value >= 0 else -value - 1).bit_length()


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(values, width):
    word = 0
    for n, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * n)
    return word


def unpack(word, width, count):
    return [to_signed(word >> (width * n), width) for n in range(count)]


# ============================================================================
# Ingest
# ============================================================================

def background_step(sample, background, shift):
    """One component: returns (residual, new background)."""
    residual = sat16(sample - (background >> 8))
    updated = background + (((sample << 8) - background) >> shift)
    return residual, updated


def history_address(antenna, range_bin, slot):
    """Bank, word address and half for one residual."""
    bank = range_bin // 4
    address = ((range_bin % 4) << 7) | (slot << 1) | (antenna >> 1)
    return bank, address, antenna & 1


# ============================================================================
# FFT
# ============================================================================

def _twiddle(m):
    angle = 2.0 * math.pi * m / 64.0
    real = min(max(round(32768.0 * math.cos(angle)), -32768), 32767)
    imag = min(max(round(-32768.0 * math.sin(angle)), -32768), 32767)
    return real, imag


TWIDDLE = tuple(_twiddle(m) for m in range(32))


def bitrev6(n):
    return int(format(n, "06b")[::-1], 2)


def butterfly(top, bottom, twiddle):
    tr = bottom[0] * twiddle[0] - bottom[1] * twiddle[1]
    ti = bottom[0] * twiddle[1] + bottom[1] * twiddle[0]
    new_top = (sat16(rhe16(top[0] * 32768 + tr)), sat16(rhe16(top[1] * 32768 + ti)))
    new_bottom = (sat16(rhe16(top[0] * 32768 - tr)), sat16(rhe16(top[1] * 32768 - ti)))
    return new_top, new_bottom


def fft64(samples, twiddles=TWIDDLE):
    """X[k] for k = 0..63 from 64 complex residuals in slot order."""
    workspace = [None] * 64
    for n in range(64):
        workspace[bitrev6(n)] = tuple(samples[n])

    for stage in range(6):
        half = 1 << stage
        for group in range(0, 64, 2 * half):
            for j in range(half):
                top = group + j
                bottom = top + half
                twiddle = twiddles[j * (32 // half)]
                workspace[top], workspace[bottom] = butterfly(workspace[top], workspace[bottom], twiddle)

    return workspace


# ============================================================================
# Selected bins
# ============================================================================

def slot_bins(bins_of_motion):
    return [1, 2, 3, 63, 62, 61] + list(bins_of_motion)


def cell_slots(cell, breath_width):
    if cell == 0:
        return list(range(breath_width)) + list(range(3, 3 + breath_width))
    return [5 + cell]


# ============================================================================
# Covariance and normalisation
# ============================================================================

PAIRS = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))


def covariance(vectors, loading):
    """16 exact values (a00..a33, then pairs re/im) from x-vectors of one cell."""
    diagonal = [0] * ANTENNAS
    pairs = [[0, 0] for _ in PAIRS]
    for x in vectors:
        for i in range(ANTENNAS):
            diagonal[i] += x[i][0] * x[i][0] + x[i][1] * x[i][1]
        for p, (i, j) in enumerate(PAIRS):
            pairs[p][0] += x[i][0] * x[j][0] + x[i][1] * x[j][1]
            pairs[p][1] += x[i][1] * x[j][0] - x[i][0] * x[j][1]

    values = [d + loading for d in diagonal]
    for real, imag in pairs:
        values += [real, imag]
    return values


def normalise(values):
    """Block exponent E and 18-bit values a_n = v_n >>> E."""
    exponent = max(0, max(signed_length(v) for v in values) - 17)
    return [v >> exponent for v in values], exponent


def matrix_bus(normalised):
    return pack(normalised, 18)


# ============================================================================
# Reciprocal
# ============================================================================

def _seed(i):
    divisor = (1 << 16) + (i << 10) + (1 << 9)
    return ((1 << 33) + divisor) // (2 * divisor)


SEED = tuple(_seed(i) for i in range(64))


def recip_norm(dn):
    """About 2^32 / dn for dn in [2^16, 2^17), 17-bit unsigned."""
    assert (1 << 16) <= dn < (1 << 17)
    y = SEED[(dn >> 10) & 63]
    for _ in range(2):
        t = dn * y
        e = ((1 << 33) - t) >> 16
        y = (y * e) >> 16
    return y


# ============================================================================
# LDL^H inverse
# ============================================================================

PIVOT_MAX = (1 << 17) - 1


def _matrix(values):
    matrix = {}
    for i in range(ANTENNAS):
        matrix[i, i] = (values[i], 0)
    for p, (i, j) in enumerate(PAIRS):
        matrix[i, j] = (values[4 + 2 * p], values[5 + 2 * p])
    return matrix


def ldl_inverse(values):
    """Returns (e values in output order, p_min, pivot clamps)."""
    a = _matrix(values)
    l = {}
    d = [0] * ANTENNAS
    p = [0] * ANTENNAS
    y = [0] * ANTENNAS
    clamps = 0

    # decomposition
    for j in range(ANTENNAS):
        v = {}
        for k in range(j):
            v[k] = ((l[j, k][0] * d[k]) >> 14, (l[j, k][1] * d[k]) >> 14)

        total = a[j, j][0] << 14
        for k in range(j):
            total -= l[j, k][0] * v[k][0] + l[j, k][1] * v[k][1]
        d[j] = total >> 14
        if d[j] < 1:
            d[j] = 1
            clamps += 1
        if d[j] > PIVOT_MAX:
            d[j] = PIVOT_MAX

        p[j] = d[j].bit_length() - 1
        y[j] = recip_norm(d[j] << (16 - p[j]))

        for i in range(j + 1, ANTENNAS):
            real = a[i, j][0] << 14
            imag = a[i, j][1] << 14
            for k in range(j):
                real -= l[i, k][0] * v[k][0] + l[i, k][1] * v[k][1]
                imag -= l[i, k][1] * v[k][0] - l[i, k][0] * v[k][1]
            n_real = sat22(real >> p[j])
            n_imag = sat22(imag >> p[j])
            l[i, j] = (sat18((n_real * y[j]) >> 16), sat18((n_imag * y[j]) >> 16))

    # M = L^-1
    m = {}
    for i in range(ANTENNAS):
        m[i, i] = (1 << 14, 0)
    for j in range(ANTENNAS):
        for i in range(j + 1, ANTENNAS):
            acc_real = l[i, j][0] << 14
            acc_imag = l[i, j][1] << 14
            for k in range(j + 1, i):
                acc_real += l[i, k][0] * m[k, j][0] - l[i, k][1] * m[k, j][1]
                acc_imag += l[i, k][0] * m[k, j][1] + l[i, k][1] * m[k, j][0]
            m[i, j] = (sat18((-acc_real) >> 14), sat18((-acc_imag) >> 14))

    # scaled D^-1 M
    p_min = min(p)
    w = [y[k] >> (p[k] - p_min) for k in range(ANTENNAS)]
    u = {}
    for j in range(ANTENNAS):
        u[j, j] = (w[j], 0)
        for k in range(j + 1, ANTENNAS):
            u[k, j] = ((m[k, j][0] * w[k]) >> 14, (m[k, j][1] * w[k]) >> 14)

    # M^H D^-1 M
    e = {}
    for i in range(ANTENNAS):
        for j in range(i + 1):
            real = 0
            imag = 0
            for k in range(i, ANTENNAS):
                real += m[k, i][0] * u[k, j][0] + m[k, i][1] * u[k, j][1]
                imag += m[k, i][0] * u[k, j][1] - m[k, i][1] * u[k, j][0]
            e[i, j] = (sat20(real >> 14), sat20(imag >> 14))

    output = [e[i, i][0] for i in range(ANTENNAS)]
    for i, j in PAIRS:
        output += [e[i, j][0], e[i, j][1]]
    return output, p_min, clamps


def inverse_bus(inverse):
    return pack(inverse, 20)


# ============================================================================
# Lanes
# ============================================================================

def _lane_coefficients(vector):
    steer = (2 * vector - 7) / 8.0
    coefficients = [1 << 14] * ANTENNAS
    for i, j in PAIRS:
        psi = -math.pi * (i - j) * steer
        real = min(max(round(32768.0 * math.cos(psi)), -32768), 32768)
        imag = min(max(-round(32768.0 * math.sin(psi)), -32768), 32768)
        coefficients += [real, imag]
    return tuple(coefficients)


LANE_COEFFICIENTS = tuple(_lane_coefficients(v) for v in range(VECTORS))


def lane_power(inverse, exponent, vector):
    """16-bit power code of 1 / (a^H R^-1 a) for one steering vector."""
    q = sum(k * e for k, e in zip(LANE_COEFFICIENTS[vector], inverse))
    if q <= 0:
        q = 1

    length = q.bit_length()
    if length >= 17:
        qn = q >> (length - 17)
    else:
        qn = q << (17 - length)
    y = recip_norm(qn)

    b = y.bit_length()
    mantissa = y >> (b - 16) if b >= 16 else y << (16 - b)

    field = exponent + 14 + b - length + 16
    if field < 1:
        return 0
    if field > 63:
        return 0xFFFF
    return (field << 10) | ((mantissa >> 5) & 1023)


def code_power(code):
    """Power that a code stands for, as a float."""
    return (1.0 + (code & 1023) / 1024.0) * 2.0 ** ((code >> 10) - 16)


# ============================================================================
# Cell
# ============================================================================

def cell_codes(values):
    """Returns (8 power codes, pivot clamps) for the covariance values of one cell."""
    normalised, block_exponent = normalise(values)
    inverse, p_min, clamps = ldl_inverse(normalised)
    exponent = block_exponent + p_min
    return [lane_power(inverse, exponent, v) for v in range(VECTORS)], clamps


def process_cell(vectors, loading):
    return cell_codes(covariance(vectors, loading))


# ============================================================================
# Power map and CFAR
# ============================================================================

def map_address(cell, range_bin, half):
    return cell * 40 + range_bin * 2 + half


def map_words(codes):
    """360 words from codes[cell][range][vector]."""
    words = [0] * MAP_WORDS
    for cell in range(CELLS):
        for r in range(RANGE_BINS):
            for half in range(2):
                words[map_address(cell, r, half)] = pack(codes[cell][r][4 * half:4 * half + 4], 16)
    return words


def training_set(r, guard, train):
    return [q for q in range(RANGE_BINS) if guard < abs(q - r) <= guard + train]


def cfar(codes, guard, train, offset):
    """Detections (cell, vector, range, code) in push order."""
    detections = []
    for cell in range(CELLS):
        for half in range(2):
            for r in range(RANGE_BINS):
                cells = training_set(r, guard, train)
                n = len(cells)
                for i in range(4):
                    v = 4 * half + i
                    power = codes[cell][r][v]
                    total = sum(codes[cell][q][v] for q in cells)
                    if n * power >= total + n * offset:
                        detections.append((cell, v, r, power))
    return detections


def detection_word(flag, cell, vector, range_bin, code):
    return (flag << 30) | (cell << 26) | (vector << 23) | (range_bin << 18) | code


def closing_word(overrun, window_bad, aborted, number):
    return (1 << 31) | (overrun << 30) | (window_bad << 29) | (aborted << 28) | (number & 0xFFFF)


# ============================================================================
# Update
# ============================================================================

class Settings:
    """Working copy taken at update start."""

    def __init__(self, registers):
        self.breath_width = registers[BREATH_WIDTH]
        self.motion_bins = motion_bins(registers)
        self.loading = registers[LOADING]
        self.guard = registers[CFAR_CTRL] & 0x3
        self.train = (registers[CFAR_CTRL] >> 8) & 0xF
        self.offset = registers[CFAR_OFFSET]


def process_update(window, settings):
    """
    window[r][a] holds 64 complex residuals in slot order.
    Returns (codes[cell][range][vector], detections, pivot clamps).
    """
    bins = slot_bins(settings.motion_bins)
    codes = [[None] * RANGE_BINS for _ in range(CELLS)]
    clamps = 0

    for r in range(RANGE_BINS):
        spectra = [fft64(window[r][a]) for a in range(ANTENNAS)]
        selected = [[spectra[a][k] for a in range(ANTENNAS)] for k in bins]
        for cell in range(CELLS):
            vectors = [selected[s] for s in cell_slots(cell, settings.breath_width)]
            codes[cell][r], cell_clamps = process_cell(vectors, settings.loading)
            clamps += cell_clamps

    detections = cfar(codes, settings.guard, settings.train, settings.offset)
    return codes, detections, clamps


# ============================================================================
# Stream timing
# ============================================================================

# The model is untimed, so it keeps a lower bound of the core cycle and
# refuses any line whose effect depends on where it falls in a running
# update. Bounds are in core cycles from the trigger.
SAMPLE_CYCLES        = 2
WRITE_CYCLES         = 12
RESET_CYCLES         = 100
BIST_CYCLES          = 6000
UPDATE_DONE_CYCLES   = 70000
UPDATE_ALIVE_CYCLES  = 20000
FIRST_LOAD_CYCLES    = 300


def range_loaded_cycles(range_bin):
    return 3200 + 3000 * range_bin


class StreamError(Exception):
    pass


# Compare masks of expected words. A closing record with the loose mask
# belongs to an update whose detections cannot be predicted.
FULL_MASK  = 0xFFFFFFFF
LOOSE_MASK = 0xF000FFFF


class UpdateRecord:

    def __init__(self, number, window_bad, predictable, start_cycle, settings):
        self.number = number
        self.window_bad = window_bad
        self.predictable = predictable
        self.start_cycle = start_cycle
        self.settings = settings
        self.overrun = 0
        self.aborted = 0
        self.running = True
        self.codes = None
        self.detections = []
        self.clamps = 0

    def words(self):
        """Expected words and their compare masks."""
        flag = self.window_bad | self.overrun
        closing = closing_word(self.overrun, self.window_bad, self.aborted, self.number)
        if self.aborted:
            return [(closing, FULL_MASK)]
        if not self.predictable:
            return [(closing, LOOSE_MASK)]
        items = [(detection_word(flag, *d), FULL_MASK) for d in self.detections]
        return items + [(closing, FULL_MASK)]


# ============================================================================
# Stream model
# ============================================================================

class RspStream:
    """Samples and events in stream order; expected detections and registers."""

    def __init__(self):
        self.cycle = 0
        self.updates = []
        self._core_reset()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def _core_reset(self):
        self.registers = dict(REGISTER_RESET)
        self.status = 0
        self.irq_status = 0
        self.update_count = 0
        self.update_number = 0
        self.tag_drops = 0
        self.frame_errors = 0
        self.pivot_clamps = 0
        self.trigger_drops = 0
        self.clamp_known = True
        self.detection_known = True
        self.bist_done = 0
        self.bist_aborts = 0
        self._restart()

    def _restart(self):
        self.background = [[[0, 0] for _ in range(ANTENNAS)] for _ in range(RANGE_BINS)]
        self.history = [[[None] * WINDOW for _ in range(ANTENNAS)] for _ in range(RANGE_BINS)]
        self.bad_slots = [0] * WINDOW
        self.aligned = 0
        self.frame_count = 0
        self.seen = set()
        self.repeat = 0
        self.pending = False
        self.map_valid = 0
        self.map_codes = None
        self.current = None

    def core_reset(self, gap=0):
        self.cycle += gap
        if self._busy():
            raise StreamError("core reset while an update may be running")
        self._close_update()
        self.cycle += RESET_CYCLES
        self._core_reset()

    def bist(self, gap=0):
        self.cycle += gap
        update = self.current
        if update is not None and update.running:
            elapsed = self.cycle - update.start_cycle
            if elapsed < UPDATE_ALIVE_CYCLES:
                update.aborted = 1
                update.running = False
                self.clamp_known = False
                self.bist_aborts = min(self.bist_aborts + 1, COUNTER_MAX)
                self.update_count = (self.update_count + 1) & 0xFFFF
                self.irq_status |= IRQ_UPDATE_DONE
            elif elapsed < UPDATE_DONE_CYCLES:
                raise StreamError("BIST may or may not meet a running update")
            else:
                self._close_update()
        if self.pending:
            raise StreamError("BIST with a trigger pending")
        self.current = None
        self.cycle += BIST_CYCLES
        self.bist_done = 1
        self._restart()

    # ------------------------------------------------------------------
    # Register writes and waits
    # ------------------------------------------------------------------

    def write(self, address, data):
        self.cycle += WRITE_CYCLES
        if address == STATUS:
            self.status &= ~(data & STATUS_STICKY)
            return
        if address == IRQ_STATUS:
            self.irq_status &= ~(data & 0x7)
            return
        value = store_register(address, data)
        if value is None:
            return
        if address == CTRL and (value & 2) and self._busy():
            raise StreamError("freeze set while an update may be running")
        self.registers[address] = value
        if address == CTRL and not (value & 2) and self.pending:
            self._start_update()

    def wait(self, gap=0):
        self.cycle += gap
        if self.pending:
            raise StreamError("wait with a trigger held by freeze")
        self._close_update()

    def _busy(self):
        update = self.current
        return update is not None and update.running and self.cycle - update.start_cycle < UPDATE_DONE_CYCLES

    def _close_update(self):
        update = self.current
        if update is None or not update.running:
            return
        update.running = False
        self.cycle = max(self.cycle, update.start_cycle + UPDATE_DONE_CYCLES)
        self._finish_update(update)

    # ------------------------------------------------------------------
    # Ingest
    # ------------------------------------------------------------------

    def sample(self, antenna, range_bin, data, gap=0):
        self.cycle += gap + SAMPLE_CYCLES
        if not self.registers[CTRL] & 1:
            raise StreamError("sample while CTRL.ENABLE is 0")
        if self.current is not None and self.current.running and not self._busy():
            self._close_update()

        if range_bin > 19:
            self.tag_drops = min(self.tag_drops + 1, COUNTER_MAX)
            self.status |= STATUS_TAG_DROP
            return

        if not self.aligned:
            if antenna == 3 and range_bin == 19:
                self.aligned = 1
            return

        # background and residual
        shift = self.registers[BG_SHIFT]
        sample_i = to_signed(data >> 16, 16)
        sample_q = to_signed(data, 16)
        stored = self.background[range_bin][antenna]
        res_i, stored[0] = background_step(sample_i, stored[0], shift)
        res_q, stored[1] = background_step(sample_q, stored[1], shift)

        # history write and overrun
        slot = self.frame_count % WINDOW
        self._check_overrun(range_bin)
        self.history[range_bin][antenna][slot] = (res_i, res_q)

        # framing
        key = (antenna, range_bin)
        if key in self.seen:
            self.repeat = 1
        self.seen.add(key)
        if key == (3, 19):
            self._end_frame(slot)

    def _check_overrun(self, range_bin):
        update = self.current
        if update is None or not update.running or update.overrun:
            return
        elapsed = self.cycle - update.start_cycle
        if elapsed >= range_loaded_cycles(range_bin):
            return
        if range_bin == 0 and elapsed < FIRST_LOAD_CYCLES:
            update.overrun = 1
            update.predictable = False
            self.status |= STATUS_OVERRUN
            self.irq_status |= IRQ_ERROR
            return
        raise StreamError("history write of range bin %d may overrun the update" % range_bin)

    def _end_frame(self, slot):
        error = len(self.seen) != FRAME_SAMPLES or self.repeat
        self.bad_slots[slot] = 1 if error else 0
        if error:
            self.frame_errors = min(self.frame_errors + 1, COUNTER_MAX)
            self.status |= STATUS_FRAME_ERROR
            self.irq_status |= IRQ_ERROR
        self.seen = set()
        self.repeat = 0

        number = self.frame_count
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        if number >= 63 and (number - 63) % self.registers[UPDATE_EVERY] == 0:
            self._trigger()

    # ------------------------------------------------------------------
    # Updates
    # ------------------------------------------------------------------

    def _trigger(self):
        if self.pending or self._busy():
            update = self.current
            if not self.pending and self.cycle - update.start_cycle >= UPDATE_ALIVE_CYCLES:
                raise StreamError("trigger may or may not meet a running update")
            self.trigger_drops = min(self.trigger_drops + 1, COUNTER_MAX)
            self.status |= STATUS_TRIGGER_DROP
            return
        self._close_update()
        self.pending = True
        if not self.registers[CTRL] & 2:
            self._start_update()

    def _start_update(self):
        self.pending = False
        window_bad = int(any(self.bad_slots))
        known = all(
            self.history[r][a][n] is not None
            for r in range(RANGE_BINS) for a in range(ANTENNAS) for n in range(WINDOW)
        )
        if not known and not window_bad:
            raise StreamError("unwritten history in an unflagged window")
        update = UpdateRecord(self.update_number, window_bad, known, self.cycle, Settings(self.registers))
        self.update_number = (self.update_number + 1) & 0xFFFF
        if known:
            window = [[self.history[r][a] for a in range(ANTENNAS)] for r in range(RANGE_BINS)]
            update.codes, update.detections, update.clamps = process_update(window, update.settings)
        self.updates.append(update)
        self.current = update

    def _finish_update(self, update):
        if update.predictable:
            self.map_codes = update.codes
            self.pivot_clamps = min(self.pivot_clamps + update.clamps, COUNTER_MAX)
            if update.clamps:
                self.status |= STATUS_PIVOT_CLAMP
            if update.detections:
                self.irq_status |= IRQ_DETECTION
        else:
            self.map_codes = None
            self.clamp_known = False
            self.detection_known = False
        self.map_valid = 1
        self.update_count = (self.update_count + 1) & 0xFFFF
        self.irq_status |= IRQ_UPDATE_DONE

    def finish(self):
        self.wait()
        return self

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    def expected_words(self):
        items = []
        for update in self.updates:
            items += update.words()
        return items

    def expected_map(self):
        if self.map_codes is None:
            return None
        return map_words(self.map_codes)

    def read(self, address):
        """(value, compare mask) of a register once the stream has settled."""
        value = self._read(address)
        if value is None:
            return 0, 0
        mask = FULL_MASK
        if address == STATUS and not self.clamp_known and not value & STATUS_PIVOT_CLAMP:
            mask &= ~STATUS_PIVOT_CLAMP
        if address == IRQ_STATUS and not self.detection_known and not value & IRQ_DETECTION:
            mask &= ~IRQ_DETECTION
        if address == PIVOT_CLAMP_COUNT and not self.clamp_known:
            mask = 0
        return value & mask, mask

    def _read(self, address):
        if address == ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == STATUS:
            status = self.status
            if self.map_valid:
                status |= STATUS_MAP_VALID
            if self.aligned:
                status |= STATUS_ALIGNED
            return status
        if address == IRQ_STATUS:
            return self.irq_status
        if address == FRAME_COUNT:
            return self.frame_count
        if address == UPDATE_COUNT:
            return self.update_count
        if address == TAG_DROP_COUNT:
            return self.tag_drops
        if address == FRAME_ERROR_COUNT:
            return self.frame_errors
        if address == PIVOT_CLAMP_COUNT:
            return self.pivot_clamps
        if address == TRIGGER_DROP_COUNT:
            return self.trigger_drops
        if address == BIST_STATUS:
            return (self.bist_aborts << 16) | (self.bist_done << 8)
        if MAP_BASE <= address < 2 * MAP_BASE:
            words = self.expected_map()
            if words is None:
                return None
            return (words[(address - MAP_BASE) >> 3] >> (32 if address & 4 else 0)) & 0xFFFFFFFF
        return 0


# ============================================================================
# Case file lines
# ============================================================================

EVENT_RESET = 1
EVENT_BIST  = 2
EVENT_WAIT  = 3
EVENT_WRITE = 4


def sample_line(gap, antenna, range_bin, data):
    return (gap << 48) | (antenna << 40) | (range_bin << 32) | (data & 0xFFFFFFFF)


def event_line(code, gap=0):
    return (gap << 48) | (1 << 47) | (code << 40)


def write_line(address, data):
    return (address << 48) | (1 << 47) | (EVENT_WRITE << 40) | (data & 0xFFFFFFFF)


def replay(setup_words, sample_words):
    """Runs setup.hex and samples.hex words through a new stream model."""
    stream = RspStream()
    for word in setup_words:
        stream.write(word >> 32, word & 0xFFFFFFFF)

    for word in sample_words:
        gap = word >> 48
        if not (word >> 47) & 1:
            stream.sample((word >> 40) & 3, (word >> 32) & 31, word & 0xFFFFFFFF, gap)
            continue
        code = (word >> 40) & 0x7F
        if code == EVENT_RESET:
            stream.core_reset(gap)
        elif code == EVENT_BIST:
            stream.bist(gap)
        elif code == EVENT_WAIT:
            stream.wait(gap)
        elif code == EVENT_WRITE:
            stream.write(gap, word & 0xFFFFFFFF)
        else:
            raise StreamError("unknown event code %d" % code)

    return stream.finish()
