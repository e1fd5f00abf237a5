import pytest

import tdc_model as m
from tdc_model import Tdc, Host

BASE = 0x1000_0000
WB = 0x2000_0008


def ring(tdc, host, queue, size_log2=8, threshold=1, timeout=0, generation=0):
    tdc.configure(queue, size_log2, BASE + (queue << 20), WB + (queue << 4), threshold, timeout)
    host.enable(queue, generation)


def serve(tdc, host, request, filler=0):
    for number, lanes in enumerate(host.beats(request, filler)):
        last = number == m.beat_count(request.start, request.length) - 1
        assert tdc.beat(request.tag, lanes, last=last) == "written"


def status(tdc, queue):
    return tdc.register_value(queue, m.STATUS)


def fill(tdc, host, queue, tail):
    tdc.doorbell(queue, tail)
    while (request := tdc.grant()) is not None:
        serve(tdc, host, request)


# fetch

def test_burst_is_limited_by_eight_and_two_reads(tdc, host):
    ring(tdc, host, 3)
    tdc.doorbell(3, 40)
    first, second = tdc.grant(), tdc.grant()
    assert (first.queue, first.addr, first.length, first.entry) == (3, BASE + (3 << 20), 8, 0)
    assert (second.addr, second.length, second.entry) == (BASE + (3 << 20) + 128, 8, 1)
    assert tdc.grant() is None
    assert tdc.register_value(3, m.FETCH) == 16


def test_burst_is_limited_by_posted_work_and_free_slots(tdc, host):
    ring(tdc, host, 0)
    tdc.doorbell(0, 3)
    request = tdc.grant()
    assert request.length == 3
    serve(tdc, host, request)
    tdc.doorbell(0, 40)
    lengths = []
    while (request := tdc.grant()) is not None:
        lengths.append(request.length)
        serve(tdc, host, request)
    assert lengths == [8, 5]
    assert (status(tdc, 0) >> 13) & 0x1F == 16


def test_burst_never_crosses_the_ring_wrap(tdc, host):
    ring(tdc, host, 1, size_log2=4)
    fill(tdc, host, 1, 12)
    for _ in range(12):
        assert not tdc.schedule(1).empty
    for _ in range(12):
        tdc.transmit_done(1, 1)
    tdc.doorbell(1, 7)
    request = tdc.grant()
    assert (request.start, request.length) == (12, 4)
    serve(tdc, host, request)
    request = tdc.grant()
    assert (request.start, request.length, request.addr) == (0, 7, BASE + (1 << 20))


def test_doorbell_is_taken_modulo_ring_size(tdc, host):
    ring(tdc, host, 2, size_log2=4)
    tdc.doorbell(2, 0x1235)
    assert tdc.register_value(2, m.TAIL) == 5


def test_grants_go_round_robin_after_the_last_winner(tdc, host):
    for queue in (0, 5, 9):
        ring(tdc, host, queue)
        tdc.doorbell(queue, 2)
    order = [tdc.grant().queue for _ in range(3)]
    assert order == [0, 5, 9]
    ring(tdc, host, 1)
    tdc.doorbell(1, 2)
    assert tdc.grant().queue == 1


def test_grant_uses_tail_before_a_later_doorbell(tdc, host):
    ring(tdc, host, 4)
    tdc.doorbell(4, 2)
    request = tdc.grant()
    tdc.doorbell(4, 30)
    assert request.length == 2


# completions

def test_unaligned_read_returns_aligned_beats(tdc, host):
    ring(tdc, host, 6)
    tdc.doorbell(6, 3)
    serve(tdc, host, tdc.grant())
    for _ in range(3):
        tdc.schedule(6)
    tdc.doorbell(6, 11)
    request = tdc.grant()
    assert (request.start, request.length) == (3, 8)
    beats = host.beats(request, filler=0xBAD)
    assert len(beats) == 3
    assert beats[0][:3] == [0xBAD] * 3 and beats[2][3] == 0xBAD
    for number, lanes in enumerate(beats):
        tdc.beat(request.tag, lanes, last=number == 2)
    for position in range(3, 11):
        response = tdc.schedule(6)
        assert (response.index, response.data) == (position, m.descriptor(6, 0, position))


