import math

import numpy as np

import engine as schedule
from chain import Chain
from dsp import INDEX_RATE, MASK38, comb_shift, mix, prefilter_on
from tables import COMP_COEFF, comp_class

RATIOS = (0.5, 0.624, 0.626, 0.931, 1.0)
PASSBAND = 0.35
BANKS = 8
BANK_WORDS = 8


def step_for(rho):
    return min(0x80000000, max(0x40000000, round(2 ** 30 / rho)))


# FREQUENCY RESPONSES
def cic_gain(f, r):
    x = np.pi * np.asarray(f, dtype=float)
    den = r * np.sin(x)
    num = np.sin(x * r)
    small = np.abs(den) < 1e-12
    ratio = np.where(small, 1.0, num / np.where(small, 1.0, den))
    return np.abs(ratio) ** 3


def halfband_gain(nu):
    nu = np.asarray(nu, dtype=float)
    return np.abs(16 + 18 * np.cos(2 * np.pi * nu) - 2 * np.cos(6 * np.pi * nu)) / 32


def compensation_gain(nu, h):
    coefficients = COMP_COEFF[comp_class(h)]
    nu = np.asarray(nu, dtype=float)
    total = np.zeros_like(nu)
    for j, c in enumerate(coefficients):
        total += 2 * c * np.cos(2 * np.pi * nu * (7.5 - j))
    return np.abs(total) / 2 ** 17


def _lagrange_table():
    # continuous kernel of the cubic interpolator, even in t
    t = np.linspace(0.0, 2.0, 4001)
    mu = t - 1
    kernel = np.where(t < 1, (t + 1) * (t - 1) * (t - 2) / 2, -mu * (mu - 1) * (mu - 2) / 6)
    grid = np.linspace(0.0, 12.0, 12001)
    dt = t[1] - t[0]
    weights = np.full_like(t, dt)
    weights[0] = weights[-1] = dt / 2
    values = 2 * (np.cos(2 * np.pi * np.outer(grid, t)) @ (kernel * weights))
    return grid, np.abs(values)


LAGRANGE_GRID, LAGRANGE_VALUES = _lagrange_table()


def lagrange_gain(f):
    return np.interp(np.abs(f), LAGRANGE_GRID, LAGRANGE_VALUES, right=0.0)


