#!/usr/bin/env python3
# ============================================================================
# test_model.py : Self-test of the reference model
# ============================================================================

import os
import random
import sys
import tempfile

# The matrices are 4x4, so numpy gains nothing from a thread pool
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsp_model as model
import gen_cases


# ============================================================================
# Float references
# ============================================================================

# Six stages each round by at most half an LSB per part, and the Q1.15
# twiddles add a little more, so 3.5 LSB per part is the rounding bound.
FFT_TOLERANCE      = 3.5
INVERSE_TOLERANCE  = 1e-2
POWER_TOLERANCE    = 1e-2
CONDITION_LIMIT    = 50.0


def to_complex(values):
    return np.array([complex(re, im) for re, im in values])


def hermitian(values):
    matrix = np.zeros((4, 4), dtype=complex)
    for i in range(4):
        matrix[i, i] = values[i]
    for p, (i, j) in enumerate(model.PAIRS):
        matrix[i, j] = complex(values[4 + 2 * p], values[5 + 2 * p])
        matrix[j, i] = np.conj(matrix[i, j])
    return matrix


def steering(vector):
    steer = (2 * vector - 7) / 8.0
    return np.exp(1j * np.pi * np.arange(4) * steer)


def fft_error(samples, twiddles=model.TWIDDLE):
    result = to_complex(model.fft64(samples, twiddles))
    reference = np.fft.fft(to_complex(samples)) / 64.0
    return max(np.max(np.abs(result.real - reference.real)), np.max(np.abs(result.imag - reference.imag)))


def fft_agrees(rng, twiddles, trials=50):
    for _ in range(trials):
        amplitude = rng.choice([100, 3000, 23000])
        samples = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(64)]
        if fft_error(samples, twiddles) > FFT_TOLERANCE:
            return False
    return True


def random_cells(rng, count):
    """Well-conditioned covariance values of random cells."""
    cells = []
    while len(cells) < count:
        bins = rng.choice([4, 6])
        scale = rng.choice([50, 800, 20000])
        vectors = [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)] for _ in range(bins)]
        values = model.covariance(vectors, rng.choice([0, 256, 100000]))
        if np.linalg.cond(hermitian(values)) <= CONDITION_LIMIT:
            cells.append(values)
    return cells


def inverse_error(values, inverse, exponent):
    scaled = hermitian(inverse) * 2.0 ** -(16 + exponent)
    return np.max(np.abs(scaled @ hermitian(values) - np.eye(4)))


# ============================================================================
# FFT
# ============================================================================

def test_twiddle_table():
    assert model.TWIDDLE[0] == (32767, 0)
    assert model.TWIDDLE[16] == (0, -32768)
    assert model.TWIDDLE[8] == (23170, -23170)


def test_fft_impulse():
    samples = [(6400, -1280)] + [(0, 0)] * 63
    assert model.fft64(samples) == [(100, -20)] * 64


def test_fft_round_half_even():
    assert model.rhe16(0x18000) == 2
    assert model.rhe16(0x28000) == 2
    assert model.rhe16(0x28001) == 3
    assert model.rhe16(-0x8000) == 0
    assert model.rhe16(-0x18000) == -2


def test_fft_against_float():
    assert fft_agrees(random.Random(11), model.TWIDDLE)


def test_fft_check_fails_on_wrong_twiddle():
    wrong = list(model.TWIDDLE)
    wrong[5] = (wrong[5][0], -wrong[5][1])
    assert not fft_agrees(random.Random(12), wrong)


# ============================================================================
# Reciprocal
# ============================================================================

def test_reciprocal_all_inputs():
    worst = 0.0
    for dn in range(1 << 16, 1 << 17):
        y = model.recip_norm(dn)
        assert 0 < y < (1 << 17)
        worst = max(worst, abs(y - 2.0 ** 32 / dn))
    assert worst < 2.0, worst


