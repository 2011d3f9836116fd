from dsp import (MASK38, coefficients_for, comb_scale, comb_shift, compensation, farrow, halfband,
                 output_round, prefilter_on, sample_word)


class Stage:
    def __init__(self, decimating):
        self.decimating = decimating
        self.history = [0] * 7
        self.count = 0

    def push(self, value):
        history = self.history
        history.append(value)
        del history[0]
        index = self.count
        self.count += 1
        if self.decimating and index & 1:
            return None
        return halfband(history)


class Resampler:
    def __init__(self, step):
        self.step = step
        self.inputs = [0] * 8
        self.count = 0
        self.position = 0

    def push(self, value):
        self.inputs.append(value)
        del self.inputs[0]
        newest = self.count
        self.count += 1
        results = []
        while (self.position >> 30) + 2 <= newest:
            k = self.position >> 30
            mu = (self.position >> 14) & 0xFFFF
            back = newest - (k + 2)
            y3 = self.inputs[-1 - back]
            y2 = self.inputs[-2 - back]
            y1 = self.inputs[-3 - back]
            y0 = self.inputs[-4 - back]
            results.append((y0, y1, y2, y3, mu))
            self.position += self.step
        return results


class Chain:
    """Filter chain of one subband after the CIC integrators, for I and Q."""

    def __init__(self, rcode, h, step, prefilter=None):
        self.shift = comb_shift(rcode)
        self.delays = [[0, 0, 0], [0, 0, 0]]
        self.stages = [[Stage(True) for _ in range(h)] for _ in range(2)]
        if prefilter is None:
            prefilter = prefilter_on(step, h)
        if prefilter:
            for part in self.stages:
                part.append(Stage(False))
        self.resampler = [Resampler(step), Resampler(step)]
        self.hb7 = [Stage(True), Stage(True)]
        self.comp_history = [[0] * 16, [0] * 16]
        self.comp_count = 0
        self.coefficients = coefficients_for(h)
        self.trace = None

    def comb(self, part, x):
        d = self.delays[part]
        c1 = (x - d[0]) & MASK38
        c2 = (c1 - d[1]) & MASK38
        c3 = (c2 - d[2]) & MASK38
        d[0] = x
        d[1] = c1
        d[2] = c2
        return comb_scale(c3, self.shift)

    def front(self, part, x):
        value = self.comb(part, x)
        for stage in self.stages[part]:
            value = stage.push(value)
            if value is None:
                return None
        return value

    def push(self, integrator_i, integrator_q):
        """Take one CIC output; return the final output words it completes."""
        u_i = self.front(0, integrator_i)
        u_q = self.front(1, integrator_q)
        if u_i is None:
            return []
        if self.trace is not None:
            self.trace.append(("u", u_i, u_q))
        taps_i = self.resampler[0].push(u_i)
        taps_q = self.resampler[1].push(u_q)
        words = []
        for ti, tq in zip(taps_i, taps_q):
            w_i = farrow(*ti)
            w_q = farrow(*tq)
            z_i = self.hb7[0].push(w_i)
            z_q = self.hb7[1].push(w_q)
            if z_i is None:
                continue
            words += self.compensate(z_i, z_q)
        return words

    def compensate(self, z_i, z_q):
        for part, value in ((0, z_i), (1, z_q)):
            history = self.comp_history[part]
            history.append(value)
            del history[0]
        index = self.comp_count
        self.comp_count += 1
        if index & 1:
            return []
        o_i = compensation(self.comp_history[0], self.coefficients)
        o_q = compensation(self.comp_history[1], self.coefficients)
        return [sample_word(output_round(o_i), output_round(o_q))]
