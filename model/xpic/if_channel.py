from dataclasses import asdict, dataclass

import numpy as np

from . import channel as ch
from . import link
from . import phase_noise as pn
from . import waveform as wf

IF_RATE = 4 * wf.SAMPLE_RATE
INTERPOLATION = 4
ADC_BITS = 16
FULL_SCALE = 1 << (ADC_BITS - 1)

# placeholder until the transmit_chain model brings its two half-band
# interpolators. kaiser-windowed sinc of 161 taps, 91 dB stopband from
# 16.16 MHz and 0.0003 dB ripple to 11.84 MHz
INTERPOLATOR_HALF = 80
INTERPOLATOR_BETA = 9.0

# band-limited resampler for the channel delays and the adc sampling instants
RESAMPLER_HALF = 8
RESAMPLER_BETA = 12.0
RESAMPLER_CHUNK = 1 << 16

STREAMS = ("data", "channel", "phase", "noise")


def interpolator_taps():
    n = np.arange(-INTERPOLATOR_HALF, INTERPOLATOR_HALF + 1)
    window = np.i0(INTERPOLATOR_BETA * np.sqrt(1 - (n / INTERPOLATOR_HALF) ** 2)) / np.i0(INTERPOLATOR_BETA)
    taps = np.sinc(n / INTERPOLATION) * window
    taps[(n % INTERPOLATION == 0) & (n != 0)] = 0.0
    return taps


INTERPOLATOR = interpolator_taps()


def interpolator_response(frequency):
    """Gain of the interpolator at frequency in cycles per 112 Msps sample,
    normalized to 1 at DC."""
    n = np.arange(-INTERPOLATOR_HALF, INTERPOLATOR_HALF + 1)
    response = np.exp(-2j * np.pi * np.outer(np.atleast_1d(frequency), n)) @ INTERPOLATOR
    return np.real(response) / INTERPOLATION


def resampler_kernel(fraction):
    """Taps at offsets -7 to +8 from floor(t) that give the signal at t, one
    row per fraction, each row summing to one."""
    x = np.arange(-RESAMPLER_HALF + 1, RESAMPLER_HALF + 1)[None, :] - np.asarray(fraction, dtype=float)[:, None]
    window = np.i0(RESAMPLER_BETA * np.sqrt(np.clip(1 - (x / RESAMPLER_HALF) ** 2, 0, None))) / np.i0(RESAMPLER_BETA)
    taps = np.sinc(x) * window
    return taps / taps.sum(axis=1, keepdims=True)


def sample_at(signal, times):
    """Band-limited value of signal at fractional sample times. Samples
    outside the signal are zero."""
    times = np.asarray(times, dtype=float)
    padded = np.concatenate([np.zeros(RESAMPLER_HALF, signal.dtype), signal, np.zeros(RESAMPLER_HALF + 1, signal.dtype)])
    out = np.zeros(len(times), dtype=signal.dtype)
    offsets = np.arange(-RESAMPLER_HALF + 1, RESAMPLER_HALF + 1)
    for begin in range(0, len(times), RESAMPLER_CHUNK):
        chunk = times[begin:begin + RESAMPLER_CHUNK]
        whole = np.floor(chunk)
        taps = resampler_kernel(chunk - whole)
        index = whole.astype(np.int64)[:, None] + offsets[None, :] + RESAMPLER_HALF
        inside = (index >= 0) & (index < len(padded))
        values = np.where(inside, padded[np.clip(index, 0, len(padded) - 1)], 0)
        out[begin:begin + RESAMPLER_CHUNK] = np.sum(taps * values, axis=1)
    return out


def delay(signal, amount):
    """signal delayed by a constant number of samples, same length. Gives
    the same values as sample_at(signal, n - amount)."""
    whole = int(np.ceil(amount))
    taps = resampler_kernel([whole - amount])[0]
    full = np.convolve(signal, taps[::-1])
    index = np.arange(len(signal)) - whole + RESAMPLER_HALF
    inside = (index >= 0) & (index < len(full))
    out = np.zeros_like(signal)
    out[inside] = full[index[inside]]
    return out


@dataclass
class IfChannelConfig:
    symbols: int = 40
    seed: int = 1
    orders: tuple = (10, 10)
    snr_db: float = 38.0
    xpd_db: float = 20.0
    multipath: bool = True
    phase_noise: tuple = ch.OSCILLATORS
    tx_offset_hz: tuple = (0.0, 0.0)
    rx_offset_hz: tuple = (0.0, 0.0)
    adc_ppm: tuple = (0.0, 0.0)
    adc_start: tuple = (0.0, 0.0)
    adc_rms: float = 0.25
    first_position: int = 0
    tx_shift_hz: tuple = ()
    phase_walk: float = 0.0

    def to_json(self):
        return {key: (list(value) if isinstance(value, tuple) else value) for key, value in asdict(self).items()}


@dataclass
class IfChannelResult:
    config: IfChannelConfig
    words: np.ndarray
    clipped: np.ndarray
    tx: np.ndarray
    data: np.ndarray
    labels: np.ndarray
    states: np.ndarray
    response: np.ndarray
    gains: np.ndarray
    gain: float
    noise_rms: float


def path_gains(response):
    """Tap gains of every path, recovered from channel_response by least
    squares against the fixed delays."""
    k = wf.k_of_u(np.arange(wf.USED_BINS))
    delays = np.array(ch.MULTIPATH_DELAYS)
    steering = np.exp(-2j * np.pi * np.outer(delays, k) / wf.FFT_SIZE)
    gains = np.zeros((2, 2, len(delays)), dtype=complex)
    for r in range(2):
        for t in range(2):
            gains[r, t] = np.linalg.lstsq(steering.T, response[r, t], rcond=None)[0]
    return gains


