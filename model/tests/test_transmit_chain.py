import numpy as np

from xpic import front_end as fe
from xpic import transmit_chain as tc
from xpic import waveform as wf

# limits of the transmit_chain chapter
TRANSMIT_MER_DB = 50.0
FIRST_RIPPLE_DB = 0.016
FIRST_STOPBAND_DB = 55.0
SECOND_RIPPLE_DB = 0.016
SECOND_STOPBAND_DB = 75.0


def random_blocks(rng, orders, count):
    return [tuple(rng.integers(0, 256, 50 * orders[pol], dtype=np.uint8) for pol in range(2))
            for _ in range(count)]


def ideal_receiver(words, shift=0):
    """Float down-mix, brick-wall filter to 14 MHz and decimation by four,
    then the known fine shift is removed."""
    n = np.arange(len(words))
    z = 2 * words.astype(float) * (1j) ** (-n) / 32768
    spectrum = np.fft.fft(z)
    spectrum[np.abs(np.fft.fftfreq(len(z))) > 0.125] = 0
    x = np.fft.ifft(spectrum)[::4]
    m = np.arange(len(x))
    return x * np.exp(-2j * np.pi * shift * m / 2**24)


def received_bins(x, count):
    return np.array([wf.fft_to_used(np.fft.fft(x[n * 576 + 64:(n + 1) * 576])) for n in range(count)])


def transmit_mer(words, records, pol, order, shift=0):
    count = len(records)
    rx = received_bins(ideal_receiver(words, shift), count)[1:-1]
    sent = np.zeros_like(rx)
    for row, record in enumerate(records[1:-1]):
        sent[row, wf.data_bins(pol, record.position)] = wf.qam_map(record.labels[pol], order)
    mask = sent != 0
    gain = np.sum(rx[mask] * np.conj(sent[mask])) / np.sum(np.abs(sent[mask]) ** 2)
    error = rx[mask] / gain - sent[mask]
    return 10 * np.log10(np.sum(np.abs(sent[mask]) ** 2) / np.sum(np.abs(error) ** 2))


def test_ifft_matches_the_float_transform():
    rng = np.random.default_rng(3)
    labels = rng.integers(0, 1 << 10, wf.DATA_BINS)
    x_i, x_q = tc.map_symbol(0, 11, labels, 10, 2)
    t_i, t_q, saturations = tc.ifft512(x_i, x_q)
    full = np.zeros(wf.FFT_SIZE, dtype=complex)
    full[(np.arange(wf.FFT_SIZE) - 256) % wf.FFT_SIZE] = (x_i + 1j * x_q)
    expected = np.fft.ifft(full) * wf.FFT_SIZE / 2**7
    error = np.mean(np.abs(t_i + 1j * t_q - expected) ** 2) / np.mean(np.abs(expected) ** 2)
    assert saturations == 0
    assert 10 * np.log10(error) < -65.0


def test_transmit_mer_after_an_ideal_receiver():
    rng = np.random.default_rng(7)
    count = 12
    orders = [(10, 10)] * count
    fields = [(None, None)] * count
    fields[0] = (120, -120)
    words, _, records = tc.run(random_blocks(rng, (10, 10), count), orders, freq_fields=fields)
    assert not any(record.filler for record in records)
    for pol, field in enumerate(fields[0]):
        mer = transmit_mer(words[pol], records, pol, 10, shift=16 * field)
        assert mer >= TRANSMIT_MER_DB, f"polarization {pol}: {mer:.1f} dB"


def test_first_interpolator_mask():
    passband = np.linspace(0, 11.84 / 56, 20001)
    stopband = np.linspace(16.16 / 56, 0.5, 20001)
    gain = tc.interpolator_response(tc.FIRST_COEFFS, tc.FIRST_SCALE_BITS, passband)
    stop = np.abs(tc.interpolator_response(tc.FIRST_COEFFS, tc.FIRST_SCALE_BITS, stopband))
    assert np.max(np.abs(20 * np.log10(gain))) <= FIRST_RIPPLE_DB
    assert -20 * np.log10(stop.max()) >= FIRST_STOPBAND_DB


def test_second_interpolator_mask():
    passband = np.linspace(0, 11.84 / 112, 20001)
    stopband = np.linspace(44.16 / 112, 0.5, 20001)
    gain = tc.interpolator_response(tc.SECOND_COEFFS, tc.SECOND_SCALE_BITS, passband)
    stop = np.abs(tc.interpolator_response(tc.SECOND_COEFFS, tc.SECOND_SCALE_BITS, stopband))
    assert np.max(np.abs(20 * np.log10(gain))) <= SECOND_RIPPLE_DB
    assert -20 * np.log10(stop.max()) >= SECOND_STOPBAND_DB


