import json
import math
import random

from block import Block
from dsp import MASK32

FULL_SCALE = 32767

OP_WRITE = 1
OP_READ = 2
OP_READ_NOCHECK = 3
OP_WAIT = 4
OP_SAMPLE_RESET = 5
OP_FABRIC_RESET = 6
OP_READ_ERROR = 7
OP_WRITE_ERROR = 8
OP_END = 15


def load(path):
    with open(path) as handle:
        return json.load(handle)


# SAMPLE STREAM
def samples(case):
    generator = random.Random(case.get("seed", 1))
    stream = []
    impulses = {}
    for segment in case.get("samples", []):
        for impulse in segment.get("impulses", []):
            impulses[impulse["sample"]] = (impulse["i"], impulse["q"])
    for segment in case.get("samples", []):
        gap = segment.get("gap", 16)
        tones = segment.get("tones", [])
        noise = segment.get("noise", 0.0)
        pps_every = segment.get("pps_every", 0)
        for position in range(segment["count"]):
            number = len(stream)
            if isinstance(gap, list):
                cycles = generator.randint(gap[0], gap[1])
            else:
                cycles = gap
            value_i = 0.0
            value_q = 0.0
            for tone in tones:
                angle = 2 * math.pi * tone["freq_hz"] / 68.75e6 * number + tone.get("phase", 0.0)
                value_i += tone["amp"] * FULL_SCALE * math.cos(angle)
                value_q += tone["amp"] * FULL_SCALE * math.sin(angle)
            if noise:
                value_i += noise * FULL_SCALE * (2 * generator.random() - 1)
                value_q += noise * FULL_SCALE * (2 * generator.random() - 1)
            sample_i = clamp16(value_i)
            sample_q = clamp16(value_q)
            if number in impulses:
                sample_i, sample_q = impulses[number]
            pps = 1 if pps_every and position % pps_every == 0 else 0
            stream.append((max(1, cycles), sample_i, sample_q, pps))
    return stream


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


# HOST OPERATIONS
def subband_writes(entry, commits):
    k = entry["k"]
    base = 0x1000 + 0x20 * k
    rcode = {8: 0, 16: 1, 32: 2, 64: 3}[entry["R"]]
    writes = [
        (base + 0x04, rcode | (entry["H"] << 4)),
        (base + 0x08, entry["step"]),
        (base + 0x0C, entry["start"] & MASK32),
        (base + 0x10, (entry["start"] >> 32) & 0xFFFF),
    ]
    segments = entry.get("segments", [])
    if len(segments) > 16:
        raise ValueError(f"subband {k}: more than 16 segments at once")
    count = commits.get(k, 0)
    for segment in segments:
        value = (segment["start"] & ((1 << 48) - 1))
        value |= (segment["freq"] & ((1 << 48) - 1)) << 48
        value |= (segment.get("rate", 0) & MASK32) << 96
        address = 0x8000 + 0x100 * k + 0x10 * (count & 15)
        for word in range(4):
            writes.append((address + 4 * word, (value >> (32 * word)) & MASK32))
        count = (count + 1) & 31
    if segments:
        writes.append((base + 0x14, count))
        commits[k] = count
    if entry.get("enable", True):
        writes.append((base + 0x00, 1))
    return [{"at": entry.get("at", 0), "op": "write", "addr": a, "data": d} for a, d in writes]


def operations(case):
    """Host operations in execution order, each with its trigger."""
    commits = {}
    expanded = []
    order = 0
    for entry in case.get("subbands", []):
        for op in subband_writes(entry, commits):
            expanded.append((op["at"], 0, order, op))
            order += 1
    for op in case.get("ops", []):
        expanded.append((op["at"], 1, order, op))
        order += 1
    expanded.sort(key=lambda item: (item[0], item[1], item[2]))
    return [item[3] for item in expanded]


# SIMULATION
class Run:
    def __init__(self, case, warn=print):
        self.case = case
        self.warn = warn
        self.block = Block(warn=lambda text: warn(f"{case['name']}: {text}"))
        self.stream = samples(case)
        self.host = []

    def execute(self, op, trigger):
        block = self.block
        kind = op["op"]
        address = op.get("addr", 0)
        data = op.get("data", 0)
        size = op.get("size", 4)
        size_field = 0 if size == 4 else size
        if kind == "write":
            accepted = block.write(address, data) if size == 4 else False
            code = OP_WRITE if accepted else OP_WRITE_ERROR
            if op.get("expect_error") and accepted:
                self.warn(f"{self.case['name']}: write 0x{address:04x} expects ERROR, the model gives OKAY")
                code = OP_WRITE_ERROR
            self.host.append((trigger, code, address, data & MASK32, size_field))
        elif kind in ("read", "read_nocheck"):
            value = block.read(address) if size == 4 else None
            if value is None or op.get("expect_error"):
                if value is not None:
                    self.warn(f"{self.case['name']}: read 0x{address:04x} expects ERROR, the model gives OKAY")
                self.host.append((trigger, OP_READ_ERROR, address, 0, size_field))
            elif kind == "read_nocheck":
                self.host.append((trigger, OP_READ_NOCHECK, address, 0, size_field))
            else:
                expected = op.get("expect")
                if expected is None:
                    # The model keeps no engine queues, so a case that overruns them
                    # names ENGINE_OVERRUN in expect_set.
                    expected = value | op.get("expect_set", 0)
                elif expected != value:
                    self.warn(f"{self.case['name']}: read 0x{address:04x} at sample {trigger}: "
                              f"case expects 0x{expected:08x}, model gives 0x{value:08x}")
                self.host.append((trigger, OP_READ, address, expected & MASK32, size_field))
        elif kind == "wait":
            block.wait(data)
            self.host.append((trigger, OP_WAIT, 0, data, size_field))
        elif kind == "sample_reset":
            block.sample_reset(data)
            self.host.append((trigger, OP_SAMPLE_RESET, address, data, size_field))
        elif kind == "fabric_reset":
            block.fabric_reset(data)
            self.host.append((trigger, OP_FABRIC_RESET, address, data, size_field))
        else:
            raise ValueError(f"unknown operation {kind}")

    def simulate(self):
        ops = operations(self.case)
        position = 0
        for number, (gap, sample_i, sample_q, pps) in enumerate(self.stream):
            while position < len(ops) and ops[position]["at"] <= number:
                self.execute(ops[position], number)
                position += 1
            self.block.drive(gap, sample_i, sample_q, pps)
        total = len(self.stream)
        while position < len(ops):
            self.execute(ops[position], total)
            position += 1
        self.block.flush_input()
        self.host.append((total, OP_END, 0, 0, 0))
        return self.block.epochs
