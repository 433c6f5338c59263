# Core behaviour tests

from pathlib import Path

from model_driver import TERMS, Driver, centre_kernel, flat_row

from model import IDLE_CODES, Access, codes_word, make_kernel, row_codes
from model.core import (ARMED, BANK, BANK_PENDING, KERNEL_PENDING, KSET_SHIFT,
                        PLAYING, STOP_PENDING)
from model.vectors import cases, periodic_codes, read_hex

CASES = Path(__file__).resolve().parents[1] / "cases"
START, STOP, ARM, DISARM = 1, 2, 4, 8


def case(name):
    return next(c for c in cases(TERMS) if c.name == name)


def trig_edges(driver):
    return [e.number for e in driver.edges if e.trig_out]


def kernels_with(*gains):
    # Load centre kernels into SRAM 1 as sets 0, 1, ... and make set 0 active
    driver = Driver()
    for kset, gain in enumerate(gains):
        driver.load_kernel(1, kset, centre_kernel(gain))
    driver.write("KMEM", 1)
    driver.write("KSEL", 0)
    while driver.status() & KERNEL_PENDING:
        driver.step()
    driver.run(10)
    return driver


# Passes and muting

def test_periodic_pass():
    random_case = case("random")
    expected = read_hex(CASES / "random_codes.hex")
    driver = Driver()
    driver.setup(random_case.rows, random_case.kernel)
    start = driver.start()
    driver.run(19 + 4 * 5)

    # Show code 128 until symbol 0 of the first pass, after S + 19
    for edge in range(start, start + 19):
        assert driver.codes(edge) == IDLE_CODES
    for edge in range(start + 19, start + 39):
        row = (edge - start - 19) % 4
        assert codes_word(driver.codes(edge)) == expected[row]
        assert driver.output(edge).trig_out == (row == 0)


def test_preroll_postroll_muted():
    driver = Driver()
    rows = [flat_row(1), flat_row(-1), flat_row(3)]
    driver.setup(rows, centre_kernel(1))

    # Put markers on the rows that pre-roll and post-roll read
    driver.write("MARK0", 0x8000_0002)
    driver.write("MARK1", 0x8000_0000)
    start = driver.start()
    driver.at(start + 4, Access.write("CTRL", STOP))
    driver.run(41)

    # Pre-roll after S + 18, one pass, post-roll after S + 22
    assert driver.output(start + 18).codes == IDLE_CODES
    assert [driver.codes(start + 19 + r)[0] for r in range(3)] == [129, 127, 131]
    assert [driver.output(start + 19 + r).marker_out for r in range(3)] == [2, 0, 1]
    for edge in list(range(start, start + 19)) + list(range(start + 22, start + 46)):
        output = driver.output(edge)
        assert (output.codes, output.trig_out, output.marker_out) == (IDLE_CODES, 0, 0)

    # Clear playing and stop_pending one edge after the post-roll address leaves at S + 6
    both = PLAYING | STOP_PENDING
    assert driver.output(start + 6).status & both == both
    assert driver.output(start + 7).status & both == 0
    assert trig_edges(driver) == [start + 19]


def test_stop_two_edges_ahead():
    # Boundaries of LEN 3 have row 0 or post-roll at S + 6, S + 9, ...
    for stop_at, passes in ((4, 1), (5, 2), (7, 2), (8, 3)):
        driver = Driver()
        driver.setup([flat_row(1)] * 3, centre_kernel(1))
        start = driver.start()
        driver.at(start + stop_at, Access.write("CTRL", STOP))
        driver.run(40)
        assert len(trig_edges(driver)) == passes
        assert driver.core.postroll_edge == start + 3 + 3 * passes


def test_every_pass_periodic():
    # Play each vector case for three passes and stop
    for vector in cases(TERMS):
        if vector.name.startswith("bank_change"):
            continue
        expected = [codes_word(c) for c in periodic_codes(vector.rows, vector.kernel, TERMS)]
        driver = Driver()
        driver.setup(vector.rows, vector.kernel)
        start = driver.start()
        length = len(vector.rows)
        driver.at(start + 2 + 2 * length, Access.write("CTRL", STOP))
        driver.run(30)
        shown = [codes_word(e.codes) for e in driver.edges if e.codes != IDLE_CODES]
        assert shown == expected * 3, vector.name


# Banks