def test_lane_outside_an_earlier_read_never_overwrites_a_later_one(tdc, host):
    # R4: read A covers 0 to 2, read B covers 3 to 10 and returns first
    ring(tdc, host, 7)
    tdc.doorbell(7, 3)
    read_a = tdc.grant()
    tdc.doorbell(7, 11)
    read_b = tdc.grant()
    assert (read_a.length, read_b.start, read_b.length) == (3, 3, 8)
    beats_a = host.beats(read_a, filler=0xDEAD)
    beats_b = host.beats(read_b, filler=0xDEAD)
    for number, lanes in enumerate(beats_b):
        tdc.beat(read_b.tag, lanes, last=number == len(beats_b) - 1)
    assert tdc.schedule(7).empty
    assert (status(tdc, 7) >> 8) & 0x1F == 0
    tdc.beat(read_a.tag, beats_a[0], last=True)
    assert (status(tdc, 7) >> 8) & 0x1F == 11
    data = [tdc.schedule(7).data for _ in range(11)]
    assert data == [m.descriptor(7, 0, position) for position in range(11)]


def test_first_beats_of_the_oldest_read_are_valid_before_its_last(tdc, host):
    ring(tdc, host, 8)
    tdc.doorbell(8, 8)
    request = tdc.grant()
    beats = host.beats(request)
    tdc.beat(request.tag, beats[0], last=False)
    assert not tdc.schedule(8).empty


def test_unknown_tag_is_dropped_and_counted(tdc, host):
    ring(tdc, host, 9)
    assert tdc.beat((9 << 1) | 1, [1, 2, 3, 4]) == "unknown"
    assert tdc.register_value(0, m.UNKNOWN_TAG) == 1
    assert status(tdc, 9) & m.STICKY == 0


def test_unknown_tag_beyond_num_queues():
    tdc = Tdc(num_queues=96)
    assert tdc.beat(100 << 1, [0] * 4) == "unknown"
    assert tdc.register_value(0, m.UNKNOWN_TAG) == 1


def test_unknown_tag_count_saturates(tdc):
    for _ in range(0x10005):
        tdc.beat(0, [0] * 4)
    assert tdc.register_value(0, m.UNKNOWN_TAG) == 0xFFFF


def test_error_beat_stops_queue_and_discards_until_last(tdc, host):
    # error beat ahead of the read's last beat
    ring(tdc, host, 10)
    tdc.doorbell(10, 16)
    read_a, read_b = tdc.grant(), tdc.grant()
    beats_a = host.beats(read_a)
    assert tdc.beat(read_a.tag, beats_a[0], last=False) == "written"
    assert tdc.beat(read_a.tag, beats_a[1], last=False, error=True) == "error"
    word = status(tdc, 10)
    assert word & (m.STOPPED | m.READ_ERROR) == m.STOPPED | m.READ_ERROR
    assert (word >> 18) & 3 == 2
    assert tdc.beat(read_a.tag, beats_a[1], last=True) == "discarded"
    for number, lanes in enumerate(host.beats(read_b)):
        assert tdc.beat(read_b.tag, lanes, last=number == len(host.beats(read_b)) - 1) == "discarded"
    word = status(tdc, 10)
    assert (word >> 18) & 3 == 0 and word & m.BAD_BEAT == 0
    handed = [tdc.schedule(10) for _ in range(5)]
    assert [response.empty for response in handed] == [False] * 4 + [True]
    tdc.doorbell(10, 40)
    assert tdc.grant() is None


def test_error_on_a_last_beat_retires_the_tag(tdc, host):
    ring(tdc, host, 11)
    tdc.doorbell(11, 4)
    request = tdc.grant()
    assert tdc.beat(request.tag, [0] * 4, last=True, error=True) == "error"
    assert (status(tdc, 11) >> 18) & 3 == 0
    assert tdc.beat(request.tag, [0] * 4) == "unknown"


def test_early_last_is_a_bad_beat_and_retires(tdc, host):
    ring(tdc, host, 12)
    tdc.doorbell(12, 8)
    request = tdc.grant()
    beats = host.beats(request)
    assert tdc.beat(request.tag, beats[0], last=True) == "early_last"
    word = status(tdc, 12)
    assert word & (m.BAD_BEAT | m.STOPPED) == m.BAD_BEAT | m.STOPPED
    assert (word >> 18) & 3 == 0 and (word >> 8) & 0x1F == 0


