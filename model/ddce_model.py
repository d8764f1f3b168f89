#!/usr/bin/env python3
import argparse
import math
import os
import sys

CARRIERS = 6913
BANKS = 7
BANK_WORDS = 1024


def sh(x, n):
    return x >> n if n >= 0 else x << -n


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, w):
    top = (1 << (w - 1)) - 1
    return top if x > top else (-top - 1 if x < -top - 1 else x)


def usat(x, w):
    top = (1 << w) - 1
    return top if x > top else (0 if x < 0 else x)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def rmul(r, a):
    return (r * a[0], r * a[1])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def csh(a, n):
    return (sh(a[0], n), sh(a[1], n))


def crnd(a, n):
    return (rnd(a[0], n), rnd(a[1], n))


def csat(a, w):
    return (sat(a[0], w), sat(a[1], w))


def mag2(a):
    return a[0] * a[0] + a[1] * a[1]


def field(word, low, width, signed=True):
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


# fixed tables

HOP_COS = [int(math.floor(1024 * math.cos(2 * math.pi * p / 32) + 0.5)) for p in range(32)]
HOP_SIN = [int(math.floor(1024 * math.sin(2 * math.pi * p / 32) + 0.5)) for p in range(32)]
SEED = [(2 ** 22 // (1024 + 16 * t + 8) + 1) // 2 for t in range(64)]
ONE = 1024


def leading_one(v):
    return v.bit_length() - 1


def log2_piecewise(v):
    if v <= 0:
        return 0
    e = leading_one(v)
    return 8 * e + (sh(8 * v, e) - 8)


def reference_signs(count):
    q = 0x7FF
    signs = []
    for _ in range(count):
        b = (q >> 10) & 1
        signs.append(1 - 2 * b)
        q = ((q << 1) & 0x7FF) | (((q >> 10) ^ (q >> 1)) & 1)
    return signs


# configuration

INPUT_FIELDS = ("enable", "dx", "dy")
LOOP_FIELDS = ("pi_en", "rot_en", "hop_en", "rot_cos", "rot_sin", "hop_step",
               "margin", "mu_shift", "blend_shift")


class Config:
    def __init__(self):
        self.enable = 0
        self.pi_en = 0
        self.rot_en = 0
        self.hop_en = 0
        self.dx = 4
        self.dy = 4
        self.rot_cos = 1024
        self.rot_sin = 0
        self.hop_step = 0
        self.margin = 0
        self.mu_shift = 4
        self.blend_shift = 0

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other

    def rotation(self):
        if self.rot_en:
            return self.rot_cos, self.rot_sin
        return 1024, 0


def pattern_accepted(dx, dy):
    return dy in (2, 4) and 1 <= dx <= 32 and 5 * dx * dy <= 496


class Tables:
    def __init__(self):
        self.ti = [None] * 15
        self.tq = [None] * 15
        self.region = [[None] * 16 for _ in range(16)]
        self.point = [None] * 64


# pilot separation and interpolation

def classify(indices, continual_flags, cfg, symbol):
    p = cfg.dx * cfg.dy
    phase = cfg.dx * (symbol % cfg.dy)
    kinds = []
    codes = []
    scattered = [k for k in indices if k % p == phase]
    code_of = {}
    for j, k in enumerate(scattered):
        code_of[k] = 1 if j % 2 == 0 else -1
    for k, continual in zip(indices, continual_flags):
        if k in code_of:
            kinds.append("sp")
            codes.append(code_of[k])
        elif continual:
            kinds.append("cp")
            codes.append(1)
        else:
            kinds.append("data")
            codes.append(1)
    return kinds, codes, scattered


def pair_estimates(scattered, samples, signs, p):
    pairs = []
    for j in range(len(scattered) // 2):
        a, b = scattered[2 * j], scattered[2 * j + 1]
        estimate = [[None, None], [None, None]]
        for i in range(2):
            pa = rmul(signs[a], samples[a][i])
            pb = rmul(signs[b], samples[b][i])
            estimate[i][0] = csat(csh(cadd(pa, pb), 1), 12)
            estimate[i][1] = csat(csh(csub(pa, pb), 1), 12)
        pairs.append((a + p // 2, estimate))
    return pairs


def interpolate(indices, pairs, inverse):
    if not pairs:
        zero = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        return [zero for _ in indices]
    estimates = []
    j = 0
    for k in indices:
        while j + 1 < len(pairs) and pairs[j + 1][0] <= k:
            j += 1
        centre, low = pairs[j]
        if k < centre or j + 1 == len(pairs):
            estimates.append(low)
            continue
        high = pairs[j + 1][1]
        f = sh((k - centre) * inverse, 4)
        estimates.append([[tuple(low[i][jj][c] + sh((high[i][jj][c] - low[i][jj][c]) * f, 12)
                                 for c in range(2)) for jj in range(2)] for i in range(2)])
    return estimates


def interpolation_inverse(p):
    return (2 ** 16 + p) // (2 * p)


# loop steps

def step_predict(href, d, y):
    wfull = [cadd(cmul(conj(href[0][j]), y[0]), cmul(conj(href[1][j]), y[1])) for j in range(2)]
    hp = [[csat(cadd(href[i][j], d[i][j]), 12) for j in range(2)] for i in range(2)]
    z = []
    for j in range(2):
        dy = cadd(cmul(conj(d[0][j]), y[0]), cmul(conj(d[1][j]), y[1]))
        z.append(csat(csh(cadd(wfull[j], dy), 9), 12))
    return hp, z


def step_gram(hp):
    g11 = sat(sh(mag2(hp[0][0]) + mag2(hp[1][0]), 9), 12)
    g22 = sat(sh(mag2(hp[0][1]) + mag2(hp[1][1]), 9), 12)
    g12 = csat(csh(cadd(cmul(conj(hp[0][0]), hp[0][1]), cmul(conj(hp[1][0]), hp[1][1])), 9), 12)
    return g11, g22, g12


def step_determinants(g11, g22, g12, nv, z, h):
    big_g = g11 * g22
    big_m = mag2(g12)
    n1, n2 = nv * g11, nv * g22
    z2h = csat(csh(cmul(z[1], conj(h)), 10), 12)
    c = csat(csh(cmul(conj(g12), conj(h)), 10), 12)
    a11 = sat(g11 + sh(nv, 5), 12)
    a22 = sat(g22 + sh(nv, 5), 12)
    return big_g, big_m, n1, n2, z2h, c, a11, a22


def normalize(d, num):
    e = leading_one(d)
    m = sh(d, e - 10)
    r = SEED[(m >> 4) & 63]
    n = csat(csh(num, e - 9), 12)
    return m, r, n


def step_adjugate(big_g, big_m, n1, n2, z1, z2h, c, a11, a22):
    d1 = max(big_g + sh(n1, 5) - big_m, 1)
    d2 = max(big_g + sh(n2, 5) - big_m, 1)
    a12 = conj(c)
    num1 = csub(rmul(a22, z1), cmul(a12, z2h))
    num2 = csub(rmul(a11, z2h), cmul(c, z1))
    return d1, d2, normalize(d1, num1), normalize(d2, num2)


def step_reciprocal(m, r, n):
    delta = sat(2 ** 17 - sh(m * r, 4), 12)
    q = csat(csh(rmul(r, n), 10), 12)
    return delta, q


def step_unbias(q, delta):
    return csat(cadd(q, csh(rmul(delta, q), 17)), 12)


def hop_matrix(hp, h):
    return [[hp[i][0], csat(csh(cmul(hp[i][1], h), 10), 12)] for i in range(2)]


def interleave(a, b, enabled):
    if not enabled:
        return a, b
    return (a[0], b[1]), (b[0], a[1])


def step_deprecode(x1, x2, cfg):
    cs, sn = cfg.rotation()
    p1, p2 = interleave(x1, x2, cfg.pi_en)
    s1 = csat(csh(cadd(rmul(cs, p1), rmul(sn, p2)), 10), 12)
    s2 = csat(csh(csub(rmul(cs, p2), rmul(sn, p1)), 10), 12)
    return s1, s2


def axis_margin(a, thresholds, u):
    below = thresholds[u - 1] if u > 0 else 0
    above = thresholds[u] if u < 15 else 4095
    return min(a - below, above - a)


def step_slice(s, tables):
    ai = min(abs(s[0]), 2047)
    aq = min(abs(s[1]), 2047)
    ui = sum(1 for t in tables.ti if ai >= t)
    uq = sum(1 for t in tables.tq if aq >= t)
    point, flag = tables.region[ui][uq]
    pi, pq = tables.point[point]
    decision = (pi if s[0] >= 0 else -pi, pq if s[1] >= 0 else -pq)
    margin = min(axis_margin(ai, tables.ti, ui), axis_margin(aq, tables.tq, uq))
    return decision, margin, flag


def step_regenerate(d1, d2, cfg):
    cs, sn = cfg.rotation()
    u1 = csat(csh(csub(rmul(cs, d1), rmul(sn, d2)), 10), 12)
    u2 = csat(csh(cadd(rmul(sn, d1), rmul(cs, d2)), 10), 12)
    return interleave(u1, u2, cfg.pi_en)


def pilot_vector(kind, sign, code):
    if kind == "sp":
        return (ONE * sign, 0), (ONE * sign * code, 0)
    return (ONE * sign, 0), (ONE * sign, 0)


def step_error(y, hh, v, h):
    e = [csat(csub(y[i], csh(cadd(cmul(hh[i][0], v[0]), cmul(hh[i][1], v[1])), 10)), 12)
         for i in range(2)]
    t = (v[0], csat(csh(cmul(v[1], h), 10), 12))
    return e, t


def step_update(d, e, t, mu_shift):
    return [[csat(cadd(d[i][j], crnd(cmul(e[i], conj(t[j])), 10 + mu_shift)), 12)
             for j in range(2)] for i in range(2)]


def step_noise(accumulator, e):
    res = usat(sh(mag2(e[0]) + mag2(e[1]), 5), 11)
    accumulator += res - sh(accumulator, 5)
    return accumulator, res


def step_write_back(href, d, hi, blend_shift):
    word = 0
    entries = []
    for j in range(2):
        for i in range(2):
            hn = csat(cadd(href[i][j], d[i][j]), 12)
            if blend_shift:
                hb = cadd(hn, csh(csub(hi[i][j], hn), blend_shift))
            else:
                hb = hn
            entries.append(sat(rnd(hb[0], 3), 8))
            entries.append(sat(rnd(hb[1], 3), 8))
    for n, value in enumerate(entries):
        word |= (value & 0xFF) << (8 * n)
    return word


def widen_store_word(word):
    href = [[None, None], [None, None]]
    n = 0
    for j in range(2):
        for i in range(2):
            href[i][j] = (field(word, 8 * n, 8) << 3, field(word, 8 * n + 8, 8) << 3)
            n += 2
    return href


def channel_weights(d1, d2, a11, a22, nv):
    lg_nv = log2_piecewise(nv)
    w1 = usat(log2_piecewise(d1) - log2_piecewise(a22) - lg_nv + 40, 8)
    w2 = usat(log2_piecewise(d2) - log2_piecewise(a11) - lg_nv + 40, 8)
    return w1, w2


def output_word(s1, s2, w1, w2):
    word = 0
    for n, value in enumerate((s1[0], s1[1], s2[0], s2[1])):
        word |= (value & 0xFFF) << (12 * n)
    return word | (w1 << 48) | (w2 << 56)


# core

class Core:
    def __init__(self, tables):
        self.tables = tables
        self.store = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.trace = None
        self.statistics = None
        self.reset()

    def reset(self, copy=None):
        self.input_cfg = Config()
        self.loop_cfg = Config()
        self.staged = None
        self.d = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        self.noise = 0
        self.nv = 0
        self.in_frame = False
        self.symbol = 0
        self.previous_processed = False
        self.collecting = False
        self.beats = []
        self.symbols_done = 0
        self.status = []
        if copy is not None:
            self.load(copy)

    def load(self, copy):
        for name in INPUT_FIELDS:
            setattr(self.input_cfg, name, getattr(copy, name))
        for name in LOOP_FIELDS:
            setattr(self.loop_cfg, name, getattr(copy, name))

    def idle(self):
        return not self.collecting

    def stage(self, copy):
        if self.idle():
            self.load(copy)
            return True
        self.staged = copy
        return False

    def push(self, word, last):
        first = (word >> 61) & 1
        frame_start = (word >> 62) & 1
        if first:
            self.collecting = False
            self.beats = []
            if self.staged is not None:
                self.load(self.staged)
                self.staged = None
            if frame_start:
                self.in_frame = True
                self.symbol = 0
            elif self.in_frame:
                self.symbol += 1
            if self.in_frame and self.input_cfg.enable:
                self.collecting = True
                self.use_hint = bool(frame_start) or not self.previous_processed
                self.symbol_cfg = self.input_cfg.copy()
                for name in LOOP_FIELDS:
                    setattr(self.symbol_cfg, name, getattr(self.loop_cfg, name))
            self.previous_processed = self.collecting
        if not self.collecting:
            return []
        self.beats.append((word, last))
        if not last:
            return []
        self.collecting = False
        return self.run_symbol()

    def read_store(self, k):
        bank = k >> 10
        if bank >= BANKS:
            return None
        word = self.store[bank][k & 1023]
        if word is None:
            raise RuntimeError("carrier %d reads a store word that was never written" % k)
        return word

    def run_symbol(self):
        cfg = self.symbol_cfg
        words = [w for w, _ in self.beats]
        indices = [field(w, 48, 13, False) for w in words]
        samples = [((field(w, 0, 12), field(w, 12, 12)), (field(w, 24, 12), field(w, 36, 12)))
                   for w in words]
        signs_by_position = reference_signs(len(words))
        signs = dict(zip(indices, signs_by_position))
        sample_of = dict(zip(indices, samples))
        continual = [(w >> 63) & 1 for w in words]
        kinds, codes, scattered = classify(indices, continual, cfg, self.symbol)
        p = cfg.dx * cfg.dy
        pairs = pair_estimates(scattered, sample_of, signs, p)
        estimates = interpolate(indices, pairs, interpolation_inverse(p))

        self.d = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
        skipped = 0
        outputs = []
        for n, k in enumerate(indices):
            hi = estimates[n]
            word = None if self.use_hint else self.read_store(k)
            href = hi if word is None else widen_store_word(word)
            result = self.carrier(k, kinds[n], signs[k], codes[n], samples[n], href, hi, cfg)
            if result["skip"]:
                skipped += 1
            self.store_write(k, result["store"])
            user = (1 if kinds[n] != "data" else 0) | (2 if n == 0 else 0)
            outputs.append((result["out"], user, self.beats[n][1]))
            if self.trace is not None:
                self.trace_carrier(n, k, kinds[n], hi, href, result)
            if self.statistics is not None:
                self.statistics(self.symbols_done, k, kinds[n], result)
        self.symbols_done += 1
        self.status.append(((self.symbols_done & 0xFFFF), skipped, self.nv))
        self.beats = []
        return outputs

    def store_write(self, k, word):
        bank = k >> 10
        if bank < BANKS:
            self.store[bank][k & 1023] = word

    def carrier(self, k, kind, sign, code, y, href, hi, cfg):
        data = kind == "data"
        p = (k * cfg.hop_step) % 32 if (cfg.hop_en and data) else 0
        h = (HOP_COS[p], HOP_SIN[p])
        nv = self.nv

        hp, z = step_predict(href, self.d, y)
        g11, g22, g12 = step_gram(hp)
        big_g, big_m, n1, n2, z2h, c, a11, a22 = step_determinants(g11, g22, g12, nv, z, h)
        d1, d2, (m1, r1, num1), (m2, r2, num2) = step_adjugate(big_g, big_m, n1, n2, z[0], z2h,
                                                               c, a11, a22)
        delta1, q1 = step_reciprocal(m1, r1, num1)
        delta2, q2 = step_reciprocal(m2, r2, num2)
        x1 = step_unbias(q1, delta1)
        x2 = step_unbias(q2, delta2)
        hh = hop_matrix(hp, h)
        s1, s2 = step_deprecode(x1, x2, cfg)
        dec1, margin1, flag1 = step_slice(s1, self.tables)
        dec2, margin2, flag2 = step_slice(s2, self.tables)
        if data:
            v = step_regenerate(dec1, dec2, cfg)
            skip = (margin1 < cfg.margin or margin2 < cfg.margin or flag1 or flag2)
        else:
            v = pilot_vector(kind, sign, code)
            skip = False
        e, t = step_error(y, hh, v, h)
        if not skip:
            self.d = step_update(self.d, e, t, cfg.mu_shift)
        res = None
        if not data:
            self.noise, res = step_noise(self.noise, e)
            self.nv = sh(self.noise, 5)
        store = step_write_back(href, self.d, hi, cfg.blend_shift)
        if data:
            w1, w2 = channel_weights(d1, d2, a11, a22, nv)
            out = output_word(s1, s2, w1, w2)
        else:
            w1 = w2 = 0
            out = 0
        return {
            "hp": hp, "z": z, "g": (g11, g22, g12), "a": (a11, a22, c), "h": h,
            "d1": d1, "d2": d2, "m": (m1, m2), "r": (r1, r2), "n": (num1, num2),
            "q": (q1, q2), "delta": (delta1, delta2), "x": (x1, x2), "s": (s1, s2),
            "decision": (dec1, dec2), "margin": (margin1, margin2), "flag": (flag1, flag2),
            "skip": skip, "v": v, "e": e, "t": t, "D": self.d, "nv_used": nv, "nv": self.nv,
            "na": self.noise,
            "res": res, "store": store, "weights": (w1, w2), "out": out,
        }

    def trace_carrier(self, n, k, kind, hi, href, r):
        def c(a):
            return "%d,%d" % a

        def mat(m):
            return " ".join(c(m[i][j]) for j in range(2) for i in range(2))

        line = [
            "sym %d k %d %s" % (self.symbols_done, k, kind),
            "Hi " + mat(hi),
            "Href " + mat(href),
            "Hp " + mat(r["hp"]),
            "z %s %s" % (c(r["z"][0]), c(r["z"][1])),
            "g %d %d %s" % (r["g"][0], r["g"][1], c(r["g"][2])),
            "a %d %d c %s" % (r["a"][0], r["a"][1], c(r["a"][2])),
            "h %s" % c(r["h"]),
            "d %d %d" % (r["d1"], r["d2"]),
            "m %d %d r %d %d" % (r["m"] + r["r"]),
            "n %s %s" % (c(r["n"][0]), c(r["n"][1])),
            "q %s %s delta %d %d" % (c(r["q"][0]), c(r["q"][1]), r["delta"][0], r["delta"][1]),
            "x %s %s" % (c(r["x"][0]), c(r["x"][1])),
            "s %s %s" % (c(r["s"][0]), c(r["s"][1])),
            "dec %s %s" % (c(r["decision"][0]), c(r["decision"][1])),
            "margin %d %d flag %d %d skip %d" % (r["margin"] + r["flag"] + (int(r["skip"]),)),
            "v %s %s" % (c(r["v"][0]), c(r["v"][1])),
            "e %s %s" % (c(r["e"][0]), c(r["e"][1])),
            "t %s %s" % (c(r["t"][0]), c(r["t"][1])),
            "D " + mat(r["D"]),
            "res %s na %d nv %d" % ("-" if r["res"] is None else r["res"], r["na"], r["nv"]),
            "w %d %d with nv %d" % (r["weights"] + (r["nv_used"],)),
            "store %016x" % r["store"],
            "out %016x" % r["out"],
        ]
        self.trace.write(" | ".join(line) + "\n")


# register file and block

REGISTER_DEFAULTS = {0x000: 0, 0x004: (4 << 8) | 4, 0x008: 1024, 0x00C: 0, 0x010: 4 << 16}


def config_from_registers(regs):
    cfg = Config()
    ctrl = regs[0x000]
    cfg.enable = ctrl & 1
    cfg.pi_en = (ctrl >> 1) & 1
    cfg.rot_en = (ctrl >> 2) & 1
    cfg.hop_en = (ctrl >> 3) & 1
    cfg.dx = regs[0x004] & 0x3F
    cfg.dy = (regs[0x004] >> 8) & 7
    cfg.rot_cos = field(regs[0x008], 0, 12)
    cfg.rot_sin = field(regs[0x008], 16, 12)
    cfg.hop_step = regs[0x00C] & 0x1F
    cfg.margin = regs[0x010] & 0xFFF
    cfg.mu_shift = (regs[0x010] >> 16) & 7
    cfg.blend_shift = (regs[0x010] >> 24) & 7
    return cfg


class Block:
    def __init__(self):
        self.tables = Tables()
        self.core = Core(self.tables)
        self.hold = None
        self.apb_reset()

    def apb_reset(self):
        self.regs = dict(REGISTER_DEFAULTS)
        self.pending = False
        self.refused = False
        self.held = False

    def core_reset(self):
        self.core.reset(self.hold if self.held else None)
        self.pending = False

    def apb_write(self, address, data):
        address &= 0xFFC
        if address in self.regs:
            if self.pending:
                return False
            self.regs[address] = data
            return True
        if address == 0x014:
            if self.pending:
                return False
            if data & 1:
                cfg = config_from_registers(self.regs)
                if not pattern_accepted(cfg.dx, cfg.dy):
                    self.refused = True
                    return True
                self.refused = False
                self.hold = cfg
                self.held = True
                self.pending = not self.core.stage(cfg.copy())
            return True
        if 0x100 <= address < 0x800:
            if self.core.input_cfg.enable or not self.core.idle():
                return False
            return self.table_write(address, data)
        return False

    def table_write(self, address, data):
        t = self.tables
        if 0x100 <= address < 0x100 + 4 * 15:
            t.ti[(address - 0x100) >> 2] = data & 0xFFF
        elif 0x140 <= address < 0x140 + 4 * 15:
            t.tq[(address - 0x140) >> 2] = data & 0xFFF
        elif 0x200 <= address < 0x600:
            u = (address - 0x200) >> 2
            t.region[u >> 4][u & 15] = (data & 0x3F, (data >> 8) & 1)
        elif 0x600 <= address < 0x700:
            t.point[(address - 0x600) >> 2] = (field(data, 0, 12), field(data, 16, 12))
        else:
            return False
        return True

    def push(self, word, last):
        if self.core.staged is not None and (word >> 61) & 1:
            self.pending = False
        return self.core.push(word, last)


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def run_case(directory, trace=None, restart=False, statistics=None):
    setup = read_hex(os.path.join(directory, "setup.hex"))
    beats = read_hex(os.path.join(directory, "input.hex"))
    counts = read_hex(os.path.join(directory, "counts.hex"))
    mid_path = os.path.join(directory, "mid.hex")
    mid = read_hex(mid_path) if os.path.exists(mid_path) else []
    mid_symbol = counts[4]

    block = Block()
    block.core.trace = trace
    block.core.statistics = statistics
    for entry in setup:
        if not block.apb_write(entry >> 32, entry & 0xFFFFFFFF):
            raise RuntimeError("setup write %011x refused" % entry)
    start = counts[6] if restart else 0
    if restart:
        block.core_reset()
    outputs = []
    symbol = -1
    for n in range(start, len(beats)):
        word = beats[n] & ((1 << 64) - 1)
        last = (beats[n] >> 64) & 1
        if (word >> 61) & 1:
            symbol += 1
        outputs += block.push(word, last)
        if mid and symbol == mid_symbol and (word >> 61) & 1 and not restart:
            for entry in mid:
                if not block.apb_write(entry >> 32, entry & 0xFFFFFFFF):
                    raise RuntimeError("mid write %011x refused" % entry)
    return outputs, block


def encode_output(beat):
    word, user, last = beat
    return (last << 66) | (user << 64) | word


def main():
    parser = argparse.ArgumentParser(description="run a case through the reference model")
    parser.add_argument("case", help="case folder, e.g. tests/cases/workload")
    parser.add_argument("--trace", help="write a per-carrier trace to this file")
    parser.add_argument("--restart", action="store_true",
                        help="run the post-reset stream and compare with restart.hex")
    args = parser.parse_args()

    trace = open(args.trace, "w") if args.trace else None
    outputs, block = run_case(args.case, trace, args.restart)
    if trace:
        trace.close()
    expect = read_hex(os.path.join(args.case, "restart.hex" if args.restart else "expect.hex"))
    got = [encode_output(b) for b in outputs]
    for n, (a, b) in enumerate(zip(got, expect)):
        if a != b:
            print("beat %d: model %017x, file %017x" % (n, a, b))
            return 1
    if len(got) != len(expect):
        print("model gives %d beats, file holds %d" % (len(got), len(expect)))
        return 1
    print("%s: %d beats match" % (args.case, len(got)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
