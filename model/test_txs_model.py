import pytest

from txs_model import (
    CONFIG_FLUSH, CONFIG_READ, CONFIG_WRITE, OP_FILL, OP_WRITEBACK, STATUS_ABSENT,
    STATUS_NO_REG, STATUS_OK, STATUS_PINNED, STATUS_RESERVED_OP, STATUS_WRITTEN, ContextMemory, Txs,
    pack_context, pack_descriptor, pack_release, unpack_context, unpack_descriptor)

SET = 0x05


def qpn(tag):
    return (tag << 8) | SET


def sequence(beat):
    context = unpack_context(beat.context)
    return context["psn"], context["msn"]


def response(beat):
    return (beat.context >> 32) & 0xFF, beat.context & 0xFFFFFFFF


def config(block, opcode, address=0, value=0, connection=0):
    block.send(pack_descriptor(connection, opcode, value, address))
    return response(block.beats[-1])


def release_all(block, connection):
    way, line = block.find(connection)
    block.release(pack_release(connection, way, line.pins))


def check_zero_length_example(block):
    a = qpn(1)
    block.memory.write(a, pack_context(psn=100, msn=7, credits=0x1234, key=0xCAFE))
    for length in (0, 2048, 2049):
        block.send_descriptor(a, length, run=False)
    block.run()
    assert [sequence(beat) for beat in block.beats] == [(100, 7), (101, 8), (103, 9)]
    release_all(block, a)
    assert config(block, CONFIG_FLUSH, connection=a) == (STATUS_WRITTEN, 0)
    final = unpack_context(block.writebacks[-1])
    assert (final["psn"], final["msn"]) == (106, 10)
    assert (final["credits"], final["key"]) == (0x1234, 0xCAFE)


def test_context_update_example():
    check_zero_length_example(Txs())


def test_broken_packet_count_is_caught():
    with pytest.raises(AssertionError):
        check_zero_length_example(Txs(one_packet_minimum=False))


def test_batches_keep_order_and_context():
    block = Txs()
    a = qpn(1)
    for index in range(20):
        block.send_descriptor(a, 1024, handle=index, run=False)
    block.run()
    handles = [unpack_descriptor(beat.descriptor)["handle"] for beat in block.beats]
    assert handles == list(range(20))
    assert [sequence(beat) for beat in block.beats] == [(n, n) for n in range(20)]
    assert [index for index, beat in enumerate(block.beats) if beat.last] == [7, 15, 19]
    way, line = block.find(a)
    assert line.pins == 3
    assert {beat.way for beat in block.beats} == {way}


def test_way_search_starts_at_qpn_bits_9_8():
    block = Txs()
    for tag in (2, 6, 3, 7):
        block.send_descriptor(qpn(tag))
    assert [beat.way for beat in block.beats] == [2, 3, 0, 1]
    assert block.counters["LOOKUP_MISS"] == 4


def test_replacement_waits_for_zero_pins_and_writes_back():
    memory = ContextMemory()
    block = Txs(memory)
    for tag in range(4):
        block.send_descriptor(qpn(tag), 1024)
    block.send_descriptor(qpn(4), 1024)
    assert len(block.beats) == 4

    block.release(pack_release(qpn(2), 2, 1))
    assert len(block.beats) == 5
    assert block.beats[-1].way == 2
    assert block.requests[-2:] == [(OP_WRITEBACK, qpn(2)), (OP_FILL, qpn(4))]
    assert sequence(block.beats[-1]) == (0, 0)
    assert unpack_context(memory.read(qpn(2)))["psn"] == 1

    for tag in (0, 1, 3, 4):
        release_all(block, qpn(tag))
    block.send_descriptor(qpn(2), 1024)
    assert sequence(block.beats[-1]) == (1, 1)
    assert block.counters["WRITEBACKS"] == 2


def test_pin_limit_holds_later_batches():
    block = Txs()
    a = qpn(1)
    assert config(block, CONFIG_WRITE, 0x0001, 1) == (STATUS_OK, 1)
    block.send_descriptor(a)
    block.send_descriptor(a)
    assert len([beat for beat in block.beats if beat.descriptor & 0xFFFFFF == a]) == 1
    release_all(block, a)
    assert len([beat for beat in block.beats if beat.descriptor & 0xFFFFFF == a]) == 2
    assert config(block, CONFIG_WRITE, 0x0001, 0) == (STATUS_OK, 1)


def test_release_errors_are_counted_and_traffic_goes_on():
    block = Txs()
    a = qpn(1)
    block.send_descriptor(a)
    way, line = block.find(a)

    block.release(pack_release(qpn(9), way, 1))
    block.release(pack_release(a, (way + 1) % 4, 1))
    assert block.counters["REL_UNKNOWN"] == 2
    assert line.pins == 1

    block.release(pack_release(a, way, 0))
    assert line.pins == 1 and block.counters["REL_UNKNOWN"] == 2

    block.release(pack_release(qpn(9), way, 0))
    assert block.counters["REL_UNKNOWN"] == 3

    block.release(pack_release(a, way, 5))
    assert line.pins == 0
    assert block.counters["REL_OVERCOUNT"] == 1

    block.send_descriptor(a, 1024)
    assert sequence(block.beats[-1]) == (1, 1)
    assert config(block, CONFIG_READ, 0x0015) == (STATUS_OK, 3)
    assert config(block, CONFIG_READ, 0x0016) == (STATUS_OK, 1)