def test_bank_change_lengths_2_and_3():
    old, new = case("bank_change_a"), case("bank_change_b")
    expected = read_hex(CASES / "bank_change_codes.hex")
    driver = Driver()
    driver.setup(old.rows, old.kernel, rows_b=new.rows)
    start = driver.start()

    # Row 0 leaves at S + 3, 5, 7, so a change at S + 5 applies at S + 7
    driver.at(start + 5, Access.write("BANK", 1))
    assert driver.read("BANK") == 1
    assert driver.status() & (BANK | BANK_PENDING) == BANK_PENDING
    driver.run(40)

    # Show A0 A1 A0 A1, then B0 B1 B2 B0 B1 B2 from S + 19
    stream = [codes_word(driver.codes(start + 19 + i)) for i in range(10)]
    assert stream[2:7] == expected
    periodic_a = [codes_word(c) for c in periodic_codes(old.rows, old.kernel, TERMS)]
    periodic_b = [codes_word(c) for c in periodic_codes(new.rows, new.kernel, TERMS)]
    assert stream[:2] == periodic_a and stream[7:10] == periodic_b
    assert trig_edges(driver)[:5] == [start + 19 + i for i in (0, 2, 4, 7, 10)]

    # Check the eight straddling outputs against the formula and the periodic codes
    last_a = driver.codes(start + 22)
    first_b = driver.codes(start + 23)
    a0, a1, b0, b1 = old.rows + new.rows[:2]
    assert last_a[92:] == row_codes(a0, a1, b0, old.kernel, TERMS)[92:]
    assert first_b[:4] == row_codes(a1, b0, b1, old.kernel, TERMS)[:4]
    for phase in range(4):
        assert last_a[92 + phase] != periodic_codes(old.rows, old.kernel, TERMS)[1][92 + phase]
        assert first_b[phase] != periodic_codes(new.rows, new.kernel, TERMS)[0][phase]

    # Switch bank and clear bank_pending as B0 leaves at S + 7
    assert driver.output(start + 6).status & (BANK | BANK_PENDING) == BANK_PENDING
    assert driver.output(start + 7).status & (BANK | BANK_PENDING) == BANK


def test_bank_change_at_stop():
    driver = Driver()
    driver.setup([flat_row(1)] * 4, make_kernel([0] * 8 + [64]), rows_b=[flat_row(3)])
    start = driver.start()

    # Perform both before S + 5, so they apply at the same boundary at S + 7
    driver.at(start + 4, Access.write("BANK", 1))
    driver.at(start + 5, Access.write("CTRL", STOP))
    driver.run(30)

    # The post-roll reads A, so the last row still sees +1 in phases 92 to 95
    shown = [e.codes for e in driver.edges if e.codes != IDLE_CODES]
    assert [codes[95] for codes in shown] == [129] * 4
    assert driver.status() & (PLAYING | BANK | BANK_PENDING) == BANK

    # The next start plays B
    driver.start()
    driver.run(20)
    assert driver.edges[-1].codes[95] == 131


# Kernels

def test_kernel_load_while_stopped():
    driver = kernels_with(1, 2)
    driver.load_rows(0, [flat_row(1)])
    request = driver.edge + 1
    driver.at(request, Access.write("KSEL", 1))
    assert driver.at(request + 10, Access.write("CTRL", ARM)).refused

    # Beat 0 leaves at P + 4 and the strobe at P + 20
    driver.wait_for(request + 20)
    assert driver.step(Access.write("CTRL", START)).answer.refused
    assert driver.core.stream_starts[-1] == (request + 4, 1)
    assert driver.core.strobes[-1] == (request + 20, 1)
    assert driver.output(request + 19).status & KERNEL_PENDING
    assert driver.output(request + 20).status >> KSET_SHIFT == 1
    assert not driver.output(request + 20).status & KERNEL_PENDING

    # The first pass after the load uses the new set
    start = driver.start()
    driver.run(20)
    assert driver.codes(start + 19) == (130,) * 96


def test_back_to_back_len_1():
    driver = kernels_with(1, 2, 3)
    driver.load_rows(0, [flat_row(1)])
    start = driver.start()
    request = start + 30
    driver.at(request, Access.write("KSEL", 1))
    driver.at(request + 5, Access.write("KSEL", 2))
    driver.run(80)

    # The second stream waits 9 edges after the first strobe
    assert driver.core.stream_starts[-2:] == [(request + 4, 1), (request + 29, 2)]
    assert driver.core.strobes[-2:] == [(request + 20, 1), (request + 45, 2)]

    # Rows after the strobe at the launch register reach the DAC 13 edges later
    for edge in range(start + 19, request + 80):
        gain = 1 if edge <= request + 33 else 2 if edge <= request + 58 else 3
        assert driver.codes(edge) == (128 + gain,) * 96, edge
    assert driver.output(request + 44).status & KERNEL_PENDING
    assert driver.output(request + 45).status == PLAYING | 1 << 6 | 2 << KSET_SHIFT


