#!/usr/bin/env python3
import argparse
import cmath
import math
import multiprocessing
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddce_model as model

FULL = model.CARRIERS
FFT_SIZE = 8192
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# constellations

def warped_grid(columns, power, twist):
    points = []
    for row in range(columns):
        for column in range(columns):
            base = complex(2 * column + 1, 2 * row + 1)
            radius = abs(base) ** power
            angle = cmath.phase(base) + twist * (abs(base) / (2 * columns) - 0.5)
            points.append((column, row, cmath.rect(radius, angle)))
    scale = math.sqrt(sum(abs(p) ** 2 for _, _, p in points) / len(points))
    return [(c, r, p / scale) for c, r, p in points]


def axis_thresholds(points, axis):
    groups = {}
    for column, row, p in points:
        key = column if axis == 0 else row
        groups.setdefault(key, []).append(p.real if axis == 0 else p.imag)
    keys = sorted(groups)
    values = []
    for low_key, high_key in zip(keys, keys[1:]):
        low, high = max(groups[low_key]), min(groups[high_key])
        if low >= high:
            raise ValueError("constellation columns overlap on axis %d" % axis)
        values.append(int(round(512 * (low + high))))
    return values + [4095] * (15 - len(values))


def nearest(points, i, q):
    best, best_distance = 0, None
    for n, (pi, pq) in enumerate(points):
        distance = (pi - i) ** 2 + (pq - q) ** 2
        if best_distance is None or distance < best_distance:
            best, best_distance = n, distance
    return best


def cell_bounds(thresholds, u):
    low = thresholds[u - 1] if u > 0 else 0
    high = min(thresholds[u], 2048) if u < 15 else 2048
    return low, max(high, low + 1)


def minimum_distance(points):
    full = [(i * a, q * b) for i, q in points for a in (1, -1) for b in (1, -1)]
    return min(math.hypot(p[0] - r[0], p[1] - r[1]) for n, p in enumerate(full)
               for r in full[n + 1:])


def region_table(points, ti, tq, guard, reach):
    used_i = sum(1 for t in ti if t < 4095)
    used_q = sum(1 for t in tq if t < 4095)
    table = [[(0, 0)] * 16 for _ in range(16)]
    for ui in range(used_i + 1):
        low_i, high_i = cell_bounds(ti, ui)
        for uq in range(used_q + 1):
            low_q, high_q = cell_bounds(tq, uq)
            point = nearest(points, (low_i + high_i - 1) / 2, (low_q + high_q - 1) / 2)
            inner_i = (low_i + guard, min(high_i - 1 - guard, reach))
            inner_q = (low_q + guard, min(high_q - 1 - guard, reach))
            flag = 0
            if inner_i[0] <= inner_i[1] and inner_q[0] <= inner_q[1]:
                for a in range(9):
                    si = inner_i[0] + (inner_i[1] - inner_i[0]) * a / 8
                    for b in range(9):
                        sq = inner_q[0] + (inner_q[1] - inner_q[0]) * b / 8
                        if nearest(points, si, sq) != point:
                            flag = 1
            table[ui][uq] = (point, flag)
    return table


class Constellation:
    def __init__(self, name, points, ti, tq):
        self.name = name
        self.points = points
        self.ti = ti
        self.tq = tq
        distance = minimum_distance(points)
        self.guard = int(distance / 6)
        reach = int(max(max(p) for p in points) + distance / 2)
        self.region = region_table(points, ti, tq, self.guard, reach)

    def flagged_share(self):
        used_i = sum(1 for t in self.ti if t < 4095) + 1
        used_q = sum(1 for t in self.tq if t < 4095) + 1
        flags = sum(self.region[i][q][1] for i in range(used_i) for q in range(used_q))
        return flags, used_i * used_q

    def setup_writes(self):
        writes = []
        for t in range(15):
            writes.append((0x100 + 4 * t, self.ti[t]))
        for t in range(15):
            writes.append((0x140 + 4 * t, self.tq[t]))
        for ui in range(16):
            for uq in range(16):
                point, flag = self.region[ui][uq]
                writes.append((0x200 + 4 * (16 * ui + uq), point | (flag << 8)))
        for n in range(64):
            i, q = self.points[n] if n < len(self.points) else (0, 0)
            writes.append((0x600 + 4 * n, (i & 0xFFF) | ((q & 0xFFF) << 16)))
        return writes