def test_reciprocal_seed():
    assert model.SEED[0] == 65028
    assert model.SEED[63] == 32897


# ============================================================================
# Covariance, inverse and lanes
# ============================================================================

def test_normalise_exponent():
    values, exponent = model.normalise([(1 << 17) - 1, -(1 << 17)] + [0] * 14)
    assert exponent == 0
    values, exponent = model.normalise([1 << 20, -(1 << 20) - 1] + [0] * 14)
    assert exponent == 4 and values[0] == 1 << 16 and values[1] == -(1 << 16) - 1


def test_inverse_against_float():
    for values in random_cells(random.Random(21), 300):
        normalised, block_exponent = model.normalise(values)
        inverse, p_min, clamps = model.ldl_inverse(normalised)
        assert clamps == 0
        assert inverse_error(values, inverse, block_exponent + p_min) < INVERSE_TOLERANCE


def test_inverse_check_fails_on_wrong_entry():
    values = random_cells(random.Random(22), 1)[0]
    normalised, block_exponent = model.normalise(values)
    inverse, p_min, _ = model.ldl_inverse(normalised)
    inverse[5::2] = [-value for value in inverse[5::2]]
    assert inverse_error(values, inverse, block_exponent + p_min) > INVERSE_TOLERANCE


def test_power_against_float():
    for values in random_cells(random.Random(31), 200):
        codes, _ = model.cell_codes(values)
        reference = np.linalg.inv(hermitian(values))
        for v in range(model.VECTORS):
            a = steering(v)
            power = 1.0 / np.real(a.conj() @ reference @ a)
            assert abs(model.code_power(codes[v]) / power - 1.0) < POWER_TOLERANCE


def test_codes_monotonic():
    previous = 0xFFFF
    for d in list(range(1, 5000)) + list(range(5000, 1 << 19, 997)):
        code = model.lane_power([d] * 4 + [0] * 12, 0, 3)
        assert code <= previous
        previous = code
    assert model.lane_power([1] * 4 + [0] * 12, 60, 0) == 0xFFFF
    assert model.lane_power([(1 << 19) - 1] * 4 + [0] * 12, -40, 0) == 0


def test_zero_matrix_clamps():
    inverse, p_min, clamps = model.ldl_inverse([0] * 16)
    assert clamps == 4 and p_min == 0
    assert inverse[:4] == [65535] * 4 and inverse[4:] == [0] * 12
    codes = [model.lane_power(inverse, p_min, v) for v in range(8)]
    assert len(set(codes)) == 1


def test_rank_one_cell_clamps():
    x = [(1000, 200), (-300, 700), (50, -900), (640, 640)]
    codes, clamps = model.process_cell([x], 0)
    assert clamps >= 1


# ============================================================================
# Ingest and CFAR
# ============================================================================

def test_background_step():
    assert model.background_step(1000, 0, 4) == (1000, 16000)
    assert model.background_step(-1, 0, 4) == (-1, -16)
    assert model.background_step(-1, -16, 4) == (0, -31)
    assert model.background_step(-32768, 32767 * 256, 0) == (-32768, -32768 * 256)


def test_cfar_edges():
    assert model.training_set(0, 1, 4) == [2, 3, 4, 5]
    assert model.training_set(10, 1, 4) == [5, 6, 7, 8, 12, 13, 14, 15]
    assert model.training_set(19, 3, 8) == [8, 9, 10, 11, 12, 13, 14, 15]

    codes = [[[0x4000] * 8 for _ in range(20)] for _ in range(9)]
    codes[2][7][5] = 0x4000 + 0x0C00
    assert len(model.cfar(codes, 1, 4, 0)) == 9 * 20 * 8 - 8
    assert model.cfar(codes, 1, 4, 0x0C00) == [(2, 5, 7, 0x4C00)]
    assert model.cfar(codes, 1, 4, 0x0C01) == []


