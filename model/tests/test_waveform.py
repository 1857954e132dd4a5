import numpy as np
import pytest

from xpic import waveform as wf


@pytest.mark.parametrize("pol", [wf.POL_A, wf.POL_B])
def test_data_bins_every_symbol(pol):
    for position in range(wf.PILOT_CYCLE):
        roles = wf.bin_roles(pol, position)
        assert np.count_nonzero(roles == wf.ROLE_DATA) == wf.DATA_BINS
        assert np.count_nonzero(roles == wf.ROLE_CONTINUAL) == wf.CONTINUAL_PER_POL
        assert np.count_nonzero(roles == wf.ROLE_SCATTERED) == wf.SCATTERED_PER_POL
        assert np.count_nonzero(roles == wf.ROLE_NULL) == wf.PILOTS_PER_POL


def test_pilots_null_on_other_polarization():
    for position in range(wf.PILOT_CYCLE):
        roles_a = wf.bin_roles(wf.POL_A, position)
        roles_b = wf.bin_roles(wf.POL_B, position)
        pilot_a = (roles_a == wf.ROLE_CONTINUAL) | (roles_a == wf.ROLE_SCATTERED)
        pilot_b = (roles_b == wf.ROLE_CONTINUAL) | (roles_b == wf.ROLE_SCATTERED)
        assert np.all(roles_b[pilot_a] == wf.ROLE_NULL)
        assert np.all(roles_a[pilot_b] == wf.ROLE_NULL)
        assert np.array_equal(roles_a == wf.ROLE_DATA, roles_b == wf.ROLE_DATA)


@pytest.mark.parametrize("pol", [wf.POL_A, wf.POL_B])
def test_scattered_visit_every_data_bin(pol):
    visits = np.zeros(wf.USED_BINS, dtype=int)
    for position in range(wf.PILOT_CYCLE):
        visits[wf.scattered_bins(pol, position)] += 1
    ever_data = np.zeros(wf.USED_BINS, dtype=bool)
    for position in range(wf.PILOT_CYCLE):
        ever_data |= wf.data_mask(pol, position)
    assert np.all(visits[ever_data] == 1)
    assert np.all(visits[~ever_data] == 0)


def test_bin_numbering():
    u = np.arange(wf.USED_BINS)
    k = wf.k_of_u(u)
    assert k[0] == -216 and k[215] == -1 and k[216] == 1 and k[431] == 216
    assert np.array_equal(wf.u_of_k(k), u)
    assert np.array_equal(wf.fft_to_used(wf.used_to_fft(u + 0j)), u)


@pytest.mark.parametrize("order", wf.ORDERS)
def test_qam_energy_and_gray(order):
    points = wf.qam_constellation(order)
    assert abs(np.mean(np.abs(points) ** 2) - 1.0) < 1e-12
    assert np.array_equal(wf.qam_demap_hard(points, order), np.arange(1 << order))

    step = 2 * wf.qam_scale(order)
    labels = np.arange(1 << order)
    for label in labels:
        distance = np.abs(points - points[label])
        neighbours = labels[np.isclose(distance, step)]
        assert len(neighbours) >= 2
        for other in neighbours:
            assert bin(int(label) ^ int(other)).count("1") == 1


def test_qam_first_bits_are_signs():
    points = wf.qam_constellation(10)
    labels = np.arange(1 << 10)
    assert np.all((points.real > 0) == (((labels >> 9) & 1) == 0))
    assert np.all((points.imag > 0) == (((labels >> 8) & 1) == 0))


def test_service_round_trip():
    message = wf.ServiceMessage(order=10, next_order=6, countdown=3, freq=-4321, request=wf.REQUEST_BLANK)
    frame = wf.service_frame(message)
    assert len(frame) == wf.PILOT_CYCLE
    assert wf.parse_service_frame(frame) == message


def test_service_crc_catches_every_single_error():
    frame = wf.service_frame(wf.ServiceMessage(order=8, next_order=8, freq=1000))
    for position in range(len(frame)):
        damaged = frame.copy()
        damaged[position] ^= 1
        assert wf.parse_service_frame(damaged) is None


def test_dqpsk_round_trip_through_symbols():
    rng = np.random.default_rng(1)
    message = wf.ServiceMessage(order=4, next_order=10, countdown=2, freq=777, request=3)
    bits = wf.service_frame(message)
    filler = rng.integers(0, 2, len(bits))
    steps = wf.dqpsk_steps(bits, filler)

    # a common rotation on both symbols leaves the differential step intact
    rotation = np.exp(1j * 0.3)
    state = 0
    previous = wf.assemble_symbol(wf.POL_A, 41, np.zeros(wf.DATA_BINS), state) * rotation
    received_bits = []
    received_filler = []
    for position, step in enumerate(steps):
        state = (state + step) % 4
        data = wf.qam_constellation(4)[rng.integers(0, 16, wf.DATA_BINS)]
        current = wf.assemble_symbol(wf.POL_A, position, data, state) * rotation
        message_bit, filler_bit = wf.dqpsk_dibit(wf.dqpsk_detect(previous, current, wf.POL_A))
        received_bits.append(message_bit)
        received_filler.append(filler_bit)
        previous = current

    assert np.array_equal(received_filler, filler)
    assert wf.parse_service_frame(received_bits) == message


def test_dqpsk_steps_are_gray():
    assert wf.dqpsk_step(0, 0) == 0 and wf.dqpsk_step(1, 0) == 3
    for step in range(4):
        here = wf.dqpsk_dibit(step)
        there = wf.dqpsk_dibit((step + 1) % 4)
        assert (here[0] != there[0]) + (here[1] != there[1]) == 1


def test_request_codes():
    assert [wf.request_cap(code) for code in range(8)] == [None, 2, 4, 6, 8, 10, None, None]
    assert [wf.request_blank(code) for code in range(8)] == [False] * 7 + [True]
    assert [wf.cap_request(order) for order in wf.ORDERS] == [1, 2, 3, 4, 5]


def test_order_codes_outside_one_to_five_are_refused():
    frame = wf.service_frame(wf.ServiceMessage(order=6, next_order=8, request=2))
    for place in (8, 11):
        for code in (0, 6, 7):
            damaged = frame.copy()
            damaged[place:place + 3] = [(code >> 2) & 1, (code >> 1) & 1, code & 1]
            payload = damaged[8:wf.CRC_FIRST]
            damaged[wf.CRC_FIRST:] = [(wf.crc8(payload) >> (7 - n)) & 1 for n in range(8)]
            assert wf.parse_service_frame(damaged) is None
