# Register clock domain of dpd_top

from .core import Access, Answer
from .volterra import DEFAULT_TERMS, check_terms

ID_BASE = 0x4450_0100

REGISTER_OFFSETS = {
    0x0004: "CTRL",
    0x0008: "STATUS",
    0x000C: "BANK",
    0x0010: "LEN_A",
    0x0014: "LEN_B",
    0x0018: "KSEL",
    0x001C: "KMEM",
    0x0020: "MARK0",
    0x0024: "MARK1",
}

# Written registers that the port refuses at once, without a transfer
PORT_READ_ONLY = ("STATUS",)

# Memory windows: (base, end, kind, bank or SRAM, commit word)
WINDOWS = (
    (0x2000, 0x4000, "row", 0, 5),
    (0x4000, 0x6000, "row", 1, 5),
    (0x6000, 0x6800, "kernel", 0, 7),
    (0x6800, 0x7000, "kernel", 1, 7),
)


class RegisterPort:
    def __init__(self, terms=DEFAULT_TERMS):
        self.terms = check_terms(terms)
        self.staging = [0] * 8

    def reset(self):
        self.staging = [0] * 8

    @property
    def id_value(self):
        return ID_BASE | self.terms

    def request(self, address, write, data=0):
        # Answer locally, or return the access that the core must perform
        data &= 0xFFFF_FFFF
        if address & 3 or not 0 <= address <= 0xFFFF:
            return Answer(True)

        if address == 0x0000:
            return Answer(True) if write else Answer(False, self.id_value)

        if address in REGISTER_OFFSETS:
            name = REGISTER_OFFSETS[address]
            if not write:
                return Answer(False) if name == "CTRL" else Access.read(name)
            if name in PORT_READ_ONLY:
                return Answer(True)
            return Access.write(name, data)

        for base, end, kind, unit, commit in WINDOWS:
            if base <= address < end:
                return self._window(address - base, write, data, kind, unit,
                                    commit)
        return Answer(True)

    def _window(self, offset, write, data, kind, unit, commit):
        if not write:
            return Answer(False)
        row = offset >> 5
        word = (offset >> 2) & 7

        if word < commit:
            self.staging[word] = data
            return Answer(False)
        if word > commit:
            # Pattern words 6 and 7: refused at once, without a transfer
            return Answer(True)

        value = data << (32 * commit)
        for w in range(commit):
            value |= self.staging[w] << (32 * w)
        if kind == "row":
            return Access.pattern_row(unit, row, value)
        return Access.kernel_word(unit, row, value)


def row_words(value):
    # Split a pattern row into the six words written to its window
    return [(value >> (32 * w)) & 0xFFFF_FFFF for w in range(6)]


def kernel_words(value):
    return [(value >> (32 * w)) & 0xFFFF_FFFF for w in range(8)]


def pattern_address(bank, row, word):
    return (0x2000 if bank == 0 else 0x4000) + 0x20 * row + 4 * word


def kernel_address(sram, word_index, word):
    return (0x6000 if sram == 0 else 0x6800) + 0x20 * word_index + 4 * word
