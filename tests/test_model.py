import filecmp
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dsp  # noqa: E402
from block import Block  # noqa: E402
from chain import Chain, Stage  # noqa: E402
from engine import run as schedule  # noqa: E402
from scenario import Run  # noqa: E402
from tables import COMP_COEFF, COS_TABLE, SIN_TABLE  # noqa: E402

# Each check returns a list of faults; every test runs it once on the model and once on a
# deliberately wrong input, which must be caught.


# HALFBAND IMPULSE
def halfband_faults(stage_class):
    faults = []
    stage = stage_class(True)
    outputs = [stage.push(1024 if i == 0 else 0) for i in range(10)]
    kept = [y for y in outputs if y is not None]
    if kept != [-32, 288, 288, -32, 0]:
        faults.append(f"even impulse gave {kept}")
    stage = stage_class(True)
    outputs = [stage.push(1024 if i == 1 else 0) for i in range(10)]
    kept = [y for y in outputs if y is not None]
    if kept != [0, 0, 512, 0, 0]:
        faults.append(f"odd impulse gave {kept}")
    return faults


class WrongPhaseStage(Stage):
    def push(self, value):
        self.count += 1
        return Stage.push(self, value)


def test_halfband_impulse():
    assert halfband_faults(Stage) == []
    assert halfband_faults(WrongPhaseStage) != []


# DC THROUGH THE WHOLE BLOCK
def dc_faults(sample_i, sample_q, expected_word):
    case = {"name": "dc", "seed": 1,
            "samples": [{"count": 1200, "gap": 16, "tones": [], "impulses": []}],
            "subbands": [{"k": 3, "R": 8, "H": 0, "step": 0x40000000, "start": 64}],
            "ops": []}
    case["samples"][0]["impulses"] = [{"sample": n, "i": sample_i, "q": sample_q} for n in range(1200)]
    outputs = Run(case, warn=lambda text: None).simulate()[0].outputs[3]
    settled = [word for _, word in outputs[10:]]
    if not settled or any(word != expected_word for word in settled):
        return [f"DC output {sorted(set(settled))[:4]} against {expected_word:#x}"]
    return []


def test_dc_gain():
    # mixer 127938 and -63969, comb 1023504 and -511752, output 15992 and -7996
    word = ((-7996 & 0xFFFF) << 16) | 15992
    assert dc_faults(16000, -8000, word) == []
    assert dc_faults(16000, -8000, word + 1) != []


# TABLES AND PACKAGE
def table_faults(sine, cosine, package_path):
    faults = []
    for index, value in ((0, 0), (64, 50135), (128, 92637), (255, 131006)):
        if sine[index] != value:
            faults.append(f"SIN_TABLE[{index}] = {sine[index]}")
    for index, value in ((0, 131008), (128, 92637), (255, 804)):
        if cosine[index] != value:
            faults.append(f"COS_TABLE[{index}] = {cosine[index]}")
    with open(package_path) as handle:
        text = handle.read()
    numbers = [int(token.split("d")[-1].rstrip(",")) * (-1 if token.startswith("-") else 1)
               for token in text.replace("\n", " ").split() if "'d" in token or "'sd" in token]
    expected = list(sine) + list(cosine) + [c for row in COMP_COEFF for c in row]
    if numbers != expected:
        faults.append("package values differ from the tables")
    return faults


def test_tables():
    package = os.path.join(ROOT, "rtl", "ddc_tables_pkg.sv")
    assert table_faults(SIN_TABLE, COS_TABLE, package) == []
    assert table_faults(COS_TABLE, SIN_TABLE, package) != []
    assert dsp.sincos(0) == (0, 131008)
    assert dsp.sincos(1 << 46) == (131008, 0)
    assert dsp.sincos(2 << 46) == (0, -131008)
    for row in COMP_COEFF:
        assert sum(row) == 65536


# TAGS
def tag_faults(group_delay):
    faults = []
    for rcode, h, step, whole in ((0, 0, 0x40000000, 154.5), (0, 0, 0x80000000, 322.5),
                                  (3, 6, 0x40000000, 85918.5)):
        if group_delay(rcode, h, step) != int(whole * 2 ** 32):
            faults.append(f"G({rcode}, {h}, {step:#x}) = {group_delay(rcode, h, step) / 2 ** 32}")
    return faults


def test_tag_formula():
    assert tag_faults(dsp.group_delay) == []
    assert tag_faults(lambda rcode, h, step: dsp.group_delay(rcode, h, 0x40000000)) != []
    assert dsp.origin_tag(1000, 0, 0, 0x40000000) == int(845.5 * 2 ** 32)
    assert dsp.origin_tag(100, 0, 0, 0x40000000) == (2 ** 80 - int(54.5 * 2 ** 32))
    assert dsp.tag_step(0, 0, 0x40000000) == 16 * 0x40000000 * 8


# HEADER PACKING
def header_faults(header):
    word = header(0x1234, 21, 1, 0, 1, 28, 300, (0xABCDEF012345 << 32) | 0x89ABCDEF)
    if word != 0x89ABCDEF_ABCDEF012345_FF1C_05151234:
        return [f"header {word:#x}"]
    return []