def test_missing_last_is_a_bad_beat_and_extra_beats_are_dropped(tdc, host):
    ring(tdc, host, 13)
    tdc.doorbell(13, 8)
    request = tdc.grant()
    beats = host.beats(request)
    assert tdc.beat(request.tag, beats[0], last=False) == "written"
    assert tdc.beat(request.tag, beats[1], last=False) == "late_last"
    assert tdc.beat(request.tag, beats[1], last=False) == "discarded"
    assert (status(tdc, 13) >> 18) & 3 == 1
    assert tdc.beat(request.tag, beats[1], last=True) == "discarded"
    word = status(tdc, 13)
    assert (word >> 18) & 3 == 0 and (word >> 8) & 0x1F == 4
    assert word & m.BAD_BEAT


def test_failed_earlier_read_keeps_a_later_read_invalid(tdc, host):
    ring(tdc, host, 14)
    tdc.doorbell(14, 16)
    read_a, read_b = tdc.grant(), tdc.grant()
    for number, lanes in enumerate(host.beats(read_b)):
        tdc.beat(read_b.tag, lanes, last=number == 1)
    tdc.beat(read_a.tag, [0] * 4, last=True, error=True)
    assert (status(tdc, 14) >> 8) & 0x1F == 0
    assert tdc.schedule(14).empty


# scheduler

def test_scheduler_response_carries_read_pointer(tdc, host):
    ring(tdc, host, 15)
    response = tdc.schedule(15)
    assert (response.empty, response.index, response.data) == (True, 0, 0)
    fill(tdc, host, 15, 2)
    first, second, third = (tdc.schedule(15) for _ in range(3))
    assert (first.index, second.index, third.index, third.empty) == (0, 1, 2, True)
    assert tdc.register_value(15, m.READ) == 2


def test_scheduler_request_beyond_num_queues_is_empty():
    tdc = Tdc(num_queues=96)
    response = tdc.schedule(120)
    assert (response.empty, response.index, response.data, response.queue) == (True, 0, 0, 120)


def test_freed_slot_is_refetched_with_new_content(tdc, host):
    # R2: the refetched index must return the new descriptor
    ring(tdc, host, 16, size_log2=4)
    fill(tdc, host, 16, 15)
    for lap in range(3):
        for _ in range(15):
            assert not tdc.schedule(16).empty
        tdc.transmit_done(16, 15)
        tdc.writeback()
        fill(tdc, host, 16, (tdc.register_value(16, m.HEAD) + 15) & 0xF)
    positions = [tdc.schedule(16).data for _ in range(15)]
    assert positions == [m.descriptor(16, 0, position) for position in range(45, 60)]


# transmit-done and writeback

def test_transmit_done_advances_head_and_pending(tdc, host):
    ring(tdc, host, 17, threshold=4)
    fill(tdc, host, 17, 10)
    for _ in range(6):
        tdc.schedule(17)
    tdc.transmit_done(17, 3)
    assert tdc.register_value(17, m.HEAD) == 3
    assert tdc.writeback() is None
    tdc.transmit_done(17, 0)
    tdc.transmit_done(17, 2)
    writeback = tdc.writeback()
    assert (writeback.queue, writeback.head, writeback.addr) == (17, 5, WB + (17 << 4))
    assert tdc.register_value(17, m.HEAD) == 5 | (5 << 16)


def test_excess_transmit_done_is_clamped_at_read_pointer(tdc, host):
    # R10
    ring(tdc, host, 18, threshold=100)
    fill(tdc, host, 18, 10)
    for _ in range(4):
        tdc.schedule(18)
    tdc.transmit_done(18, 15)
    assert tdc.register_value(18, m.HEAD) == 4
    assert status(tdc, 18) & m.HEAD_CLAMP
    tdc.transmit_done(18, 1)
    assert tdc.register_value(18, m.HEAD) == 4


def test_transmit_done_beyond_num_queues_is_counted():
    tdc = Tdc(num_queues=96)
    tdc.transmit_done(100, 3)
    assert tdc.register_value(0, m.OUT_OF_RANGE) == 1


def test_threshold_zero_acts_as_one(tdc, host):
    ring(tdc, host, 19, threshold=0)
    fill(tdc, host, 19, 2)
    tdc.schedule(19)
    assert tdc.writeback() is None
    tdc.transmit_done(19, 1)
    assert tdc.writeback().head == 1