def test_interpolator_model_follows_its_response():
    # a tone at 5 MHz through the first interpolator, image at 23 MHz
    m = np.arange(4096)
    tone = np.round(8000 * np.exp(2j * np.pi * 5e6 * m / 28e6))
    out_i, _ = tc.interpolate_first(tone.real.astype(np.int64))
    out_q, _ = tc.interpolate_first(tone.imag.astype(np.int64))
    out = (out_i + 1j * out_q)[200:-200]
    spectrum = np.abs(np.fft.fft(out * np.hanning(len(out))))
    frequency = np.fft.fftfreq(len(out), 1 / 56e6)
    wanted = spectrum[np.argmin(np.abs(frequency - 5e6))]
    image = spectrum[np.argmin(np.abs(frequency + 23e6))]
    assert 20 * np.log10(wanted / image) >= FIRST_STOPBAND_DB


def test_late_bytes_send_filler_on_both_polarizations():
    rng = np.random.default_rng(11)
    count = 8
    orders = [(6, 8)] * count
    blocks = random_blocks(rng, (6, 8), count)
    late = 3
    held_b = blocks[late][1]
    blocks[late] = (blocks[late][0], None)
    blocks[late + 1] = (blocks[late + 1][0], np.concatenate([held_b, blocks[late + 1][1]]))
    frames = [tuple(wf.service_frame(wf.ServiceMessage(order=orders[0][pol], next_order=orders[0][pol]))
                    for pol in range(2))] * count
    _, baseband, records = tc.run(blocks, orders, frames=frames)

    assert [record.count for record in records] == list(range(count))
    assert [record.filler for record in records] == [n == late for n in range(count)]
    for record in records:
        for pol in range(2):
            assert wf.dqpsk_dibit(record.steps[pol])[1] == int(record.filler)

    # A's block of the filler symbol goes out in the next symbol, B keeps its order
    expected_a = tc.bytes_to_labels(blocks[late][0], 6)
    np.testing.assert_array_equal(records[late + 1].labels[0], expected_a)
    np.testing.assert_array_equal(records[late + 1].labels[1], tc.bytes_to_labels(held_b, 8))

    # the far end reads the filler bit and the same cycle position on both
    for pol in range(2):
        x = baseband[pol][0] + 1j * baseband[pol][1]
        bins = received_bins(x.astype(complex), count)
        for n in range(1, count):
            assert wf.dqpsk_dibit(wf.dqpsk_detect(bins[n - 1], bins[n], pol))[1] == int(n == late)
            scattered = wf.scattered_bins(pol, records[n].position)
            assert np.all(np.abs(bins[n][scattered]) > 0.5 * np.abs(bins[n]).max())


def test_filler_points_lie_on_the_constellation():
    chain = tc.TransmitChain()
    _, record = chain.send_symbol((10, 4))
    assert record.filler
    for pol, order in enumerate((10, 4)):
        labels = record.labels[pol]
        assert labels.min() >= 0 and labels.max() < 1 << order
        power = np.mean(np.abs(wf.qam_map(labels, order)) ** 2)
        assert 0.85 < power < 1.15
    _, following = chain.send_symbol((10, 4))
    assert following.filler and np.any(following.labels[0] != record.labels[0])


def test_byte_order_of_the_labels():
    block = np.zeros(100, dtype=np.uint8)
    block[0] = 0b1000_0000
    labels = tc.bytes_to_labels(block, 2)
    assert labels[0] == 0b10 and np.all(labels[1:] == 0)


def test_dac_lanes_carry_a_then_b():
    rng = np.random.default_rng(5)
    words_a = rng.integers(-32768, 32768, 64)
    words_b = rng.integers(-32768, 32768, 64)
    frame, lanes = tc.dac_lanes(words_a, words_b)
    assert list(frame[:8]) == [1, 1, 0, 0, 1, 1, 0, 0]
    for pol, words in enumerate((words_a, words_b)):
        rebuilt = np.zeros(64, dtype=np.int64)
        for lane in range(4):
            for bit in range(4):
                rebuilt |= lanes[4 * pol + lane, bit::4].astype(np.int64) << (15 - 4 * lane - bit)
        np.testing.assert_array_equal(rebuilt, np.asarray(words) & 0xFFFF)