def make_nuc(name, columns, power, twist):
    grid = warped_grid(columns, power, twist)
    points = [(int(round(1024 * p.real)), int(round(1024 * p.imag))) for _, _, p in grid]
    return Constellation(name, points, axis_thresholds(grid, 0), axis_thresholds(grid, 1))


def make_split(name, seed):
    rng = random.Random(seed)
    spacing = 156
    centres = []
    for axis in range(2):
        centres.append([spacing * (n + 0.5) + spacing * rng.uniform(-0.05, 0.05) for n in range(8)])
    points = []
    for row in range(8):
        for column in range(8):
            i = centres[0][column] + 5 * (row - 3.5)
            q = centres[1][row] + 5 * (column - 3.5)
            points.append((int(round(i)), int(round(q))))

    # Each column (row) gets a second threshold a sixth of the spacing off its centre,
    # on alternating sides, so that every point owns four regions of different sizes.
    thresholds = []
    for axis in range(2):
        edges = []
        for n in range(8):
            if n > 0:
                edges.append((centres[axis][n - 1] + centres[axis][n]) / 2)
            edges.append(centres[axis][n] + spacing / 6 * (1 if n % 2 == 0 else -1))
        thresholds.append(sorted(int(round(e)) for e in edges))

    # a shuffled order puts every bit of the point number into the region entries
    rng.shuffle(points)
    for axis in range(2):
        if len(set(p[axis] for p in points)) != len(points):
            raise ValueError("%s: projections on axis %d are not distinct" % (name, axis))
    return Constellation(name, points, thresholds[0], thresholds[1])


def make_qpsk():
    return Constellation("qpsk", [(724, 724)], [4095] * 15, [4095] * 15)


CONSTELLATIONS = {
    "qpsk": make_qpsk,
    "qam16": lambda: make_nuc("qam16", 2, 1.0, 0.0),
    "nuc16": lambda: make_nuc("nuc16", 2, 0.85, 0.20),
    "nuc64": lambda: make_nuc("nuc64", 4, 0.92, 0.06),
    "nuc256": lambda: make_nuc("nuc256", 8, 0.97, 0.02),
    "split64": lambda: make_split("split64", 99),
}


# pilots and channel

def continual_carriers(count):
    marked = {0, count - 1}
    for m in range(44):
        k = 37 + 157 * m + (m * m * 11) % 29
        if k < count:
            marked.add(k)
    return marked


class Channel:
    def __init__(self, rng, scale):
        gains = [[0.80 * scale, 0.40 * scale], [0.35 * scale, 0.75 * scale]]
        phases = [rng.uniform(-math.pi, math.pi) for _ in range(3)]
        phases.append(math.pi + phases[1] + phases[2] - phases[0] + rng.uniform(-0.5, 0.5))
        self.base = [[cmath.rect(gains[i][j], phases[2 * i + j]) for j in range(2)]
                     for i in range(2)]
        self.delays = [2.0, 5.0, 9.0]
        self.taps = [[[(rng.uniform(0.04, 0.10), rng.uniform(-math.pi, math.pi),
                        rng.uniform(-0.05, 0.05)) for _ in self.delays] for j in range(2)]
                     for i in range(2)]
        self.drift = [[rng.uniform(-0.02, 0.02) for j in range(2)] for i in range(2)]

    def matrix(self, k, symbol):
        h = [[None, None], [None, None]]
        for i in range(2):
            for j in range(2):
                ripple = 1.0
                for delay, (size, phase, speed) in zip(self.delays, self.taps[i][j]):
                    angle = -2 * math.pi * k * delay / FFT_SIZE + phase + speed * symbol
                    ripple += cmath.rect(size, angle)
                h[i][j] = self.base[i][j] * ripple * cmath.rect(1.0, self.drift[i][j] * symbol)
        return h


