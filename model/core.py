# Core clock domain of dpd_top

from dataclasses import dataclass

from .volterra import (DEFAULT_TERMS, IDLE_CODE, ROW_MASK, SRAM_WORD_MASK,
                       SYMBOLS, Kernel, check_terms, kernel_from_words,
                       row_codes)

PATTERN_ROWS = 256
KERNEL_WORDS = 64

START = 1 << 0
STOP = 1 << 1
ARM = 1 << 2
DISARM = 1 << 3

PLAYING = 1 << 0
ARMED = 1 << 1
BANK = 1 << 2
BANK_PENDING = 1 << 3
STOP_PENDING = 1 << 4
KERNEL_PENDING = 1 << 5
KMEM = 1 << 6
KSET_SHIFT = 8

REGISTERS = ("CTRL", "STATUS", "BANK", "LEN_A", "LEN_B", "KSEL", "KMEM",
             "MARK0", "MARK1")

IDLE_CODES = (IDLE_CODE,) * SYMBOLS

# Rows reach the DAC register 16 edges after their address, the launch register after 3
CODE_DELAY = 16
LAUNCH_DELAY = 3

# Kernel stream and swap strobe timing at the launch register
STREAM_DELAY = 4
READ_LEAD = 3
SWAP_DELAY = 16
STROBE_GAP = 9

# Outputs are undefined for 15 edges after the core reset is first sampled
RESET_UNKNOWN = 15

NEVER = -(1 << 40)


@dataclass(frozen=True)
class Access:
    kind: str
    register: str = ""
    value: int = 0
    unit: int = 0
    index: int = 0

    @classmethod
    def read(cls, register):
        return cls("read", register)

    @classmethod
    def write(cls, register, value):
        return cls("write", register, value)

    @classmethod
    def pattern_row(cls, bank, row, value):
        return cls("row", value=value, unit=bank, index=row)

    @classmethod
    def kernel_word(cls, sram, word, value):
        return cls("kernel", value=value, unit=sram, index=word)

    @classmethod
    def pattern_spare(cls, bank, row):
        return cls("spare", unit=bank, index=row)

    def __post_init__(self):
        if self.kind not in ("read", "write", "row", "kernel", "spare"):
            raise ValueError(f"unknown access kind {self.kind}")
        if self.kind in ("read", "write") and self.register not in REGISTERS:
            raise ValueError(f"{self.register} is not a core register")
        if self.kind in ("row", "spare") and not 0 <= self.index < PATTERN_ROWS:
            raise ValueError(f"pattern row {self.index} out of range")
        if self.kind == "kernel" and not 0 <= self.index < KERNEL_WORDS:
            raise ValueError(f"kernel word {self.index} out of range")
        if self.kind not in ("read", "write") and self.unit not in (0, 1):
            raise ValueError(f"bank or SRAM {self.unit} out of range")


@dataclass(frozen=True)
class Answer:
    refused: bool
    data: int = 0


@dataclass
class Launch:
    kind: str
    bank: int
    row: int
    data: int
    trig: int = 0
    marker: int = 0
    kernel: Kernel = None
    pass_end: bool = False


@dataclass
class Request:
    kset: int
    edge: int


@dataclass
class Stream:
    kset: int
    start: int
    kernel: Kernel


@dataclass(frozen=True)
class Edge:
    number: int
    codes: tuple
    trig_out: int
    marker_out: int
    status: int
    answer: Answer = None
    unknown: bool = False


@dataclass
class Note:
    edge: int
    text: str


