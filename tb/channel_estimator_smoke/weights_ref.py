import numpy as np

from xpic.estimator_integer import W_FRAC
from xpic.estimator_integer import refresh_weights as weights  # noqa: F401

H_FRAC = 17
NOISE_FRAC = 34

MODE_2X2 = 0
MODE_A = 1
MODE_B = 2


def float_weights(h, noise, mode):
    hr = np.array(h[0::2], dtype=float) / 2**H_FRAC
    hi = np.array(h[1::2], dtype=float) / 2**H_FRAC
    c = (hr + 1j * hi).reshape(2, 2)
    sigma = noise / 2**NOISE_FRAC
    w = np.zeros((2, 2), dtype=complex)
    if mode == MODE_2X2:
        gram = c.conj().T @ c + sigma * np.eye(2)
        w = np.linalg.solve(gram, c.conj().T)
    else:
        r = 0 if mode == MODE_A else 1
        w[r, r] = np.conj(c[r, r]) / (np.sum(np.abs(c[r]) ** 2) + sigma)
    return w * 2**W_FRAC