# transmitter

class Symbol:
    def __init__(self, carriers, frame_start, cfg):
        self.carriers = carriers
        self.frame_start = frame_start
        self.cfg = cfg


def transmit_symbol(number, frame_symbol, symbol, channel, constellation, sigma2, rng,
                    statistics):
    cfg = symbol.cfg
    count = symbol.carriers
    continual = continual_carriers(count)
    indices = list(range(count))
    kinds, codes, _ = model.classify(indices, [1 if k in continual else 0 for k in indices],
                                     cfg, frame_symbol)
    signs = model.reference_signs(count)
    cs, sn = cfg.rotation()
    beats = []
    sent = {}
    noise_scale = math.sqrt(sigma2 / 2)
    for k in indices:
        if kinds[k] == "data":
            s = []
            for _ in range(2):
                i, q = constellation.points[rng.randrange(len(constellation.points))]
                s.append((i * rng.choice((1, -1)), q * rng.choice((1, -1))))
            sent[k] = tuple(s)
            s1 = complex(*s[0]) / 1024
            s2 = complex(*s[1]) / 1024
            u1 = (cs * s1 - sn * s2) / 1024
            u2 = (sn * s1 + cs * s2) / 1024
            if cfg.pi_en:
                u1, u2 = complex(u1.real, u2.imag), complex(u2.real, u1.imag)
            p = (k * cfg.hop_step) % 32 if cfg.hop_en else 0
            x = (u1, u2 * complex(model.HOP_COS[p], model.HOP_SIN[p]) / 1024)
        elif kinds[k] == "sp":
            x = (complex(signs[k]), complex(signs[k] * codes[k]))
        else:
            x = (complex(signs[k]), complex(signs[k]))
        h = channel.matrix(k, number)
        word = 0
        for i in range(2):
            y = h[i][0] * x[0] + h[i][1] * x[1]
            y += complex(rng.gauss(0, noise_scale), rng.gauss(0, noise_scale))
            for n, part in enumerate((y.real, y.imag)):
                value = int(math.floor(part * 512 + 0.5))
                clipped = model.sat(value, 12)
                if clipped != value:
                    statistics["input_clips"] += 1
                statistics["input_samples"] += 1
                word |= (clipped & 0xFFF) << (24 * i + 12 * n)
        word |= k << 48
        if k == 0:
            word |= 1 << 61
            if symbol.frame_start:
                word |= 1 << 62
        if k in continual:
            word |= 1 << 63
        beats.append((word, 1 if k == count - 1 else 0))
    return beats, sent


# register writes

def register_writes(cfg):
    ctrl = cfg.enable | (cfg.pi_en << 1) | (cfg.rot_en << 2) | (cfg.hop_en << 3)
    return [
        (0x004, cfg.dx | (cfg.dy << 8)),
        (0x008, (cfg.rot_cos & 0xFFF) | ((cfg.rot_sin & 0xFFF) << 16)),
        (0x00C, cfg.hop_step),
        (0x010, cfg.margin | (cfg.mu_shift << 16) | (cfg.blend_shift << 24)),
        (0x000, ctrl),
        (0x014, 1),
    ]


def config(**fields):
    cfg = model.Config()
    cfg.enable = 1
    for name, value in fields.items():
        setattr(cfg, name, value)
    return cfg


def rotation(degrees):
    angle = math.radians(degrees)
    return int(round(1024 * math.cos(angle))), int(round(1024 * math.sin(angle)))


# cases