def test_runs_are_deterministic():
    count = 6
    orders = [(8, 8)] * count
    blocks = random_blocks(np.random.default_rng(9), (8, 8), count)
    blocks[2] = (None, None)
    first, _, _ = tc.run(blocks, orders, freq_fields=[(40, -40)] + [(None, None)] * (count - 1))
    second, _, _ = tc.run(blocks, orders, freq_fields=[(40, -40)] + [(None, None)] * (count - 1))
    for pol in range(2):
        np.testing.assert_array_equal(first[pol], second[pol])
    assert first[0].dtype == np.int64 and np.abs(first[0]).max() <= 32767 + 1
    assert len(first[0]) == 4 * wf.SYMBOL_SAMPLES * count


def bus_bytes(chain, data, orders, schedule, blank=(False, False), first=True):
    errors = 0
    for index, value in enumerate(data):
        errors += chain.take_byte(value, first and index == 0, orders, blank, schedule)
    return errors


def test_blocks_waiting_at_a_switch_take_the_next_order():
    # a switch from 16-QAM to 64-QAM lands at cycle 1 (symbol 42)
    rng = np.random.default_rng(13)
    schedule = 6 | 6 << 4 | 1 << 8 | 1 << 16
    chain = tc.TransmitChain(symbol_count=40)
    pairs = [rng.integers(0, 256, 400, dtype=np.uint8), rng.integers(0, 256, 400, dtype=np.uint8),
             rng.integers(0, 256, 600, dtype=np.uint8)]
    for pair in pairs:
        assert bus_bytes(chain, pair, (4, 4), schedule) == 0
    assert [pair[0][0] for pair in chain.pairs] == [(4, 4), (4, 4), (6, 6)]

    records = [chain.send_symbol(orders)[1] for orders in ((4, 4), (4, 4), (6, 6))]
    assert not any(record.filler for record in records)
    np.testing.assert_array_equal(records[2].labels[1], tc.bytes_to_labels(pairs[2][300:], 6))
    assert chain.order_discards == 0


def test_block_steered_past_an_order_switch_is_discarded():
    rng = np.random.default_rng(17)
    schedule = 6 | 6 << 4 | 1 << 8 | 1 << 16
    chain = tc.TransmitChain(symbol_count=41)
    late = rng.integers(0, 256, 400, dtype=np.uint8)

    # B's block of symbol 41 is late, so the pair waits past the switch
    bus_bytes(chain, late[:300], (4, 4), schedule)
    _, record = chain.send_symbol((4, 4))
    assert record.filler and not record.discarded
    bus_bytes(chain, late[300:], (6, 6), schedule, first=False)
    _, record = chain.send_symbol((6, 6))
    assert record.filler and record.discarded
    assert chain.order_discards == 1 and chain.pairs == []

    # the next pair is steered at the new order and sent
    fresh = rng.integers(0, 256, 600, dtype=np.uint8)
    bus_bytes(chain, fresh, (6, 6), 6 | 6 << 4)
    _, record = chain.send_symbol((6, 6))
    assert not record.filler
    np.testing.assert_array_equal(record.labels[0], tc.bytes_to_labels(fresh[:300], 6))


def test_first_byte_out_of_place_drops_the_partial_pair():
    rng = np.random.default_rng(19)
    chain = tc.TransmitChain()
    data = rng.integers(0, 256, 500, dtype=np.uint8)
    assert bus_bytes(chain, data[:200], (2, 2), 2 | 2 << 4) == 0
    assert bus_bytes(chain, data[200:250], (2, 2), 2 | 2 << 4) == 0
    assert bus_bytes(chain, data[250:450], (2, 2), 2 | 2 << 4) == 1
    assert bus_bytes(chain, data[450:], (2, 2), 2 | 2 << 4) == 0
    assert chain.framing_errors == 1 and len(chain.pairs) == 2 and len(chain.partial[0]) == 50
    np.testing.assert_array_equal(np.frombuffer(bytes(chain.pairs[1][1]), np.uint8), data[250:350])

    # a first byte in the B block drops the A block of the same pair
    chain = tc.TransmitChain()
    assert bus_bytes(chain, data[:150], (2, 2), 2 | 2 << 4) == 0
    assert bus_bytes(chain, data[:1], (2, 2), 2 | 2 << 4) == 1
    assert chain.pairs == [] and [len(block) for block in chain.partial] == [1, 0]