def test_back_to_back_len_256():
    driver = kernels_with(1, 2, 3)
    driver.load_rows(0, [flat_row(1)] * 256)
    driver.write("LEN_A", 255)
    start = driver.start()
    request = start + 100
    driver.at(request, Access.write("KSEL", 1))
    driver.at(request + 5, Access.write("KSEL", 2))
    driver.run(start + 560 - driver.edge)

    # Row 255 of pass k leaves the launch register at S + 261 + 256 k
    assert driver.core.strobes[-2:] == [(start + 261, 1), (start + 517, 2)]
    assert driver.core.stream_starts[-1] == (start + 270, 2)

    # Pass 0 shows the old set, pass 1 set 1, pass 2 set 2
    for edge, gain in ((start + 19, 1), (start + 274, 1), (start + 275, 2),
                       (start + 530, 2), (start + 531, 3)):
        assert driver.codes(edge) == (128 + gain,) * 96, edge
    assert trig_edges(driver) == [start + 19, start + 275, start + 531]


def test_newer_request_replaces_waiting():
    # A request that has issued its first SRAM read streams, and a later one waits
    driver = kernels_with(1, 2, 3)
    request = driver.edge + 1
    driver.at(request, Access.write("KSEL", 1))
    driver.at(request + 1, Access.write("KSEL", 2))
    driver.run(60)
    assert driver.core.stream_starts[1:] == [(request + 4, 1), (request + 29, 2)]
    assert driver.status() >> KSET_SHIFT == 2

    # A request waiting behind a stream is replaced by a newer one
    driver = kernels_with(1, 2, 3)
    request = driver.edge + 1
    driver.at(request, Access.write("KSEL", 1))
    driver.at(request + 1, Access.write("KSEL", 2))
    driver.at(request + 2, Access.write("KSEL", 3))
    driver.run(60)
    assert driver.core.stream_starts[1:] == [(request + 4, 1), (request + 29, 3)]
    assert driver.status() >> KSET_SHIFT == 3


def test_nine_edges_after_strobe():
    driver = kernels_with(1, 2, 3)
    request = driver.edge + 1
    driver.at(request, Access.write("KSEL", 1))
    driver.at(request + 21, Access.write("KSEL", 2))
    driver.run(60)
    assert driver.core.strobes[1:] == [(request + 20, 1), (request + 45, 2)]
    assert driver.core.stream_starts[1:] == [(request + 4, 1), (request + 29, 2)]
    assert not driver.output(request + 20).status & KERNEL_PENDING
    assert driver.output(request + 21).status & KERNEL_PENDING


def test_load_across_last_boundary():
    # LEN 4: the last old rows leave the launch register at S + 9, 13, 17, 21
    driver = kernels_with(1, 2)
    driver.load_rows(0, [flat_row(1)] * 4)
    driver.write("LEN_A", 3)
    start = driver.start()

    # Beat 0 at S + 16, five edges before the last boundary, and a stop at it
    driver.at(start + 12, Access.write("KSEL", 1))
    driver.at(start + 15, Access.write("CTRL", STOP))
    driver.wait_for(start + 32)
    assert driver.core.postroll_edge == start + 19
    assert driver.core.stream_starts[-1] == (start + 16, 1)

    # Swap at once at B + 16, then a start is accepted
    assert driver.step(Access.write("CTRL", START)).answer.refused
    assert driver.core.strobes[-1] == (start + 32, 1)
    restart = driver.start()
    assert restart == start + 33
    driver.run(20)
    assert driver.codes(restart + 19) == (130,) * 96


def test_load_finished_before_last_boundary():
    # Beat 0 at S + 5 reaches tile 7 in time for the boundary at S + 21
    driver = kernels_with(1, 2)
    driver.load_rows(0, [flat_row(1)] * 4)
    driver.write("LEN_A", 3)
    start = driver.start()
    driver.at(start + 1, Access.write("KSEL", 1))
    driver.at(start + 15, Access.write("CTRL", STOP))
    driver.run(30)
    assert driver.core.strobes[-1] == (start + 21, 1)
    assert [e.codes[0] for e in driver.edges if e.codes != IDLE_CODES] == [129] * 16


def test_load_one_edge_late_for_last_boundary():
    # Beat 0 at S + 6 misses the boundary at S + 21, so wait for the post-roll at S + 22
    driver = kernels_with(1, 2)
    driver.load_rows(0, [flat_row(1)] * 4)
    driver.write("LEN_A", 3)
    start = driver.start()
    driver.at(start + 2, Access.write("KSEL", 1))
    driver.at(start + 15, Access.write("CTRL", STOP))
    driver.run(30)
    assert driver.core.stream_starts[-1] == (start + 6, 1)
    assert driver.core.strobes[-1] == (start + 23, 1)

