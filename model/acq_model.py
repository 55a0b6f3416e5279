# ============================================================================
# acq_model.py
# Bit-exact reference model of a search
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SAMPLES_PER_MS = 40920
SAMPLES = 2 * SAMPLES_PER_MS
CELLS = 20460
DOPPLER_STEP = 52480
PHASE_MODULUS = 1 << 32

FIELDS_PER_WORD = 64
WORDS_USED = 1279
WORDS_PER_MACRO = 256
MACROS_PER_BAND = 5

LANES_DEFAULT = 192
LANES_MIN = 64
LANES_MAX = 224

REFERENCE_CELLS = 8
GUARD_CELLS = 2
PEAK_ENTRIES = 8

ENERGY_MS_BITS = 28
ENERGY_BITS = 29

# Cosine and sine levels by phase index
COSINE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SINE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


def check_lanes(lanes):
    if not LANES_MIN <= lanes <= LANES_MAX:
        raise ValueError(f"LANES {lanes} outside {LANES_MIN} to {LANES_MAX}")


def l1_lanes(lanes):
    return (lanes + 4) // 10 + 1


def l1_partner(lane):
    return (lane + 5) // 10


# ----------------------------------------------------------------------------
# Setup registers
# ----------------------------------------------------------------------------

class Setup:
    def __init__(self, code, window, doppler, detect):
        self.code = code & 0x7FFFFF
        self.window = window & 0xFFFFFF
        self.doppler = doppler & 0x1F1F
        self.detect = detect & 0xFF0F

    @property
    def g2_state(self):
        return self.code & 0x3FF

    @property
    def xb_state(self):
        return (self.code >> 10) & 0x1FFF

    @property
    def first_cell(self):
        return (self.window & 0x7FFF) % CELLS

    @property
    def windows(self):
        count = (self.window >> 16) & 0xFF
        return 256 if count == 0 else count

    @property
    def first_bin(self):
        return signed(self.doppler & 0x1F, 5)

    @property
    def last_bin(self):
        return signed((self.doppler >> 8) & 0x1F, 5)

    @property
    def shift(self):
        return self.detect & 0xF

    @property
    def multiplier(self):
        return (self.detect >> 8) & 0xFF

    def registers(self):
        return [self.code, self.window, self.doppler, self.detect]

    @classmethod
    def from_fields(cls, g2_state, xb_state, first_cell, windows, first_bin,
                    last_bin, shift, multiplier):
        code = (xb_state & 0x1FFF) << 10 | (g2_state & 0x3FF)
        window = (windows & 0xFF) << 16 | (first_cell & 0x7FFF)
        doppler = (last_bin & 0x1F) << 8 | (first_bin & 0x1F)
        detect = (multiplier & 0xFF) << 8 | (shift & 0xF)
        return cls(code, window, doppler, detect)


def signed(value, bits):
    if value >= 1 << (bits - 1):
        return value - (1 << bits)
    return value


# ----------------------------------------------------------------------------
# Search order and delay cells
# ----------------------------------------------------------------------------

def window_cell(setup, window, lanes):
    return (setup.first_cell - window * lanes) % CELLS


def passes(setup):
    order = []
    for window in range(setup.windows):
        for doppler_bin in range(setup.first_bin, setup.last_bin + 1):
            order.append((window, doppler_bin))
    return order


# ----------------------------------------------------------------------------
# Code generators
# ----------------------------------------------------------------------------

def shift_register(state, stages, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> (tap - 1)) & 1
    return ((state << 1) | feedback) & ((1 << stages) - 1)


def register_output(state, stages):
    return (state >> (stages - 1)) & 1


def chip_values(bits):
    return np.where(np.asarray(bits) == 0, 1, -1).astype(np.int64)


_code_cache = {}


def ca_bits(g2_state):
    key = ("ca", g2_state)
    if key not in _code_cache:
        g1 = 0x3FF
        g2 = g2_state & 0x3FF
        bits = []
        for _ in range(1023):
            bits.append(register_output(g1, 10) ^ register_output(g2, 10))
            g1 = shift_register(g1, 10, (3, 10))
            g2 = shift_register(g2, 10, (2, 3, 6, 8, 9, 10))
        _code_cache[key] = bits
    return _code_cache[key]


