from dsp import prefilter_on

RINGS = 9
RING_SIX = 5
RING_SAMPLER = 6
RING_COMP = 8
LATENCY_COMB = 10
LATENCY_HALFBAND = 10
LATENCY_SAMPLER = 17
COMP_OUTPUT = 12          # cycles from the first compensation pass to the output push
OUTPUT_DEPTH = 4
LANE_DEPTH = 4
POSITION_START = 1 << 31
POSITION_INPUT = 1 << 30
PACKET_SAMPLES = 28

# Banks a job of each ring may read
RING_BANKS = (0x1F, 0x2F, 0x4F, 0x8F, 0xF3, 0xFF, 0xF0, 0xFC, 0xFF)

# Tap distances of the active taps, by job kind
HALFBAND_TAPS = (0, 6, 2, 4, 3)
SAMPLER_TAPS = (3, 2, 1, 0)
COMP_TAPS = ((0, 15, 1, 14, 2, 13, 3, 12), (8, 7, 9, 6, 10, 5, 11, 4))


def ring_bank(ring, prefilter, index):
    """Bank of word `index` of a ring, as the history layout places it."""
    index &= 15
    odd = index & 1
    if ring < 4:
        return 4 + ring if odd else (index >> 1) & 3
    if ring == 4 or (ring == RING_SIX and not prefilter):
        return (index >> 1) & 1 if odd else 4 | ((index >> 1) & 3)
    if ring == RING_SIX:
        return ((1 - odd) << 2) | ((index >> 1) & 3)
    if ring == RING_SAMPLER:
        return 4 | (index & 3)
    if ring == 7:
        return 2 | ((index >> 1) & 1) if odd else 4 | ((index >> 1) & 3)
    return index & 7


def ring_size(ring):
    return 4 if ring == RING_SAMPLER else 16 if ring == RING_COMP else 8


def next_ring(ring, stages, prefilter):
    if ring < 5 and ring + 1 < stages:
        return ring + 1
    if ring < 5:
        return RING_SIX if prefilter else RING_SAMPLER
    return ring + 1


def first_ring(stages, prefilter):
    if stages:
        return 0
    return RING_SIX if prefilter else RING_SAMPLER


class Subband:
    def __init__(self, rcode, h, step):
        self.rcode = rcode
        self.h = h
        self.step = step
        self.prefilter = prefilter_on(step, h)
        self.first = first_ring(h, self.prefilter)
        self.next = [next_ring(r, h, self.prefilter) for r in range(RINGS)]
        self.reset()

    def reset(self):
        self.count = [0] * RINGS
        self.full = [False] * RINGS
        self.position = POSITION_START
        self.samples = 0


class Job:
    __slots__ = ("subband", "comb", "ring", "second", "first", "reads", "target", "bank", "trigger",
                 "writes", "latency", "lane")


