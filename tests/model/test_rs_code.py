import random

import pytest

from model import rs_code


def random_codeword(rng):
    return rs_code.encode([rng.randrange(256) for _ in range(rs_code.K)])


def add_errors(rng, codeword, count):
    received = list(codeword)
    for offset in rng.sample(range(rs_code.N), count):
        received[offset] ^= rng.randrange(1, 256)
    return received


def test_field():
    assert len(set(rs_code.EXP[:255])) == 255
    assert rs_code.EXP[8] == 0x1D
    for value in range(1, 256):
        assert rs_code.gf_mul(value, rs_code.gf_inv(value)) == 1


def test_generator_roots():
    assert rs_code.GENERATOR[-1] == 1
    assert len(rs_code.GENERATOR) == rs_code.PARITY + 1
    for root in range(rs_code.PARITY):
        assert rs_code.poly_eval(rs_code.GENERATOR, rs_code.EXP[root]) == 0


def test_byte_order():
    # offset o is the coefficient of x^(239-o)
    rng = random.Random(3)
    codeword = random_codeword(rng)
    for root in range(rs_code.PARITY):
        total = 0
        for offset, byte in enumerate(codeword):
            total ^= rs_code.gf_mul(byte, rs_code.gf_pow(rs_code.EXP[root], 239 - offset))
        assert total == 0


def test_encoder_gives_zero_syndromes():
    rng = random.Random(11)
    for _ in range(20):
        assert rs_code.syndromes(random_codeword(rng)) == [0] * rs_code.PARITY


@pytest.mark.parametrize("count", [0, 1, 2, 3, 4])
def test_correctable(count):
    rng = random.Random(100 + count)
    for _ in range(150):
        codeword = random_codeword(rng)
        corrected, symbols, failed = rs_code.decode(add_errors(rng, codeword, count))
        assert not failed
        assert symbols == count
        assert corrected == codeword


def test_errors_at_edges():
    rng = random.Random(5)
    codeword = random_codeword(rng)
    received = list(codeword)
    for offset in (0, 231, 232, 239):
        received[offset] ^= 0xA5
    assert rs_code.decode(received) == (codeword, 4, False)


def test_beyond_t():
    rng = random.Random(7)
    trials = 0
    failures = 0
    miscorrections = 0
    for count in (5, 6, 8, 12):
        for _ in range(400):
            codeword = random_codeword(rng)
            received = add_errors(rng, codeword, count)
            corrected, symbols, failed = rs_code.decode(received)
            trials += 1
            if failed:
                failures += 1
                assert corrected == received
                assert symbols == 0
            else:
                miscorrections += 1
                assert corrected != codeword
                assert rs_code.syndromes(corrected) == [0] * rs_code.PARITY
                assert 1 <= symbols <= rs_code.T
    assert failures + miscorrections == trials
    assert miscorrections < 0.05 * trials


def test_poison_fails_alone():
    received = rs_code.poison([0] * rs_code.N)
    corrected, symbols, failed = rs_code.decode(received)
    assert failed
    assert symbols == 0
    assert rs_code.PARITY_POISON_WORD == 0x0101010101010101


def test_poison_locator_has_no_root():
    # no root anywhere in the field puts the poison five or more symbols from every codeword
    syndrome = rs_code.syndromes(rs_code.poison([0] * rs_code.N))
    locator, length = rs_code.berlekamp_massey(syndrome)
    assert length == rs_code.T
    for exponent in range(255):
        assert rs_code.poly_eval(locator[:length + 1], rs_code.EXP[exponent]) != 0


def test_poison_independent_of_data():
    rng = random.Random(13)
    reference = rs_code.syndromes(rs_code.poison([0] * rs_code.N))
    for _ in range(50):
        received = rs_code.poison(random_codeword(rng))
        assert rs_code.syndromes(received) == reference
        assert rs_code.decode(received)[2]


def test_poison_multiples_decode_alike():
    for scale in (0x02, 0x80, 0xFF):
        word = [0] * rs_code.K + [rs_code.gf_mul(scale, byte) for byte in rs_code.PARITY_POISON]
        assert rs_code.decode(word)[2]