class Case:
    def __init__(self, name, seed, constellation, snr_db, symbols, mid_symbol=None,
                 reset_after=0, restart_symbol=None, gain=1.0, table_reset=None, mid_cfg=None,
                 late=False, lost_write_back=None):
        self.name = name
        self.seed = seed
        self.constellation = constellation
        self.snr_db = snr_db
        self.symbols = symbols
        self.mid_symbol = mid_symbol
        self.reset_after = reset_after
        self.restart_symbol = restart_symbol
        self.gain = gain
        self.table_reset = table_reset
        self.mid_cfg = mid_cfg
        self.late = late
        self.lost_write_back = lost_write_back


def workload():
    cfg = config(dx=4, dy=4, margin=24, blend_shift=3)
    return Case("workload", 11, "nuc64", 27.0, [Symbol(FULL, n == 0, cfg) for n in range(3)])


def precode():
    cos, sin = rotation(29.0)
    cfg = config(dx=3, dy=4, pi_en=1, rot_en=1, hop_en=1, rot_cos=cos, rot_sin=sin,
                 hop_step=5, margin=24, mu_shift=4, blend_shift=2)
    return Case("precode", 12, "nuc64", 28.0, [Symbol(2100, n == 0, cfg) for n in range(2)])


def nuc256():
    cfg = config(dx=12, dy=2, margin=8, mu_shift=4)
    return Case("nuc256", 13, "nuc256", 42.0, [Symbol(1300, n == 0, cfg) for n in range(2)])


def skip():
    cfg = config(dx=32, dy=2, margin=240, mu_shift=3)
    return Case("skip", 14, "qpsk", 10.0, [Symbol(700, n == 0, cfg) for n in range(3)])


def apply_mid():
    first = config(dx=4, dy=4, margin=16, blend_shift=1)
    cos, sin = rotation(-17.0)
    second = config(dx=8, dy=2, rot_en=1, rot_cos=cos, rot_sin=sin, margin=48, blend_shift=1)
    symbols = [Symbol(1300, True, first), Symbol(1300, False, second)]
    return Case("apply_mid", 15, "nuc16", 22.0, symbols, mid_symbol=0)


def frames():
    cfg = config(dx=5, dy=2, margin=20, blend_shift=2)
    flags = [True, False, False, True, False, False]
    return Case("frames", 16, "nuc16", 25.0, [Symbol(405, f, cfg) for f in flags])


def reset_core():
    cfg = config(dx=4, dy=4, margin=24, blend_shift=3)
    flags = [True, False, False, True, False]
    return Case("reset_core", 17, "nuc64", 27.0, [Symbol(600, f, cfg) for f in flags],
                reset_after=2 * 600 + 150, restart_symbol=3)


def disable():
    cfg = config(dx=24, dy=2, margin=24)
    off = config(dx=24, dy=2, margin=24)
    off.enable = 0
    symbols = [Symbol(500, n == 0, cfg if n < 2 else off) for n in range(4)]
    return Case("disable", 18, "nuc16", 25.0, symbols, mid_symbol=1)


def regions():
    cfg = config(dx=6, dy=2, margin=2, mu_shift=3, blend_shift=2)
    return Case("regions", 20, "split64", 32.0, [Symbol(1500, n == 0, cfg) for n in range(2)],
                gain=0.7, table_reset=(0x200 + 4 * (16 * 5 + 9), 0x140 + 4 * 6, 0x600 + 4 * 40))


def overload():
    cfg = config(dx=16, dy=4, pi_en=1, hop_en=1, hop_step=3, margin=32, mu_shift=0,
                 blend_shift=1)
    return Case("overload", 19, "nuc64", 30.0, [Symbol(600, n == 0, cfg) for n in range(2)],
                gain=2.8)


# An apply made while the core is idle, close to a frame start. The frame start runs wholly on
# the first set (late.hex, the apply lands inside it) or wholly on the second (expect.hex).
def apply_edge():
    first = config(dx=7, dy=2, margin=16, mu_shift=4)
    cos, sin = rotation(23.0)
    second = config(dx=5, dy=4, pi_en=1, rot_en=1, rot_cos=cos, rot_sin=sin, margin=40,
                    mu_shift=2, blend_shift=2)
    symbols = [Symbol(20, True, first), Symbol(40, True, second), Symbol(12, False, second)]
    return Case("apply_edge", 21, "qam16", 25.0, symbols, mid_symbol=0, late=True)


