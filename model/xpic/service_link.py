from dataclasses import dataclass, field

from . import waveform as wf

# a freq field of -8192 carries no measurement, and a measurement is clamped to +-8191
FREQ_NONE = -(1 << (wf.FREQ_FIELD_BITS - 1))
FREQ_LIMIT = (1 << (wf.FREQ_FIELD_BITS - 1)) - 1

# 2 * 18 * 26.70 Hz = 961 Hz, the largest difference within the 1 kHz residual
RESIDUAL_FIELD = 18
SETTLED_MEASUREMENTS = 2

# measurements dropped after one is sent, so that the next one kept was made with the correction in force
SKIPPED_MEASUREMENTS = 3

# a far-end correction reaches the shift words in steps of at most 4 field units (64 NCO steps) a symbol. The
# receiving end's fine frequency loop lags such a ramp by about 1.7 kHz, or 13 degrees a symbol, while a whole
# correction of 6 kHz at one symbol start turns the transmit phase by 45 degrees a symbol, where the DQPSK
# steps break.
RAMP_FIELD = 4
OWED_BITS = 15

# a receiver counts as lost once it is erased at three symbol starts in a row, so that one late or broken
# symbol never blanks a pilot cycle at the far end
LOST_STARTS = 3

# a change is announced with the minimum count
SCHEDULE_COUNT = 2
LOWEST_ORDER = 2
HIGHEST_ORDER = 10

FREQ_FIRST = 17
SCHEDULE_CYCLE_BITS = 8


def field_bits(value, width):
    return [(value >> (width - 1 - n)) & 1 for n in range(width)]