def test_buses_and_addresses():
    values = [(-1) ** n * (n << 12) for n in range(16)]
    assert model.unpack(model.matrix_bus(values), 18, 16) == values
    assert (model.matrix_bus(values) >> 18 * 15) == (-(15 << 12)) & 0x3FFFF
    assert model.unpack(model.inverse_bus(values), 20, 16) == values
    assert model.history_address(3, 19, 63) == (4, 0x1FF, 1)
    assert model.history_address(0, 4, 1) == (1, 0x002, 0)
    assert model.map_address(8, 19, 1) == 359


def test_words():
    assert model.detection_word(1, 8, 7, 19, 0xABCD) == 0x63CCABCD
    assert model.closing_word(1, 0, 1, 0x1234) == 0xD0001234


# ============================================================================
# Stream rules
# ============================================================================

def stream_with_frames(count, update_every=1):
    stream = model.RspStream()
    stream.write(model.CTRL, 1)
    stream.write(model.UPDATE_EVERY, update_every)
    stream.sample(3, 19, 0)
    for _ in range(count):
        stream.wait()
        for r in range(20):
            for a in range(4):
                stream.sample(a, r, 0)
    return stream


def test_alignment_and_tags():
    stream = model.RspStream()
    stream.write(model.CTRL, 1)
    stream.sample(0, 0, 0x01000100)
    stream.sample(3, 19, 0)
    assert stream.aligned and stream.frame_count == 0
    stream.sample(1, 25, 0)
    assert stream.tag_drops == 1 and stream.seen == set()


def test_frame_errors():
    stream = stream_with_frames(1)
    assert stream.frame_errors == 0 and stream.frame_count == 1
    stream.sample(0, 0, 0)
    stream.sample(0, 0, 0)
    stream.sample(3, 19, 0)
    assert stream.frame_errors == 1 and stream.bad_slots[1] == 1


def test_trigger_every():
    stream = stream_with_frames(70, update_every=3)
    assert [u.number for u in stream.updates] == [0, 1, 2]
    stream = stream_with_frames(63)
    assert stream.updates == []


def test_bist_aborts_update():
    stream = stream_with_frames(64)
    stream.bist(100)
    words = stream.finish().expected_words()
    assert words == [(model.closing_word(0, 0, 1, 0), model.FULL_MASK)]
    assert stream.frame_count == 0 and not stream.aligned


def test_settings_from_next_update():
    stream = stream_with_frames(64)
    stream.write(model.CFAR_OFFSET, 0x1234)
    assert stream.updates[0].settings.offset == 0x0C00
    assert stream.registers[model.CFAR_OFFSET] == 0x1234


def test_register_storage():
    assert model.store_register(model.UPDATE_EVERY, 0) == 1
    assert model.store_register(model.UPDATE_EVERY, 100) == 64
    assert model.store_register(model.BREATH_WIDTH, 4) == 1
    assert model.store_register(model.CFAR_CTRL, 0x0F03) == 0x0803
    assert model.store_register(model.CFAR_CTRL, 0x0002) == 0x0102
    assert model.store_register(model.LOADING, 0xFF123456) == 0x123456


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def test_case_files_replay():
    case = gen_cases.case_bist()
    with tempfile.TemporaryDirectory() as directory:
        case.write_files(directory)
        path = os.path.join(directory, "bist")
        stream = model.replay(read_hex(os.path.join(path, "setup.hex")), read_hex(os.path.join(path, "samples.hex")))
        assert [w for w, _ in stream.expected_words()] == read_hex(os.path.join(path, "detections.hex"))
        assert stream.expected_map() == read_hex(os.path.join(path, "map.hex"))
        counts = read_hex(os.path.join(path, "counts.hex"))
        assert counts[0] == len(read_hex(os.path.join(path, "samples.hex")))
        assert counts[3] == stream.frame_count


# ============================================================================
# Runner
# ============================================================================

def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
        else:
            print("pass %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
