#!/usr/bin/env python3
"""Cases for the LDPC engine unit testbench, and the check of its cycle counts against the latency model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import channel  # noqa: E402
import fec_model  # noqa: E402
import latency  # noqa: E402
import ldpc_matrices  # noqa: E402

RATE_VALUES = {"1/2": 0.5, "2/3": 2 / 3, "3/4": 0.75, "5/6": 5 / 6}
THRESHOLDS = {"1/2": 1.5, "2/3": 2.5, "3/4": 3.0, "5/6": 4.0}
LLR_SCALE = 4
LLR_SHIFT = 1
CODES = [(z, rate) for z in ldpc_matrices.LIFTING_SIZES for rate in ldpc_matrices.RATES]


class Case:
    def __init__(self, seed):
        self.generator = np.random.default_rng(seed)
        self.model = fec_model.Model()
        self.words = []
        self.expected = []

    def header(self, z, rate, stream, beats, reserved=0, error=0):
        fields = (fec_model.RATE_CODES[rate] | (fec_model.Z_CODES[z] << 2) | (stream << 4)
                  | (reserved << 6) | (error << 7) | (beats << 8))
        self.words.append((1, fields))

    def codeword(self, z, rate, snr_db, stream, error=0, staged=None):
        """Staged LLRs are the ingress output: the port LLRs shifted and saturated to +-31."""
        if staged is None:
            base = ldpc_matrices.base_matrix(z, rate)
            information = self.generator.integers(0, 2, size=(1, ldpc_matrices.information_columns(rate) * z),
                                                  dtype=np.uint8)
            codeword = ldpc_matrices.encode(base, z, information)[0]
            port = channel.awgn_llrs(codeword, snr_db, RATE_VALUES[rate], LLR_SCALE, self.generator)
            staged = fec_model.scale(port, LLR_SHIFT)
        beats = fec_model.llrs_to_words(staged)
        self.header(z, rate, stream, len(beats), error=error)
        self.words += [(0, word) for word in beats]
        if error:
            self.expect_error(stream)
        else:
            bits = self.model.decode_ldpc(np.asarray(staged, dtype=np.int64), z, rate)
            self.expect_bits(stream, bits)

    def reserved(self, stream, beats):
        self.header(27, "1/2", stream, beats, reserved=1)
        self.words += [(0, int(word)) for word in self.generator.integers(0, 1 << 63, size=beats, dtype=np.uint64)]
        self.expect_error(stream)

    def expect_bits(self, stream, bits):
        self.expected.append((1, (stream << 15) | len(bits)))
        for start in range(0, len(bits), 64):
            word = 0
            for position, bit in enumerate(bits[start:start + 64]):
                word |= int(bit) << position
            self.expected.append((0, word))

    def expect_error(self, stream):
        self.expected.append((1, (1 << 17) | (stream << 15)))

    def write(self, folder, name):
        for suffix, words in (("in", self.words), ("expect", self.expected)):
            with open(os.path.join(folder, f"{name}.{suffix}.hex"), "w") as handle:
                for tag, value in words + [(0xFF, 0)]:
                    handle.write(f"{tag:02x}{value:016x}\n")


def build(name, seed):
    case = Case(seed)
    if name == "rates":
        stream = 0
        for z, rate in CODES:
            for snr in (THRESHOLDS[rate] + 1.5, THRESHOLDS[rate] - 0.5):
                case.codeword(z, rate, snr, stream % 4)
                stream += 1
    elif name == "workload":
        for number in range(8):
            case.codeword(81, "5/6", 5.0, number % 4)
    elif name == "latency":
        for rate in ldpc_matrices.RATES:
            for number in range(3):
                case.codeword(81, rate, THRESHOLDS[rate] + 0.5, number)
    elif name == "mixed":
        for number in range(48):
            z, rate = CODES[int(case.generator.integers(0, len(CODES)))]
            stream = int(case.generator.integers(0, 4))
            kind = case.generator.random()
            if kind < 0.1:
                case.reserved(stream, int(case.generator.integers(1, 6)))
            else:
                snr = THRESHOLDS[rate] + float(case.generator.uniform(-1.0, 2.0))
                case.codeword(z, rate, snr, stream, error=int(kind > 0.85))
    elif name == "rail":
        # staged values at the rails and beyond the ingress range, which the loader saturates too
        for z, rate in CODES:
            length = 24 * z
            rails = case.generator.choice([-31, 31, -128, 127, -16, 16, 15, -15, 0], size=length)
            case.codeword(z, rate, 0.0, z % 4, staged=rails)
    else:
        raise SystemExit("unknown case " + name)
    return case


def check_timing(path):
    """Decode cycles and the first output read must equal the latency model; latency must be fixed."""
    schedule = latency.load_schedule()
    rows = {}
    failures = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            values = {fields[position]: int(fields[position + 1]) for position in range(0, len(fields), 2)}
            code = values["code"]
            key = (fec_model.Z_NAMES[(code >> 2) & 3], fec_model.RATE_NAMES[code & 3])
            rows.setdefault(key, []).append(values)
    print("| z | rate | codewords | start | decode | model | first output read | model | latency | model |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for z, rate in CODES:
        if (z, rate) not in rows:
            continue
        layers = schedule[(z, rate)]
        columns = ldpc_matrices.information_columns(rate)
        timing = latency.decode_timing(layers)
        output = latency.output_pass(timing, z, columns)
        figures = latency.figures(layers, z, columns)
        measured = set()
        for values in rows[(z, rate)]:
            first = values["first_read"]
            measured.add((first - values["accepted"], values["last_write"] - first + 1,
                          values["first_output_read"] - first,
                          values["last_beat"] + latency.PACKER_TO_PORT - values["accepted"]))
        for start, decode, first_output, total in sorted(measured):
            print(f"| {z} | {rate} | {len(rows[(z, rate)])} | {start} | {decode} | {figures['decode_cycles']} | "
                  f"{first_output} | {output['first_read']} | {total} | {figures['latency']} |")
            if decode != figures["decode_cycles"] or first_output != output["first_read"]:
                failures += 1
        if len(measured) != 1:
            print(f"z={z} rate {rate}: latency is not fixed")
            failures += 1
    print("timing", "FAIL" if failures else "PASS")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=".")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--timing", help="timing file of a run with the packer always ready")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    if arguments.timing:
        return 1 if check_timing(arguments.timing) else 0
    for name in arguments.cases:
        case = build(name, arguments.seed)
        case.write(arguments.out, name)
        print(f"{name}: {sum(1 for tag, _ in case.expected if tag == 1)} codewords, "
              f"{sum(1 for tag, _ in case.words if tag == 0)} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
