#!/usr/bin/env python3
import argparse
import sys
import time
from multiprocessing import Pool

import numpy as np

import channel
import fec_model
import ldpc_decoder
import ldpc_matrices
import latency

RATE_VALUES = {"1/2": 0.5, "2/3": 2 / 3, "3/4": 0.75, "5/6": 5 / 6}
DECODERS = ("bit-exact", "first plan", "15/31 clipped", "float min-sum", "float BP")
# natural-LLR offset of the floating-point min-sum, the best of 1/3, 1/2, 2/3 and 1 near threshold
FLOAT_OFFSET = 1.0 / 3.0


def float_layered(llrs, z, layers, check_update, iterations=ldpc_decoder.ITERATIONS):
    posterior = llrs.copy()
    indices = [ldpc_decoder.gather_indices(layer, z) for layer in layers]
    messages = [np.zeros((llrs.shape[0], len(layer), z)) for layer in layers]
    for _ in range(iterations):
        for number, layer_indices in enumerate(indices):
            q = posterior[:, layer_indices] - messages[number]
            r_new = check_update(q)
            posterior[:, layer_indices] = q + r_new
            messages[number] = r_new
    return (posterior < 0).astype(np.uint8)


def offset_min_sum(offset):
    def update(q):
        magnitude = np.abs(q)
        sign = np.where(q < 0, -1.0, 1.0)
        order = np.argsort(magnitude, axis=1)
        smallest = np.take_along_axis(magnitude, order[:, :1, :], axis=1)
        second = np.take_along_axis(magnitude, order[:, 1:2, :], axis=1)
        edges = np.arange(q.shape[1])[None, :, None]
        chosen = np.where(edges == order[:, :1, :], second, smallest)
        parity = np.prod(sign, axis=1, keepdims=True)
        return parity * sign * np.maximum(chosen - offset, 0.0)
    return update


def sum_product(q):
    magnitude = np.clip(np.abs(q), 1e-9, 40.0)
    phi = -np.log(np.tanh(magnitude / 2.0))
    total = phi.sum(axis=1, keepdims=True)
    others = np.clip(total - phi, 1e-12, 40.0)
    sign = np.where(q < 0, -1.0, 1.0)
    parity = np.prod(sign, axis=1, keepdims=True)
    return parity * sign * -np.log(np.tanh(others / 2.0))


# port LLR steps per unit of natural LLR, the best of the sweep for each quantized decoder
SCALES = {
    "bit-exact": {"1/2": 1.5, "5/6": 1.5},
    "first plan": {"1/2": 3.0, "5/6": 2.0},
    "15/31 clipped": {"1/2": 2.5, "5/6": 1.5},
}
QUANTIZATIONS = {
    "bit-exact": ldpc_decoder.BIT_EXACT,
    "first plan": ldpc_decoder.FIRST_PLAN,
    "15/31 clipped": ldpc_decoder.Quantization(channel_limit=15, message_limit=31, posterior_limit=127),
}
BATCH = 500


def run_point(task):
    rate, snr, frames, seed, scales, decoders = task
    z = 81
    base = ldpc_matrices.base_matrix(z, rate)
    layers = latency.load_schedule()[(z, rate)]
    generator = np.random.default_rng(seed)
    information_length = ldpc_matrices.information_columns(rate) * z
    counts = {name: [0, 0] for name in decoders}
    saturated = 0
    done = 0
    while done < frames:
        size = min(BATCH, frames - done)
        information = generator.integers(0, 2, size=(size, information_length), dtype=np.uint8)
        codewords = ldpc_matrices.encode(base, z, information)
        deviation = channel.noise_deviation(snr, RATE_VALUES[rate])
        natural = channel.natural_llrs(channel.transmit(codewords, deviation, generator), deviation)

        hard = {}
        for name in decoders:
            if name in QUANTIZATIONS:
                y = fec_model.scale(channel.quantize(natural, scales[name]), 0)
                hard[name], posterior = ldpc_decoder.decode(y, z, rate, layers, QUANTIZATIONS[name])
                if name == "first plan":
                    saturated += int((np.abs(posterior) >= 127).sum())
            elif name == "float min-sum":
                hard[name] = float_layered(natural, z, layers, offset_min_sum(FLOAT_OFFSET))
            else:
                hard[name] = float_layered(natural, z, layers, sum_product)
        for name in decoders:
            errors = (hard[name][:, :information_length] != information).sum(axis=1)
            counts[name][0] += int((errors > 0).sum())
            counts[name][1] += int(errors.sum())
        done += size
    return rate, snr, frames, information_length, counts, saturated, scales


def sweep(arguments):
    tasks = []
    for number, point in enumerate(arguments.points.split(",")):
        rate, snr = point.split(":")
        for scale in (1.5, 2.0, 2.5, 3.0):
            scales = {name: scale for name in QUANTIZATIONS}
            tasks.append((rate, float(snr), arguments.frames, 1000 + number, scales, tuple(QUANTIZATIONS)))
    with Pool(arguments.threads) as pool:
        results = pool.map(run_point, tasks)
    print("frame error rate against the LLR scale")
    print("rate  Eb/N0  scale  " + "  ".join(f"{name:>13s}" for name in QUANTIZATIONS))
    for rate, snr, frames, length, counts, saturated, scales in results:
        print(f"{rate:4s}  {snr:5.2f}  {scales['bit-exact']:5.1f}  "
              + "  ".join(f"{counts[name][0] / frames:13.2e}" for name in QUANTIZATIONS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=4000)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sweep", action="store_true", help="frame error rate against the LLR scale")
    parser.add_argument("--points", default="1/2:1.5,1/2:1.75,1/2:2.0,1/2:2.25,1/2:2.5,1/2:3.0,1/2:3.5,"
                                            "5/6:3.25,5/6:3.5,5/6:3.75,5/6:4.0,5/6:4.5,5/6:5.0,5/6:5.5")
    arguments = parser.parse_args()
    if arguments.sweep:
        sweep(arguments)
        return 0

    tasks = []
    for number, point in enumerate(arguments.points.split(",")):
        rate, snr = point.split(":")
        scales = {name: SCALES[name][rate] for name in SCALES}
        tasks.append((rate, float(snr), arguments.frames, 1000 + number, scales, DECODERS))
    start = time.time()
    with Pool(arguments.threads) as pool:
        results = pool.map(run_point, tasks)

    print(f"1944-bit codes, eight iterations, {arguments.frames} frames a point, llr_shift 0")
    print("rate  Eb/N0  " + "  ".join(f"{name:>20s}" for name in DECODERS) + "  posteriors at 127")
    for rate, snr, frames, length, counts, saturated, scales in results:
        cells = []
        for name in DECODERS:
            frame_errors, bit_errors = counts[name]
            cells.append(f"{frame_errors / frames:9.2e} {bit_errors / (frames * length):9.2e}")
        print(f"{rate:4s}  {snr:5.2f}  " + "  ".join(f"{cell:>20s}" for cell in cells)
              + f"  {saturated / (frames * 24 * 81):17.2e}")
    print(f"run time {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