def disable_edge():
    first = config(dx=7, dy=2, margin=16, mu_shift=4)
    off = config(dx=31, dy=2, margin=40, mu_shift=2)
    off.enable = 0
    symbols = [Symbol(20, True, first), Symbol(40, True, first), Symbol(12, False, first)]
    return Case("disable_edge", 22, "qam16", 25.0, symbols, mid_symbol=0, mid_cfg=off, late=True)


def single():
    cfg = config(dx=4, dy=4, margin=0, mu_shift=2)
    symbols = [Symbol(20, True, cfg), Symbol(1, False, cfg), Symbol(3, False, cfg)]
    return Case("single", 23, "qam16", 25.0, symbols, lost_write_back=1)


CASES = [workload, precode, nuc256, skip, apply_mid, frames, reset_core, disable, regions, overload,
         apply_edge, disable_edge, single]


# writing

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def generate(case, directory):
    rng = random.Random(case.seed)
    constellation = CONSTELLATIONS[case.constellation]()
    channel = Channel(rng, case.gain)
    sigma2 = 10 ** (-case.snr_db / 10) if case.snr_db is not None else 0.0
    statistics = {"input_clips": 0, "input_samples": 0}

    if case.mid_symbol is not None and case.restart_symbol is not None:
        raise ValueError("%s: a restart after a mid apply is not modelled" % case.name)
    setup = constellation.setup_writes() + register_writes(case.symbols[0].cfg)
    mid = []
    if case.mid_symbol is not None:
        mid = register_writes(case.mid_cfg or case.symbols[case.mid_symbol + 1].cfg)

    beats = []
    sent = []
    starts = []
    frame_symbol = 0
    for number, symbol in enumerate(case.symbols):
        frame_symbol = 0 if symbol.frame_start else frame_symbol + 1
        starts.append(len(beats))
        symbol_beats, symbol_sent = transmit_symbol(number, frame_symbol, symbol, channel,
                                                    constellation, sigma2, rng, statistics)
        beats += symbol_beats
        sent.append(symbol_sent if symbol.cfg.enable else None)
    sent = [s for s in sent if s is not None]

    os.makedirs(directory, exist_ok=True)
    for name in ("mid.hex", "restart.hex", "late.hex"):
        path = os.path.join(directory, name)
        if os.path.exists(path):
            os.remove(path)
    restart_beat = starts[case.restart_symbol] if case.restart_symbol is not None else 0
    write_hex(os.path.join(directory, "setup.hex"),
              [(a << 32) | d for a, d in setup], 11)
    write_hex(os.path.join(directory, "input.hex"),
              [(last << 64) | word for word, last in beats], 17)
    if mid:
        write_hex(os.path.join(directory, "mid.hex"), [(a << 32) | d for a, d in mid], 11)
    counts = [len(setup), len(beats), 0, len(mid), case.mid_symbol or 0, case.reset_after,
              restart_beat, 0]
    write_hex(os.path.join(directory, "counts.hex"), counts, 8)

    checks = Checks(sent, constellation)
    outputs, block = model.run_case(directory, statistics=checks.carrier)
    write_hex(os.path.join(directory, "expect.hex"), [model.encode_output(b) for b in outputs], 17)
    counts[2] = len(outputs)
    write_hex(os.path.join(directory, "counts.hex"), counts, 8)
    write_hex(os.path.join(directory, "status.hex"),
              [(a << 32) | (b << 16) | c for a, b, c in block.core.status], 12)
    if case.restart_symbol is not None:
        restarted, _ = model.run_case(directory, restart=True)
        if len(restarted) != len(beats) - restart_beat:
            raise RuntimeError("%s: restart gives %d beats for %d inputs"
                               % (case.name, len(restarted), len(beats) - restart_beat))
        write_hex(os.path.join(directory, "restart.hex"),
                  [model.encode_output(b) for b in restarted], 17)
    for name in ("table.hex", "kept.hex", "kept_status.hex"):
        path = os.path.join(directory, name)
        if os.path.exists(path):
            os.remove(path)
    if case.table_reset is not None:
        kept, kept_status, table = table_reset_outcomes(case, setup, beats, outputs)
        write_hex(os.path.join(directory, "table.hex"), [(a << 32) | d for a, d in table], 11)
        write_hex(os.path.join(directory, "kept.hex"), [model.encode_output(b) for b in kept], 17)
        write_hex(os.path.join(directory, "kept_status.hex"),
                  [(a << 32) | (b << 16) | c for a, b, c in kept_status], 12)
        counts[7] = len(table)
        write_hex(os.path.join(directory, "counts.hex"), counts, 8)
    if case.late:
        late = apply_edge_outcomes(case, setup, beats, starts, mid, outputs)
        write_hex(os.path.join(directory, "late.hex"), [model.encode_output(b) for b in late], 17)
    if case.lost_write_back is not None:
        check_write_back(case, setup, beats, starts, outputs)
    checks.report(case, constellation, statistics, sigma2, block)
    return checks


