import numpy as np

import ldpc_matrices

ITERATIONS = 8
MAGNITUDE_LIMIT = 31


class Quantization:
    def __init__(self, channel_limit, message_limit, posterior_limit=None):
        self.channel_limit = channel_limit
        self.message_limit = message_limit
        # None: the posterior is never clipped and must fit eight bits, which is checked
        self.posterior_limit = posterior_limit


BIT_EXACT = Quantization(channel_limit=15, message_limit=9)
FIRST_PLAN = Quantization(channel_limit=31, message_limit=31, posterior_limit=127)


class BoundError(AssertionError):
    pass


def gather_indices(layer, z):
    lanes = np.arange(z)
    return np.array([column * z + (lanes + shift) % z for column, shift in layer], dtype=np.int64)


def decode(channel, z, rate, layers, quantization=BIT_EXACT, iterations=ITERATIONS, trace=None):
    # one codeword per row of channel
    y = np.atleast_2d(np.asarray(channel, dtype=np.int64))
    frames, length = y.shape
    if length != 24 * z:
        raise ValueError(f"{length} LLRs for z={z}")
    limit = quantization.channel_limit
    posterior = np.clip(y, -limit, limit)
    indices = [gather_indices(layer, z) for layer in layers]

    # stored state per layer: min1, min2, idx per lane and the sign of every edge
    stored = [None] * len(layers)
    for iteration in range(iterations):
        for number, layer_indices in enumerate(indices):
            degree = layer_indices.shape[0]
            p = posterior[:, layer_indices]
            if stored[number] is None:
                r_old = np.zeros_like(p)
            else:
                r_old = rebuild_messages(stored[number], degree, quantization.message_limit)
            q = p - r_old
            if quantization.posterior_limit is not None:
                q = np.clip(q, -quantization.posterior_limit, quantization.posterior_limit)
            elif q.min() < -128 or q.max() > 127:
                raise BoundError(f"Q outside eight bits in layer {number}, iteration {iteration}")

            magnitude = np.minimum(np.abs(q), MAGNITUDE_LIMIT)
            negative = q < 0
            index = np.argmin(magnitude, axis=1)
            minimum1 = np.take_along_axis(magnitude, index[:, None, :], axis=1)[:, 0, :]
            masked = magnitude.copy()
            np.put_along_axis(masked, index[:, None, :], MAGNITUDE_LIMIT + 1, axis=1)
            minimum2 = masked.min(axis=1)
            parity = np.bitwise_xor.reduce(negative, axis=1)
            r_negative = negative ^ parity[:, None, :]

            state = (minimum1, minimum2, index, r_negative)
            r_new = rebuild_messages(state, degree, quantization.message_limit)
            p_new = q + r_new
            if quantization.posterior_limit is not None:
                p_new = np.clip(p_new, -quantization.posterior_limit, quantization.posterior_limit)
            elif np.abs(p_new).max() > 127:
                raise BoundError(f"|P| above 127 in layer {number}, iteration {iteration}")
            posterior[:, layer_indices] = p_new
            stored[number] = state
            if trace is not None:
                trace.append((iteration, number, q.copy(), r_new.copy(), p_new.copy()))
    return (posterior < 0).astype(np.uint8), posterior


def rebuild_messages(state, degree, message_limit):
    minimum1, minimum2, index, r_negative = state
    edges = np.arange(degree)[None, :, None]
    chosen = np.where(edges == index[:, None, :], minimum2[:, None, :], minimum1[:, None, :])
    magnitude = np.minimum(np.maximum(chosen - 1, 0), message_limit)
    return np.where(r_negative, -magnitude, magnitude)


def information_bits(hard, z, rate):
    return hard[..., :ldpc_matrices.information_columns(rate) * z]