def test_header_packing():
    assert header_faults(dsp.header) == []
    assert header_faults(lambda *fields: dsp.header(*fields[:6], 0, fields[7])) != []
    beats = dsp.payload_beats(list(range(1, 6)))
    assert beats[0] == (4 << 96) | (3 << 64) | (2 << 32) | 1
    assert beats[1] == 5 and beats[2:] == [0] * 5


# PACKETS, DISABLE AND RE-ENABLE
def packet_case():
    return {"name": "packets", "seed": 2,
            "samples": [{"count": 6000, "gap": 16, "tones": [{"freq_hz": 2e5, "amp": 0.25}]}],
            "subbands": [{"k": 9, "R": 8, "H": 0, "step": 0x44000000, "start": 100, "at": 0}],
            "ops": [{"at": 2500, "op": "write", "addr": 0x1000 + 0x20 * 9, "data": 0},
                    {"at": 4000, "op": "write", "addr": 0x1000 + 0x20 * 9, "data": 1}]}


def packet_faults(packets):
    faults = []
    sequences = [p[0] & 0xFFFF for p in packets]
    counts = [(p[0] >> 32) & 255 for p in packets]
    restarts = [(p[0] >> 26) & 1 for p in packets]
    short = [i for i, c in enumerate(counts) if c != 28]
    if len(short) != 1:
        return [f"short packets at {short}"]
    cut = short[0] + 1
    if sequences != list(range(cut)) + list(range(len(packets) - cut)):
        faults.append(f"sequences {sequences}")
    if restarts != [1] + [0] * (cut - 1) + [1] + [0] * (len(packets) - cut - 1):
        faults.append(f"restart flags {restarts}")
    return faults


def test_packets_on_disable_and_enable():
    packets = Run(packet_case(), warn=lambda text: None).simulate()[0].packets[9]
    assert packet_faults(packets) == []
    assert packet_faults(packets[:2] + packets[3:]) != []


# PREDICT SEGMENTS
def late_faults(block_class):
    block = block_class(warn=lambda text: None)
    base = 0x8000 + 0x100 * 4
    starts = [40, 41, 42, 47]
    for e, start in enumerate(starts):
        entry = start | ((1000 * (e + 1)) << 48)
        for w in range(4):
            block.write(base + 0x10 * e + 4 * w, (entry >> (32 * w)) & 0xFFFFFFFF)
    block.write(0x1000 + 0x20 * 4 + 0x14, len(starts))
    applied = []
    for n in range(60):
        before = block.subbands[4].next_valid, block.subbands[4].next_entry
        block.drive(16, 0, 0, 0)
        block.flush_input()
        after = block.subbands[4].next_entry
        if before[0] and (not block.subbands[4].next_valid or after != before[1]):
            applied.append(n)
    # entry 0 on time at 40, then three rotations apart: 43, 46 and 49, all late
    if applied != [40, 43, 46, 49]:
        return [f"segments applied at {applied}"]
    if not block.subbands[4].late_sticky:
        return ["LATE not set"]
    return []


class FastBlock(Block):
    def prefetch(self, sub, now):
        Block.prefetch(self, sub, now)
        sub.usable_from = now


def test_predict_segments_and_late():
    assert late_faults(Block) == []
    assert late_faults(FastBlock) != []


# CHAIN START
def test_first_output_clears_state():
    chain = Chain(0, 1, 0x50000000)
    for value in range(200):
        chain.push(value * 12345, -value * 777)
    fresh = Chain(0, 1, 0x50000000)
    again = Chain(0, 1, 0x50000000)
    assert [fresh.push(v, v) for v in range(50)] == [again.push(v, v) for v in range(50)]


# ENGINE SCHEDULE
# Subband 28 at 2 MS/s among 31 subbands with the prefilter on overran lane 1's
# queue at cycle 32,750 when ring jobs went earliest ring first only.
def test_head_subbands_drain_first():
    configs = [(0, 0, 0x44BE480B if k == 28 else 0x66666667) for k in range(32)]
    engine = schedule(configs, 2100)
    assert engine.overruns == 0 and max(engine.worst_lane) <= 3
    assert schedule(configs, 2100, head_first=False).first_overrun == 32750


# VECTORS
def test_committed_vectors_are_current(tmp_path):
    folder = os.path.join(ROOT, "tests", "cases")
    cases = sorted(name[:-5] for name in os.listdir(folder)
                   if name.endswith(".json") and "samples" in json.load(open(os.path.join(folder, name))))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "run.py"), "--vectors", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    for name in cases:
        committed = os.path.join(ROOT, "tb", "vectors", name)
        compare = filecmp.dircmp(committed, tmp_path / name)
        assert compare.diff_files == [] and compare.left_only == [] and compare.right_only == [], name
        with open(os.path.join(ROOT, "tests", "cases", name + ".json")) as handle:
            assert json.load(handle)["name"] == name


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