# apply close to a frame start

def apply_run(setup, beats, starts, mid, symbol, mixed=None):
    # The mid writes follow the first carrier of the symbol. With mixed, the core takes that
    # configuration just before the carrier, as a core that loads part of each set would.
    block = model.Block()
    for address, data in setup:
        if not block.apb_write(address, data):
            raise RuntimeError("setup write %03x refused" % address)
    outputs = []
    for n, (word, last) in enumerate(beats):
        if n == starts[symbol] and mixed is not None:
            block.core.load(mixed)
        outputs += block.push(word, last)
        if n == starts[symbol]:
            for address, data in mid:
                if not block.apb_write(address, data):
                    raise RuntimeError("mid write %03x refused" % address)
    return outputs


def mixed_config(input_side, loop_side):
    cfg = input_side.copy()
    for name in model.LOOP_FIELDS:
        setattr(cfg, name, getattr(loop_side, name))
    return cfg


def apply_edge_outcomes(case, setup, beats, starts, mid, outputs):
    trial = case.mid_symbol + 1
    first = case.symbols[0].cfg
    second = case.mid_cfg or case.symbols[trial].cfg
    late = apply_run(setup, beats, starts, mid, trial)
    if late == outputs:
        raise RuntimeError("%s: the apply gives the same output before and inside symbol %d"
                           % (case.name, trial))

    # a symbol that takes the input side of one set and the loop side of the other must give
    # neither output, unless that input side drops it
    mixes = 0
    for input_side, loop_side in ((first, second), (second, first)):
        mixed = mixed_config(input_side, loop_side)
        if not mixed.enable:
            continue
        if apply_run(setup, beats, starts, mid, trial, mixed) in (outputs, late):
            raise RuntimeError("%s: a mixed set in symbol %d gives an accepted output"
                               % (case.name, trial))
        mixes += 1
    print("%-10s apply before symbol %d: %d beats, inside it: %d beats, %d mixed sets give neither"
          % (case.name, trial, len(outputs), len(late), mixes))
    return late


# A symbol whose write-back is lost leaves the next symbol to predict from the one before. The
# output must show it.
def check_write_back(case, setup, beats, starts, outputs):
    symbol = case.lost_write_back
    block = model.Block()
    for address, data in setup:
        if not block.apb_write(address, data):
            raise RuntimeError("setup write %03x refused" % address)
    lost = []
    for n, (word, last) in enumerate(beats):
        if n == starts[symbol]:
            saved = [bank[:] for bank in block.core.store]
        lost += block.push(word, last)
        if n == starts[symbol + 1] - 1:
            block.core.store = saved
    if lost == outputs:
        raise RuntimeError("%s: the write-back of symbol %d changes no output" % (case.name, symbol))
    first = next(n for n, (a, b) in enumerate(zip(lost, outputs)) if a != b)
    print("%-10s write-back of symbol %d lost: first changed beat %d of %d"
          % (case.name, symbol, first, len(outputs)))


