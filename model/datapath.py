"""Per-symbol signal processing of the engine: ingress filter, lags, equalizer, predictor, slicer."""

from .arith import (add_sat16, cmul_conj, csat12, lms_delta, mac32, rnd13, slicer,
                    training_symbol, wrap32)

ZERO = (0, 0)
A_TAPS = slice(0, 8)
W_TAPS = slice(8, 20)
B_TAPS = slice(20, 24)


def whiten(a_taps, x, x_line):
    """u[n] from x[n] and the raw line x[n-1] .. x[n-8]"""
    ingress = mac32(a_taps, x_line)
    return csat12((rnd13((x[0] << 13) - ingress[0]), rnd13((x[1] << 13) - ingress[1])))


class Settings:
    """Configuration that the engine samples when it picks a record."""

    def __init__(self, modulation=0, mu_a=0, mu_w=0, mu_b=0,
                 adapt_ingress=False, adapt_eq=False, adapt_pred=False):
        self.modulation = modulation
        self.mu_a = mu_a
        self.mu_w = mu_w
        self.mu_b = mu_b
        self.adapt_ingress = adapt_ingress
        self.adapt_eq = adapt_eq
        self.adapt_pred = adapt_pred


class Run:
    """Taps with the two-symbol update delay shared by idle and burst runs."""

    def __init__(self, taps, settings, faults=frozenset()):
        self.taps = list(taps)
        self.settings = settings
        self.pending = None
        self.used = list(taps)
        self.symbols = 0
        self.faults = faults

    def apply_pending(self):
        if self.pending:
            for index, delta in self.pending:
                self.taps[index] = add_sat16(self.taps[index], delta)
        self.pending = None

    def retire(self, deltas):
        # Updates of symbol n take effect from n+2: the updates of n-1 land
        # once symbol n has used the taps.
        self.used = list(self.taps)
        self.apply_pending()
        self.pending = deltas
        if "update_next_symbol" in self.faults:
            self.apply_pending()
        self.symbols += 1

    def cut(self):
        # a piece cut at 128 symbols keeps the taps its last symbol used
        self.taps = list(self.used)
        self.pending = None

    def finish(self):
        self.apply_pending()
        return self.taps


class IdleRun(Run):

    def __init__(self, taps, history, settings, faults=frozenset()):
        super().__init__(taps, settings, faults)
        self.x_line = list(reversed(history[-16:]))
        self.bank = [ZERO] * 16

    def step(self, x):
        line = self.x_line
        u = whiten(self.taps[A_TAPS], x, line[:8])

        deltas = []
        if self.settings.adapt_ingress:
            for k in range(8):
                deltas.append((k, lms_delta(u, line[k], self.settings.mu_a)))

        # lag bank, lag k from x[n] * conj(x[n-k])
        regressors = [x] + line[:15]
        bank = self.bank
        for k in range(16):
            product = cmul_conj(x, regressors[k])
            bank[k] = (wrap32(bank[k][0] + product[0]), wrap32(bank[k][1] + product[1]))

        self.x_line = [x] + line[:15]
        self.retire(deltas)
        return u


class BurstRun(Run):

    def __init__(self, taps, history, v_line, lfsr, settings, faults=frozenset()):
        super().__init__(taps, settings, faults)
        # history holds x[s-20] .. x[s-1]; the whitened line is rebuilt from it
        # with the loaded ingress taps
        a_taps = self.taps[A_TAPS]
        u_history = []
        for m in range(8, 20):
            line = [history[m - k] for k in range(1, 9)]
            u_history.append(whiten(a_taps, history[m], line))
        self.x_line = list(reversed(history[-8:]))
        self.u_line = list(reversed(u_history))[:11]
        self.v_line = list(v_line)
        self.lfsr = lfsr
        self.trace = []

    def step(self, x, preamble, keep_trace=False):
        settings = self.settings
        taps = self.taps
        u = whiten(taps[A_TAPS], x, self.x_line)
        u_line = [u] + self.u_line
        y = mac32(taps[W_TAPS], u_line)
        p = mac32(taps[B_TAPS], self.v_line)
        z = csat12((rnd13(y[0] - p[0]), rnd13(y[1] - p[1])))
        y_round = (rnd13(y[0]), rnd13(y[1]))
        if "double_round" in self.faults:
            # four lane partials kept as rounded 12-bit entries
            partials = [mac32(taps[W_TAPS][3 * lane:3 * lane + 3], u_line[3 * lane:3 * lane + 3])
                        for lane in range(4)]
            y_round = (sum(rnd13(part[0]) for part in partials), sum(rnd13(part[1]) for part in partials))
            z = csat12((y_round[0] - rnd13(p[0]), y_round[1] - rnd13(p[1])))

        deltas = []
        bits = None
        if preamble:
            d, self.lfsr = training_symbol(self.lfsr)
            if settings.adapt_eq:
                error = csat12((d[0] - y_round[0], d[1] - y_round[1]))
                for k in range(12):
                    deltas.append((8 + k, lms_delta(error, u_line[k], settings.mu_w)))
        else:
            d, bits = slicer(z, settings.modulation)
        v = csat12((y_round[0] - d[0], y_round[1] - d[1]))
        if not preamble and settings.adapt_pred:
            error = csat12((z[0] - d[0], z[1] - d[1]))
            regressors = list(self.v_line)
            if "b4_overwritten" in self.faults:
                regressors[3] = v
            for k in range(4):
                deltas.append((20 + k, lms_delta(error, regressors[k], settings.mu_b)))

        if keep_trace:
            self.trace.append((x, u, y, p, z, d, v))

        self.x_line = [x] + self.x_line[:7]
        self.u_line = u_line[:11]
        self.v_line = [v] + self.v_line[:3]
        self.retire(deltas)
        return bits