def q5_bits(xb_state):
    key = ("q5", xb_state)
    if key not in _code_cache:
        xa = 0x1FFF
        xb = xb_state & 0x1FFF
        bits = []
        for chip in range(10230):
            bits.append(register_output(xa, 13) ^ register_output(xb, 13))
            if chip == 8189:
                xa = 0x1FFF
            else:
                xa = shift_register(xa, 13, (9, 10, 12, 13))
            xb = shift_register(xb, 13, (1, 3, 4, 6, 7, 8, 12, 13))
        _code_cache[key] = bits
    return _code_cache[key]


def ca_samples(g2_state):
    chips = chip_values(ca_bits(g2_state))
    return chips[np.arange(SAMPLES_PER_MS) // 40]


def q5_samples(xb_state):
    chips = chip_values(q5_bits(xb_state))
    return chips[np.arange(SAMPLES_PER_MS) // 4]


# ----------------------------------------------------------------------------
# Carrier wipe-off
# ----------------------------------------------------------------------------

def l1_word(doppler_bin):
    return (doppler_bin * DOPPLER_STEP) % PHASE_MODULUS


def l5_word(doppler_bin):
    # Nearest integer of b x 52,480 x 115 / 154, half up, in integers only
    product = doppler_bin * DOPPLER_STEP * 115
    return ((2 * product + 154) // 308) % PHASE_MODULUS


def phase_index(word, count=SAMPLES):
    n = np.arange(count, dtype=np.int64)
    return ((n * word) % PHASE_MODULUS) >> 29


def wipe(in_phase, quadrature, word):
    index = phase_index(word, len(in_phase))
    cosine = COSINE[index]
    sine = SINE[index]
    wiped_in_phase = in_phase * cosine + quadrature * sine
    wiped_quadrature = quadrature * cosine - in_phase * sine
    return wiped_in_phase, wiped_quadrature


# ----------------------------------------------------------------------------
# Sample codes
# ----------------------------------------------------------------------------

# A 2-bit field is {sign, magnitude}
LEVEL = np.array([1, 3, -1, -3], dtype=np.int64)


def decode_fields(fields):
    fields = np.asarray(fields, dtype=np.int64)
    return LEVEL[fields & 3], LEVEL[(fields >> 2) & 3]


def encode_level(values):
    values = np.asarray(values)
    sign = (values < 0).astype(np.uint8)
    magnitude = (np.abs(values) == 3).astype(np.uint8)
    return (sign << 1) | magnitude


def encode_fields(in_phase, quadrature):
    return (encode_level(quadrature) << 2) | encode_level(in_phase)


# ----------------------------------------------------------------------------
# Snapshot packing
# ----------------------------------------------------------------------------

HEX_DIGITS = np.array(list("0123456789abcdef"))


def snapshot_words(fields):
    fields = np.asarray(fields, dtype=np.uint8)
    if fields.shape != (SAMPLES,):
        raise ValueError("a snapshot band holds exactly 81,840 samples")
    padded = np.zeros(MACROS_PER_BAND * WORDS_PER_MACRO * FIELDS_PER_WORD,
                      dtype=np.uint8)
    padded[:SAMPLES] = fields
    return padded.reshape(-1, FIELDS_PER_WORD)


def macro_lines(fields, macro):
    words = snapshot_words(fields)
    rows = words[macro * WORDS_PER_MACRO:(macro + 1) * WORDS_PER_MACRO]
    # Field 0 is the least significant digit, so it ends each line
    digits = HEX_DIGITS[rows[:, ::-1]]
    return ["".join(row) for row in digits]


def read_macro_lines(lines):
    rows = []
    for line in lines:
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if len(line) != FIELDS_PER_WORD:
            raise ValueError(f"bad snapshot line: {line!r}")
        rows.append([int(digit, 16) for digit in reversed(line)])
    if len(rows) != WORDS_PER_MACRO:
        raise ValueError(f"{len(rows)} rows instead of {WORDS_PER_MACRO}")
    return np.array(rows, dtype=np.uint8)


def load_snapshot(folder):
    folder = pathlib.Path(folder)
    bands = {}
    for band in ("l1", "l5"):
        macros = []
        for macro in range(MACROS_PER_BAND):
            path = folder / f"snap_{band}_{macro}.hex"
            macros.append(read_macro_lines(path.read_text().splitlines()))
        bands[band] = np.concatenate(macros).reshape(-1)[:SAMPLES]
    return bands["l1"], bands["l5"]


def bus_bytes(l1_fields, l5_fields):
    return (np.asarray(l5_fields, dtype=np.uint8) << 4) | np.asarray(
        l1_fields, dtype=np.uint8)


def load_samples(path):
    values = [int(line, 16) for line in pathlib.Path(path).read_text().split()]
    if len(values) != SAMPLES:
        raise ValueError(f"{len(values)} samples instead of {SAMPLES}")
    data = np.array(values, dtype=np.uint8)
    return data & 0xF, data >> 4


def load_setup(path):
    words = [int(line, 16) for line in pathlib.Path(path).read_text().split()]
    if len(words) != 4:
        raise ValueError("setup holds CODE, WINDOW, DOPPLER and DETECT")
    return Setup(*words)


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def code_matrix(code_samples, offsets):
    # Row r holds c((m - offsets[r]) mod 40,920) for m = 0 to 40,919
    doubled = np.concatenate([code_samples, code_samples])
    starts = (SAMPLES_PER_MS - np.asarray(offsets) % SAMPLES_PER_MS)
    index = starts[:, None] + np.arange(SAMPLES_PER_MS)[None, :]
    return doubled[index]


def correlate(fields, code_samples, word, offsets):
    """Sums of one band, shape (lanes, 2 ms, 2 parts) with parts (I, Q)."""
    in_phase, quadrature = decode_fields(fields)
    wiped_in_phase, wiped_quadrature = wipe(in_phase, quadrature, word)
    codes = code_matrix(code_samples, offsets)
    sums = np.zeros((len(offsets), 2, 2), dtype=np.int64)
    for ms in range(2):
        span = slice(ms * SAMPLES_PER_MS, (ms + 1) * SAMPLES_PER_MS)
        wiped = np.stack([wiped_in_phase[span], wiped_quadrature[span]],
                         axis=1)
        sums[:, ms, :] = codes @ wiped
    return sums


def correlate_pass(l1_fields, l5_fields, setup, window, doppler_bin, lanes):
    check_lanes(lanes)
    cell = window_cell(setup, window, lanes)
    l5_offsets = 2 * cell + 2 * np.arange(lanes)
    l1_offsets = 2 * cell + 20 * np.arange(l1_lanes(lanes))
    l5_sums = correlate(l5_fields, q5_samples(setup.xb_state),
                        l5_word(doppler_bin), l5_offsets)
    l1_sums = correlate(l1_fields, ca_samples(setup.g2_state),
                        l1_word(doppler_bin), l1_offsets)
    return l5_sums, l1_sums


# ----------------------------------------------------------------------------
# Rounding, rotation and energy
# ----------------------------------------------------------------------------

def round12(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return np.clip(value, -2048, 2047)


def rotate45(in_phase, quadrature):
    return ((181 * (in_phase - quadrature) + 128) >> 8,
            (181 * (in_phase + quadrature) + 128) >> 8)


def rotations(in_phase, quadrature):
    half_in_phase, half_quadrature = rotate45(in_phase, quadrature)
    return [
        (in_phase, quadrature),
        (half_in_phase, half_quadrature),
        (-quadrature, in_phase),
        (-half_quadrature, half_in_phase),
        (-in_phase, -quadrature),
        (-half_in_phase, -half_quadrature),
        (quadrature, -in_phase),
        (half_quadrature, -half_in_phase),
    ]


def ms_energy(l5_value, l1_value):
    """Largest of the eight rotations, values as (I, Q) arrays."""
    best = None
    for rotated_in_phase, rotated_quadrature in rotations(*l1_value):
        in_phase = l5_value[0] + rotated_in_phase
        quadrature = l5_value[1] + rotated_quadrature
        energy = in_phase * in_phase + quadrature * quadrature
        best = energy if best is None else np.maximum(best, energy)
    return best


def cell_energies(l5_sums, l1_sums, shift):
    lanes = l5_sums.shape[0]
    partners = l1_partner(np.arange(lanes))
    l5_rounded = round12(l5_sums, shift)
    l1_rounded = round12(l1_sums, shift)[partners]
    energy = np.zeros(lanes, dtype=np.int64)
    per_ms = []
    for ms in range(2):
        part = ms_energy((l5_rounded[:, ms, 0], l5_rounded[:, ms, 1]),
                         (l1_rounded[:, ms, 0], l1_rounded[:, ms, 1]))
        assert int(part.max()) < 1 << ENERGY_MS_BITS
        per_ms.append(part)
        energy += part
    assert int(energy.max()) < 1 << ENERGY_BITS
    return energy, per_ms


# ----------------------------------------------------------------------------
# CFAR
# ----------------------------------------------------------------------------

def reference_sum(energy, cell):
    count = len(energy)
    left = [i for i in range(cell - GUARD_CELLS - REFERENCE_CELLS,
                             cell - GUARD_CELLS) if 0 <= i < count]
    right = [i for i in range(cell + GUARD_CELLS + 1,
                              cell + GUARD_CELLS + REFERENCE_CELLS + 1)
             if 0 <= i < count]
    left_sum = sum(int(energy[i]) for i in left)
    right_sum = sum(int(energy[i]) for i in right)
    if len(left) < REFERENCE_CELLS:
        return 2 * right_sum
    if len(right) < REFERENCE_CELLS:
        return 2 * left_sum
    return left_sum + right_sum


def cfar(energy, multiplier):
    references = [reference_sum(energy, cell) for cell in range(len(energy))]
    detected = [256 * int(energy[cell]) > multiplier * references[cell]
                for cell in range(len(energy))]
    return detected, references


# ----------------------------------------------------------------------------
# Peak list and result beats
# ----------------------------------------------------------------------------

class PeakList:
    def __init__(self):
        self.entries = []

    def offer(self, energy, doppler_bin, cell):
        if len(self.entries) == PEAK_ENTRIES:
            if energy <= self.entries[-1][0]:
                return False
            self.entries.pop()
        position = 0
        while (position < len(self.entries)
               and self.entries[position][0] >= energy):
            position += 1
        self.entries.insert(position, (energy, doppler_bin, cell))
        return True


def beat(entry):
    if entry is None:
        return 0
    energy, doppler_bin, cell = entry
    return (1 << 63 | (doppler_bin & 0x1F) << 56 | (cell & 0x7FFF) << 32
            | (energy & ((1 << ENERGY_BITS) - 1)))


def beats(peaks):
    entries = list(peaks.entries) + [None] * (PEAK_ENTRIES - len(peaks.entries))
    return [beat(entry) for entry in entries]


def decode_beat(value):
    if not value >> 63:
        return None
    return (value & ((1 << ENERGY_BITS) - 1),
            signed((value >> 56) & 0x1F, 5),
            (value >> 32) & 0x7FFF)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

class PassResult:
    def __init__(self, number, window, doppler_bin, cell, l5_sums, l1_sums,
                 per_ms, energy, references, detected, entered):
        self.number = number
        self.window = window
        self.doppler_bin = doppler_bin
        self.cell = cell
        self.l5_sums = l5_sums
        self.l1_sums = l1_sums
        self.per_ms = per_ms
        self.energy = energy
        self.references = references
        self.detected = detected
        self.entered = entered

    def detections(self):
        return [lane for lane, hit in enumerate(self.detected) if hit]


def search(l1_fields, l5_fields, setup, lanes=LANES_DEFAULT):
    check_lanes(lanes)
    if not -10 <= setup.first_bin <= setup.last_bin <= 10:
        raise ValueError("invalid Doppler range, the start is refused")
    peaks = PeakList()
    results = []
    for number, (window, doppler_bin) in enumerate(passes(setup)):
        cell = window_cell(setup, window, lanes)
        l5_sums, l1_sums = correlate_pass(l1_fields, l5_fields, setup,
                                          window, doppler_bin, lanes)
        energy, per_ms = cell_energies(l5_sums, l1_sums, setup.shift)
        detected, references = cfar(energy, setup.multiplier)
        entered = []
        for lane in range(lanes):
            if detected[lane]:
                absolute = (cell + lane) % CELLS
                if peaks.offer(int(energy[lane]), doppler_bin, absolute):
                    entered.append(lane)
        results.append(PassResult(number, window, doppler_bin, cell, l5_sums,
                                  l1_sums, per_ms, energy, references,
                                  detected, entered))
    return results, peaks


# ----------------------------------------------------------------------------
# Trace dump
# ----------------------------------------------------------------------------

def write_trace(path, result, setup, lanes):
    partners = l1_partner(np.arange(lanes))
    lines = [
        f"pass {result.number} window {result.window} bin {result.doppler_bin}"
        f" cell0 {result.cell} w1 {l1_word(result.doppler_bin):08x}"
        f" w5 {l5_word(result.doppler_bin):08x} shift {setup.shift}"
        f" k {setup.multiplier}",
        "",
        "L1 lanes",
        f"{'lane':>4} {'cell':>5} {'I0':>8} {'Q0':>8} {'I1':>8} {'Q1':>8}",
    ]
    for lane, sums in enumerate(result.l1_sums):
        cell = (result.cell + 10 * lane) % CELLS
        lines.append(f"{lane:>4} {cell:>5} {sums[0, 0]:>8} {sums[0, 1]:>8}"
                     f" {sums[1, 0]:>8} {sums[1, 1]:>8}")
    lines += [
        "",
        "L5 lanes",
        f"{'lane':>4} {'cell':>5} {'I0':>8} {'Q0':>8} {'I1':>8} {'Q1':>8}"
        f" {'l1':>3} {'e0':>9} {'e1':>9} {'E':>10} {'S':>11} det",
    ]
    for lane, sums in enumerate(result.l5_sums):
        cell = (result.cell + lane) % CELLS
        lines.append(
            f"{lane:>4} {cell:>5} {sums[0, 0]:>8} {sums[0, 1]:>8}"
            f" {sums[1, 0]:>8} {sums[1, 1]:>8} {partners[lane]:>3}"
            f" {result.per_ms[0][lane]:>9} {result.per_ms[1][lane]:>9}"
            f" {result.energy[lane]:>10} {result.references[lane]:>11}"
            f" {int(result.detected[lane]):>3}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def run_case(folder, lanes):
    folder = pathlib.Path(folder)
    setup = load_setup(folder / "setup.hex")
    if (folder / "samples.hex").exists():
        l1_fields, l5_fields = load_samples(folder / "samples.hex")
    else:
        l1_fields, l5_fields = load_snapshot(folder)
    return setup, search(l1_fields, l5_fields, setup, lanes)


def main():
    parser = argparse.ArgumentParser(
        description="Run the reference search on one test case folder")
    parser.add_argument("case")
    parser.add_argument("--lanes", type=int, default=LANES_DEFAULT)
    arguments = parser.parse_args()

    setup, (results, peaks) = run_case(arguments.case, arguments.lanes)
    for result in results:
        print(f"pass {result.number} window {result.window}"
              f" bin {result.doppler_bin:+d} cell0 {result.cell}"
              f" detections {result.detections()}")
    for value in beats(peaks):
        print(f"{value:016x}")

    expected = pathlib.Path(arguments.case) / "expected.hex"
    if expected.exists():
        words = [int(line, 16) for line in expected.read_text().split()]
        if words != beats(peaks):
            print("MISMATCH against expected.hex")
            return 1
        print("expected.hex agrees")
    return 0


if __name__ == "__main__":
    sys.exit(main())
