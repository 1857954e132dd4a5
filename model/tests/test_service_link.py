import numpy as np

from xpic import service_link as sl
from xpic import waveform as wf


def run_cycle(service, before=None):
    """Starts of one pilot cycle. before(position) is called ahead of each start."""
    out = []
    for position in range(wf.PILOT_CYCLE):
        if before is not None:
            before(position)
        out.append(service.symbol_start())
    return out


def sent(starts, pol):
    return [started.frames[pol][started.position] for started in starts]


def settle(service):
    for _ in range(sl.SETTLED_MEASUREMENTS):
        for pol in range(2):
            service.far_frame(pol, 3)


def test_composed_frames_are_the_waveform_frames():
    rng = np.random.default_rng(4)
    for _ in range(50):
        message = wf.ServiceMessage(order=int(rng.choice(wf.ORDERS)), next_order=int(rng.choice(wf.ORDERS)),
                                    countdown=int(rng.integers(0, 8)), freq=int(rng.integers(-8192, 8192)),
                                    request=int(rng.integers(0, 8)))
        bits = sl.compose_frame(message.order, message.next_order, message.countdown, message.freq, message.request)
        assert bits == list(wf.service_frame(message))


def test_orders_wait_for_the_loop_then_switch_at_the_announced_boundary():
    service = sl.TxService(order_request=[10, 8])
    service.far_frame(0, 400)
    service.far_frame(1, -400)
    starts = run_cycle(service) + run_cycle(service)
    assert all(started.orders == (2, 2) for started in starts)

    settle(service)
    frames = []
    for _ in range(4):
        starts = run_cycle(service)
        frames.append((wf.parse_service_frame(sent(starts, 0)), starts[0].orders))
    counts = [(message.order, message.next_order, message.countdown) for message, _ in frames]
    assert counts[1:] == [(2, 10, 2), (2, 10, 1), (10, 10, 0)]
    assert [orders for _, orders in frames[1:]] == [(2, 2), (2, 2), (10, 8)]


def test_a_loss_seen_at_the_three_starts_before_bit_31_is_requested_in_the_same_frame():
    service = sl.TxService(survivor_cap=[4, 0])

    def lose_b(position):
        if position == wf.REQUEST_FIRST - sl.LOST_STARTS:
            service.erased = [False, True]

    starts = run_cycle(service, lose_b)
    assert wf.parse_service_frame(sent(starts, 1)).request == wf.REQUEST_BLANK
    assert wf.parse_service_frame(sent(starts, 0)).request == wf.cap_request(4)

    # one start later, the request waits for the next frame
    service = sl.TxService()

    def lose_late(position):
        if position == wf.REQUEST_FIRST - sl.LOST_STARTS + 1:
            service.erased = [False, True]

    starts = run_cycle(service, lose_late)
    assert wf.parse_service_frame(sent(starts, 1)).request == wf.REQUEST_NONE
    assert wf.parse_service_frame(sent(run_cycle(service), 1)).request == wf.REQUEST_BLANK


def test_far_blanking_and_cap():
    service = sl.TxService(order_request=[10, 10])
    settle(service)
    run_cycle(service)
    run_cycle(service)
    run_cycle(service)
    assert service.in_force == [10, 10]

    def far_request(position):
        if position == 5:
            service.far_blank = [False, True]
            service.far_cap = [6, 0]

    assert service.blank_next() == 0
    starts = run_cycle(service, far_request)
    assert all(started.blanks == (False, False) for started in starts)
    assert service.blank_next() == 2 and service.blanks == [False, True]
    orders = [run_cycle(service)[0] for _ in range(3)]
    assert [started.blanks for started in orders] == [(False, True)] * 3
    assert [started.orders for started in orders] == [(10, 10), (10, 10), (6, 10)]

    # cleared after a boundary, so the blanking ends at the next one and the cap is lifted with count 2
    service.far_blank = [False, False]
    service.far_cap = [0, 0]
    orders = [run_cycle(service)[0] for _ in range(4)]
    assert [started.blanks for started in orders] == [(False, True)] + [(False, False)] * 3
    assert [started.orders for started in orders] == [(6, 10)] * 3 + [(10, 10)]


