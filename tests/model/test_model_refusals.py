# Refusal table tests

import pytest
from model_driver import Driver, centre_kernel, flat_row

from model import Access
from model.core import BANK, BANK_PENDING, KERNEL_PENDING

START, STOP, ARM, DISARM = 1, 2, 4, 8


def stopped():
    # Eight rows in each bank, sets 0 and 1 in the active SRAM 1
    driver = Driver()
    driver.load_rows(0, [flat_row(1)] * 8)
    driver.load_rows(1, [flat_row(-1)] * 8)
    driver.load_kernel(1, 0, centre_kernel(1))
    driver.load_kernel(1, 1, centre_kernel(2))
    driver.write("LEN_A", 7)
    driver.write("LEN_B", 7)
    driver.write("KMEM", 1)
    driver.write("KSEL", 0)
    driver.run(30)
    return driver


def playing():
    driver = stopped()
    driver.write("CTRL", START)
    driver.run(5)
    return driver


def change_pending():
    driver = playing()
    assert not driver.write("BANK", 1).refused
    assert driver.status() & BANK_PENDING
    return driver


def stop_pending():
    driver = playing()
    driver.write("CTRL", STOP)
    return driver


def armed():
    driver = stopped()
    assert not driver.write("CTRL", ARM).refused
    return driver


def loading():
    driver = stopped()
    assert not driver.write("KSEL", 1).refused
    driver.run(2)
    assert driver.status() & KERNEL_PENDING
    return driver


def row(bank):
    return Access.pattern_row(bank, 3, flat_row(3))


TABLE = [
    ("commit to the playing bank", playing, row(0), True),
    ("commit to the other bank", playing, row(1), False),
    ("commit to the bank of a pending change", change_pending, row(1), True),
    ("commit to the armed bank", armed, row(0), True),
    ("commit to the bank not armed", armed, row(1), False),
    ("commit while stopped", stopped, row(0), False),
    ("pattern word 6 or 7", stopped, Access.pattern_spare(0, 3), True),
    ("LEN_A while A plays", playing, Access.write("LEN_A", 2), True),
    ("LEN_B while A plays", playing, Access.write("LEN_B", 2), False),
    ("LEN_B while a change to B waits", change_pending, Access.write("LEN_B", 2), True),
    ("LEN_A while armed with A", armed, Access.write("LEN_A", 2), True),
    ("LEN_B while armed with A", armed, Access.write("LEN_B", 2), False),
    ("BANK while armed", armed, Access.write("BANK", 1), True),
    ("BANK while a change waits", change_pending, Access.write("BANK", 0), True),
    ("BANK while a stop waits", stop_pending, Access.write("BANK", 1), True),
    ("BANK while playing", playing, Access.write("BANK", 1), False),
    ("BANK while stopped", stopped, Access.write("BANK", 1), False),
    ("kernel commit to the active SRAM", stopped, Access.kernel_word(1, 5, 7), True),
    ("kernel commit to the other SRAM", loading, Access.kernel_word(0, 5, 7), False),
    ("KMEM while loading", loading, Access.write("KMEM", 0), True),
    ("KMEM while stopped", stopped, Access.write("KMEM", 0), False),
    ("KSEL while armed", armed, Access.write("KSEL", 1), True),
    ("KSEL while playing", playing, Access.write("KSEL", 1), False),
    ("START while playing", playing, Access.write("CTRL", START), True),
    ("START while armed", armed, Access.write("CTRL", START), True),
    ("START while loading", loading, Access.write("CTRL", START), True),
    ("START while stopped", stopped, Access.write("CTRL", START), False),
    ("ARM while playing", playing, Access.write("CTRL", ARM), True),
    ("ARM while loading", loading, Access.write("CTRL", ARM), True),
    ("ARM while armed", armed, Access.write("CTRL", ARM), False),
    ("STOP while stopped", stopped, Access.write("CTRL", STOP), False),
    ("DISARM while stopped", stopped, Access.write("CTRL", DISARM), False),
    ("START and STOP", stopped, Access.write("CTRL", START | STOP), True),
    ("ARM and DISARM", armed, Access.write("CTRL", ARM | DISARM), True),
    ("all four commands", playing, Access.write("CTRL", 0xF), True),
    ("no command", playing, Access.write("CTRL", 0), False),
    ("STOP with reserved bits", playing, Access.write("CTRL", 0xFFF0 | STOP), False),
    ("STATUS write", stopped, Access.write("STATUS", 0), True),
    ("MARK0 while playing", playing, Access.write("MARK0", 0x8000_0001), False),
]


def snapshot(core):
    registers = {name: core.register(name)
                 for name in ("BANK", "LEN_A", "LEN_B", "KSEL", "KMEM", "MARK0", "MARK1")}
    memories = ([list(bank) for bank in core.pattern],
                [list(sram) for sram in core.kernel_sram])
    return registers, memories, core.armed, core.stop_pending, core.waiting


@pytest.mark.parametrize("name, setup, access, refused", TABLE,
                         ids=[entry[0] for entry in TABLE])
def test_refusal(name, setup, access, refused):
    driver = setup()
    before = snapshot(driver.core)
    answer = driver.step(access).answer
    assert answer.refused == refused

    # A refused access changes nothing
    if refused:
        assert snapshot(driver.core) == before


def test_core_access_refused_in_reset():
    driver = playing()
    driver.step(reset=True)
    for access in (Access.read("STATUS"), Access.write("MARK0", 1), row(1),
                   Access.write("CTRL", STOP)):
        assert driver.step(access, reset=True).answer.refused
    driver.step()
    assert not driver.step(Access.write("MARK0", 1)).answer.refused


def test_bank_write_effects():
    # Select at once while stopped
    driver = stopped()
    driver.write("BANK", 1)
    assert driver.status() & BANK

    # Ignore a write of the playing bank
    driver = playing()
    assert not driver.write("BANK", 0).refused
    assert not driver.status() & BANK_PENDING

    # Ignore STOP with a stop pending and keep its boundary
    driver = stop_pending()
    edge = driver.core.stop_edge
    driver.write("CTRL", STOP)
    assert driver.core.stop_edge == edge