def baseband(tx):
    """28 Msps transmit samples of one polarization, unitary IFFT and prefix."""
    body = np.fft.ifft(wf.used_to_fft(tx), axis=-1) * np.sqrt(wf.FFT_SIZE)
    return np.concatenate([body[:, -wf.PREFIX:], body], axis=1).ravel()


def interpolate(x):
    """28 to 112 Msps, sample m of x on sample 4m of the output."""
    stuffed = np.zeros(INTERPOLATION * len(x), dtype=complex)
    stuffed[::INTERPOLATION] = x
    full = np.convolve(stuffed, INTERPOLATOR)
    return full[INTERPOLATOR_HALF:INTERPOLATOR_HALF + len(stuffed)]


def oscillator_phase(sequence, times):
    """Phase of a 28 Msps phase-noise sequence at 112 Msps times."""
    return np.interp(np.asarray(times) / INTERPOLATION, np.arange(len(sequence)), sequence)


def if_words(config):
    """Both adcs' 16-bit words for the configured symbols and every quantity
    needed to check them."""
    streams = dict(zip(STREAMS, (np.random.default_rng(seed)
                                 for seed in np.random.SeedSequence(config.seed).spawn(len(STREAMS)))))
    n_sym = config.symbols

    # transmit
    tx, data, labels, states = link.transmit(n_sym, config.orders, streams["data"], config.first_position)
    transmitted = [interpolate(baseband(tx[t])) for t in range(2)]
    length = len(transmitted[0])
    dac_time = np.arange(length)

    # oscillators, drawn twice as long since the sequence is circular
    phase_length = length // INTERPOLATION + 64
    phases = {}
    for name in ch.OSCILLATORS:
        if name in config.phase_noise:
            phases[name] = pn.phase_noise(2 * phase_length, streams["phase"])[:phase_length]
        else:
            phases[name] = np.zeros(phase_length)

        if config.phase_walk:
            steps = config.phase_walk * np.sqrt(INTERPOLATION) * streams["phase"].standard_normal(phase_length)
            phases[name] = phases[name] + np.cumsum(steps)

    # fine shift of each symbol, with the phase running on across symbols as the transmit rotator keeps it
    turned = np.zeros((2, length))
    if len(config.tx_shift_hz):
        shift = np.asarray(config.tx_shift_hz, dtype=float)[dac_time // (wf.SYMBOL_SAMPLES * INTERPOLATION)]
        turned[:, 1:] = np.cumsum(shift[:-1], axis=0).T

    for t in range(2):
        tx_phase = oscillator_phase(phases[ch.OSCILLATORS[t]], dac_time)
        tx_phase = tx_phase + 2 * np.pi * config.tx_offset_hz[t] * dac_time / IF_RATE
        if len(config.tx_shift_hz):
            tx_phase = tx_phase + 2 * np.pi * turned[t] / IF_RATE
        transmitted[t] = transmitted[t] * np.exp(1j * tx_phase)

    # 2x2 channel with its path delays
    response = ch.channel_response(streams["channel"], config.xpd_db, config.multipath)
    gains = path_gains(response)
    delays = np.array(ch.MULTIPATH_DELAYS) * INTERPOLATION
    received = np.zeros((2, length), dtype=complex)
    for r in range(2):
        for t in range(2):
            for gain, amount in zip(gains[r, t], delays):
                received[r] += gain * delay(transmitted[t], amount)

    # adc sampling, rx oscillator, up-mix, noise, quantization
    gain = config.adc_rms
    noise_rms = 0.0 if config.snr_db is None else config.adc_rms * 10 ** (-config.snr_db / 20)
    words = []
    clipped = []
    for r in range(2):
        stretch = 1 + config.adc_ppm[r] * 1e-6
        start = config.adc_start[r]
        count = int(np.floor((length - 1 - RESAMPLER_HALF - start) / stretch))
        times = start + np.arange(count) * stretch
        z = sample_at(received[r], times)
        rx_phase = oscillator_phase(phases[ch.OSCILLATORS[2 + r]], times)
        rx_phase = rx_phase + 2 * np.pi * config.rx_offset_hz[r] * times / IF_RATE
        z = z * np.exp(-1j * rx_phase)
        intermediate = gain * np.real(z * np.exp(0.5j * np.pi * times))
        if noise_rms:
            intermediate = intermediate + noise_rms * streams["noise"].standard_normal(count)
        scaled = np.round(intermediate * FULL_SCALE)
        quantized = np.clip(scaled, -FULL_SCALE, FULL_SCALE - 1)
        words.append(quantized.astype(np.int64))
        clipped.append(int(np.count_nonzero(quantized != scaled)))

    count = min(len(w) for w in words)
    return IfChannelResult(
        config=config,
        words=np.array([w[:count] for w in words]),
        clipped=np.array(clipped),
        tx=tx,
        data=data,
        labels=labels,
        states=states,
        response=response,
        gains=gains,
        gain=gain,
        noise_rms=noise_rms,
    )


def spectrum_db(words, segment=4096):
    """Averaged periodogram of real words with a Hann window, in dB relative
    to its own median in the occupied band, and the frequencies in Hz."""
    x = np.asarray(words, dtype=float)
    window = np.hanning(segment)
    count = len(x) // segment
    power = np.zeros(segment // 2 + 1)
    for index in range(count):
        part = x[index * segment:(index + 1) * segment]
        power += np.abs(np.fft.rfft(window * part)) ** 2
    frequency = np.fft.rfftfreq(segment, 1 / IF_RATE)
    inside = np.abs(frequency - IF_RATE / 4) < 0.4 * wf.HALF_USED * wf.BIN_SPACING
    return frequency, 10 * np.log10(power / np.median(power[inside]))