def test_blanking_change_sends_the_pairs_steered_before_it():
    rng = np.random.default_rng(23)
    data = rng.integers(0, 256, 600, dtype=np.uint8)
    chain = tc.TransmitChain()
    assert bus_bytes(chain, data[:100], (2, 2), 2 | 2 << 4, blank=(False, True)) == 0
    assert bus_bytes(chain, data[100:300], (2, 2), 2 | 2 << 4) == 0
    assert [pair[0][1] for pair in chain.pairs] == [(False, True), (False, False)]

    # B is sent again, so the A-only pair goes out with B's data bins at zero and the next pair whole
    records = [chain.send_symbol((2, 2))[1] for _ in range(2)]
    assert [(record.filler, record.discarded, record.blanks) for record in records] == [
        (False, False, (False, True)), (False, False, (False, False))]
    np.testing.assert_array_equal(records[0].labels[0], tc.bytes_to_labels(data[:100], 2))
    np.testing.assert_array_equal(records[0].labels[1], np.zeros(wf.DATA_BINS, np.int64))
    np.testing.assert_array_equal(records[1].labels[0], tc.bytes_to_labels(data[100:200], 2))
    np.testing.assert_array_equal(records[1].labels[1], tc.bytes_to_labels(data[200:300], 2))

    # B's blanking starts with a whole pair waiting, so its A block is sent and its B block read and not sent
    assert bus_bytes(chain, data[300:500], (2, 2), 2 | 2 << 4) == 0
    assert bus_bytes(chain, data[500:600], (2, 2), 2 | 2 << 4, blank=(False, True)) == 0
    records = [chain.send_symbol((2, 2), blank=(False, True))[1] for _ in range(2)]
    assert [(record.filler, record.discarded, record.blanks) for record in records] == [
        (False, True, (False, True)), (False, False, (False, True))]
    np.testing.assert_array_equal(records[0].labels[0], tc.bytes_to_labels(data[300:400], 2))
    np.testing.assert_array_equal(records[1].labels[0], tc.bytes_to_labels(data[500:600], 2))

    # a block sent at another order is stale, so the pair is discarded and the symbol is a filler
    assert bus_bytes(chain, data[:200], (2, 2), 2 | 2 << 4) == 0
    _, record = chain.send_symbol((4, 2))
    assert record.filler and record.discarded and chain.pairs == []

    # with both polarizations blanked a symbol carries no data and a byte has no block
    _, record = chain.send_symbol((2, 2), blank=(True, True))
    assert not record.filler
    assert bus_bytes(chain, data[:1], (2, 2), 2 | 2 << 4, blank=(True, True)) == 1


def test_pair_start_without_first_is_dropped_and_counted():
    rng = np.random.default_rng(29)
    data = rng.integers(0, 256, 230, dtype=np.uint8)
    chain = tc.TransmitChain()
    assert bus_bytes(chain, data[:30], (2, 2), 2 | 2 << 4, first=False) == 30
    assert chain.framing_errors == 30 and chain.pairs == [] and chain.partial == [bytearray(), bytearray()]

    # the next byte with first starts the pair as usual
    assert bus_bytes(chain, data[30:230], (2, 2), 2 | 2 << 4) == 0
    assert len(chain.pairs) == 1 and chain.framing_errors == 30
    np.testing.assert_array_equal(np.frombuffer(bytes(chain.pairs[0][1]), np.uint8), data[30:130])


def test_b_blocks_offered_while_b_is_blanked_never_reach_a():
    # the companion keeps offering pairs of an A block and a B block with first on A's first byte only
    rng = np.random.default_rng(31)
    orders = (4, 4)
    blocks = random_blocks(rng, orders, 3)
    chain = tc.TransmitChain()
    errors = 0
    for block_a, block_b in blocks:
        errors += bus_bytes(chain, block_a, orders, 4 | 4 << 4, blank=(False, True))
        errors += bus_bytes(chain, block_b, orders, 4 | 4 << 4, blank=(False, True), first=False)
    assert errors == 3 * 200 and chain.framing_errors == 3 * 200
    assert [pair[0] for pair in chain.pairs] == [((4, 4), (False, True))] * 3

    records = [chain.send_symbol(orders, blank=(False, True))[1] for _ in range(3)]
    assert not any(record.filler for record in records)
    for record, (block_a, _) in zip(records, blocks):
        np.testing.assert_array_equal(record.labels[0], tc.bytes_to_labels(block_a, 4))
        assert not record.labels[1].any()