def test_threshold_one_writes_back_every_transmit_done(tdc, host):
    # R3
    ring(tdc, host, 20, threshold=1)
    fill(tdc, host, 20, 16)
    heads = []
    for _ in range(16):
        tdc.schedule(20)
        tdc.transmit_done(20, 1)
        heads.append(tdc.writeback().head)
    assert heads == list(range(1, 17))


def test_writeback_in_same_cycle_carries_head_before_transmit_done(tdc, host):
    ring(tdc, host, 21, threshold=2)
    fill(tdc, host, 21, 8)
    for _ in range(5):
        tdc.schedule(21)
    tdc.transmit_done(21, 2)
    writeback = tdc.writeback()
    tdc.transmit_done(21, 3)
    assert writeback.head == 2
    assert tdc.register_value(21, m.HEAD) == 5 | (2 << 16)
    assert tdc.writeback().head == 5


@pytest.mark.parametrize("timeout", [1, 3, 15])
def test_timeout_writes_back_inside_its_window(tdc, host, timeout):
    ring(tdc, host, 22, threshold=200, timeout=timeout)
    fill(tdc, host, 22, 4)
    tdc.schedule(22)
    tdc.advance(37)
    tdc.transmit_done(22, 1)
    waited = 0
    while (writeback := tdc.writeback()) is None:
        tdc.advance(1)
        waited += 1
    assert (timeout - 1) * 64 <= waited <= (timeout + 1) * 64
    assert writeback.head == 1


def test_no_timeout_means_no_writeback_below_threshold(tdc, host):
    ring(tdc, host, 23, threshold=8, timeout=0)
    fill(tdc, host, 23, 4)
    tdc.schedule(23)
    tdc.transmit_done(23, 1)
    tdc.advance(2000)
    assert tdc.writeback() is None


def test_one_writeback_in_flight_per_queue_and_round_robin(tdc, host):
    for queue in (30, 31):
        ring(tdc, host, queue, threshold=1)
        fill(tdc, host, queue, 4)
        tdc.schedule(queue)
        tdc.schedule(queue)
        tdc.transmit_done(queue, 1)
    first = tdc.writeback(taken=False)
    second = tdc.writeback(taken=False)
    assert (first.queue, second.queue) == (30, 31)
    tdc.transmit_done(30, 1)
    assert tdc.writeback(taken=False) is None
    tdc.writeback_taken(30)
    assert tdc.writeback().head == 2


# disable and drain

def test_drain_waits_for_reads_transmit_done_and_writeback(tdc, host):
    # R7: disable with a read outstanding and descriptors handed out
    ring(tdc, host, 40, threshold=50)
    tdc.doorbell(40, 12)
    read_a = tdc.grant()
    serve(tdc, host, read_a)
    read_b = tdc.grant()
    for _ in range(3):
        tdc.schedule(40)
    tdc.write(40, m.CONTROL, 0)
    assert status(tdc, 40) & (m.ENABLED | m.DRAINING) == m.DRAINING
    assert tdc.schedule(40).empty
    tdc.write(40, m.RING_BASE, 0x5000_0000)
    assert status(tdc, 40) & m.CONFIG_REJECTED
    assert tdc.register_value(40, m.RING_BASE) == BASE + (40 << 20)
    for number, lanes in enumerate(host.beats(read_b)):
        assert tdc.beat(read_b.tag, lanes, last=number == len(host.beats(read_b)) - 1) == "discarded"
    assert status(tdc, 40) & m.DRAINING
    tdc.transmit_done(40, 3)
    assert status(tdc, 40) & m.DRAINING
    writeback = tdc.writeback(taken=False)
    assert writeback.head == 3
    assert status(tdc, 40) & m.DRAINING
    tdc.writeback_taken(40)
    assert status(tdc, 40) & (m.ENABLED | m.DRAINING) == 0
    tdc.write(40, m.RING_BASE, 0x5000_0000)
    tdc.write(40, m.CONTROL, 1)
    host.enable(40, generation=1)
    tdc.doorbell(40, 2)
    request = tdc.grant()
    assert (request.addr, request.tag, request.start) == (0x5000_0000, read_a.tag, 0)
    serve(tdc, host, request)
    assert tdc.schedule(40).data == m.descriptor(40, 1, 0)