# table write cut by an apb reset

def perturb(address, value):
    if address < 0x200:
        return value - 20 if value + 20 > 0xFFF else value + 20
    if address < 0x600:
        return value ^ 0x100
    return (value & ~0xFFF) | ((value + 24) & 0xFFF)


def table_run(setup, beats, changes, references=()):
    block = model.Block()
    for address, data in setup:
        if not block.apb_write(address, changes.get(address, data)):
            raise RuntimeError("setup write %03x refused" % address)
    outputs = []
    for word, last in beats:
        produced = block.push(word, last)
        if produced:
            outputs += produced
            # a difference from every reference in one symbol is enough, so the rest is not run
            if references and all(outputs != r[:len(outputs)] for r in references):
                break
    return outputs, block.core.status


def entry_matters(job):
    setup, beats, references, address, value = job
    outputs, _ = table_run(setup, beats, {address: value}, references)
    return outputs not in references


def table_reset_outcomes(case, setup, beats, outputs):
    pending, bus, later = case.table_reset
    values = dict(setup)
    table = [(pending, perturb(pending, values[pending])), (bus, perturb(bus, values[bus])),
             (later, perturb(later, values[later]))]
    same, _ = table_run(setup, beats, {})
    if same != outputs:
        raise RuntimeError("%s: the table run differs from the model's own" % case.name)

    # The entry under the reset either keeps its old value or takes the new one, and the
    # two outputs must differ. A write to the bus address, or a lost write to the later
    # entry, must give neither of them.
    kept, kept_status = table_run(setup, beats, {pending: table[0][1]})
    if kept == outputs:
        raise RuntimeError("%s: the old value of entry %03x changes no output" % (case.name, pending))
    for changes in ({bus: table[1][1]}, {later: table[2][1]}):
        for old in ({}, {pending: table[0][1]}):
            other, _ = table_run(setup, beats, {**changes, **old})
            if other in (outputs, kept):
                raise RuntimeError("%s: %s gives an accepted output" % (case.name, changes))

    # a change of any other entry must give neither accepted output
    jobs = [(setup, beats, (outputs, kept), a, perturb(a, d)) for a, d in setup
            if 0x100 <= a < 0x700 and a != pending]
    with multiprocessing.Pool(min(4, os.cpu_count() or 1)) as pool:
        matters = pool.map(entry_matters, jobs)
    silent = ["%03x" % job[3] for job, seen in zip(jobs, matters) if not seen]
    if silent:
        raise RuntimeError("%s: %d entries change no output: %s"
                           % (case.name, len(silent), " ".join(silent[:20])))
    print("%-10s table reset: entry %03x kept or written, bus %03x, later %03x, %d entries "
          "checked" % (case.name, pending, bus, later, len(jobs)))
    return kept, kept_status, table


