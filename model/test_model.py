# ============================================================================
# test_model.py
# Hand-computed checks of the reference model
# ============================================================================

import pathlib
import sys
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import acq_model as model  # noqa: E402


# ----------------------------------------------------------------------------
# Sizes and frequency words
# ----------------------------------------------------------------------------

def test_lane_counts():
    assert model.l1_lanes(192) == 20
    assert model.l1_lanes(186) == 20
    assert model.l1_lanes(64) == 7
    assert model.l1_lanes(224) == 23
    assert [model.l1_partner(k) for k in (0, 4, 5, 6, 15, 185, 191)] == [
        0, 0, 1, 1, 2, 19, 19]


def test_frequency_words():
    # 52,480 x 115 / 154 = 39,189.61 and -603,520 x 115 / 154 = -391,896.10
    assert model.l1_word(1) == 52480
    assert model.l1_word(-1) == 4294914816
    assert model.l5_word(1) == 39190
    assert model.l5_word(-10) == 4294967296 - 391896
    assert model.l5_word(0) == 0


# ----------------------------------------------------------------------------
# Wipe-off
# ----------------------------------------------------------------------------

def test_wipe_value():
    # Bin 1 at sample 40,920: 40,920 x 52,480 = 2,147,481,600, just under
    # 2^31, so p = 3 with C = -2 and S = 1
    count = 40921
    assert model.phase_index(model.l1_word(1), count)[40920] == 3
    in_phase = np.zeros(count, dtype=np.int64)
    quadrature = np.zeros(count, dtype=np.int64)
    in_phase[40920] = 3
    quadrature[40920] = -1
    wiped_in_phase, wiped_quadrature = model.wipe(in_phase, quadrature,
                                                  model.l1_word(1))
    assert (wiped_in_phase[40920], wiped_quadrature[40920]) == (-7, -1)


def test_sample_code():
    assert list(model.decode_fields([0x0, 0x1, 0x2, 0x3])[0]) == [1, 3, -1, -3]
    assert list(model.decode_fields([0x4, 0x8, 0xC])[1]) == [3, -1, -3]
    assert list(model.encode_fields(np.array([1, -3]), np.array([3, -1]))) == [
        0x4, 0xB]


# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

def test_ca_first_chips():
    # G2 state 0x0DF gives PRN 1, whose first ten chips are 1440 octal
    assert model.ca_bits(0x0DF)[:10] == [1, 1, 0, 0, 1, 0, 0, 0, 0, 0]
    # Only stage 1 set: G2 puts out nine zeros and then a one
    assert model.ca_bits(0x001)[:10] == [1] * 9 + [0]
    assert list(model.ca_samples(0x001)[:81:40]) == [-1, -1, -1]


def test_q5_first_chips():
    # Only stage 1 of XB set: twelve ones, then a zero
    assert model.q5_bits(0x0001)[:13] == [1] * 12 + [0]
    assert list(model.q5_samples(0x0001)[40:49:4]) == [-1, -1, 1]


def test_q5_xa_restart():
    # With XB all zero only XA is seen, and chip 8,190 starts from all ones
    bits = model.q5_bits(0)
    assert bits[:13] == [1] * 13
    assert bits[8190:8190 + 13] == bits[:13]
    assert bits[8190:] == bits[:2040]
    assert bits[8189:8190 + 13] != bits[8190:8191 + 13]


# ----------------------------------------------------------------------------
# Rounding, rotation and energy
# ----------------------------------------------------------------------------

def test_rounding_half_up():
    assert int(model.round12(6, 2)) == 2
    assert int(model.round12(10, 2)) == 3
    assert int(model.round12(-6, 2)) == -1
    assert int(model.round12(-10, 2)) == -2
    assert int(model.round12(-7, 0)) == -7


def test_saturation():
    assert int(model.round12(3000, 0)) == 2047
    assert int(model.round12(-5000, 0)) == -2048
    assert int(model.round12(32759, 4)) == 2047
    assert int(model.round12(32760, 4)) == 2047
    assert int(model.round12(-32776, 4)) == -2048
    assert int(model.round12(-32792, 4)) == -2048
    assert int(model.round12(368280, 7)) == 2047


def test_rotation_45():
    # 181 x 100 = 18,100, and (18,100 + 128) / 256 = 71.2
    assert model.rotate45(100, 0) == (71, 71)
    # 181 x 128 = 23,168 is 90.5 x 256, a half, so it rounds up to 91
    assert model.rotate45(64, -64) == (91, 0)
    # -90.5 also rounds up, to -90
    assert model.rotate45(-64, 64) == (-90, 0)