def test_disable_of_stopped_queue_then_reenable(tdc, host):
    ring(tdc, host, 41)
    tdc.doorbell(41, 4)
    tdc.beat(tdc.grant().tag, [0] * 4, last=True, error=True)
    tdc.write(41, m.CONTROL, 0)
    assert status(tdc, 41) & (m.DRAINING | m.STOPPED) == m.STOPPED
    tdc.write(41, m.CONTROL, 1)
    assert status(tdc, 41) & (m.ENABLED | m.STOPPED) == m.ENABLED
    assert status(tdc, 41) & m.READ_ERROR


def test_enable_while_enabled_and_doorbell_while_disabled_are_rejected(tdc, host):
    ring(tdc, host, 42)
    tdc.write(42, m.CONTROL, 1)
    assert status(tdc, 42) & m.CONFIG_REJECTED
    tdc.write(42, m.STATUS, m.CONFIG_REJECTED)
    assert status(tdc, 42) & m.CONFIG_REJECTED == 0
    tdc.write(42, m.CONTROL, 0)
    tdc.doorbell(42, 3)
    assert status(tdc, 42) & m.CONFIG_REJECTED
    assert tdc.register_value(42, m.TAIL) == 0


def test_ring_size_out_of_range_is_rejected(tdc, host):
    ring(tdc, host, 43, size_log2=6)
    tdc.write(43, m.CONTROL, 0)
    for value in (3, 17, 31):
        tdc.write(43, m.RING_SIZE, value)
    assert tdc.register_value(43, m.RING_SIZE) == 6
    assert status(tdc, 43) & m.CONFIG_REJECTED


def test_transmit_done_while_draining_is_taken(tdc, host):
    ring(tdc, host, 44, threshold=1)
    fill(tdc, host, 44, 4)
    tdc.schedule(44)
    tdc.write(44, m.CONTROL, 0)
    tdc.transmit_done(44, 1)
    assert tdc.register_value(44, m.HEAD) & 0xFFFF == 1
    assert tdc.writeback().head == 1
    assert status(tdc, 44) & m.DRAINING == 0


# configuration packets and registers

def test_read_response_format(tdc, host):
    ring(tdc, host, 50)
    tdc.doorbell(50, 9)
    words = tdc.read(50, m.TAIL, ident=0xA5)
    assert words == [(0x80 << 56) | (0xA5 << 48) | (m.TAIL << 40) | (50 << 32), 9]


def test_read_status_codes(tdc):
    assert tdc.read(200, m.TAIL, 1)[0] & 0xFF == m.INVALID_QUEUE
    assert tdc.read(200, m.TAIL, 1)[1] == 0
    assert tdc.read(3, 0x0A, 2)[0] & 0xFF == m.INVALID_REGISTER
    assert tdc.read(3, 0x14, 3)[0] & 0xFF == m.INVALID_REGISTER
    words = tdc.read(250, m.PARAMETERS, 4)
    assert words[0] & 0xFF == m.OK and words[1] == 128


def test_malformed_packets_are_counted(tdc):
    tdc.packet([m.header(m.OP_DOORBELL, 0, 1, 0, 5), 0])
    tdc.packet([m.header(m.OP_WRITE, m.COALESCE, 1)])
    tdc.packet([m.header(m.OP_READ, m.TAIL, 1), 0])
    tdc.packet([m.header(0x7F, 0, 1)])
    tdc.packet([m.header(m.OP_WRITE, m.COALESCE, 1), 1, 2])
    assert tdc.register_value(0, m.MALFORMED) == 5
    tdc.write(0, m.MALFORMED, 0x1234)
    assert tdc.register_value(0, m.MALFORMED) == 0


def test_out_of_range_doorbells_and_writes_are_counted(tdc):
    tdc.doorbell(128, 3)
    tdc.doorbell(255, 3)
    tdc.write(130, m.COALESCE, 5)
    tdc.write(130, m.TAIL, 5)
    tdc.write(130, m.UNKNOWN_TAG, 0)
    assert tdc.register_value(0, m.OUT_OF_RANGE) == 4
    tdc.write(7, m.OUT_OF_RANGE, 0)
    assert tdc.register_value(0, m.OUT_OF_RANGE) == 0


