import filecmp
import os
import random
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate_cases as gc  # noqa: E402
import jdm_model as jdm  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")


@pytest.fixture(scope="module")
def tables():
    return gc.standard_tables()


def soft_to_signed(byte):
    return byte - 256 if byte & 0x80 else byte


# Decisions at high SNR

@pytest.mark.parametrize("snr_db, full_scale", [(None, 150.0), (None, gc.FULL_SCALE), (30.0, gc.FULL_SCALE), (45.0, gc.FULL_SCALE)])
def test_high_snr_decisions(tables, snr_db, full_scale):
    rng = random.Random(2718)
    for index in range(6):
        pair = (3 * index) % 8
        train_a, train_b = jdm.standard_pair(pair)
        burst = gc.make_burst(rng, index, pair, train_a, train_b, snr_db, full_scale=full_scale)
        packet, result = jdm.demodulate(burst["samples"], *tables[pair], burst["tag"])
        bits_a, bits_b = jdm.traceback_bits(result["bank"], train_a, train_b)
        for n in jdm.DATA_SYMBOLS:
            assert bits_a[n] == burst["bits_a"][n], f"burst {index} user A symbol {n}"
            assert bits_b[n] == burst["bits_b"][n], f"burst {index} user B symbol {n}"

        # the packet carries the same bits as signs
        assert len(packet) == 60
        for k, (data, user, last) in enumerate(packet[2:]):
            assert user == 0 and last == int(k == 57)
            for half in range(2):
                n = jdm.DATA_SYMBOLS[2 * k + half]
                soft_a = soft_to_signed((data >> (16 * half)) & 0xFF)
                soft_b = soft_to_signed((data >> (16 * half + 8)) & 0xFF)
                assert soft_a != 0 and soft_b != 0
                assert (soft_a < 0) == bool(burst["bits_a"][n])
                assert (soft_b < 0) == bool(burst["bits_b"][n])


# Tables and packets

def test_tables_pack_and_unpack():
    for pair in range(8):
        train_a, train_b = jdm.standard_pair(pair)
        coef_a, coef_b = jdm.pinv_coefficients(train_a, train_b)
        for coef, train in ((coef_a, train_a), (coef_b, train_b)):
            words = jdm.pack_table(coef, train)
            assert len(words) == 28
            assert all(0 <= w < 1 << 64 for w in words)
            assert words[27] >> 58 == 0
            assert (words[27] >> 32) & ((1 << 26) - 1) == jdm.bits_to_int(train)
            assert jdm.unpack_table(words) == (coef, train)


def test_coefficients_fit_and_invert():
    pairs = [jdm.standard_pair(p) for p in range(8)] + [(gc.SWAP_TRAIN_A, gc.SWAP_TRAIN_B)]
    for train_a, train_b in pairs:
        gc.check_training_pair(train_a, train_b)
        x = np.array(jdm.training_matrix(train_a, train_b))
        coef_a, coef_b = jdm.pinv_coefficients(train_a, train_b)
        p = np.array(coef_a + coef_b) / (1 << 14)
        assert np.max(np.abs(p @ x - np.eye(10))) < 0.01


def test_config_packet_layout(tables):
    words_a, words_b = tables[5]
    beats = jdm.config_packet(5, words_a, words_b)
    assert len(beats) == 113
    assert beats[0] == (5, 2, 0)
    assert beats[1] == (words_a[0] & 0xFFFFFFFF, 0, 0)
    assert beats[2] == (words_a[0] >> 32, 0, 0)
    assert beats[57] == (words_b[0] & 0xFFFFFFFF, 0, 0)
    assert beats[112] == (words_b[27] >> 32, 0, 1)
    assert all(user == 0 for _, user, _ in beats[1:])


def test_burst_packet_layout():
    samples = [[n - 78, -n, 2047, -2048] for n in range(156)]
    beats = jdm.burst_packet(0xABCDEF, 6, samples)
    assert len(beats) == 157
    assert beats[0] == (0x6ABCDEF, 1, 0)
    assert beats[-1][2] == 1 and all(last == 0 for _, _, last in beats[:-1])
    assert [jdm.unpack_sample(d) for d, _, _ in beats[1:]] == samples
    assert beats[1][0] == 0x800_7FF_000_FB2


# Integer arithmetic

def test_isqrt():
    assert jdm.isqrt(0) == 0
    assert jdm.isqrt(1 << 20) == 1024
    assert jdm.isqrt((1 << 20) - 1) == 1023
    assert jdm.isqrt((1 << 30) - 1) == 32767
    rng = random.Random(5)
    for _ in range(2000):
        x = rng.randrange(1 << 20, 1 << 30)
        r = jdm.isqrt(x)
        assert r * r <= x < (r + 1) * (r + 1)


