# Volterra filter arithmetic

from dataclasses import dataclass
from functools import lru_cache

SYMBOLS = 96
ROW_BITS = 2 * SYMBOLS
ROW_MASK = (1 << ROW_BITS) - 1
SET_BITS = 512
SET_MASK = (1 << SET_BITS) - 1
SRAM_WORD_BITS = 256
SRAM_WORD_MASK = (1 << SRAM_WORD_BITS) - 1
WINDOW = 9
LINEAR_BITS = 10 * WINDOW
TERM_BITS = 22
DEFAULT_TERMS = 10
MAX_TERMS = (SET_BITS - LINEAR_BITS) // TERM_BITS
IDLE_CODE = 128

# Gray code 00, 01, 11, 10 maps to -3, -1, +1, +3
GRAY_LEVEL = (-3, -1, 3, 1)
LEVEL_GRAY = {-3: 0b00, -1: 0b01, 1: 0b11, 3: 0b10}


def check_terms(terms):
    if not 1 <= terms <= MAX_TERMS:
        raise ValueError(f"TERMS must be 1 to {MAX_TERMS}, not {terms}")
    return terms


def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


@lru_cache(maxsize=4096)
def levels(row):
    return tuple(GRAY_LEVEL[(row >> (2 * j)) & 3] for j in range(SYMBOLS))


def row_from_levels(symbol_levels):
    if len(symbol_levels) != SYMBOLS:
        raise ValueError("a row holds 96 symbols")
    row = 0
    for j, level in enumerate(symbol_levels):
        row |= LEVEL_GRAY[level] << (2 * j)
    return row


@dataclass(frozen=True)
class Term:
    coefficient: int
    a: int
    b: int
    c: int

    def value(self, window):
        # Drop the term when a or b is 9 to 15, the third factor when c is
        if self.a > 8 or self.b > 8:
            return 0
        product = self.coefficient * window[self.a] * window[self.b]
        if self.c <= 8:
            product *= window[self.c]
        return product


@dataclass(frozen=True)
class Kernel:
    linear: tuple
    terms: tuple

    @classmethod
    def zero(cls, terms=DEFAULT_TERMS):
        check_terms(terms)
        return cls((0,) * WINDOW, (Term(0, 0, 0, 0),) * terms)

    @classmethod
    def unpack(cls, value, terms=DEFAULT_TERMS):
        check_terms(terms)
        linear = tuple(signed10(value >> (10 * i)) for i in range(WINDOW))
        fields = []
        for t in range(terms):
            base = LINEAR_BITS + TERM_BITS * t
            fields.append(Term(signed10(value >> base),
                               (value >> (base + 10)) & 0xF,
                               (value >> (base + 14)) & 0xF,
                               (value >> (base + 18)) & 0xF))
        return cls(linear, tuple(fields))

    def pack(self):
        value = 0
        for i, coefficient in enumerate(self.linear):
            value |= (coefficient & 0x3FF) << (10 * i)
        for t, term in enumerate(self.terms):
            base = LINEAR_BITS + TERM_BITS * t
            value |= (term.coefficient & 0x3FF) << base
            value |= (term.a & 0xF) << (base + 10)
            value |= (term.b & 0xF) << (base + 14)
            value |= (term.c & 0xF) << (base + 18)
        return value

    def sum(self, window):
        total = sum(c * s for c, s in zip(self.linear, window))
        for term in self.terms:
            total += term.value(window)
        return total


def make_kernel(linear=(), terms=(), count=DEFAULT_TERMS):
    # Pad missing taps and terms with zeros
    check_terms(count)
    taps = tuple(linear) + (0,) * (WINDOW - len(linear))
    fields = [Term(*t) if not isinstance(t, Term) else t for t in terms]
    if len(taps) != WINDOW or len(fields) > count:
        raise ValueError("too many taps or terms")
    for coefficient in taps + tuple(f.coefficient for f in fields):
        if not -512 <= coefficient <= 511:
            raise ValueError(f"coefficient {coefficient} out of range")
    fields += [Term(0, 0, 0, 0)] * (count - len(fields))
    return Kernel(taps, tuple(fields))


def kernel_from_words(low, high, terms=DEFAULT_TERMS):
    # Assemble a set from its two SRAM words, either of which may be unknown
    used_bits = LINEAR_BITS + TERM_BITS * check_terms(terms)
    if low is None:
        return None
    if high is None:
        if used_bits > SRAM_WORD_BITS:
            return None
        high = 0
    return Kernel.unpack(low | (high << SRAM_WORD_BITS), terms)


def round_code(total):
    return min(max((total + 32) >> 6, -128), 127) + 128


@lru_cache(maxsize=8192)
def _codes(previous, row, following, kernel):
    stream = [None] * 4 + list(levels(row)) + [None] * 4
    if previous is not None:
        stream[0:4] = levels(previous)[92:96]
    if following is not None:
        stream[100:104] = levels(following)[0:4]

    codes = []
    for n in range(SYMBOLS):
        window = stream[n:n + WINDOW]
        if None in window:
            codes.append(None)
        else:
            codes.append(round_code(kernel.sum(window)))
    return tuple(codes)


def row_codes(previous, row, following, kernel, terms=DEFAULT_TERMS):
    # Return 96 codes, None where a symbol or the kernel is unknown
    if isinstance(kernel, int):
        kernel = Kernel.unpack(kernel, terms)
    if row is None or kernel is None:
        return (None,) * SYMBOLS
    return _codes(previous, row, following, kernel)


def codes_word(codes):
    word = 0
    for phase, code in enumerate(codes):
        word |= code << (8 * phase)
    return word
