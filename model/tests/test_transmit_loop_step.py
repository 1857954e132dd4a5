import numpy as np
import pytest

from xpic import if_channel as ic
from xpic import receive_chain as rc
from xpic import service_link as sl
from xpic import transmit_chain as tc
from xpic import waveform as wf
from xpic.estimator_integer import IntegerEstimator

# far transmitters 17 kHz apart and a first correction of 266 field units (7.10 kHz) on each, which turns
# the transmit phase by 52 degrees a symbol when it is applied at one symbol start
OFFSETS_HZ = (8.5e3, -8.5e3)
FIELD = 266
STEP_SYMBOL = 60
SYMBOLS = 180
PHASE_WALK = 1e-4


def far_shifts():
    """Shift of both far transmitters in each symbol, from the far end's TxService given the correction."""
    service = sl.TxService()
    shift = [0, 0]
    shifts = []
    for n in range(SYMBOLS):
        if n == STEP_SYMBOL:
            service.far_frame(0, -FIELD)
            service.far_frame(1, FIELD)
        started = service.symbol_start()
        if started.freq_load:
            shift = [tc.add_shift(shift[pol], started.freq_fields[pol]) for pol in range(2)]
        shifts.append(tuple(value * wf.NCO_STEP_HZ for value in shift))
    return shifts


def run_link():
    """The link through the step, and for each symbol pair from the first one the estimator's record, the
    soft-symbol words after three passes and the noise estimate."""
    shifts = far_shifts()
    config = ic.IfChannelConfig(symbols=SYMBOLS, orders=(2, 2), snr_db=None, xpd_db=21.0, phase_noise=(),
                                tx_offset_hz=OFFSETS_HZ, tx_shift_hz=tuple(shifts), phase_walk=PHASE_WALK)
    channel = ic.if_words(config)
    runs = rc.run_chain(channel)
    by_symbol, symbols = rc.consecutive_pairs(channel, runs)
    estimator = IntegerEstimator()
    steps = []
    for index, n in enumerate(symbols):
        fd_re = np.array([by_symbol[r][n].fd_i for r in range(2)], dtype=np.int64)
        fd_im = np.array([by_symbol[r][n].fd_q for r in range(2)], dtype=np.int64)
        slips = np.array([by_symbol[r][n].slip for r in range(2)])
        record = estimator.process((fd_re, fd_im), slips, n % wf.PILOT_CYCLE, symbol=index, orders=(2, 2))
        _, words, _ = rc.passes_and_words(record)
        steps.append({"symbol": n, "record": record, "words": words, "noise": estimator.noise})
    return channel, shifts, steps


@pytest.fixture(scope="module")
def stepped_link():
    return run_link()


def test_the_correction_ramps(stepped_link):
    _, shifts, _ = stepped_link
    last = np.array(shifts[-1]) / wf.NCO_STEP_HZ
    moves = np.abs(np.diff(np.array(shifts) / wf.NCO_STEP_HZ, axis=0))
    assert tuple(last) == (-FIELD * wf.FREQ_LSB_NCO_STEPS, FIELD * wf.FREQ_LSB_NCO_STEPS)
    assert moves.max() == sl.RAMP_FIELD * wf.FREQ_LSB_NCO_STEPS


def test_qpsk_stays_right_through_the_step(stepped_link):
    channel, _, steps = stepped_link
    wrong = []
    checked = 0
    for step in steps:
        n = step["symbol"]
        if n < STEP_SYMBOL - 4:
            continue
        checked += 1
        if step["record"]["filler"] or len(step["words"]) != 2 * wf.DATA_BINS:
            wrong.append((n, "filler"))
            continue
        for t in range(2):
            stream = np.array(step["words"][t * wf.DATA_BINS:(t + 1) * wf.DATA_BINS], dtype=np.int64)
            llr = (stream[:, None] >> (3 * np.arange(2))) & 7
            llr = np.where(llr > 3, llr - 8, llr)
            sent = wf.labels_to_bits(channel.labels[t, n], 2)
            bad = int(np.count_nonzero((llr == 0) | ((llr > 0) != (sent == 0))))
            if bad:
                wrong.append((n, t, bad))
    assert checked == steps[-1]["symbol"] - STEP_SYMBOL + 5 and steps[-1]["symbol"] >= SYMBOLS - 4
    assert not wrong, f"{len(wrong)} filler flags and streams with LLRs wrong or zero, first {wrong[:4]}"


def test_noise_estimate_recovers_after_the_ramp(stepped_link):
    _, shifts, steps = stepped_link
    noise = {step["symbol"]: step["noise"] for step in steps}
    before = noise[STEP_SYMBOL - 1]
    ramp_end = max(n for n in range(1, SYMBOLS) if shifts[n] != shifts[n - 1])
    after = [noise[n] for n in noise if n >= ramp_end + wf.PILOT_CYCLE]
    assert after and max(after) <= before, (before, max(noise.values()), after[-1:])
