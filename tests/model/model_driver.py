# Core driver for model tests

from model import Access, Core, make_kernel, row_from_levels
from model.core import KERNEL_PENDING
from model.vectors import read_terms

TERMS = read_terms()[0]


def flat_row(level):
    return row_from_levels([level] * 96)


def centre_kernel(gain, terms=TERMS):
    # Code is 128 + gain * (centre level)
    return make_kernel([0, 0, 0, 0, 64 * gain], count=terms)


class Driver:
    def __init__(self, terms=TERMS):
        self.core = Core(terms)
        self.terms = terms
        self.edges = []

    @property
    def edge(self):
        return self.core.edge

    def step(self, access=None, trig_in=0, reset=False):
        result = self.core.step(trig_in, access, reset)
        self.edges.append(result)
        return result

    def run(self, count, trig_in=0):
        for _ in range(count):
            self.step(trig_in=trig_in)

    def wait_for(self, edge):
        # Step until the next step is the given edge
        if self.edge >= edge:
            raise ValueError(f"edge {edge} has passed, now at {self.edge}")
        while self.edge < edge - 1:
            self.step()

    def at(self, edge, access=None, trig_in=0):
        self.wait_for(edge)
        return self.step(access, trig_in).answer

    def write(self, register, value):
        return self.step(Access.write(register, value)).answer

    def read(self, register):
        return self.step(Access.read(register)).answer.data

    def status(self):
        return self.core.status()

    def load_rows(self, bank, rows):
        for row, value in enumerate(rows):
            answer = self.step(Access.pattern_row(bank, row, value)).answer
            assert not answer.refused, f"row {row} of bank {bank} refused"

    def load_kernel(self, sram, kset, kernel):
        value = kernel if isinstance(kernel, int) else kernel.pack()
        for half in range(2):
            word = (value >> (256 * half)) & ((1 << 256) - 1)
            access = Access.kernel_word(sram, 2 * kset + half, word)
            assert not self.step(access).answer.refused

    def select_kernel(self, kset, kernel):
        # Load into the inactive SRAM, make it active and wait for the swap
        sram = 1 - self.core.kmem
        self.load_kernel(sram, kset, kernel)
        assert not self.write("KMEM", sram).refused
        assert not self.write("KSEL", kset).refused
        while self.status() & KERNEL_PENDING:
            self.step()

    def setup(self, rows_a, kernel, length=None, rows_b=None):
        self.load_rows(0, rows_a)
        if rows_b is not None:
            self.load_rows(1, rows_b)
            assert not self.write("LEN_B", len(rows_b) - 1).refused
        self.select_kernel(0, kernel)
        assert not self.write("LEN_A", (length or len(rows_a)) - 1).refused

    def start(self):
        answer = self.write("CTRL", 1)
        assert not answer.refused
        return self.edge

    def output(self, edge):
        return self.edges[edge]

    def codes(self, edge):
        return self.edges[edge].codes