class Engine:
    """The engine's issue, job flags, bank buffers and output side, cycle by cycle as the RTL.

    head_first gives the ring jobs of the subbands at the lane queue heads issue priority
    over all other ring jobs, lane 0's head before lane 1's."""

    def __init__(self, configs, head_first=True, record=False):
        self.subbands = [Subband(*c) if c else None for c in configs]
        self.head_first = head_first
        self.record = record
        self.trace = []
        self.cycle = 0
        self.pending = [0] * 32
        self.inflight = [0] * 32
        self.lanes = [[], []]           # entries (visible_from, subband, first, pushed)
        self.lane_turn = 0
        self.second_due = False
        self.last = None                # subband issued one and two cycles ago
        self.earlier = None
        self.comb_history = [False, False, False]
        self.stages = [None, None, None]  # job issued 1, 2, 3 cycles ago
        self.arrivals = {}              # cycle -> list of (subband, ring, bank)
        self.flag_updates = {}          # cycle -> jobs planned in that cycle
        self.fill = [0] * 8
        self.comp_outstanding = 0
        self.output_pushes = {}         # cycle -> subbands
        self.output_queue = []
        self.out_ready = True
        self.accept_history = [None, None]
        self.close_busy = 0
        # figures
        self.issued = 0
        self.issue_cycles = 0
        self.worst_lane = [0, 0]
        self.overruns = 0
        self.first_overrun = None
        self.worst_wait = [0, 0]
        self.head_since = [None, None]
        self.buffer_overflow = 0

    # CIC OUTPUT
    def push(self, lane, k, first=False):
        queue = self.lanes[lane]
        count = len(queue)
        self.worst_lane[lane] = max(self.worst_lane[lane], count + 1)
        if count >= LANE_DEPTH:
            self.overruns += 1
            if self.first_overrun is None:
                self.first_overrun = self.cycle
        queue.append((self.cycle + 1, k, first))

    # ISSUE
    def busy(self, k):
        return self.pending[k] | self.inflight[k]

    def hot(self):
        read_now = self.stages[2].reads if self.stages[2] else 0
        prep = self.stages[1]
        fetch = self.stages[0]
        prep_banks = RING_BANKS[prep.ring] if prep and not prep.comb else 0
        fetch_banks = RING_BANKS[fetch.ring] if fetch and not fetch.comb else 0
        landing = [0] * 5
        for d in range(5):
            for _, _, bank in self.arrivals.get(self.cycle + d, ()):
                landing[d] |= 1 << bank
        hot_now = 0
        hot_after = 0
        for b in range(8):
            bit = 1 << b
            level = self.fill[b] + bool(landing[0] & bit)
            if level and not read_now & bit:
                level -= 1
            level += bool(landing[1] & bit)
            if level and not prep_banks & bit:
                level -= 1
            level += bool(landing[2] & bit)
            if level and not fetch_banks & bit:
                level -= 1
            level += bool(landing[3] & bit)
            if level > 2:
                hot_now |= bit
            if level + bool(landing[4] & bit) > 2:
                hot_after |= bit
        return hot_now, hot_after

    def select(self):
        t = self.cycle
        if self.second_due:
            return ("second", self.last, RING_COMP, None)
        recent = {self.last, self.earlier}
        slot_free = not any(True for _ in self.arrivals.get(t + LATENCY_HALFBAND, ()))
        heads = [q[0] if q and q[0][0] <= t else None for q in self.lanes]
        ready = [False, False]
        for lane in (0, 1):
            head = heads[lane]
            if head is None:
                continue
            k = head[1]
            sub = self.subbands[k]
            ready[lane] = (slot_free and not self.comb_history[2] and not (self.busy(k) >> sub.first) & 1
                           and k not in recent)
        if ready[0] or ready[1]:
            lane = 1 if ready[1] and (not ready[0] or self.lane_turn) else 0
            return ("comb", heads[lane][1], None, lane)
        hot_now, hot_after = self.hot()
        comp_room = self.comp_outstanding + len(self.output_queue) < OUTPUT_DEPTH
        open_rings = 0
        for r in range(RINGS):
            if RING_BANKS[r] & hot_now:
                continue
            if r == RING_COMP:
                if hot_after or not comp_room:
                    continue
            elif r != RING_SAMPLER and not slot_free:
                continue
            open_rings |= 1 << r

        def eligible(k):
            sub = self.subbands[k]
            bits = self.pending[k] & ~self.inflight[k] & open_rings
            if not bits or k in recent:
                return 0
            busy = self.busy(k)
            result = 0
            for r in range(RINGS):
                if bits >> r & 1 and (r == RING_COMP or not (busy >> sub.next[r]) & 1):
                    result |= 1 << r
            return result

        if self.head_first:
            for lane in (0, 1):
                if heads[lane] is None:
                    continue
                k = heads[lane][1]
                bits = eligible(k)
                if bits:
                    return ("ring", k, (bits & -bits).bit_length() - 1, None)
        best = None
        for k in range(32):
            if not self.pending[k]:
                continue
            bits = eligible(k)
            if bits:
                ring = (bits & -bits).bit_length() - 1
                if best is None or ring < best[1]:
                    best = (k, ring)
        if best:
            return ("ring", best[0], best[1], None)
        return None

    def plan(self, kind, k, ring, lane):
        """Fields that the fetch and planning stages work out for the job."""
        sub = self.subbands[k]
        job = Job()
        job.subband = k
        job.comb = kind == "comb"
        job.second = kind == "second"
        job.lane = lane
        job.first = False
        if job.comb:
            entry = self.lanes[lane].pop(0)
            job.first = entry[2]
            if job.first:
                sub.reset()
            job.ring = None
            job.reads = 0
            job.target = sub.first
        else:
            job.ring = ring
            newest = sub.count[ring] - 1
            if ring == RING_SAMPLER:
                taps = SAMPLER_TAPS
            elif ring == RING_COMP:
                taps = COMP_TAPS[job.second]
            else:
                taps = HALFBAND_TAPS
            job.reads = 0
            for d in taps:
                job.reads |= 1 << ring_bank(ring, sub.prefilter, newest - d)
            job.target = sub.next[ring]
        job.writes = not job.second and (job.comb or ring != RING_COMP)
        job.trigger = False
        job.bank = None
        if job.writes:
            target = job.target
            count = sub.count[target]
            job.bank = ring_bank(target, sub.prefilter, count)
            wrap = count == ring_size(target) - 1
            sub.count[target] = 0 if wrap else count + 1
            sub.full[target] = sub.full[target] or wrap
            if target == RING_SAMPLER:
                sub.position -= POSITION_INPUT
                job.trigger = sub.position < 0
            elif target == RING_SIX and sub.prefilter:
                job.trigger = True
            else:
                job.trigger = count % 2 == 0
        if not job.comb and not job.second and ring == RING_SAMPLER:
            sub.position += sub.step
        if job.comb:
            job.latency = LATENCY_COMB
        elif ring == RING_SAMPLER:
            job.latency = LATENCY_SAMPLER
        else:
            job.latency = LATENCY_HALFBAND
        return job

    def step(self):
        t = self.cycle
        choice = self.select()
        job = None
        if choice:
            kind, k, ring, lane = choice
            job = self.plan(kind, k, ring, lane)
            self.issue_cycles += 1
            if kind != "second":
                self.issued += 1
            if self.record:
                self.trace.append((t, "C" if job.comb else "S" if job.second else "R", k,
                                   -1 if job.comb else ring))
            if job.writes:
                self.arrivals.setdefault(t + job.latency, []).append((k, job.target, job.bank))
            self.flag_updates.setdefault(t + 2, []).append(job)
            if kind == "ring" and ring == RING_COMP:
                self.comp_outstanding += 1
                self.output_pushes.setdefault(t + COMP_OUTPUT, []).append(k)
            if job.comb:
                self.lane_turn = 1 - lane

        # lane head waits
        for lane in (0, 1):
            queue = self.lanes[lane]
            head = queue[0] if queue and queue[0][0] <= t + 1 else None
            if head is None:
                self.head_since[lane] = None
            elif self.head_since[lane] is None or self.head_since[lane][0] != head:
                self.head_since[lane] = (head, t + 1)
            else:
                self.worst_wait[lane] = max(self.worst_wait[lane], t + 1 - self.head_since[lane][1])

        # JOB FLAGS: arrivals clear in-flight marks, then planned jobs
        landed = self.arrivals.pop(t, [])
        for k, ring, _ in landed:
            self.inflight[k] &= ~(1 << ring)
        for planned in self.flag_updates.pop(t, []):
            k = planned.subband
            if not planned.comb and not planned.second:
                self.pending[k] &= ~(1 << planned.ring)
            if planned.first:
                self.pending[k] = 0
            if planned.writes:
                self.inflight[k] |= 1 << planned.target
                if planned.trigger:
                    self.pending[k] |= 1 << planned.target

        # BANK BUFFERS
        read_now = self.stages[2].reads if self.stages[2] else 0
        arriving = 0
        for _, _, bank in landed:
            arriving |= 1 << bank
        for b in range(8):
            bit = 1 << b
            arrival = bool(arriving & bit)
            drain = not read_now & bit and (self.fill[b] or arrival)
            direct = self.fill[b] == 0
            push = arrival and not (drain and direct)
            if push and self.fill[b] == 2 and not drain:
                self.buffer_overflow += 1
            self.fill[b] += push - (drain and not direct)

        # OUTPUT SIDE: the packetizer takes a sample every 4 cycles, 10 after a packet's last
        accept = self.out_ready and bool(self.output_queue)
        taken = self.output_queue.pop(0) if accept else None
        closing = False
        if self.accept_history[1] is not None:
            sub = self.subbands[self.accept_history[1]]
            closing = sub.samples % PACKET_SAMPLES == 0
        if closing:
            self.close_busy = 7
        elif self.close_busy:
            self.close_busy -= 1
        self.out_ready = (not accept and self.accept_history[0] is None and self.accept_history[1] is None
                          and not closing and not self.close_busy)
        if taken is not None:
            self.subbands[taken].samples += 1
        self.accept_history = [taken, self.accept_history[0]]
        for k in self.output_pushes.pop(t, []):
            self.output_queue.append(k)
            self.comp_outstanding -= 1

        # ISSUE REGISTERS
        self.second_due = bool(choice) and choice[0] == "ring" and choice[2] == RING_COMP
        self.comb_history = [bool(job and job.comb)] + self.comb_history[:2]
        self.earlier = self.last
        self.last = job.subband if job else None
        self.stages = [job] + self.stages[:2]
        self.cycle += 1