def test_a_measurement_is_sent_once_and_the_next_ones_wait_for_the_correction():
    service = sl.TxService()
    service.measurement(-8192)
    frames = []
    for cycle in range(6):
        frames.append(wf.parse_service_frame(sent(run_cycle(service), 0)).freq)
        service.measurement(100 + cycle)
    assert frames == [-sl.FREQ_LIMIT, sl.FREQ_NONE, sl.FREQ_NONE, sl.FREQ_NONE, 103, sl.FREQ_NONE]


def test_far_fields_ramp_into_the_shift():
    service = sl.TxService()
    service.far_frame(0, 25)
    service.far_frame(1, sl.FREQ_NONE)
    started = [service.symbol_start() for _ in range(8)]
    assert [s.freq_fields for s in started] == [(4, 0)] * 6 + [(1, 0), (0, 0)]
    assert [s.freq_load for s in started] == [True] * 7 + [False]


def test_far_fields_add_to_what_is_owed():
    service = sl.TxService()
    service.far_frame(1, -6)
    service.symbol_start()
    service.far_frame(1, -3)
    assert [service.symbol_start().freq_fields for _ in range(3)] == [(0, -4), (0, -1), (0, 0)]
    for _ in range(3):
        service.far_frame(0, sl.FREQ_LIMIT)
    assert service.owed[0] == (1 << (sl.OWED_BITS - 1)) - 1
    for _ in range(5):
        service.far_frame(0, -sl.FREQ_LIMIT)
    assert service.owed[0] == -(1 << (sl.OWED_BITS - 1))


def test_one_erased_symbol_is_no_loss():
    service = sl.TxService()

    def glitch(position):
        service.erased = [False, 28 <= position < 30]

    assert wf.parse_service_frame(sent(run_cycle(service, glitch), 1)).request == wf.REQUEST_NONE


class ReceivedOrders:
    """Orders in force at the far receiver, by the rule of channel_estimator."""

    def __init__(self):
        self.force = [2, 2]
        self.pending = [None, None]

    def cycle_end(self, messages):
        for pol, message in enumerate(messages):
            if message is not None:
                count = message.countdown
                self.force[pol] = message.next_order if count == 1 else message.order
                self.pending[pol] = [message.next_order, count - 1] if count >= 2 else None
            elif self.pending[pol] is not None:
                self.pending[pol][1] -= 1
                if self.pending[pol][1] == 0:
                    self.force[pol] = self.pending[pol][0]
                    self.pending[pol] = None


def test_the_far_receiver_follows_every_switch_with_single_lost_frames():
    rng = np.random.default_rng(9)
    service = sl.TxService(order_request=[10, 6])
    settle(service)
    receiver = ReceivedOrders()
    lost_before = [False, False]
    switches = 0
    for cycle in range(120):
        if rng.random() < 0.2:
            service.order_request[int(rng.integers(0, 2))] = int(rng.choice(wf.ORDERS))
        if rng.random() < 0.1:
            service.far_cap = [int(rng.choice([0, 4, 8])), 0]
        starts = run_cycle(service)
        sent_orders = starts[0].orders
        if cycle:
            assert tuple(receiver.force) == sent_orders, f"cycle {cycle}"
            switches += sent_orders != previous
        previous = sent_orders

        # at most one frame of a polarization lost in a row
        messages = []
        for pol in range(2):
            lost = not lost_before[pol] and rng.random() < 0.3
            lost_before[pol] = lost
            messages.append(None if lost else wf.parse_service_frame(sent(starts, pol)))
        receiver.cycle_end(messages)
    assert switches >= 10