def test_arm_refused_while_load_pending():
    driver = kernels_with(1, 2)
    driver.at(driver.edge + 1, Access.write("KSEL", 1))
    assert driver.write("CTRL", ARM).refused
    while driver.status() & KERNEL_PENDING:
        driver.step()
    assert not driver.write("CTRL", ARM).refused
    assert driver.status() & ARMED


def test_ksel_refused_while_armed():
    driver = kernels_with(1, 2)
    assert not driver.write("CTRL", ARM).refused
    assert driver.write("KSEL", 1).refused
    assert driver.read("KSEL") == 0
    assert not driver.status() & KERNEL_PENDING
    assert not driver.write("CTRL", DISARM).refused
    assert not driver.write("KSEL", 1).refused


# Triggers and markers

def test_trigger():
    driver = Driver()
    driver.setup([flat_row(1)] * 2, centre_kernel(1))

    # Ignore a trigger while not armed, and one at the edge that arms
    driver.step(trig_in=1)
    driver.step(Access.write("CTRL", ARM), trig_in=1)
    assert driver.status() & (ARMED | PLAYING) == ARMED

    # Start at S, clear armed at S, ignore later triggers while playing
    trigger = driver.edge + 3
    driver.at(trigger, trig_in=1)
    assert driver.status() & (ARMED | PLAYING) == PLAYING
    driver.run(3, trig_in=1)
    driver.run(30)
    assert trig_edges(driver)[:4] == [trigger + 19 + 2 * k for k in range(4)]
    assert driver.codes(trigger + 18) == IDLE_CODES


def test_markers():
    driver = Driver()
    driver.setup([flat_row(1)] * 4, centre_kernel(1))
    driver.write("MARK0", 0x8000_0002)
    driver.write("MARK1", 0x0000_0001)
    start = driver.start()

    # Enable MARK1 at the edge row 1 of pass 1 leaves, so it fires from pass 2
    driver.at(start + 8, Access.write("MARK1", 0x8000_0001))
    driver.run(41)
    marks = {e.number - start: e.marker_out for e in driver.edges if e.marker_out}
    expected = {21 + 4 * k: 1 for k in range(8)}
    expected.update({28 + 4 * k: 2 for k in range(6)})
    assert marks == expected


# Resets and unknown contents

def test_core_reset():
    driver = kernels_with(2, 3)
    driver.load_rows(0, [flat_row(1)] * 2)
    driver.write("LEN_A", 1)
    driver.write("MARK0", 0x8000_0000)
    start = driver.start()
    driver.at(start + 2, Access.write("KSEL", 1))
    driver.run(30)

    # Hold the core reset for 24 edges with an access in it
    first = driver.edge + 1
    for _ in range(12):
        driver.step(reset=True)
    assert driver.step(Access.read("STATUS"), reset=True).answer.refused
    for _ in range(11):
        driver.step(reset=True)
    for edge in range(first, first + 15):
        assert driver.output(edge).codes is None
    for edge in range(first + 15, first + 24):
        assert driver.output(edge).codes == IDLE_CODES

    # Registers and the active kernel are cleared, the pattern is kept
    driver.run(5)
    for name in ("STATUS", "BANK", "LEN_A", "KSEL", "KMEM", "MARK0"):
        assert driver.read(name) == 0, name
    restart = driver.start()
    driver.run(20)
    assert driver.codes(restart + 19) == IDLE_CODES
    assert driver.output(restart + 19).trig_out == 1
    assert driver.output(restart + 19).marker_out == 0
    assert not driver.output(restart + 19).unknown


def test_unwritten_rows_flagged():
    driver = Driver()
    driver.load_rows(0, [flat_row(1)])
    driver.select_kernel(0, centre_kernel(1))
    driver.write("LEN_A", 1)
    start = driver.start()
    driver.run(20)
    row_0, row_1 = driver.codes(start + 19), driver.codes(start + 20)
    assert row_0[:4] == (None,) * 4 and row_0[92:] == (None,) * 4
    assert set(row_0[4:92]) == {129}
    assert set(row_1) == {None}
    assert driver.output(start + 19).unknown
    assert any("row 1 of bank A" in note.text for note in driver.core.notes)


def test_unwritten_kernel_flagged():
    driver = Driver()
    driver.load_rows(0, [flat_row(1)])
    driver.write("KMEM", 1)
    driver.write("KSEL", 4)
    driver.run(30)
    start = driver.start()
    driver.run(20)
    assert set(driver.codes(start + 19)) == {None}
    assert any("kernel set 4" in note.text for note in driver.core.notes)