def run(configs, rotations=4000, head_first=True, starts=None):
    """All subbands of `configs` ((rcode, h, step) or None) running, one sample every 16 cycles.

    A subband enabled at rotation `starts[k]` gives its first CIC output at the next rotation n
    with n = k modulo D, and one every R rotations from there, as the lanes do."""
    engine = Engine(configs, head_first)
    started = [False] * 32
    for n in range(rotations):
        for s in range(16):
            for lane in (0, 1):
                k = 16 * lane + s
                config = configs[k]
                if not config or (starts and n < starts[k]):
                    continue
                rcode, h, _ = config
                if started[k]:
                    due = (n - k) % (8 << rcode) == 0
                else:
                    due = (n - k) % ((8 << rcode) << h) == 0
                if due:
                    engine.push(lane, k, not started[k])
                    started[k] = True
            engine.step()
    for _ in range(400):
        engine.step()
    return engine


# SEARCH OVER MIXED RATES
STEPS = (0x40000000, 0x44BE480B, 0x50000000, 0x66666666, 0x66666667, 0x80000000)
HEAVY = (0, 0, 0x66666667)       # R = 8, H = 0, prefilter on at rho just under 0.625


def load_per_cycle(configs):
    """Issue cycles per cycle from the job counts alone (comb 1, compensation 2)."""
    total = 0.0
    for config in configs:
        if not config:
            continue
        rcode, h, step = config
        rate = 1.0
        jobs = 1.0
        for _ in range(h):
            rate /= 2
            jobs += rate
        if prefilter_on(step, h):
            jobs += rate
        resampled = rate * 2 ** 30 / step
        jobs += resampled + resampled / 2 + 2 * resampled / 4
        total += jobs / (16 * (8 << rcode))
    return total


