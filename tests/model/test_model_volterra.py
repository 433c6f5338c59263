# Filter arithmetic tests

import pytest

from model import Kernel, Term, levels, make_kernel, round_code, row_codes
from model.volterra import kernel_from_words, row_from_levels

ALL_PLUS_3 = row_from_levels([3] * 96)
ALL_MINUS_3 = row_from_levels([-3] * 96)
ALL_PLUS_1 = row_from_levels([1] * 96)
ALL_MINUS_1 = row_from_levels([-1] * 96)

# Symbol j has level -3, -1, +1, +3 for j mod 4 = 0, 1, 2, 3
RAMP = row_from_levels([(-3, -1, 1, 3)[j % 4] for j in range(96)])


def flat(row, kernel):
    return row_codes(row, row, row, kernel)


def test_gray_decode():
    # Put 00, 01, 11, 10 in symbols 0 to 3, symbol 0 in bits 1:0
    row = 0b10_11_01_00
    assert levels(row)[:5] == (-3, -1, 1, 3, -3)
    assert row_from_levels(levels(row)) == row
    assert ALL_PLUS_1 == (1 << 192) - 1


def test_kernel_fields():
    # Place c[1] = -1, k[0] = -512, a[0] = 3, b[0] = 9, c[0] = 15, k[1] = 5
    value = (0x3FF << 10) | (0x200 << 90) | (3 << 100) | (9 << 104)
    value |= (15 << 108) | (5 << 112)
    kernel = Kernel.unpack(value)
    assert kernel.linear == (0, -1, 0, 0, 0, 0, 0, 0, 0)
    assert kernel.terms[0] == Term(-512, 3, 9, 15)
    assert kernel.terms[1] == Term(5, 0, 0, 0)
    assert kernel.pack() == value


def test_ignored_bits():
    # Bits from 90 + 22 * TERMS upwards are ignored
    kernel = make_kernel([0, 0, 0, 0, 64])
    noisy = kernel.pack() | (((1 << 512) - 1) >> 310 << 310)
    assert Kernel.unpack(noisy) == kernel
    assert Kernel.unpack(noisy, 11) != kernel


def test_hand_codes():
    # Run RAMP between a row of -1 and a row of +3
    kernel = make_kernel([-32, 0, 0, 0, 64, 0, 0, 0, 16],
                         [(8, 0, 4, 8), (-3, 2, 2, 2), (5, 1, 7, 9)])
    codes = row_codes(ALL_MINUS_1, RAMP, ALL_PLUS_3, kernel)

    # Phase 0: s = -1 -1 -1 -1 -3 -1 +1 +3 -3
    # linear -32*-1 + 64*-3 + 16*-3 = -208, terms 8*-9 = -72, -3*-1 = 3,
    # 5*(-1*3) = -15, y = -292, (y + 32) >> 6 = -5, code 123
    assert codes[0] == 123

    # Phase 10: s = +1 +3 -3 -1 +1 +3 -3 -1 +1
    # linear -32 + 64 + 16 = 48, terms 8, 81, -15, y = 122, code 128 + 2
    assert codes[10] == 130

    # Phase 95: s = +3 -3 -1 +1 +3 +3 +3 +3 +3
    # linear -96 + 192 + 48 = 144, terms 216, 3, -45, y = 318, code 128 + 5
    assert codes[95] == 133


def test_saturation():
    # All +3 through 511 on the centre and 511 * s4^3: y = 1533 + 13797
    kernel = make_kernel([0, 0, 0, 0, 511], [(511, 4, 4, 4)])
    assert set(flat(ALL_PLUS_3, kernel)) == {255}
    assert set(flat(ALL_MINUS_3, kernel)) == {0}

    # Check the limits of the clamp on the sum
    assert round_code(8095) == 254
    assert round_code(8096) == 255
    assert round_code(100000) == 255
    assert round_code(-8160) == 1
    assert round_code(-8161) == 0
    assert round_code(-100000) == 0


@pytest.mark.parametrize("m", range(-8, 8))
def test_rounding_ties(m):
    # y = 32 * (2m + 1) on a +1 centre rounds up to m + 1
    kernel = make_kernel([0, 0, 0, 0, 32 * (2 * m + 1)])
    assert set(flat(ALL_PLUS_1, kernel)) == {128 + m + 1}
    assert round_code(32 * (2 * m + 1)) == 128 + m + 1


def test_cube_at_minus_512():
    # All taps 511 on +3 give 13797, -512 * 27 gives -13824, y = -27, code 128
    kernel = make_kernel([511] * 9, [(-512, 4, 4, 4)])
    assert set(flat(ALL_PLUS_3, kernel)) == {128}
    assert set(flat(ALL_MINUS_3, kernel)) == {128}

    # The term alone on +1 and -1: y = -512 and +512, codes 120 and 136
    kernel = make_kernel([], [(-512, 4, 4, 4)])
    assert set(flat(ALL_PLUS_1, kernel)) == {120}
    assert set(flat(ALL_MINUS_1, kernel)) == {136}


@pytest.mark.parametrize("position", range(9, 16))
def test_position_codes(position):
    # A or b of 9 to 15 zeroes the term whatever its coefficient
    for fields in ((position, 4, 4), (4, position, 4), (position, position, 4)):
        kernel = make_kernel([], [(-512, *fields), (511, *fields)])
        assert set(flat(ALL_PLUS_3, kernel)) == {128}

    # C of 9 to 15 leaves 100 * s3 * s5: 900 on +3, code 128 + 14
    kernel = make_kernel([], [(100, 3, 5, position)])
    assert set(flat(ALL_PLUS_3, kernel)) == {142}
    assert set(flat(ALL_MINUS_3, kernel)) == {142}

    # With c valid the same term is 2700, code 128 + 42
    kernel = make_kernel([], [(100, 3, 5, 4)])
    assert set(flat(ALL_PLUS_3, kernel)) == {170}


def test_window_edges():
    # Phases 0 to 3 see the previous row at positions 3 - n and below
    kernel = make_kernel([64, 0, 0, 0, 0, 0, 0, 0, 0])
    codes = row_codes(ALL_MINUS_3, ALL_PLUS_1, ALL_PLUS_3, kernel)
    assert codes[:5] == (125, 125, 125, 125, 129)

    # Phases 92 to 95 see the next row at positions 8 - (95 - n) and above
    kernel = make_kernel([0, 0, 0, 0, 0, 0, 0, 0, 64])
    codes = row_codes(ALL_MINUS_3, ALL_PLUS_1, ALL_PLUS_3, kernel)
    assert codes[91:] == (129, 131, 131, 131, 131)


def test_unknown_inputs():
    kernel = make_kernel([0, 0, 0, 0, 64])
    codes = row_codes(None, ALL_PLUS_1, ALL_PLUS_1, kernel)
    assert codes[:4] == (None,) * 4 and None not in codes[4:]
    codes = row_codes(ALL_PLUS_1, ALL_PLUS_1, None, kernel)
    assert codes[92:] == (None,) * 4 and None not in codes[:92]
    assert set(row_codes(ALL_PLUS_1, None, ALL_PLUS_1, kernel)) == {None}
    assert set(row_codes(ALL_PLUS_1, ALL_PLUS_1, ALL_PLUS_1, None)) == {None}


def test_unwritten_kernel_word():
    # An unwritten upper word matters only when terms reach bit 256
    low = make_kernel([0, 0, 0, 0, 64], count=7).pack()
    assert kernel_from_words(low, None, 7) is not None
    assert kernel_from_words(low, None, 8) is None
    assert kernel_from_words(None, 0, 7) is None
