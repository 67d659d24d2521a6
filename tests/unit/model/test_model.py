# =====================================================================
# test_model.py
# Unit tests of the reference model
# =====================================================================

import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import attn_model as model  # noqa: E402
import gen_cases  # noqa: E402

ONE = 0x3F80
FP8_ONE = 0x38
FP8_448 = 0x7E
FP8_MINUS_7 = 0xCE
PRECISION_LENGTH = 65535

# ---------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------


def test_fp8_decode():
    assert model.fp8_decode(0x38) == (0, 8, 7)
    assert model.fp8_decode(0x07) == (0, 7, 1)
    assert model.fp8_decode(0xC0) == (1, 8, 8)
    assert model.fp8_value(0x38) == 1.0
    assert model.fp8_value(0x7E) == 448.0
    assert model.fp8_value(0x7F) == 480.0
    assert model.fp8_value(0x01) == 2.0 ** -9
    assert model.fp8_value(0x08) == 2.0 ** -6
    assert model.fp8_value(0xCE) == -7.0


def test_fp8_encode():
    codes = model.fp8_encode([1.0, 500.0, -7.0, 3 * 2.0 ** -10, 0.0])
    assert list(codes) == [0x38, 0x7E, 0xCE, 0x02, 0x00]


def test_bf16_scale():
    assert model.bf16_value(0x3F80) == 1.0
    assert model.bf16_value(0xBF40) == -0.75
    assert model.bf16_value(0x0040) == 0.0
    assert model.bf16_value(0x7F80) == 2.0 ** 128


def test_exp2_end_points():
    table = model.exp2_table()
    assert len(table) == 256
    assert table[0] == 65536
    assert table[128] == 46341
    assert table[255] == 32857
    assert all(a > b for a, b in zip(table, table[1:]))

# ---------------------------------------------------------------------
# Score and lane
# ---------------------------------------------------------------------


def unit_vector(code):
    vector = np.zeros(model.DIMS, dtype=np.uint8)
    vector[0] = code
    return vector


def test_score():
    d = model.dot(unit_vector(FP8_ONE), unit_vector(FP8_ONE))
    assert d == 1 << 18
    assert model.score(d, ONE, ONE) == 256
    assert model.score(d, ONE, 0xBF80) == -256
    assert model.score(d, ONE, 0x0000) == 0
    assert model.score(-1, ONE, ONE) == -1
    assert model.score(d, 0x7F80, 0x7F80) == (1 << 19) - 1


def test_raise_by_one():
    # two keys of weight 1: the sum reaches 2, so m rises to 1 and the sum halves
    keys = np.stack([unit_vector(0)] * 2)
    values = np.stack([unit_vector(FP8_ONE)] * 2)
    lane = model.lane_sequence(unit_vector(FP8_ONE), ONE, keys, values, [ONE] * 2, [ONE] * 2)
    first, second = lane.steps
    assert (first.F, first.Wsum, first.Lsum, first.m) == (65536, 1 << 30, 1 << 30, 0)
    assert (second.t, second.b, second.m, second.Lsum, second.sh) == (1 << 31, 1, 1, 1 << 30, 1)
    assert second.n2 == 1
    assert lane.acc[0] == 1 << 20
    assert model.normalize(lane.acc[0], lane.Lsum, lane.G) == 0x3F80


def test_one_key_normalization():
    # one key of weight 1 and value 1.0: U = 65536, k = -1, acc = 2^20
    lane = model.lane_sequence(unit_vector(FP8_ONE), ONE, unit_vector(0)[None, :],
                               unit_vector(FP8_ONE)[None, :], [ONE], [ONE])
    step = lane.steps[0]
    assert (step.T, step.F, step.U, step.n2) == (0, 65536, 65536, 0)
    assert lane.acc[0] == 1 << 20
    assert lane.acc[1] == 0
    assert model.reciprocal(lane.Lsum) == (1 << 17, 0)
    assert model.normalize(lane.acc[0], lane.Lsum, lane.G) == 0x3F80
    assert model.normalize(lane.acc[1], lane.Lsum, lane.G) == 0x0000


def test_normalize_rounding():
    lsum = 1 << 30
    assert model.normalize(0x8180, lsum, 127) == 0x3D02
    assert model.normalize(0x8080, lsum, 127) == 0x3D00
    assert model.normalize(0x8081, lsum, 127) == 0x3D01
    assert model.normalize(-0xFFFF, lsum, 127) == 0xBD80
    assert model.normalize(1 << 30, lsum, 254) == 0x7F7F
    assert model.normalize(-1, lsum, 1) == 0x8000


def test_header_sum():
    assert model.sum_fp32(1 << 30) == 0x3F800000
    assert model.sum_fp32(1 << 29) == 0x3F000000
    assert model.sum_fp32(0x7FFF8000) == 0x3FFFFF00
    assert model.fp32_to_float(model.sum_fp32(3 << 29)) == 1.5

# ---------------------------------------------------------------------
# Precision cases
# ---------------------------------------------------------------------