def test_energy_keeps_largest_rotation():
    zero = (np.array([0]), np.array([0]))
    assert int(model.ms_energy(zero, (np.array([100]), np.array([0])))[0]) == (
        71 * 71 * 2)
    # v = (0, 5) turns into v45 = (-4, 4), longer than v, and r = 7 gives
    # (3, 4) + (4, 4) = (7, 8)
    value = model.ms_energy((np.array([3]), np.array([4])),
                            (np.array([0]), np.array([5])))
    assert int(value[0]) == 113


# ----------------------------------------------------------------------------
# CFAR and peak list
# ----------------------------------------------------------------------------

def test_cfar_edge_sums():
    energy = np.arange(1, 65)
    # Cell 0: right cells 3 to 10 hold 4 to 11
    assert model.reference_sum(energy, 0) == 2 * 60
    # Cell 5: three left cells only, so the right sum of 9 to 16 counts twice
    assert model.reference_sum(energy, 5) == 2 * 100
    # Cell 10: 1 to 8 on the left and 14 to 21 on the right
    assert model.reference_sum(energy, 10) == 36 + 140
    # Cell 55: six right cells only, the left sum of 46 to 53 counts twice
    assert model.reference_sum(energy, 55) == 2 * 396
    assert model.reference_sum(energy, 63) == 2 * 460


def test_cfar_threshold_is_strict():
    energy = np.arange(1, 65)
    # 256 x 11 = 2,816 = 16 x 176
    assert model.cfar(energy, 16)[0][10] is False
    assert model.cfar(energy, 15)[0][10] is True


def test_peak_list_ties():
    peaks = model.PeakList()
    for cell, energy in enumerate([5, 7, 5, 9, 7, 3, 3, 3, 3, 3]):
        peaks.offer(energy, 0, cell)
    assert [(e, c) for e, _, c in peaks.entries] == [
        (9, 3), (7, 1), (7, 4), (5, 0), (5, 2), (3, 5), (3, 6), (3, 7)]
    assert peaks.offer(4, 0, 10)
    assert [(e, c) for e, _, c in peaks.entries] == [
        (9, 3), (7, 1), (7, 4), (5, 0), (5, 2), (4, 10), (3, 5), (3, 6)]


def test_beat_format():
    assert model.beat((0x1ABCDEF, -3, 20459)) == 0x9D004FEB01ABCDEF
    assert model.beat(None) == 0
    assert model.decode_beat(0x9D004FEB01ABCDEF) == (0x1ABCDEF, -3, 20459)


# ----------------------------------------------------------------------------
# Search order, snapshot and correlation
# ----------------------------------------------------------------------------

def test_search_order():
    setup = model.Setup.from_fields(1, 1, 100, 3, -1, 1, 0, 0)
    assert model.passes(setup)[:4] == [(0, -1), (0, 0), (0, 1), (1, -1)]
    assert [model.window_cell(setup, w, 64) for w in range(3)] == [
        100, 36, 20432]
    assert model.Setup(0, 0x00000000, 0, 0).windows == 256
    assert model.Setup(0, 0x00007FFF, 0, 0).first_cell == 32767 - 20460


def test_snapshot_packing():
    fields = np.zeros(model.SAMPLES, dtype=np.uint8)
    fields[0] = 0x1
    fields[1] = 0xA
    fields[64] = 0x3
    fields[model.SAMPLES - 1] = 0xF
    first = model.macro_lines(fields, 0)
    assert first[0] == "0" * 62 + "a1"
    assert first[1] == "0" * 63 + "3"
    last = model.macro_lines(fields, 4)
    # Sample 81,839 is field 47 of word 1,278, macro 4 row 254
    assert last[254] == "0" * 16 + "f" + "0" * 47
    assert last[255] == "0" * 64
    assert len(last) == 256


def test_correlation_alignment():
    # L5 samples I = c, Q = +1 at a delay of 1,000 samples, bin 0, so
    # lane 0 of a window at cell 500 sums 2c^2 + c and 2c - c^2
    chips = model.q5_samples(0x0B57)
    code = chips[(np.arange(model.SAMPLES) - 1000) % model.SAMPLES_PER_MS]
    l5_fields = model.encode_fields(code, np.ones(model.SAMPLES, dtype=int))
    l1_fields = np.zeros(model.SAMPLES, dtype=np.uint8)
    setup = model.Setup.from_fields(0x3FF, 0x0B57, 500, 1, 0, 0, 0, 0)
    l5_sums, _ = model.correlate_pass(l1_fields, l5_fields, setup, 0, 0, 64)
    total = int(chips.sum())
    assert list(l5_sums[0, 0]) == [2 * 40920 + total, 2 * total - 40920]
    assert list(l5_sums[0, 1]) == list(l5_sums[0, 0])
    # One chip away the code no longer correlates
    assert abs(int(l5_sums[2, 0, 0])) < 40920 // 4


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