class Core:
    def __init__(self, terms=DEFAULT_TERMS):
        self.terms = check_terms(terms)
        self.edge = -1
        self.pattern = [[None] * PATTERN_ROWS for _ in range(2)]
        self.kernel_sram = [[None] * KERNEL_WORDS for _ in range(2)]
        self.notes = []
        self.in_reset = False
        self.unknown_until = NEVER
        self._clear()

    def _clear(self):
        self.bank_select = 0
        self.length = [0, 0]
        self.ksel = 0
        self.kmem = 0
        self.mark = [0, 0]

        self.armed = False
        self.playing = False
        self.start_edge = NEVER
        self.play_bank = 0
        self.play_rows = 1
        self.stop_pending = False
        self.stop_edge = NEVER
        self.bank_pending = False
        self.bank_edge = NEVER
        self.postroll_edge = NEVER
        self.launches = {}

        self.tile_kernel = Kernel.zero(self.terms)
        self.kset = 0
        self.waiting = None
        self.loaded = None
        self.last_strobe = NEVER
        self.strobes = []
        self.stream_starts = []

    # State as the host sees it

    @property
    def kernel_pending(self):
        return self.waiting is not None or self.loaded is not None

    def status(self):
        bank = self.play_bank if self.playing else self.bank_select
        word = (PLAYING * self.playing | ARMED * self.armed | BANK * bank
                | BANK_PENDING * self.bank_pending
                | STOP_PENDING * self.stop_pending
                | KERNEL_PENDING * self.kernel_pending | KMEM * self.kmem)
        return word | (self.kset << KSET_SHIFT)

    def in_use(self, bank):
        return ((self.playing and self.play_bank == bank)
                or (self.bank_pending and self.bank_select == bank)
                or (self.armed and self.bank_select == bank))

    def register(self, name):
        values = {
            "CTRL": 0,
            "STATUS": self.status(),
            "BANK": self.bank_select,
            "LEN_A": self.length[0],
            "LEN_B": self.length[1],
            "KSEL": self.ksel,
            "KMEM": self.kmem,
            "MARK0": self.mark[0],
            "MARK1": self.mark[1],
        }
        return values[name]

    # One rising edge of clk

    def step(self, trig_in=0, access=None, reset=False):
        self.edge += 1
        edge = self.edge

        if reset:
            if not self.in_reset:
                self.unknown_until = edge + RESET_UNKNOWN - 1
            self.in_reset = True
            self._clear()
            answer = Answer(True) if access is not None else None
            return self._output(edge, answer)
        self.in_reset = False

        # Decide the access and the start on the state before the edge
        answer, effect = self._decide(access, edge)
        was_playing = self.playing
        start = effect == "start" or (trig_in and self.armed and not self.playing)

        self._sequence(edge)
        self._launch_register(edge, was_playing)
        self._stream(edge)

        if start:
            self._start(edge)
        if callable(effect):
            effect()

        for old in [a for a in self.launches if a < edge - CODE_DELAY - 2]:
            del self.launches[old]
        return self._output(edge, answer)

    def run(self, count, trig_in=0):
        return [self.step(trig_in) for _ in range(count)]

    def _start(self, edge):
        self.playing = True
        self.armed = False
        self.start_edge = edge
        self.play_bank = self.bank_select
        self.play_rows = self.length[self.play_bank] + 1

    # Sequencer

    def _fetch(self, kind, row):
        data = self.pattern[self.play_bank][row]
        launch = Launch(kind, self.play_bank, row, data)
        if kind == "row":
            launch.trig = int(row == 0)
            for n in range(2):
                if self.mark[n] >> 31 and (self.mark[n] & 0xFF) == row:
                    launch.marker |= 1 << n
        return launch

    def _sequence(self, edge):
        if not self.playing:
            return
        previous = self.launches.get(edge - 1)

        if edge == self.start_edge + 2:
            launch = self._fetch("preroll", self.play_rows - 1)
        elif previous is None:
            return
        elif previous.kind == "postroll":
            self.playing = False
            self.stop_pending = False
            self.bank_pending = False
            return
        elif previous.kind == "preroll":
            launch = self._fetch("row", 0)
        elif previous.row < self.play_rows - 1:
            launch = self._fetch("row", previous.row + 1)
        else:
            launch = self._boundary(edge)
            previous.pass_end = True

        self.launches[edge] = launch

    def _boundary(self, edge):
        # Apply a stop or bank change performed at least two edges earlier
        stop = self.stop_pending and self.stop_edge <= edge - 2
        change = self.bank_pending and self.bank_edge <= edge - 2

        if stop:
            launch = self._fetch("postroll", 0)
            self.postroll_edge = edge
            return launch

        if change:
            self.play_bank = self.bank_select
            self.play_rows = self.length[self.play_bank] + 1
            self.bank_pending = False
        return self._fetch("row", 0)

    # Launch register and swap strobe

    def _launch_register(self, edge, was_playing):
        leaving = self.launches.get(edge - LAUNCH_DELAY)
        if leaving is not None:
            leaving.kernel = self.tile_kernel

        if self.loaded is None or edge < self.loaded.start + SWAP_DELAY:
            return
        boundary = leaving is not None and leaving.pass_end
        stopped = not was_playing and edge > self.postroll_edge + LAUNCH_DELAY
        if boundary or stopped:
            self.tile_kernel = self.loaded.kernel
            self.kset = self.loaded.kset
            self.last_strobe = edge
            self.strobes.append((edge, self.loaded.kset))
            self.loaded = None

    # Kernel store

    def _stream(self, edge):
        request = self.waiting
        if request is None or self.loaded is not None:
            return
        # Issue the first SRAM read three edges ahead of beat 0
        if edge < request.edge + STREAM_DELAY - READ_LEAD:
            return
        if edge < self.last_strobe + STROBE_GAP - READ_LEAD:
            return
        sram = self.kernel_sram[self.kmem]
        kernel = kernel_from_words(sram[2 * request.kset],
                                   sram[2 * request.kset + 1], self.terms)
        if kernel is None:
            self.notes.append(Note(edge, f"kernel set {request.kset} of "
                                         f"K{self.kmem} is not fully written"))
        self.loaded = Stream(request.kset, edge + READ_LEAD, kernel)
        self.stream_starts.append((edge + READ_LEAD, request.kset))
        self.waiting = None

    # Register accesses

    def _decide(self, access, edge):
        if access is None:
            return None, None
        kind = access.kind
        value = access.value

        if kind == "read":
            return Answer(False, self.register(access.register)), None

        if kind == "spare":
            return Answer(True), None

        if kind == "row":
            bank = access.unit
            if self.in_use(bank):
                return Answer(True), None

            def write_row():
                self.pattern[bank][access.index] = value & ROW_MASK
            return Answer(False), write_row

        if kind == "kernel":
            sram = access.unit
            if sram == self.kmem:
                return Answer(True), None

            def write_word():
                self.kernel_sram[sram][access.index] = value & SRAM_WORD_MASK
            return Answer(False), write_word

        return self._decide_write(access.register, value, edge)

    def _decide_write(self, name, value, edge):
        if name == "CTRL":
            return self._decide_command(value & 0xF, edge)

        if name == "STATUS":
            return Answer(True), None

        if name == "BANK":
            if self.armed or self.bank_pending or self.stop_pending:
                return Answer(True), None
            bank = value & 1

            def select():
                if not self.playing:
                    self.bank_select = bank
                elif bank != self.play_bank:
                    self.bank_select = bank
                    self.bank_pending = True
                    self.bank_edge = edge
            return Answer(False), select

        if name in ("LEN_A", "LEN_B"):
            bank = 0 if name == "LEN_A" else 1
            if self.in_use(bank):
                return Answer(True), None

            def set_length():
                self.length[bank] = value & 0xFF
            return Answer(False), set_length

        if name == "KSEL":
            if self.armed:
                return Answer(True), None

            def request():
                self.ksel = value & 0x1F
                self.waiting = Request(self.ksel, edge)
            return Answer(False), request

        if name == "KMEM":
            if self.kernel_pending:
                return Answer(True), None

            def set_kmem():
                self.kmem = value & 1
            return Answer(False), set_kmem

        n = int(name[-1])

        def set_mark():
            self.mark[n] = value & 0x800000FF
        return Answer(False), set_mark

    def _decide_command(self, command, edge):
        if bin(command).count("1") > 1:
            return Answer(True), None

        if command == START:
            if self.playing or self.armed or self.kernel_pending:
                return Answer(True), None
            return Answer(False), "start"

        if command == ARM:
            if self.playing or self.kernel_pending:
                return Answer(True), None

            def arm():
                self.armed = True
            return Answer(False), None if self.armed else arm

        if command == STOP:
            if not self.playing or self.stop_pending:
                return Answer(False), None

            def stop():
                self.stop_pending = True
                self.stop_edge = edge
            return Answer(False), stop

        if command == DISARM:
            def disarm():
                self.armed = False
            return Answer(False), disarm

        return Answer(False), None

    # Ports after the edge

    def _output(self, edge, answer):
        status = 0 if self.in_reset else self.status()
        if edge <= self.unknown_until:
            return Edge(edge, None, None, None, status, answer, True)

        launch = self.launches.get(edge - CODE_DELAY)
        if launch is None or launch.kind != "row":
            return Edge(edge, IDLE_CODES, 0, 0, status, answer)

        previous = self.launches[edge - CODE_DELAY - 1]
        following = self.launches[edge - CODE_DELAY + 1]
        codes = row_codes(previous.data, launch.data, following.data,
                          launch.kernel, self.terms)
        unknown = None in codes
        if unknown:
            self.notes.append(Note(edge, f"unknown codes for row {launch.row} "
                                         f"of bank {'AB'[launch.bank]}"))
        return Edge(edge, codes, launch.trig, launch.marker, status, answer,
                    unknown)
