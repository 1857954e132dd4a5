"""Parameters of the two channels of the link for channel.cpp, drawn with the model's channel."""
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from xpic import channel as ch  # noqa: E402
from xpic import if_channel as ic  # noqa: E402
from xpic import phase_noise as pn  # noqa: E402
from xpic import waveform as wf  # noqa: E402

LIGHT_KM_PER_S = 299_792.458

# DAC words in units of the model's unitary baseband. The chain's complex sample is 2^8 times the
# unnormalized inverse DFT in s16.15, that is sqrt(512) / 128 times the unitary one.
DAC_TO_MODEL = 128.0 / (32768.0 * np.sqrt(wf.FFT_SIZE))

# circular phase-noise sequences at 28 Msps, 37.4 ms long
PHASE_LENGTH = 1 << 20

# Direction 0 runs from the near end's DAC to the far end's ADCs, direction 1 back. Each direction has
# the transmit oscillators of its sending end and the receive oscillators of its receiving end. The
# transmit pairs differ by 92 kHz, the largest difference the link chapter assumes.
TX_OFFSET_HZ = ((46.0e3, -46.0e3), (-40.0e3, 52.0e3))
RX_OFFSET_HZ = ((-21.0e3, 33.0e3), (18.0e3, -27.0e3))


def write(folder, seed=1, snr_db=38.0, xpd_db=20.0, multipath=True, phase_noise=True, hop_km=20.0,
          tx_offset_hz=TX_OFFSET_HZ, rx_offset_hz=RX_OFFSET_HZ):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    adc_rms = 0.25
    noise_rms = adc_rms * 10 ** (-snr_db / 20)
    propagation_ps = hop_km / LIGHT_KM_PER_S * 1e12
    lines = []
    summary = {"seed": seed, "snr_db": snr_db, "xpd_db": xpd_db, "multipath": multipath, "phase_noise": phase_noise,
               "hop_km": hop_km, "propagation_us": propagation_ps / 1e6, "adc_rms": adc_rms,
               "tx_offset_hz": [list(pair) for pair in tx_offset_hz], "rx_offset_hz": [list(pair) for pair in rx_offset_hz],
               "phase_length": PHASE_LENGTH, "directions": []}
    for direction in range(2):
        streams = [np.random.default_rng(s) for s in np.random.SeedSequence([seed, direction]).spawn(3)]
        response = ch.channel_response(streams[0], xpd_db, multipath)
        gains = ic.path_gains(response)
        delays = ch.MULTIPATH_DELAYS if multipath else (0.0,)
        for r in range(2):
            for t in range(2):
                for p in range(len(ch.MULTIPATH_DELAYS)):
                    gain = gains[r, t, p] if p < len(delays) else 0.0
                    lines.append(f"path {direction} {r} {t} {4 * ch.MULTIPATH_DELAYS[p]:.6f} "
                                 f"{gain.real:.12e} {gain.imag:.12e}")
        lines.append(f"tx_offset_hz {direction} {tx_offset_hz[direction][0]:.3f} {tx_offset_hz[direction][1]:.3f}")
        lines.append(f"rx_offset_hz {direction} {rx_offset_hz[direction][0]:.3f} {rx_offset_hz[direction][1]:.3f}")
        lines.append(f"propagation_ps {direction} {propagation_ps:.3f}")
        lines.append(f"noise_rms {direction} {noise_rms:.12e}")
        lines.append(f"adc_rms {direction} {adc_rms:.12e}")
        lines.append(f"scale {direction} {DAC_TO_MODEL:.12e}")
        lines.append(f"seed {direction} {seed * 7919 + direction}")
        rms = []
        for which, name in enumerate(ch.OSCILLATORS):
            if phase_noise:
                sequence = pn.phase_noise(PHASE_LENGTH, streams[1]).astype(np.float32)
                path = folder / f"phase_{direction}_{name}.f32"
                sequence.tofile(path)
                lines.append(f"phase {direction} {which} {PHASE_LENGTH} {path}")
                rms.append(float(np.degrees(np.std(sequence))))
        lines.append(f"ready {direction}")
        summary["directions"].append({
            "response_power_db": [[float(10 * np.log10(np.mean(np.abs(response[r, t]) ** 2))) for t in range(2)]
                                  for r in range(2)],
            "phase_rms_deg": rms})
    (folder / "channel.txt").write_text("\n".join(lines) + "\n")
    (folder / "channel.json").write_text(json.dumps(summary, indent=1) + "\n")
    return folder / "channel.txt", summary