def test_metric_compare():
    top = 1 << 20
    assert jdm.metric_less(0, 1)
    assert not jdm.metric_less(1, 0)
    assert not jdm.metric_less(7, 7)
    assert jdm.metric_less(top - 5, 3)
    assert not jdm.metric_less(3, top - 5)
    assert jdm.metric_less(top - 1, (1 << 18) - 2)
    assert jdm.metric_less(100, 100 + (1 << 18))
    assert not jdm.metric_less((100 + (1 << 18)) % top, 100)


def test_saturation():
    assert jdm.sat(5000, 12) == 2047
    assert jdm.sat(-5000, 12) == -2048
    assert jdm.sat(-7, 12) == -7
    assert jdm.to_signed(0xFFF, 12) == -1
    assert jdm.bitlen(0) == 0 and jdm.bitlen(1 << 20) == 21


# Special bursts

def test_all_zero_burst(tables):
    samples = [[0] * 4 for _ in range(156)]
    taps, cov = jdm.estimate(samples, *tables[0])
    assert all(v == 0 for tap in taps for v in tap) and cov == [0] * 10
    result = jdm.prewhiten(taps, cov, samples)
    assert result["s"] == -4
    assert result["F"] == 4096
    assert result["P"] == [1 << 20] * 4
    assert result["d"] == [1024] * 4 and result["g"] == [1 << 20] * 4
    for i in range(4):
        for j in range(4):
            assert result["W"][i][j] == ((1 << 16) if i == j else 0)
    assert result["snr"] == [0, 0]
    assert all(v == 0 for sample in result["white_samples"] for v in sample)


def test_error_codes_in_stream(tables):
    samples = [[1, 2, 3, 4]] * 156
    config = jdm.config_packet(2, *tables[2])
    good = jdm.burst_packet(0x10, 2, samples)
    unloaded = jdm.burst_packet(0x11, 4, samples)
    high_pair = jdm.burst_packet(0x12, 9, samples)
    bad_user = [(good[0][0] | 0x13, 3, 0)] + good[1:]
    short = jdm.burst_packet(0x14, 2, samples[:100])
    long = jdm.burst_packet(0x15, 2, samples + samples[:5])
    cut = jdm.config_packet(2, *tables[2])[:50]
    after_cut = jdm.burst_packet(0x16, 2, samples)
    reload = jdm.config_packet(2, *tables[2])
    open_burst = jdm.burst_packet(0x17, 2, samples[:30])
    open_burst[-1] = (open_burst[-1][0], 0, 0)
    last = jdm.burst_packet(0x18, 2, samples)
    stray = [(123, 0, 0), (456, 0, 1)]
    stream = (stray + config + good + unloaded + high_pair + bad_user + short + long
              + stray + cut + after_cut + reload + open_burst + last)
    bursts = jdm.parse_stream(stream)
    assert [(b["tag"], b["code"]) for b in bursts] == [
        (0x10, 0), (0x11, 3), (0x12, 3), (0x13, 4), (0x14, 1), (0x15, 1), (0x16, 3),
        (0x17, 1), (0x18, 0)]
    out = jdm.run_stream(stream)
    assert len(out) == 2 * 60 + 2 * 7
    assert out[60:62] == [((3 << 24) | 0x11, 1, 0), (0, 1, 1)]


# Committed files

def test_generator_reproduces_committed_files(tmp_path):
    gc.write_cases(str(tmp_path))
    committed = sorted(f for f in os.listdir(CASES) if f.endswith(".hex"))
    fresh = sorted(f for f in os.listdir(tmp_path) if f.endswith(".hex"))
    assert committed == fresh and len(fresh) == 15
    for name in fresh:
        assert filecmp.cmp(os.path.join(CASES, name), os.path.join(tmp_path, name),
                           shallow=False), name


def test_committed_file_counts():
    sizes = {"config_standard": (8 * 113, 13), "config_swap": (113, 13),
             "bursts_nominal": (24 * 157, 13), "expect_nominal": (24 * 60, 9),
             "bursts_pivot": (6 * 157, 13), "expect_pivot": (6 * 60, 9),
             "bursts_swap": (4 * 157, 13), "expect_swap": (4 * 60, 9),
             "bursts_latency": (12 * 157, 13), "expect_latency": (12 * 60, 9),
             "config_saturate": (113, 13),
             "bursts_corner": (15 * 157, 13), "expect_corner": (15 * 60, 9),
             "bursts_saturate": (2 * 157, 13), "expect_saturate": (2 * 60, 9)}
    for name, (count, digits) in sizes.items():
        with open(os.path.join(CASES, name + ".hex")) as f:
            lines = f.read().splitlines()
        assert lines[0] == gc.HEADER
        assert int(lines[1], 16) == count and len(lines) == count + 2
        assert all(len(line) == digits for line in lines[1:])