class Configuration:
    def __init__(self, r, h, rho, prefilter=None):
        self.r = r
        self.h = h
        self.rho = rho
        self.step = step_for(rho)
        self.prefilter = prefilter_on(self.step, h) if prefilter is None else prefilter
        self.d = r << h
        self.input_rate = INDEX_RATE / self.d
        self.resampled_rate = self.input_rate * 2 ** 30 / self.step
        self.output_rate = self.resampled_rate / 4

    def front(self, f):
        """Gain from the mixer output to the resampler input (f in Hz)."""
        gain = cic_gain(f / INDEX_RATE, self.r)
        for stage in range(self.h):
            gain = gain * halfband_gain(f / (INDEX_RATE / (self.r << stage)))
        if self.prefilter:
            gain = gain * halfband_gain(f / self.input_rate)
        return gain

    def back(self, g):
        """Gain from the resampler output to the final output (g in Hz)."""
        return halfband_gain(g / self.resampled_rate) * compensation_gain(g / (self.resampled_rate / 2), self.h)

    def through(self, f):
        return self.front(f) * lagrange_gain(f / self.input_rate) * self.back(f)

    def ripple(self):
        nu = np.linspace(0, PASSBAND, 141) * self.output_rate
        gain = self.through(nu)
        return 20 * math.log10(gain.max() / gain.min())

    def folded(self, bins=9):
        """Worst alias into the passband and worst resampler image, both in dB below the signal."""
        worst_alias = 0.0
        worst_image = 0.0
        f_u = self.input_rate
        f_o = self.output_rate
        lags = np.arange(-(self.d // 2) - 1, self.d // 2 + 2)
        for nu in np.linspace(0, PASSBAND, bins) * f_o:
            reach = int(6 * f_u / f_o) + 2
            g = nu + np.arange(-reach, reach + 1) * f_o
            g = g[np.abs(g) <= 6 * f_u]
            base = (g + f_u / 2) % f_u - f_u / 2
            f = base[:, None] + lags[None, :] * f_u
            inside = np.abs(f) <= INDEX_RATE / 2
            gain = self.front(f) * (lagrange_gain(g / f_u) * self.back(g))[:, None]
            gain = np.where(inside, gain, 0.0)
            wanted = (np.abs(g - nu) < 1e-6 * f_o)[:, None] & (np.abs(f - nu) < 1e-6 * f_o)
            signal = float(self.through(np.array([nu]))[0])
            alias = np.where(wanted, 0.0, gain)
            worst_alias = max(worst_alias, float(alias.max()) / signal)
        for nu in np.linspace(-PASSBAND, PASSBAND, 2 * bins - 1) * f_o:
            signal = float(self.through(np.array([nu]))[0])
            m = np.array([m for m in range(-6, 7) if m != 0])
            g = nu + m * f_u
            image = lagrange_gain(g / f_u) * self.back(g) * self.front(np.array([nu]))[0]
            worst_image = max(worst_image, float(image.max()) / signal)
        return -20 * math.log10(max(worst_alias, 1e-12)), -20 * math.log10(max(worst_image, 1e-12))


# BIT-EXACT MEASUREMENT
def run_chain(config, tones, count):
    """Tones as (Hz relative to the subband centre, amplitude of full scale); returns complex outputs."""
    chain = Chain((config.r // 8).bit_length() - 1, config.h, config.step, prefilter=config.prefilter)
    integ = [0] * 6
    outputs = []
    n = np.arange(count)
    values = sum(a * 32767 * np.exp(2j * np.pi * f / INDEX_RATE * n) for f, a in tones)
    samples_i = np.round(values.real).astype(int).tolist()
    samples_q = np.round(values.imag).astype(int).tolist()
    for n in range(count):
        sample_i = samples_i[n]
        sample_q = samples_q[n]
        mix_i, mix_q = mix(sample_i, sample_q, 0, 131008)
        integ[0] = (integ[0] + mix_i) & MASK38
        integ[1] = (integ[1] + integ[0]) & MASK38
        integ[2] = (integ[2] + integ[1]) & MASK38
        integ[3] = (integ[3] + mix_q) & MASK38
        integ[4] = (integ[4] + integ[3]) & MASK38
        integ[5] = (integ[5] + integ[4]) & MASK38
        if n % config.r == 0:
            for word in chain.push(integ[2], integ[5]):
                out_i = word & 0xFFFF
                out_q = word >> 16
                out_i -= (out_i >> 15) << 16
                out_q -= (out_q >> 15) << 16
                outputs.append(complex(out_i, out_q))
    return np.array(outputs)


def tone_level(outputs, f, config):
    """Amplitude of the component at f (Hz, folded into the output band), relative to full scale."""
    x = outputs[len(outputs) // 8:]
    n = np.arange(len(x))
    nu = ((f / config.output_rate) + 0.5) % 1.0 - 0.5
    window = np.blackman(len(x))
    probe = np.exp(-2j * np.pi * nu * n)
    return abs(np.sum(x * window * probe)) / np.sum(window) / 32767


def spurious(outputs, tones, config):
    """Largest component that is not one of the tones, in dB below the strongest tone."""
    x = outputs[len(outputs) // 8:]
    window = np.blackman(len(x))
    spectrum = np.abs(np.fft.fft(x * window)) / np.sum(window) / 32767
    nu = np.fft.fftfreq(len(x))
    mask = np.ones(len(x), dtype=bool)
    for f, _ in tones:
        centre = ((f / config.output_rate) + 0.5) % 1.0 - 0.5
        mask &= np.abs((nu - centre + 0.5) % 1.0 - 0.5) > 8.0 / len(x)
    return 20 * math.log10(spectrum.max() / spectrum[mask].max())


# HISTORY WORDS AND BANKS
def allocate(h, prefilter):
    """Place every stage's history words of one subband in the eight banks."""
    load = [0] * BANKS
    stages = []

    def take(count):
        banks = sorted(range(BANKS), key=lambda b: (load[b], b))[:count]
        for b in banks:
            load[b] += 1
        return banks

    compensation = []
    for slot in range(16):
        compensation.append(slot % BANKS)
        load[slot % BANKS] += 1
    names = [f"HB{i + 1}" for i in range(h)]
    if prefilter:
        names.append("PRE")
    names.append("RES")
    names.append("HB7")
    for name in names:
        if name == "RES":
            stages.append((name, take(4)))
        elif name == "PRE":
            stages.append((name, take(6)))
        else:
            stages.append((name, take(6)))
    stages.append(("COMP", compensation))
    return stages, load


def job_reads(name, banks, phase):
    """Banks read by one job of a stage at ring phase `phase`."""
    if name.startswith("HB"):
        even = banks[:3]
        odd = banks[3:]
        return [even[0], even[1], even[2], odd[(phase - 2) % 3]]
    if name == "PRE":
        return [banks[(phase - d) % 6] for d in (2, 3, 4, 6)]
    if name == "RES":
        return [banks[(phase + d) % 4] for d in (-1, 0, 1)]
    even = banks[:8]
    odd = banks[8:]
    return [even[i % 8] for i in range(phase - 7, phase)] + [odd[i % 8] for i in range(phase - 8, phase)]


def bank_check(h, prefilter):
    stages, load = allocate(h, prefilter)
    conflicts = 0
    worst_comp = 0
    for name, banks in stages:
        for phase in range(48):
            reads = job_reads(name, banks, phase)
            most = max(reads.count(b) for b in set(reads))
            if name == "COMP":
                worst_comp = max(worst_comp, most)
                conflicts += most > 2
            else:
                conflicts += most > 1
    words = {name: len(banks) for name, banks in stages}
    return words, load, conflicts, worst_comp


# ENGINE LOAD
def mean_load(r, h, rho, prefilter=None):
    """Issue cycles per cycle with all 32 subbands at one configuration (comb 1, compensation 2)."""
    config = Configuration(r, h, rho, prefilter)
    per_cic = 1.0
    rate = 1.0
    for _ in range(h):
        rate /= 2
        per_cic += rate
    if config.prefilter:
        per_cic += rate
    resampled = rate * 2 ** 30 / config.step
    per_cic += resampled + resampled / 2 + 2 * resampled / 4
    return 32 * per_cic / (16 * r)


# REPORT
def report():
    lines = []
    add = lines.append
    add("FILTER RESPONSES")
    add("Gains are magnitudes from the mixer output to the final output, passband +-0.35 of the output rate.")
    add("Alias: worst component folded into the passband from outside it, dB below the signal.")
    add("Image: worst resampler image of an in-band tone anywhere in the output band, dB below the signal.")
    add(" R  H   rho    pre  out rate     ripple dB  alias dB  image dB")
    summary = {}
    for r in (8, 16, 32, 64):
        for h in range(7):
            for rho in RATIOS:
                config = Configuration(r, h, rho)
                ripple = config.ripple()
                alias, image = config.folded()
                add(f"{r:2d}  {h}  {rho:5.3f}  {'on ' if config.prefilter else 'off'}  "
                    f"{config.output_rate / 1e3:9.3f} k  {ripple:8.3f}  {alias:8.1f}  {image:8.1f}")
                key = comp_class(h)
                worst = summary.get(key, (0.0, 1e9, 1e9))
                summary[key] = (max(worst[0], ripple), min(worst[1], alias), min(worst[2], image))
    add("")
    add("Worst figures by compensation class (every R, rho 0.5 to 1):")
    add(" class  ripple dB  alias dB  image dB")
    for key in sorted(summary):
        ripple, alias, image = summary[key]
        add(f"   {key}    {ripple:7.3f}  {alias:8.1f}  {image:8.1f}")
    add("")
    add("Without the prefilter (for comparison only, rho below 0.6):")
    add(" R  H   rho    alias dB  image dB")
    for r in (8, 64):
        for h in (0, 3):
            for rho in (0.5, 0.512, 0.624):
                alias, image = Configuration(r, h, rho, prefilter=False).folded()
                add(f"{r:2d}  {h}  {rho:5.3f}  {alias:8.1f}  {image:8.1f}")
    add("")
    add("Prefilter threshold: STEP > 0x66666666 turns it on below rho = 0.625. Alias rejection in dB")
    add("without and with it above that threshold, and the engine load with all 32 subbands at R = 8, H = 0:")
    add(" rho    R 8 H 0 off/on   R 8 H 3 off/on   R 16 H 1 off/on   load off/on")
    for rho in (0.63, 0.7, 0.8, 0.85, 0.88, 0.9):
        cells = []
        for r, h in ((8, 0), (8, 3), (16, 1)):
            off = Configuration(r, h, rho, prefilter=False).folded()[0]
            on = Configuration(r, h, rho, prefilter=True).folded()[0]
            cells.append(f"{off:5.1f} / {on:4.1f}")
        load_off = 100 * mean_load(8, 0, rho, False)
        load_on = 100 * mean_load(8, 0, rho, True)
        add(f" {rho:4.2f}   {cells[0]}     {cells[1]}     {cells[2]}      {load_off:4.1f}% / {load_on:4.1f}%")
    add("")
    add("ALIAS CASE OF THE DESIGN REVIEW (bit-exact chain)")
    add("R = 8, H = 0, rho = 0.512 (1.1 MS/s): tone of 0.5 full scale 4.2 MHz above the centre,")
    add("wanted tone of 0.01 full scale 0.1 MHz above it; the strong tone folds to -0.2 MHz.")
    for prefilter in (True, False):
        config = Configuration(8, 0, 0.512, prefilter)
        tones = [(4.2e6, 0.5), (0.1e6, 0.01)]
        outputs = run_chain(config, tones, 64 * 1100)
        folded = tone_level(outputs, 4.2e6, config)
        wanted = tone_level(outputs, 0.1e6, config)
        analytic = config.through(np.array([0.0]))[0]
        add(f"  prefilter {'on ' if prefilter else 'off'}: alias {20 * math.log10(folded / 0.5):6.1f} dBc "
            f"of the strong tone, wanted tone {20 * math.log10(wanted / 0.01):5.2f} dB "
            f"(DC gain {analytic:.4f})")
    add("")
    add("RESAMPLER SPURIOUS LEVEL (bit-exact chain, single tone of 0.5 full scale)")
    for r, h, rho in ((8, 0, 0.931), (8, 0, 1.0), (8, 0, 0.601), (8, 0, 0.5), (16, 2, 0.7)):
        config = Configuration(r, h, rho)
        for fraction in (0.1, 0.35):
            f = fraction * config.output_rate
            outputs = run_chain(config, [(f, 0.5)], int(600 * 4 * config.d / rho))
            gain = tone_level(outputs, f, config) / 0.5
            add(f"  R {r:2d} H {h} rho {rho:5.3f}, tone at {fraction:.2f} of the output rate: "
                f"gain {20 * math.log10(gain):6.3f} dB, largest other component {spurious(outputs, [(f, 0.5)], config):5.1f} dB below")
    add("")
    add("HISTORY WORDS AND BANK CONFLICTS")
    add("Per subband: 8 words in each of 8 banks. Halfband: 3 even and 3 odd words, the even ones in")
    add("three banks and the odd ones in banks the even ones do not use. Prefilter: 6 words in 6 banks.")
    add("Resampler: 4 words in 4 banks. Compensation: 8 even and 8 odd words, two in every bank, read")
    add("in two cycles. A ring of 18 compensation words cannot be placed: 18 words put three in some")
    add("bank, and some job then reads all three (checked over every ring phase and every triple).")
    add(" H  pre  words by stage                                   total  per bank  conflicts  comp reads/bank")
    for h in range(7):
        for prefilter in ((False, True) if h < 6 else (False,)):
            words, load, conflicts, worst_comp = bank_check(h, prefilter)
            listing = " ".join(f"{name}:{count}" for name, count in words.items())
            add(f" {h}  {'on ' if prefilter else 'off'}  {listing:48s}  {sum(words.values()):3d}    "
                f"{max(load):2d} max   {conflicts:4d}       {worst_comp}")
    add("")
    add("ENGINE SCHEDULE (cycle-level model of the issue rules, one sample every 16 cycles, tready high)")
    add("Lane queue: entries including the arriving one, 4 available. Head wait: cycles a comb spends at a")
    add("lane queue head. Load: issue cycles per cycle, counted and from the job rates.")
    add(" all 32 subbands at                                load    lane queue  head wait")
    for rcode, h, step in ((0, 0, 0x44BE480B), (0, 0, 0x40000000), (0, 0, 0x66666667)):
        config = Configuration(8 << rcode, h, 2 ** 30 / step)
        engine = schedule.run([(rcode, h, step)] * 32, 4000)
        add(f"  R {8 << rcode} H {h} STEP {step:08X} ({config.output_rate / 1e6:.3f} MS/s)   "
            f"{100 * engine.issue_cycles / (16 * 4000):5.1f}%      {max(engine.worst_lane)}          "
            f"{max(engine.worst_wait):3d}")
    add("")
    rows = schedule.search()
    add(f"Mixed rates: {len(rows)} configurations of 4,000 rotations (uniform ones, one or a few subbands")
    add("at another STEP among 31 at R 8 H 0 STEP 66666667 in every slot and lane, lanes of different")
    add("classes, and random mixes of R, H and STEP with random enable rotations). Worst by lane queue,")
    add("then head wait:")
    add(" configuration                                              load   lane queue  head wait")
    rows.sort(key=lambda row: (row[1], row[2], row[3]), reverse=True)
    for name, depth, wait, load, _, _, _ in rows[:8]:
        add(f"  {name:56s}  {100 * load:5.1f}%      {depth}          {wait:3d}")
    heaviest = max(rows, key=lambda row: row[3])
    add(f"Highest load: {heaviest[0]}, {100 * heaviest[3]:.1f}% ({100 * heaviest[4]:.1f}% from the job rates).")
    add(f"Lane queue overruns: {sum(row[6] for row in rows)}. Bank buffer overflows: {sum(row[5] for row in rows)}.")
    add("")
    add("Without the head rule (ring jobs earliest ring first, then lowest subband only), for comparison:")
    for odd in ({28: 0x44BE480B}, {28: 0x50000000}, {20: 0x44BE480B, 28: 0x44BE480B},
                {k: 0x44BE480B for k in (4, 12, 20, 28)}):
        configs = [(0, 0, odd.get(k, 0x66666667)) for k in range(32)]
        before = schedule.run(configs, 8000, head_first=False)
        after = schedule.run(configs, 8000)
        listing = ",".join(str(k) for k in odd)
        add(f"  subbands {listing} at STEP {odd[max(odd)]:08X}, the rest 66666667: lane queue "
            f"{max(before.worst_lane)}, first overrun at cycle {before.first_overrun}; "
            f"with the rule {max(after.worst_lane)}, none")
    add("")
    return "\n".join(lines) + "\n"