def mixes(seed=1, random_count=120):
    """Named configurations: uniform ones, one or a few odd subbands among heavy ones in every
    slot and lane, lanes of different classes, and random mixes, with random enable rotations
    for the random mixes."""
    import random
    generator = random.Random(seed)
    cases = []
    for rcode in range(4):
        for h in range(7):
            for step in STEPS:
                if rcode and (h or step not in (0x44BE480B, 0x66666667)):
                    continue
                cases.append((f"uniform R {8 << rcode} H {h} STEP {step:08X}", [(rcode, h, step)] * 32))
    for odd in (0x40000000, 0x44BE480B, 0x50000000, 0x66666666):
        for k in range(32):
            configs = [HEAVY] * 32
            configs[k] = (0, 0, odd)
            cases.append((f"heavy, subband {k} at STEP {odd:08X}", configs))
        for group in ((20, 28), (4, 12, 20, 28), (4, 20), (12, 28), tuple(range(16, 32, 2)),
                      tuple(range(0, 32, 4))):
            configs = [HEAVY] * 32
            for k in group:
                configs[k] = (0, 0, odd)
            cases.append((f"heavy, subbands {','.join(map(str, group))} at STEP {odd:08X}", configs))
    for other in ((0, 0, 0x40000000), (0, 0, 0x44BE480B), (0, 1, 0x66666667), (1, 0, 0x66666667),
                  (0, 0, 0x80000000)):
        for lane in (0, 1):
            configs = [HEAVY] * 32
            for s in range(16):
                configs[16 * lane + s] = other
            cases.append((f"heavy, lane {lane} at R {8 << other[0]} H {other[1]} STEP {other[2]:08X}",
                          configs))
    for number in range(random_count):
        configs = []
        for _ in range(32):
            rcode = generator.choice((0, 0, 0, 0, 1, 2, 3))
            h = generator.choice((0, 0, 0, 1, 2, 3, 4, 5, 6))
            step = generator.choice(STEPS + (generator.randint(0x40000000, 0x80000000),))
            configs.append((rcode, h, step))
        starts = [generator.randrange(256) for _ in range(32)]
        cases.append((f"random mix {number}", configs, starts))
    return [case if len(case) == 3 else case + (None,) for case in cases]


def measure(item, rotations=4000):
    name, configs, starts = item
    engine = run(configs, rotations, starts=starts)
    return (name, max(engine.worst_lane), max(engine.worst_wait), engine.issue_cycles / (16 * rotations),
            load_per_cycle(configs), engine.buffer_overflow, engine.overruns)


def search(rotations=4000, workers=2):
    from functools import partial
    from multiprocessing import Pool
    with Pool(workers) as pool:
        return pool.map(partial(measure, rotations=rotations), mixes(), chunksize=4)
