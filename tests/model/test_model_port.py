# Register port tests

from model import Access, Answer, Core, RegisterPort
from model.port import kernel_address, pattern_address, row_words


def perform(core, port, address, write, data=0):
    # Answer locally, or pass the access to the core at its next edge
    result = port.request(address, write, data)
    if isinstance(result, Answer):
        return result
    return core.step(access=result).answer


def test_local_answers():
    port = RegisterPort(10)
    assert port.request(0x0000, False) == Answer(False, 0x4450_010A)
    assert RegisterPort(19).request(0x0000, False).data == 0x4450_0113
    assert port.request(0x0000, True, 1) == Answer(True)
    assert port.request(0x0004, False) == Answer(False, 0)
    assert port.request(0x2004, False) == Answer(False, 0)
    assert port.request(0x6FFC, False) == Answer(False, 0)

    # Refuse unmapped and unaligned addresses
    for address in (0x0028, 0x1FFC, 0x7000, 0xFFFC, 0x0006, 0x2001):
        assert port.request(address, False) == Answer(True)
        assert port.request(address, True, 0) == Answer(True)


def test_core_registers():
    port = RegisterPort()
    assert port.request(0x0008, False) == Access.read("STATUS")
    assert port.request(0x0008, True, 0) == Answer(True)
    assert port.request(0x0024, True, 0x8000_0005) == Access.write("MARK1", 0x8000_0005)


def test_pattern_commit():
    core = Core()
    port = RegisterPort()
    value = (0x1234_5678 << 160) | (0xDEAD_BEEF << 32) | 0x55
    for word, data in enumerate(row_words(value)):
        answer = perform(core, port, pattern_address(1, 200, word), True, data)
        assert not answer.refused
    assert core.pattern[1][200] == value

    # Refuse words 6 and 7 at once, without a transfer and without touching
    # the staging words
    assert port.request(pattern_address(1, 200, 6), True, 9) == Answer(True)
    assert port.request(pattern_address(0, 0, 7), True, 9) == Answer(True)
    assert port.staging[6:] == [0, 0]


def test_kernel_commit():
    core = Core()
    port = RegisterPort()
    for word in range(8):
        perform(core, port, kernel_address(1, 63, word), True, word + 1)
    expected = sum((w + 1) << (32 * w) for w in range(8))
    assert core.kernel_sram[1][63] == expected

    # SRAM 0 is active after reset
    assert perform(core, port, kernel_address(0, 0, 7), True, 1).refused
    assert core.kernel_sram[0][0] is None


def test_shared_staging():
    # Words staged in one window are committed through another
    core = Core()
    port = RegisterPort()
    for word in range(5):
        perform(core, port, kernel_address(1, 0, word), True, 0x1111_1111 * (word + 1))
    perform(core, port, pattern_address(0, 7, 5), True, 0x6666_6666)
    expected = sum((0x1111_1111 * (w + 1)) << (32 * w) for w in range(6))
    assert core.pattern[0][7] == expected

    # A register reset clears the staging words
    port.reset()
    perform(core, port, pattern_address(0, 8, 5), True, 0)
    assert core.pattern[0][8] == 0