def test_registers():
    block = Txs()
    assert config(block, CONFIG_READ, 0x0000) == (STATUS_OK, 10)
    assert config(block, CONFIG_WRITE, 0x0000, 0x1C) == (STATUS_OK, 0xC)
    assert config(block, CONFIG_READ, 0x0001) == (STATUS_OK, 64)
    assert config(block, CONFIG_READ, 0x0100) == (STATUS_NO_REG, 0)
    assert config(block, CONFIG_WRITE, 0x0100, 3) == (STATUS_NO_REG, 0)
    assert config(block, 0xF7) == (STATUS_RESERVED_OP, 0)

    block.send_descriptor(qpn(1), 8192)
    assert config(block, CONFIG_READ, 0x0010) == (STATUS_OK, 1)
    assert config(block, CONFIG_READ, 0x0011) == (STATUS_OK, 1)
    assert config(block, CONFIG_WRITE, 0x0010, 77) == (STATUS_OK, 0)
    assert config(block, CONFIG_READ, 0x0010) == (STATUS_OK, 0)
    assert all(beat.last for beat in block.beats)


def test_configuration_waits_for_earlier_descriptors():
    block = Txs(auto_fill=False)
    a = qpn(1)
    block.send_descriptor(a)
    block.send(pack_descriptor(0, CONFIG_WRITE, 12, 0x0000))
    block.send_descriptor(a, 8192)
    assert block.beats == []
    block.fill(pack_context())
    assert [response(beat) for beat in block.beats[1:2]] == [(STATUS_OK, 12)]
    assert len(block.beats) == 3
    assert sequence(block.beats[2]) == (1, 1)
    block.release(pack_release(a, block.beats[0].way, 2))
    block.send_descriptor(a)
    assert sequence(block.beats[-1]) == (3, 2)


def test_flush_outcomes():
    block = Txs()
    a = qpn(1)
    assert config(block, CONFIG_FLUSH, connection=a) == (STATUS_ABSENT, 0)
    block.send_descriptor(a)
    assert config(block, CONFIG_FLUSH, connection=a) == (STATUS_PINNED, 0)
    release_all(block, a)
    assert config(block, CONFIG_FLUSH, connection=a) == (STATUS_WRITTEN, 0)
    assert block.requests[-1] == (OP_WRITEBACK, a)
    assert block.find(a) == (None, None)



def test_unexpected_fill_is_dropped():
    block = Txs(auto_fill=False)
    block.fill(pack_context(psn=5))
    assert block.counters["FILL_UNEXPECTED"] == 1
    block.send_descriptor(qpn(1))
    block.fill(pack_context(psn=9))
    assert sequence(block.beats[-1]) == (9, 0)
    assert block.counters["FILL_UNEXPECTED"] == 1


def test_reset_discards_dirty_lines():
    memory = ContextMemory()
    block = Txs(memory)
    block.send_descriptor(qpn(1), 1024)
    block.reset()
    assert block.writebacks == []
    block.send_descriptor(qpn(1), 1024)
    assert sequence(block.beats[-1]) == (0, 0)
    assert block.counters["LOOKUP_MISS"] == 1


def test_release_of_exactly_the_pins_held_is_no_overcount():
    block = Txs()
    a = qpn(1)
    block.send_descriptor(a)
    block.send_descriptor(a)
    way, line = block.find(a)
    assert line.pins == 2
    block.release(pack_release(a, way, 2))
    assert line.pins == 0
    assert block.counters["REL_OVERCOUNT"] == 0


def test_victim_prefers_a_line_not_recently_used():
    block = Txs()
    for tag in (0, 1, 2, 3):
        block.send_descriptor(qpn(tag))
        release_all(block, qpn(tag))
    block.send_descriptor(qpn(0))
    release_all(block, qpn(0))
    assert block.lines[SET][0].recent

    block.send_descriptor(qpn(4))
    assert block.beats[-1].way == 1
    assert block.requests[-2:] == [(OP_WRITEBACK, qpn(1)), (OP_FILL, qpn(4))]


def test_filling_lines_are_not_replaced():
    block = Txs(auto_fill=False)
    for tag in (0, 1, 2, 3):
        block.send_descriptor(qpn(tag))
    for tag in (0, 1, 2, 3):
        block.lines[SET][tag].pins = 0
    block.send_descriptor(qpn(4))
    assert [request for request in block.requests if request == (OP_FILL, qpn(4))] == []
    block.fill(pack_context())
    assert block.requests[-1] == (OP_FILL, qpn(4))