def test_register_fields_read_back(tdc, host):
    tdc.write(60, m.RING_SIZE, 16)
    tdc.write(60, m.RING_BASE, 0x1234_5678_9ABC_DEFF)
    tdc.write(60, m.WB_ADDR, 0xFEDC_BA98_7654_321F)
    tdc.write(60, m.COALESCE, 0xFFFF_FA37)
    assert tdc.register_value(60, m.RING_SIZE) == 16
    assert tdc.register_value(60, m.RING_BASE) == 0x1234_5678_9ABC_DEC0
    assert tdc.register_value(60, m.WB_ADDR) == 0xFEDC_BA98_7654_3218
    assert tdc.register_value(60, m.COALESCE) == 0xA37
    tdc.write(60, m.TAIL, 7)
    tdc.write(60, 0x0C, 7)
    tdc.write(60, m.PARAMETERS, 7)
    assert tdc.register_value(60, m.TAIL) == 0
    assert tdc.register_value(0, m.PARAMETERS) == 128


def test_status_fields_count_valid_used_and_outstanding(tdc, host):
    ring(tdc, host, 61)
    tdc.doorbell(61, 20)
    read_a, read_b = tdc.grant(), tdc.grant()
    serve(tdc, host, read_a)
    word = status(tdc, 61)
    assert word & 0x7F == m.ENABLED
    assert ((word >> 8) & 0x1F, (word >> 13) & 0x1F, (word >> 18) & 3) == (8, 16, 1)
    tdc.schedule(61)
    word = status(tdc, 61)
    assert ((word >> 8) & 0x1F, (word >> 13) & 0x1F) == (7, 15)
    del read_b


def test_status_write_clears_only_sticky_flags(tdc, host):
    ring(tdc, host, 62)
    tdc.doorbell(62, 4)
    tdc.beat(tdc.grant().tag, [0] * 4, last=True, error=True)
    tdc.write(62, m.CONTROL, 1)
    tdc.write(62, m.STATUS, m.READ_ERROR)
    word = status(tdc, 62)
    assert word & (m.READ_ERROR | m.CONFIG_REJECTED | m.STOPPED | m.ENABLED) == \
        m.CONFIG_REJECTED | m.STOPPED | m.ENABLED


# resets

def test_core_reset_clears_queues_and_aborts_queued_reads(tdc, host):
    # R5 and R6
    ring(tdc, host, 70)
    fill(tdc, host, 70, 9)
    tdc.schedule(70)
    tdc.transmit_done(70, 1)
    tdc.beat(0xFF, [0] * 4)
    tdc.take([m.header(m.OP_READ, m.TAIL, 70, 0x11)])
    tdc.take([m.header(m.OP_DOORBELL, 0, 70, 0, 3)])
    aborted = tdc.core_reset()
    assert aborted == [[(0x80 << 56) | (0x11 << 48) | (m.TAIL << 40) | (70 << 32) | m.ABORTED, 0]]
    for register in (m.TAIL, m.FETCH, m.READ, m.HEAD, m.STATUS, m.CONTROL):
        assert tdc.register_value(70, register) == 0
    assert tdc.register_value(0, m.UNKNOWN_TAG) == 0
    assert tdc.grant() is None and tdc.writeback() is None
    assert tdc.schedule(70) == m.Response(70, 0, 0, True)


def test_cfg_reset_loses_queued_packets_and_keeps_queues(tdc, host):
    ring(tdc, host, 71)
    tdc.doorbell(71, 5)
    tdc.take([m.header(m.OP_READ, m.TAIL, 71, 0x22)])
    tdc.take([m.header(m.OP_DOORBELL, 0, 71, 0, 9)])
    tdc.cfg_reset()
    assert tdc.apply() is None
    assert tdc.register_value(71, m.TAIL) == 5
    assert tdc.register_value(71, m.STATUS) & m.ENABLED


def test_packets_are_applied_in_order(tdc, host):
    ring(tdc, host, 72)
    tdc.take([m.header(m.OP_WRITE, m.COALESCE, 72), 3])
    tdc.take([m.header(m.OP_WRITE, m.COALESCE, 72), 9])
    tdc.take([m.header(m.OP_READ, m.COALESCE, 72, 5)])
    tdc.apply()
    tdc.apply()
    assert tdc.apply()[1] == 9


def test_descriptor_words_differ_by_queue_generation_and_position():
    words = {m.descriptor(queue, generation, position)
             for queue in range(4) for generation in range(3) for position in range(40)}
    assert len(words) == 4 * 3 * 40
    assert m.descriptor(5, 1, 7) >> 128 == 0
