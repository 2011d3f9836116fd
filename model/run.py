import argparse
import glob
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_tables  # noqa: E402
from dsp import INDEX_RATE  # noqa: E402
from scenario import Run, load  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
VECTORS = os.path.join(ROOT, "tb", "vectors")
REPORT = os.path.join(ROOT, "build", "model", "report.txt")


def hex_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def output_msps(epoch):
    """Sum over subbands of packet samples over the time their tags span."""
    total = 0.0
    for packets in epoch.packets:
        full = [p for p in packets if (p[0] >> 32) & 255 == 28]
        if len(full) < 2:
            continue
        tags = [((p[0] >> 48) & ((1 << 48) - 1)) + ((p[0] >> 96) / 2 ** 32) for p in full]
        spacing = (tags[-1] - tags[0]) / (28 * (len(full) - 1))
        span = tags[-1] + 28 * spacing - tags[0]
        total += 28 * len(full) / (span / INDEX_RATE) / 1e6
    return total


def write_vectors(case, run, epochs, root=VECTORS):
    folder = os.path.join(root, case["name"])
    os.makedirs(folder, exist_ok=True)
    samples = [(gap << 48) | (pps << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)
               for gap, i, q, pps in run.stream]
    samples.append(0xFFFF << 48)
    hex_lines(os.path.join(folder, "samples.hex"), samples, 16)
    host = [(trigger << 64) | (op << 60) | (size << 48) | ((addr & 0xFFFF) << 32) | data
            for trigger, op, addr, data, size in run.host]
    hex_lines(os.path.join(folder, "host.hex"), host, 24)
    expect, expect_index, outputs, outputs_index = [], [], [], []
    for epoch in epochs:
        for k in range(32):
            packets = epoch.packets[k]
            expect_index.append((len(expect) // 8 << 16) | len(packets))
            for packet in packets:
                expect += packet
            words = epoch.outputs[k]
            outputs_index.append((len(outputs) << 16) | len(words))
            for tag, word in words:
                outputs.append((k << 120) | ((epoch.number & 255) << 112) | (tag << 32) | word)
    for name, values, digits in (("expect", expect, 32), ("expect_index", expect_index, 8),
                                 ("outputs", outputs, 32), ("outputs_index", outputs_index, 8)):
        hex_lines(os.path.join(folder, name + ".hex"), values, digits)
    if len(expect) // 8 > 0xFFFF or len(outputs) > 0xFFFF:
        raise ValueError(f"{case['name']}: too many packets or outputs for a 16-bit index")
    msps = output_msps(epochs[-1]) if case.get("expect_msps") is not None else 0.0
    params = [len(epochs), len(run.stream), int(round(msps * 1000)), int(bool(case.get("exact", True))),
              case.get("tready", 0), case.get("seed", 1)]
    hex_lines(os.path.join(folder, "params.hex"), params, 8)
    return msps


def summary(case, epochs, msps):
    lines = [f"case {case['name']}: {sum(e.samples for e in epochs)} samples, {len(epochs)} epoch(s)"]
    for epoch in epochs:
        counts = [len(p) for p in epoch.packets]
        outputs = [len(o) for o in epoch.outputs]
        active = [k for k in range(32) if outputs[k]]
        lines.append(f"  epoch {epoch.number}: packets per subband "
                     + " ".join(f"{k}:{counts[k]}" for k in active))
        lines.append(f"  epoch {epoch.number}: {sum(counts)} packets, {sum(outputs)} output samples")
    if msps:
        lines.append(f"  output_msps {msps:.3f}")
    return "\n".join(lines)


# Other checks keep their own JSON inputs in tests/cases; a bench scenario
# is the one kind with a sample stream.
def is_scenario(path):
    with open(path) as handle:
        return "samples" in json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="store_true", help="also print and write the analysis report")
    parser.add_argument("--vectors", default=VECTORS, help="folder for the vectors (default tb/vectors)")
    parser.add_argument("cases", nargs="*", help="case names (default: every bench scenario in tests/cases)")
    args = parser.parse_args()
    gen_tables.main()
    paths = [path for path in sorted(glob.glob(os.path.join(CASES, "*.json"))) if is_scenario(path)]
    if args.cases:
        paths = [os.path.join(CASES, name + ".json") for name in args.cases]
    warnings = []
    for path in paths:
        case = load(path)
        run = Run(case, warn=warnings.append)
        epochs = run.simulate()
        msps = write_vectors(case, run, epochs, args.vectors)
        print(summary(case, epochs, msps))
    for text in warnings:
        print("WARNING " + text)
    if args.report:
        from analysis import report
        text = report()
        os.makedirs(os.path.dirname(REPORT), exist_ok=True)
        with open(REPORT, "w") as handle:
            handle.write(text)
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