def compose_frame(order, next_order, count, freq, request):
    """42 bits of a frame, bit 0 first. Orders in bits per symbol, freq as s14."""
    payload = (field_bits(order // 2, 3) + field_bits(next_order // 2, 3) + field_bits(count, 3)
               + field_bits(freq & ((1 << wf.FREQ_FIELD_BITS) - 1), wf.FREQ_FIELD_BITS) + field_bits(request, 3))
    return field_bits(wf.SERVICE_SYNC, 8) + payload + field_bits(wf.crc8(payload), 8)


@dataclass
class Started:
    """What the transmit chain takes at one symbol start."""
    position: int
    orders: tuple
    blanks: tuple
    frames: tuple
    freq_load: bool
    freq_fields: tuple
    schedule: int


@dataclass
class TxService:
    """Transmit side of the service channel, the orders in force and the frequency loop of both
    polarizations. Events are applied in the order of their cycles, and a symbol start sees every
    event of an earlier cycle.

    Level inputs, set directly: order_request (bits per symbol per polarization, as ORDER_REQUEST),
    erased (receiver lost, per polarization), survivor_cap (order cap in bits per symbol that the
    survivor asks for while the other receiver is lost, 0 for none), far_blank and far_cap (the
    estimator's fields of the last good frame of each polarization)."""
    order_request: list = field(default_factory=lambda: [LOWEST_ORDER, LOWEST_ORDER])
    erased: list = field(default_factory=lambda: [False, False])
    survivor_cap: list = field(default_factory=lambda: [0, 0])
    far_blank: list = field(default_factory=lambda: [False, False])
    far_cap: list = field(default_factory=lambda: [0, 0])

    position: int = 0
    cycle: int = 0
    in_force: list = field(default_factory=lambda: [LOWEST_ORDER, LOWEST_ORDER])
    blanks: list = field(default_factory=lambda: [False, False])
    pending: bool = False
    pending_orders: list = field(default_factory=lambda: [LOWEST_ORDER, LOWEST_ORDER])
    pending_left: int = 0
    settled: list = field(default_factory=lambda: [0, 0])
    measured: int = 0
    measured_valid: bool = False
    skip: int = 0
    erased_starts: list = field(default_factory=lambda: [0, 0])
    freq_sent: list = field(default_factory=lambda: [FREQ_NONE, FREQ_NONE])
    request_sent: list = field(default_factory=lambda: [0, 0])
    owed: list = field(default_factory=lambda: [0, 0])

    # events

    def far_frame(self, pol, freq):
        """A good frame of the far end on polarization pol with its freq field."""
        if freq == FREQ_NONE:
            return
        limit = 1 << (OWED_BITS - 1)
        self.owed[pol] = max(-limit, min(limit - 1, self.owed[pol] + freq))
        if abs(freq) <= RESIDUAL_FIELD:
            self.settled[pol] = min(self.settled[pol] + 1, SETTLED_MEASUREMENTS)
        else:
            self.settled[pol] = 0

    def measurement(self, freq_field):
        """freq_field of the estimator, +half the far-end difference in field units."""
        if self.skip:
            self.skip -= 1
            return
        self.measured = max(-FREQ_LIMIT, min(FREQ_LIMIT, freq_field))
        self.measured_valid = True

    # outputs

    def lost(self, pol):
        return self.erased_starts[pol] == LOST_STARTS

    def live_request(self, pol):
        if self.lost(pol):
            return wf.REQUEST_BLANK
        if self.lost(1 - pol) and self.survivor_cap[pol]:
            return wf.cap_request(self.survivor_cap[pol])
        return wf.REQUEST_NONE

    def live_freq(self, pol):
        if not self.measured_valid:
            return FREQ_NONE
        return self.measured if pol == 0 else -self.measured

    def frame(self, pol):
        if self.pending:
            next_order, count = self.pending_orders[pol], self.pending_left
        else:
            next_order, count = self.in_force[pol], 0
        freq = self.freq_sent[pol] if self.position > FREQ_FIRST else self.live_freq(pol)
        request = self.request_sent[pol] if self.position > wf.REQUEST_FIRST else self.live_request(pol)
        return compose_frame(self.in_force[pol], next_order, count, freq, request)

    def target(self, pol):
        if self.settled[pol] < SETTLED_MEASUREMENTS:
            return LOWEST_ORDER
        cap = self.far_cap[pol] or HIGHEST_ORDER
        return min(self.order_request[pol], cap)

    def blank_next(self):
        """Blanking that the next pilot-cycle boundary brings, bit 0 for A and bit 1 for B."""
        return int(self.far_blank[0]) | int(self.far_blank[1]) << 1

    def ramp(self, pol):
        """Part of the owed correction that the next symbol start adds to the shift word."""
        return max(-RAMP_FIELD, min(RAMP_FIELD, self.owed[pol]))

    def schedule(self):
        """ORDER_SCHEDULE: next orders in bits 3:0 and 7:4, the cycle they take effect in bits 15:8,
        bit 16 while a switch is scheduled."""
        if not self.pending:
            return self.in_force[0] | self.in_force[1] << 4
        cycle = (self.cycle + self.pending_left) % (1 << SCHEDULE_CYCLE_BITS)
        return self.pending_orders[0] | self.pending_orders[1] << 4 | cycle << 8 | 1 << 16

    # symbol start

    def symbol_start(self):
        steps = (self.ramp(0), self.ramp(1))
        started = Started(self.position, tuple(self.in_force), tuple(self.blanks),
                          (tuple(self.frame(0)), tuple(self.frame(1))), any(self.owed), steps, self.schedule())
        self.owed = [self.owed[pol] - steps[pol] for pol in range(2)]

        if self.position == FREQ_FIRST:
            self.freq_sent = [self.live_freq(0), self.live_freq(1)]
            if self.measured_valid:
                self.measured_valid = False
                self.skip = SKIPPED_MEASUREMENTS
        if self.position == wf.REQUEST_FIRST:
            self.request_sent = [self.live_request(0), self.live_request(1)]
        self.erased_starts = [min(self.erased_starts[pol] + 1, LOST_STARTS) if self.erased[pol] else 0
                              for pol in range(2)]

        if self.position < wf.PILOT_CYCLE - 1:
            self.position += 1
            return started

        # pilot-cycle boundary
        self.position = 0
        self.cycle = (self.cycle + 1) % (1 << SCHEDULE_CYCLE_BITS)
        landing = self.pending and self.pending_left == 1
        if landing:
            self.in_force = list(self.pending_orders)
            self.pending = False
        elif self.pending:
            self.pending_left -= 1
        targets = [self.target(0), self.target(1)]
        if not self.pending and targets != self.in_force:
            self.pending = True
            self.pending_orders = targets
            self.pending_left = SCHEDULE_COUNT
        self.blanks = list(self.far_blank)
        return started
