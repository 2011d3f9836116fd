from chain import Chain
from dsp import (MASK32, MASK48, MASK64, STEP_MAX, STEP_MIN, decimation, header, mix, not_before,
                 origin_tag, payload_beats, signed, sincos, tag_step)

SUBBANDS = 32
ENTRIES = 16
PACKET_SAMPLES = 28
FLUSH_CYCLES = 2048
ID_VALUE = 0x4D444443

# Model timing rules (see the report of model/run.py)
APPLY_GAP = 3          # rotations from one segment's application to the next one's
COMMIT_GAP = 3         # samples from a COMMIT write to the first use of its entry
BUSY_MARGIN = 512      # cycles after the flush wait that a drain may still take
HCLK_TO_SAMPLE = 2.2   # sample-clock cycles per hclk cycle
ACCESS_CYCLES = 10     # sample-clock cycles one AHB access is taken to last

DISABLED, ARMED, RUNNING = 0, 1, 2


class Subband:
    def __init__(self, k):
        self.k = k
        # registers
        self.enable = 0
        self.rcode = 0
        self.h = 0
        self.step = 0x40000000
        self.start = 0
        self.commit = 0
        self.late_sticky = 0
        self.refused = 0
        # NCO and prefetch
        self.phase = 0
        self.frequency = 0
        self.rate = 0
        self.next_valid = 0
        self.next_entry = (0, 0, 0)
        self.usable_from = 0
        self.read_count = 0
        self.last_apply = None
        self.commit_time = [0] * 32
        # lane
        self.state = DISABLED
        self.n_first = 0
        self.first_pending = 0
        self.integrators = [0] * 6
        self.chain = None
        # tagger
        self.tag = 0
        self.tag_step = 0
        # packetizer
        self.sequence = 0
        self.restart = 1
        self.late_pending = 0
        self.words = []
        self.first_tag = 0
        self.disabled_cycle = None


class Epoch:
    def __init__(self, number):
        self.number = number
        self.outputs = [[] for _ in range(SUBBANDS)]
        self.packets = [[] for _ in range(SUBBANDS)]
        self.samples = 0