def test_precision_equal_scores():
    # 65,535 equal scores, every value 448: no overflow, output 448
    keys = np.zeros((PRECISION_LENGTH, model.DIMS), dtype=np.uint8)
    keys[:, 0] = FP8_ONE
    values = np.full((PRECISION_LENGTH, model.DIMS), FP8_448, dtype=np.uint8)
    scales = [ONE] * PRECISION_LENGTH
    lane = model.lane_sequence(unit_vector(FP8_ONE), ONE, keys, values, scales, scales, record=False)
    assert max(lane.acc) < 1 << 31
    outputs = model.normalize_vector(lane.acc, lane.Lsum, lane.G)
    assert set(outputs) == {0x43E0}


def test_precision_small_weights():
    # one key of weight 1 and value 0, 65,534 keys of weight 2^-8 and value 1.0
    keys = np.zeros((PRECISION_LENGTH, model.DIMS), dtype=np.uint8)
    keys[0, 0] = FP8_ONE
    keys[1:, 0] = FP8_MINUS_7
    values = np.full((PRECISION_LENGTH, model.DIMS), FP8_ONE, dtype=np.uint8)
    values[0] = 0
    scales = [ONE] * PRECISION_LENGTH
    lane = model.lane_sequence(unit_vector(FP8_ONE), ONE, keys, values, scales, scales, record=False)
    outputs = model.normalize_vector(lane.acc, lane.Lsum, lane.G)
    expected = 65534 * 2.0 ** -8 / (1 + 65534 * 2.0 ** -8)
    assert len(set(outputs)) == 1
    assert abs(model.bf16_to_float(outputs[0]) - expected) < 2.0 ** -8

# ---------------------------------------------------------------------
# Against float64 attention
# ---------------------------------------------------------------------


def ideal_errors(seed, length):
    """Worst error of the BF16 outputs and of acc / Lsum before rounding, and of log2 of the sum.

    An output's error is taken relative to the weighted mean of |v| in its dim."""
    case = gen_cases.Builder(seed)
    descriptor = case.descriptor(0x01, length)
    sequence = case.memory[descriptor.handle]
    exact = model.compute_result(descriptor, sequence, 0)
    ideal = model.ideal_result(descriptor, sequence)
    output_error = 0.0
    raw_error = 0.0
    sum_error = 0.0
    for h in range(model.HEADS):
        outputs, top, total, magnitude = ideal[h]
        lane = exact.lanes[h]
        got = np.array([model.bf16_to_float(code) for code in exact.outputs[h]])
        raw = np.array(lane.acc, dtype=np.float64) * 2.0 ** (lane.G - 147) / (lane.Lsum * 2.0 ** -30)
        zero = magnitude == 0
        assert np.all(got[zero] == 0)
        output_error = max(output_error, float(np.max(np.abs(got - outputs)[~zero] / magnitude[~zero])))
        raw_error = max(raw_error, float(np.max(np.abs(raw - outputs)[~zero] / magnitude[~zero])))
        exact_log_sum = lane.m + np.log2(lane.Lsum * 2.0 ** -30)
        sum_error = max(sum_error, float(abs(exact_log_sum - (top + np.log2(total)))))
    return output_error, raw_error, sum_error


def test_close_to_ideal():
    for seed, length in [(1, 1), (2, 64), (3, 300), (4, 1000)]:
        output_error, raw_error, sum_error = ideal_errors(seed, length)
        assert output_error < 0.005, (length, output_error)
        assert raw_error < 0.002, (length, raw_error)
        assert sum_error < 0.01, (length, sum_error)

# ---------------------------------------------------------------------
# Packets and vectors
# ---------------------------------------------------------------------


def test_fetch_order():
    assert model.fetch_order(0) == []
    assert model.fetch_order(64) == [(0, 64)]
    assert model.fetch_order(65) == [(0, 64), (1, 1)]
    assert model.fetch_order(300) == [(0, 64), (4, 44), (1, 64), (2, 64), (3, 64)]


def test_descriptor_round_trip():
    case = gen_cases.Builder(7)
    descriptor = case.descriptor(0x9C, 130)
    parsed = model.parse_descriptor(model.descriptor_words(descriptor))
    assert (parsed.tag, parsed.length, parsed.handle) == (0x9C, 130, descriptor.handle)
    assert parsed.qscales == descriptor.qscales
    assert np.array_equal(parsed.queries, descriptor.queries)


def test_decoder_errors():
    case = gen_cases.Builder(8)
    good = model.descriptor_beats(case.descriptor(0x05, 10))
    early_last = model.descriptor_beats(case.descriptor(0x06, 10))
    early_last[64].last = 1
    commands = (early_last + good[:3] + good + model.status_read_beats(0x07))
    trace = model.run_tile(commands, case.memory)
    assert [d.tag for d in trace.descriptors] == [0x05]
    assert trace.statuses[-1]["cmd_errors"] == 2
    assert trace.statuses[-1]["accepted"] == 1


def test_cases_match_generator():
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
