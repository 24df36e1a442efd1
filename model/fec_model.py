import numpy as np

import bcc
import ldpc_decoder
import latency

Z_CODES = {27: 0, 54: 1, 81: 2}
RATE_CODES = {"1/2": 0, "2/3": 1, "3/4": 2, "5/6": 3}
RATE_NAMES = {code: name for name, code in RATE_CODES.items()}
Z_NAMES = {code: z for z, code in Z_CODES.items()}
LLRS_PER_BEAT = 8
BEAT_BITS = 64
SCALED_LIMIT = 31


class Beat:
    def __init__(self, data, last=0, stream=0, descriptor=0):
        self.data = data
        self.last = last
        self.stream = stream
        self.descriptor = descriptor


class OutputBeat:
    def __init__(self, data, last, stream, error=0):
        self.data = data
        self.last = last
        self.stream = stream
        self.error = error

    def fields(self):
        return (self.error, self.last, self.stream, self.data)


def ldpc_descriptor(z, rate):
    return (RATE_CODES[rate] << 21) | (Z_CODES[z] << 19)


def bcc_descriptor(rate, payload_bits):
    return (1 << 23) | (RATE_CODES[rate] << 21) | (payload_bits & 0xFFFF)


def parse_descriptor(descriptor):
    mode = "bcc" if (descriptor >> 23) & 1 else "ldpc"
    rate = RATE_NAMES[(descriptor >> 21) & 3]
    info = {"mode": mode, "rate": rate, "reserved": False}
    if mode == "ldpc":
        z_code = (descriptor >> 19) & 3
        if z_code == 3 or descriptor & 0x7FFFF:
            info["reserved"] = True
            return info
        info["z"] = Z_NAMES[z_code]
        info["llrs"] = 24 * info["z"]
    else:
        payload = descriptor & 0xFFFF
        stages = payload + bcc.TAIL
        if (descriptor >> 16) & 0x1F or payload == 0 or stages % bcc.STAGE_MULTIPLE[rate]:
            info["reserved"] = True
            return info
        info["payload_bits"] = payload
        info["llrs"] = bcc.coded_count(stages, rate)
    info["beats"] = -(-info["llrs"] // LLRS_PER_BEAT)
    return info


def llrs_to_words(llrs):
    values = [int(value) & 0xFF for value in llrs]
    values += [0] * (-len(values) % LLRS_PER_BEAT)
    words = []
    for start in range(0, len(values), LLRS_PER_BEAT):
        word = 0
        for position, value in enumerate(values[start:start + LLRS_PER_BEAT]):
            word |= value << (8 * position)
        words.append(word)
    return words


def words_to_llrs(words):
    llrs = []
    for word in words:
        for position in range(LLRS_PER_BEAT):
            byte = (word >> (8 * position)) & 0xFF
            llrs.append(byte - 256 if byte & 0x80 else byte)
    return np.array(llrs, dtype=np.int64)


def scale(llrs, shift):
    return np.clip(np.asarray(llrs, dtype=np.int64) >> shift, -SCALED_LIMIT, SCALED_LIMIT)


def pack_bits(bits, stream):
    bits = [int(bit) for bit in bits]
    count = -(-len(bits) // BEAT_BITS)
    output = []
    for beat in range(count):
        word = 0
        for position, bit in enumerate(bits[beat * BEAT_BITS:(beat + 1) * BEAT_BITS]):
            word |= bit << position
        output.append(OutputBeat(word, int(beat == count - 1), stream))
    return output


def error_beat(stream):
    return OutputBeat(0, 1, stream, error=1)


class Model:
    def __init__(self, schedule=None):
        self.schedule = schedule if schedule is not None else latency.load_schedule()
        self.records = []

    def decode_ldpc(self, y, z, rate):
        hard, _ = ldpc_decoder.decode(y, z, rate, self.schedule[(z, rate)])
        return ldpc_decoder.information_bits(hard[0], z, rate)

    def decode_bcc(self, y, payload_bits, rate):
        return bcc.decode(y, payload_bits, rate)

    def split(self, beats):
        groups = []
        current = None
        for beat in beats:
            if current is None:
                current = {"info": parse_descriptor(beat.descriptor), "stream": beat.stream, "beats": []}
            current["beats"].append(beat)
            if beat.last:
                groups.append(current)
                current = None
        if current is not None:
            groups.append(current)
        return groups

    def run(self, beats, llr_shift):
        output = []
        self.records = []
        for group in self.split(beats):
            info = group["info"]
            stream = group["stream"]
            count = len(group["beats"])
            ended = bool(group["beats"][-1].last)
            if info["reserved"]:
                outcome = "reserved"
            elif count < info["beats"]:
                outcome = "early" if ended else "unfinished"
            elif count > info["beats"]:
                outcome = "late"
            else:
                outcome = "good"
            # a dropped BCC block of 64 or more payload bits may already have sent beats
            uncertain = (info["mode"] == "bcc" and outcome in ("early", "late")
                         and info["payload_bits"] >= BEAT_BITS)
            self.records.append({"info": info, "stream": stream, "beats": count, "outcome": outcome,
                                 "uncertain": uncertain})

            if outcome == "unfinished":
                break
            if outcome != "good":
                output.append(error_beat(stream))
                continue

            llrs = words_to_llrs([beat.data for beat in group["beats"]])[:info["llrs"]]
            y = scale(llrs, llr_shift)
            if info["mode"] == "ldpc":
                bits = self.decode_ldpc(y, info["z"], info["rate"])
            else:
                bits = self.decode_bcc(y, info["payload_bits"], info["rate"])
            self.records[-1]["bits"] = bits
            output.extend(pack_bits(bits, stream))
        return output