class Block:
    """Sample-level model of the whole block, driven by samples and host operations."""

    def __init__(self, warn=print):
        self.warn = warn
        self.epochs = []
        self.sample_number = 0
        self.cycle = 0
        self.staging = [0, 0, 0]
        self.reset()

    # RESET
    def reset(self):
        self.epoch = Epoch(len(self.epochs))
        self.epochs.append(self.epoch)
        self.subbands = [Subband(k) for k in range(SUBBANDS)]
        self.bank = [[0] * ENTRIES for _ in range(SUBBANDS)]
        self.next_index = 0
        self.index_low_staged = 0
        self.index_high_latched = 0
        self.pps_index = 0
        self.pps_count = 0
        self.pps_high_latched = 0
        self.overflow_count = 0
        self.buffer = []
        self.rotation_start = None
        self.last_accept = None

    # INPUT
    def drive(self, gap, sample_i, sample_q, pps):
        """One valid sample at the port, gap cycles after the previous one."""
        self.cycle += gap
        number = self.sample_number
        self.sample_number += 1
        self.epoch.samples += 1
        now = self.cycle
        self.start_rotations(now)
        index = self.next_index
        self.next_index = (self.next_index + 1) & MASK48
        if pps:
            self.pps_index = index
            self.pps_count = (self.pps_count + 1) & 0xFFFF
        if len(self.buffer) >= 2:
            self.overflow_count = min(self.overflow_count + 1, 0xFFFF)
            return
        self.buffer.append((now, index, sample_i, sample_q, number))
        self.start_rotations(now)

    def start_rotations(self, now):
        # A sample accepted in cycle a can start its rotation in cycle a + 1 at the earliest;
        # rotations start at least 16 cycles apart; a pop comes before the push of the same cycle.
        while self.buffer:
            accepted = self.buffer[0][0]
            begin = accepted + 1
            if self.rotation_start is not None:
                begin = max(begin, self.rotation_start + 16)
            if begin > now:
                return
            self.rotation_start = begin
            _, index, sample_i, sample_q, number = self.buffer.pop(0)
            self.rotate(index, sample_i, sample_q, number)

    def flush_input(self):
        """Let every buffered sample through (the stream pauses for host operations)."""
        self.start_rotations(float("inf"))
        if self.rotation_start is not None and self.rotation_start > self.cycle:
            self.cycle = self.rotation_start
        self.buffer = []

    # ROTATION
    def rotate(self, n, sample_i, sample_q, number):
        for sub in self.subbands:
            theta = self.nco(sub, n, number)
            if sub.state == DISABLED:
                continue
            d = decimation(sub.rcode, sub.h)
            if sub.state == ARMED:
                if n % d != sub.k % d or not not_before(n, sub.start):
                    continue
                self.begin(sub, n)
            sine, cosine = sincos(theta)
            mix_i, mix_q = mix(sample_i, sample_q, sine, cosine)
            integ = sub.integrators
            first = sub.first_pending
            if first:
                sub.first_pending = 0
                integ[:] = [0] * 6
            integ[0] = (integ[0] + mix_i) & ((1 << 38) - 1)
            integ[1] = (integ[1] + integ[0]) & ((1 << 38) - 1)
            integ[2] = (integ[2] + integ[1]) & ((1 << 38) - 1)
            integ[3] = (integ[3] + mix_q) & ((1 << 38) - 1)
            integ[4] = (integ[4] + integ[3]) & ((1 << 38) - 1)
            integ[5] = (integ[5] + integ[4]) & ((1 << 38) - 1)
            if ((n - sub.n_first) & MASK48) % (8 << sub.rcode) == 0:
                if first:
                    sub.chain = Chain(sub.rcode, sub.h, sub.step)
                for word in sub.chain.push(integ[2], integ[5]):
                    self.deliver(sub, word)

    def nco(self, sub, n, number):
        frequency = sub.frequency
        rate = sub.rate
        if sub.next_valid and number >= sub.usable_from:
            start, freq, rate_word = sub.next_entry
            if not_before(n, start):
                frequency = freq << 16
                rate = signed(rate_word, 32)
                sub.next_valid = 0
                sub.last_apply = number
                if n != start:
                    sub.late_sticky = 1
                    sub.late_pending = 1
                    if sub.usable_from == number:
                        self.warn(f"subband {sub.k}: segment of index {start} applied at {n} by the model's "
                                  f"prefetch timing rule, which the block may not follow exactly")
                self.prefetch(sub, number)
        theta = sub.phase
        sub.phase = (sub.phase + (frequency >> 16)) & MASK48
        sub.frequency = (frequency + rate) & MASK64
        sub.rate = rate
        return theta

    def prefetch(self, sub, now):
        # The prefetcher reads entry RD when NV is 0 and RD != C; the entry may be applied
        # APPLY_GAP rotations after the previous application and COMMIT_GAP samples after its commit.
        if sub.next_valid or sub.read_count == sub.commit:
            return
        entry = self.bank[sub.k][sub.read_count & 15]
        sub.next_entry = (entry & MASK48, (entry >> 48) & MASK48, (entry >> 96) & MASK32)
        sub.next_valid = 1
        usable = sub.commit_time[sub.read_count] + COMMIT_GAP
        if sub.last_apply is not None:
            usable = max(usable, sub.last_apply + APPLY_GAP)
        sub.usable_from = max(usable, now)
        sub.read_count = (sub.read_count + 1) & 31

    def begin(self, sub, n):
        sub.state = RUNNING
        sub.n_first = n
        sub.first_pending = 1
        sub.tag = origin_tag(n, sub.rcode, sub.h, sub.step)
        sub.tag_step = tag_step(sub.rcode, sub.h, sub.step)

    # TAGGER AND PACKETIZER
    def deliver(self, sub, word):
        tag = sub.tag
        sub.tag = (sub.tag + sub.tag_step) & ((1 << 80) - 1)
        self.epoch.outputs[sub.k].append((tag, word))
        if not sub.enable:
            return
        if not sub.words:
            sub.first_tag = tag
        sub.words.append(word)
        if len(sub.words) == PACKET_SAMPLES:
            self.close(sub)

    def close(self, sub):
        head = header(sub.sequence, sub.k, 0, sub.late_pending, sub.restart, len(sub.words), 0, sub.first_tag)
        self.epoch.packets[sub.k].append([head] + payload_beats(sub.words))
        sub.sequence = (sub.sequence + 1) & 0xFFFF
        sub.late_pending = 0
        sub.restart = 0
        sub.words = []

    def busy(self, sub):
        if sub.enable or sub.disabled_cycle is None:
            return False
        elapsed = self.cycle - sub.disabled_cycle
        if elapsed < FLUSH_CYCLES:
            return True
        if elapsed < FLUSH_CYCLES + BUSY_MARGIN:
            self.warn(f"subband {sub.k}: BUSY uncertain {elapsed} cycles after disable")
        return False

    # HOST ACCESS
    def elapse(self, cycles):
        self.flush_input()
        self.cycle += cycles

    def decode(self, address):
        """Return (kind, subband, offset) or None for an address that gets ERROR."""
        if address & 3:
            return None
        if address in (0x0000, 0x0004, 0x0010, 0x0014, 0x0018, 0x001C, 0x0020):
            return ("global", None, address)
        if 0x1000 <= address < 0x1000 + 0x20 * SUBBANDS:
            return ("subband", (address - 0x1000) >> 5, address & 0x1F)
        if 0x8000 <= address < 0x8000 + 0x100 * SUBBANDS:
            return ("predict", (address - 0x8000) >> 8, address & 0xFF)
        return None

    def write(self, address, data):
        """Host write; returns False when the access gets ERROR."""
        self.elapse(ACCESS_CYCLES)
        target = self.decode(address)
        if target is None:
            return False
        kind, k, offset = target
        if kind == "global":
            if offset == 0x0010:
                self.index_low_staged = data & MASK32
            elif offset == 0x0014:
                self.next_index = ((data & 0xFFFF) << 32) | self.index_low_staged
            return True
        if kind == "predict":
            word = (offset >> 2) & 3
            entry = offset >> 4
            if word < 3:
                self.staging[word] = data & MASK32
            else:
                value = self.staging[0] | (self.staging[1] << 32) | (self.staging[2] << 64) | ((data & MASK32) << 96)
                self.bank[k][entry] = value
            return True
        sub = self.subbands[k]
        if offset == 0x00:
            self.write_ctrl(sub, data & 1)
        elif offset in (0x04, 0x08, 0x0C, 0x10):
            if sub.enable:
                sub.refused = 1
            elif offset == 0x04:
                if (data >> 4) & 7 == 7:
                    sub.refused = 1
                else:
                    sub.rcode = data & 3
                    sub.h = (data >> 4) & 7
            elif offset == 0x08:
                if STEP_MIN <= data <= STEP_MAX:
                    sub.step = data
                else:
                    sub.refused = 1
            elif offset == 0x0C:
                sub.start = (sub.start & ~MASK32 & MASK48) | (data & MASK32)
            else:
                sub.start = (sub.start & MASK32) | ((data & 0xFFFF) << 32)
        elif offset == 0x14:
            old = sub.commit
            new = data & 31
            count = old
            while count != new:
                sub.commit_time[count] = self.sample_number
                count = (count + 1) & 31
            sub.commit = new
            self.prefetch(sub, self.sample_number)
        elif offset == 0x1C:
            if data & (1 << 16):
                sub.late_sticky = 0
            if data & (1 << 17):
                sub.refused = 0
        return True

    def write_ctrl(self, sub, enable):
        if self.busy(sub):
            sub.refused = 1
            return
        if enable and not sub.enable:
            sub.enable = 1
            sub.state = ARMED
            sub.sequence = 0
            sub.restart = 1
            sub.words = []
            sub.disabled_cycle = None
        elif not enable and sub.enable:
            sub.enable = 0
            sub.state = DISABLED
            sub.disabled_cycle = self.cycle
            if sub.words:
                self.close(sub)

    def read(self, address):
        """Host read; returns the value, or None when the access gets ERROR."""
        self.elapse(ACCESS_CYCLES)
        target = self.decode(address)
        if target is None:
            return None
        kind, k, offset = target
        if kind == "global":
            if offset == 0x0000:
                return ID_VALUE
            if offset == 0x0004:
                return 0
            if offset == 0x0010:
                self.index_high_latched = self.next_index >> 32
                return self.next_index & MASK32
            if offset == 0x0014:
                return self.index_high_latched
            if offset == 0x0018:
                self.pps_high_latched = (self.pps_count << 16) | (self.pps_index >> 32)
                return self.pps_index & MASK32
            if offset == 0x001C:
                return self.pps_high_latched
            return self.overflow_count | (1 << 31)
        if kind == "predict":
            word = (offset >> 2) & 3
            return (self.bank[k][offset >> 4] >> (32 * word)) & MASK32
        sub = self.subbands[k]
        if offset == 0x00:
            return sub.enable | (int(self.busy(sub)) << 1) | (int(sub.state == RUNNING) << 2)
        if offset == 0x04:
            return sub.rcode | (sub.h << 4)
        if offset == 0x08:
            return sub.step
        if offset == 0x0C:
            return sub.start & MASK32
        if offset == 0x10:
            return sub.start >> 32
        if offset == 0x14:
            return sub.commit
        if offset == 0x18:
            return sub.read_count | (sub.next_valid << 8)
        return (sub.late_sticky << 16) | (sub.refused << 17)

    def wait(self, hclk_cycles):
        self.elapse(int(hclk_cycles * HCLK_TO_SAMPLE))

    def sample_reset(self, cycles):
        self.flush_input()
        self.cycle += cycles + 256
        self.reset()

    def fabric_reset(self, hclk_cycles):
        self.elapse(int(hclk_cycles * HCLK_TO_SAMPLE))
        self.staging = [0, 0, 0]