class Checks:
    def __init__(self, sent, constellation):
        self.sent = sent
        self.constellation = constellation
        self.regions = set()
        self.small_divisors = 0
        self.d_high = 0
        self.d_low = 0
        self.data = 0
        self.errors = 0
        self.skipped = 0
        self.skipped_errors = 0
        self.cell_clips = 0
        self.cells = 0
        self.loop_clips = 0
        self.loop_values = 0
        self.store_clips = 0
        self.store_values = 0
        self.pilot_res = []

    def carrier(self, symbol, k, kind, result):
        g11, g22, g12 = result["g"]
        for value in (g11, g22) + g12 + result["z"][0] + result["z"][1]:
            self.loop_values += 1
            self.loop_clips += value in (2047, -2048)
        for row in result["D"]:
            for entry in row:
                self.d_high += entry.count(2047)
                self.d_low += entry.count(-2048)
        for n in range(8):
            self.store_values += 1
            self.store_clips += model.field(result["store"], 8 * n, 8) in (127, -128)
        if kind != "data":
            self.pilot_res.append((symbol, result["res"], result["nv"]))
            return
        self.data += 1
        self.small_divisors += sum(1 for d in (result["d1"], result["d2"]) if d < 1 << 16)
        for value in result["s"]:
            cell = []
            for part, thresholds in zip(value, (self.constellation.ti, self.constellation.tq)):
                magnitude = min(abs(part), 2047)
                cell.append(sum(1 for t in thresholds if magnitude >= t))
            self.regions.add(tuple(cell))
        wrong = result["decision"] != self.sent[symbol][k]
        self.errors += wrong
        self.skipped += result["skip"]
        self.skipped_errors += wrong and result["skip"]
        for s in result["s"]:
            for part in s:
                self.cells += 1
                self.cell_clips += part in (2047, -2048)

    def report(self, case, constellation, statistics, sigma2, block):
        flags, cells = constellation.flagged_share()
        last = [res for symbol, res, _ in self.pilot_res if symbol == len(self.sent) - 1]
        mean_res = sum(last) / len(last) if last else 0
        nv = block.core.status[-1][2] if block.core.status else 0
        channel = sigma2 * 16384
        snr = "%.1f dB" % case.snr_db if case.snr_db is not None else "no noise"
        print("%-10s %s, %s, %d symbols, %d data carriers" %
              (case.name, constellation.name, snr, len(self.sent), self.data))
        print("           decision errors %d (%.4f), skipped %d (%.3f), errors skipped %d" %
              (self.errors, self.errors / max(self.data, 1), self.skipped,
               self.skipped / max(self.data, 1), self.skipped_errors))
        self.noise_ratio = nv / channel if channel else None
        ratio = "%.2f" % self.noise_ratio if channel else "-"
        print("           noise variance %d, channel %.1f, ratio %s, mean pilot residual %.1f" %
              (nv, channel, ratio, mean_res))
        print("           saturated: input %d of %d, Gram and z %d of %d, store %d of %d, "
              "cells %d of %d"
              % (statistics["input_clips"], statistics["input_samples"], self.loop_clips,
                 self.loop_values, self.store_clips, self.store_values, self.cell_clips,
                 self.cells))
        print("           D at +2047 %d, at -2048 %d, divisors below 2^16 %d" %
              (self.d_high, self.d_low, self.small_divisors))
        print("           flagged regions %d of %d (guard %d), regions reached %d" %
              (flags, cells, constellation.guard, len(self.regions)))


def noise_free_precode():
    case = precode()
    case.name = "precode without noise"
    case.snr_db = None
    with tempfile.TemporaryDirectory() as directory:
        return generate(case, directory)


def main():
    parser = argparse.ArgumentParser(description="write the test cases")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    failed = []
    for make in CASES:
        case = make()
        if args.names and case.name not in args.names:
            continue
        checks = generate(case, os.path.join(args.out, case.name))
        if case.name == "nuc256" and checks.errors:
            failed.append("nuc256 has %d decision errors" % checks.errors)
        if case.name == "precode" and not 0.5 <= checks.noise_ratio <= 2.0:
            failed.append("precode noise variance is %.2f times the channel's" % checks.noise_ratio)
        if case.name == "regions" and len(checks.regions) < 240:
            failed.append("regions reaches only %d of 256 regions" % len(checks.regions))
        if case.name == "regions" and not checks.small_divisors:
            failed.append("regions has no unbiasing divisor below 2^16")
        if case.name == "overload" and not (checks.d_high and checks.d_low):
            failed.append("D does not saturate at both limits in overload")
        if case.name == "precode":
            quiet = noise_free_precode()
            residual = max(res for _, res, _ in quiet.pilot_res[len(quiet.pilot_res) // 2:])
            if residual > 8:
                failed.append("noise-free pilot residual reaches %d" % residual)
    for line in failed:
        print("FAIL " + line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
