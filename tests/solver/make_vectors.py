#!/usr/bin/env python3
# Fit solver unit vectors

import argparse
import os
import random

TIME_MASK = (1 << 40) - 1
STRIPE_MASK = (1 << 24) - 1
IDLE_MAX = (1 << 24) - 1
ACCEPT_DELAY = 10
LANE_LATENCY = 64
WINDOW = 64
MIN_STAMPS = 8
STATS = {}


def note(name):
    STATS[name] = STATS.get(name, 0) + 1


# Normalized numbers (mantissa, exponent)

def width(x):
    w = 1
    while not (-(1 << (w - 1)) <= x < (1 << (w - 1))):
        w += 1
    return w


def norm(x, e):
    if x == 0:
        return (0, 0)
    w = width(x)
    if w > 32:
        return (x >> (w - 32), e + w - 32)
    return (x << (32 - w), e - (32 - w))


def mul(a, b):
    return norm(a[0] * b[0], a[1] + b[1])


def add(a, b):
    if a[0] == 0:
        return b
    if b[0] == 0:
        return a
    if a[1] >= b[1]:
        big, small = a, b
    else:
        big, small = b, a
    d = big[1] - small[1]
    if d >= 64:
        low = -1 if small[0] < 0 else 0
    else:
        low = (small[0] << 32) >> d
    return norm((big[0] << 32) + low, big[1] - 32)


def neg(a):
    return norm(-a[0], a[1])


def sub(a, b):
    return add(a, neg(b))


def twice(a):
    if a[0] == 0:
        return (0, 0)
    return (a[0], a[1] + 1)


def recip(a):
    q = (1 << 62) // a[0]
    return norm(q, -62 - a[1])


def fix(a, k):
    s = a[1] + k
    if s >= 0:
        return a[0] << s
    return a[0] >> (-s)


def solve(sums, u_new, scale):
    s0 = norm(sums['S0'], 0)
    s1 = norm(sums['S1'], -16)
    s2 = norm(sums['S2'], -32)
    s3 = norm(sums['S3'], -40)
    s4 = norm(sums['S4'], -40)
    p0 = norm(sums['P0'], 0)
    p1 = norm(sums['P1'], -16)
    p2 = norm(sums['P2'], -24)

    c00 = sub(mul(s2, s4), mul(s3, s3))
    c01 = sub(mul(s2, s3), mul(s1, s4))
    c02 = sub(mul(s1, s3), mul(s2, s2))
    c11 = sub(mul(s0, s4), mul(s2, s2))
    c12 = sub(mul(s1, s2), mul(s0, s3))
    c22 = sub(mul(s0, s2), mul(s1, s1))

    det = add(add(mul(s0, c00), mul(s1, c01)), mul(s2, c02))
    n1 = add(add(mul(c01, p0), mul(c11, p1)), mul(c12, p2))
    n2 = add(add(mul(c02, p0), mul(c12, p1)), mul(c22, p2))

    ref = norm(u_new, -16)
    nv = add(n1, twice(mul(ref, n2)))

    if det[0] <= 0:
        note('no result: det not positive')
        return None
    r = recip(det)
    vel = fix(mul(nv, r), 20 - scale)
    acc = fix(mul(n2, r), 25 - 2 * scale)
    if not (0 < vel < (1 << 32)):
        note('no result: velocity out of range')
        return None
    if not (-(1 << 31) <= acc < (1 << 31)):
        note('acceleration saturated')
    acc = max(-(1 << 31), min((1 << 31) - 1, acc))
    return (vel, acc & 0xFFFFFFFF)


# Lane window model

SUM_NAMES = ('S0', 'S1', 'S2', 'S3', 'S4', 'P0', 'P1', 'P2')


def terms(t, pos, epoch_time, epoch_pos, scale):
    u = ((t - epoch_time) & TIME_MASK) >> scale
    y = (pos - epoch_pos) & STRIPE_MASK
    if y >= 1 << 23:
        y -= 1 << 24
    return {
        'S0': 1,
        'S1': u,
        'S2': u * u,
        'S3': (u ** 3) >> 8,
        'S4': (u ** 4) >> 24,
        'P0': y,
        'P1': y * u,
        'P2': (y * u * u) >> 8,
    }


class SumSet:
    def __init__(self):
        self.restart(0, 0)

    def restart(self, t, pos):
        self.epoch_time = t
        self.epoch_pos = pos
        self.sums = {name: 0 for name in SUM_NAMES}
        self.sums['S0'] = 1

    def apply(self, t, pos, scale, sign):
        delta = terms(t, pos, self.epoch_time, self.epoch_pos, scale)
        for name in SUM_NAMES:
            self.sums[name] += sign * delta[name]


class Lane:
    def __init__(self, band):
        self.band = band
        self.count = 0
        self.slot = 0
        self.scale = 0
        self.last_time = 0
        self.last_stripe = 0
        self.last_pos = 0
        self.interval = 0
        self.known = False
        self.sets = [SumSet(), SumSet()]
        self.live = 0
        self.young_count = 0
        self.idle = 0
        self.ring = [(0, 0)] * WINDOW
        self.busy_capture = None
        self.pending = None

    def first(self, t, s, cfg_scale):
        pos = s
        self.scale = cfg_scale
        for sumset in self.sets:
            sumset.restart(t, pos)
        self.live = 0
        self.young_count = 1
        self.count = 1
        self.known = False
        self.ring[self.slot] = (t, pos)
        self.slot = (self.slot + 1) % WINDOW
        return pos

    def accept(self, t, s, base_count, cfg_scale):
        """Handle one stamp as the spec's steps 1 to 6; return (solve, cleared)."""
        gap = (t - self.last_time) & TIME_MASK
        n = (s - self.last_stripe) & STRIPE_MASK
        cleared = False
        restart = False
        if base_count == 0:
            note('first stamp of a window')
            restart = True
        else:
            m = None
            uncertain = False
            if gap >= 1 << 25:
                uncertain = True
            elif not self.known:
                if n == 1:
                    m = 1
                    self.interval = gap
                    self.known = True
                else:
                    uncertain = True
            else:
                interval = self.interval
                for candidate in range(1, 5):
                    if (4 * candidate - 1) * interval <= 4 * gap <= (4 * candidate + 1) * interval:
                        m = candidate
                        break
                if m is not None:
                    note(f'missed stripes m={m} n={n}')
                if m is None or m < n:
                    uncertain = True
                elif m == 1:
                    self.interval = gap
            if uncertain:
                note('uncertain clear')
                cleared = True
                restart = True
            else:
                live = self.sets[self.live]
                delta = (t - live.epoch_time) & TIME_MASK
                if delta >= 1 << (16 + self.scale):
                    note('span clear')
                    restart = True
        if restart:
            pos = self.first(t, s, cfg_scale)
        else:
            pos = (self.last_pos + m) & STRIPE_MASK
            live = self.sets[self.live]
            if base_count == WINDOW:
                note('leaving stamp')
                leaving_time, leaving_pos = self.ring[self.slot]
                live.apply(leaving_time, leaving_pos, self.scale, -1)
            for sumset in self.sets:
                sumset.apply(t, pos, self.scale, +1)
            self.ring[self.slot] = (t, pos)
            self.slot = (self.slot + 1) % WINDOW
            self.count = min(base_count + 1, WINDOW)
            self.young_count += 1
            if self.young_count == WINDOW:
                note('hand-over')
                self.live = 1 - self.live
                self.sets[1 - self.live].restart(t, pos)
                self.young_count = 1
        self.last_time = t
        self.last_stripe = s
        self.last_pos = pos
        result = None
        if self.count >= MIN_STAMPS:
            live = self.sets[self.live]
            assert live.sums['S0'] == self.count
            u_new = ((t - live.epoch_time) & TIME_MASK) >> self.scale
            result = solve(live.sums, u_new, self.scale)
        return result, cleared

    def edge(self, e, stamp, svo_reset, cfg):
        """One core edge; stamp is (t, s) if stamp_valid was high before it."""
        events = []
        if self.pending is not None and svo_reset:
            self.pending['aborted'] = True
        empty = svo_reset or (self.count != 0 and self.idle >= cfg['timeout'])
        accepting = self.pending is not None and e == self.pending['capture'] + ACCEPT_DELAY
        if accepting:
            base_count = 0 if empty else self.count
            p = self.pending
            result, cleared = self.accept(p['t'], p['s'], base_count, cfg['scale'])
            p['result'] = result
            if cleared:
                events.append((e, 'clear', self.band))
            self.idle = 0
        else:
            if empty:
                if self.count != 0:
                    note('svo_reset clear' if svo_reset else 'timeout clear')
                self.count = 0
                self.known = False
            self.idle = min(self.idle + 1, IDLE_MAX)
        dropped = stamp is not None and self.pending is not None
        if dropped:
            note('busy drop')
            events.append((e, 'drop', self.band))
        if self.pending is not None and e == self.pending['capture'] + LANE_LATENCY:
            if self.pending['result'] is not None and not self.pending['aborted']:
                vel, acc = self.pending['result']
                events.append((e, 'done', self.band, vel, acc, self.pending['t']))
            self.pending = None
        if stamp is not None and not dropped:
            self.pending = {'capture': e - 1, 't': stamp[0], 's': stamp[1], 'result': None,
                            'aborted': bool(svo_reset)}
        return events


class Broadcast:
    def __init__(self):
        self.valid = 0
        self.vel = 0
        self.acc = 0
        self.tref = 0
        self.band = 0
        self.seq = 0
        self.lost = 0
        self.age = 0
        self.loaded = False

    def edge(self, done, cfg):
        select = cfg['select']
        taken = None
        if select == 0:
            taken = done[0]
        elif select == 1:
            taken = done[1]
        else:
            taken = done[0] if done[0] is not None else done[1]
        if taken is not None:
            band, vel, acc, tref = taken
            self.vel = vel
            self.acc = acc
            self.tref = tref
            self.band = band
            self.seq = (self.seq + 1) & 0xFF
            self.age = 0
            self.loaded = True
        else:
            self.age = min(self.age + 1, IDLE_MAX)
        valid = 1 if (self.loaded and self.age < cfg['timeout']) else 0
        self.lost = 1 if (self.valid == 1 and valid == 0) else 0
        self.valid = valid

    def state(self):
        return (self.valid, self.vel, self.acc, self.tref, self.band, self.seq, self.lost)


# Stimulus

class Tape:
    """Stripe crossings of one band: position against time with a velocity and an acceleration."""

    def __init__(self, start_time, velocity, acceleration):
        self.time = float(start_time)
        self.velocity = velocity
        self.acceleration = acceleration

    def next_crossing(self):
        step = 1.0 / self.velocity
        self.time += step
        self.velocity = max(self.velocity + self.acceleration * step, 1.0 / 20000)
        return int(round(self.time))


def band_stamps(rng, segments, start_cycle, stripe_start):
    """Stamps of one band as (capture_cycle, time, stripe) and the index at which each segment starts."""
    stamps = []
    starts = []
    stripe = stripe_start
    cycle = start_cycle
    for seg in segments:
        starts.append(len(stamps))
        if seg.get('pause'):
            cycle += seg['pause']
            continue
        if seg.get('gaps'):
            capture, crossing, _ = stamps[-1]
            crossing = cycle
            for gap in seg['gaps']:
                crossing += gap
                stamps.append((crossing + 20, crossing, stripe))
                stripe = (stripe + 1) & STRIPE_MASK
            cycle = crossing + 1
            continue
        if seg.get('gap_exact'):
            capture, crossing, _ = stamps[-1]
            stamps.append((capture + seg['gap_exact'], crossing + seg['gap_exact'], stripe))
            stripe = (stripe + 1) & STRIPE_MASK
            cycle = crossing + seg['gap_exact'] + 1
            continue
        tape = Tape(cycle, 1.0 / seg['interval'], seg.get('acceleration', 0.0))
        gap = float(seg['interval'])
        while len(stamps) - starts[-1] < seg['stamps']:
            index = len(stamps) - starts[-1]
            if seg.get('growth'):
                gap *= seg['growth']
                tape.time += gap
                crossing = int(round(tape.time))
            else:
                crossing = tape.next_crossing()
            if index in seg.get('miss', {}) and seg['miss'][index] > 0:
                seg['miss'][index] -= 1
                continue
            if seg.get('lost') and rng.random() < seg['lost']:
                stripe = (stripe + 1) & STRIPE_MASK
                continue
            jitter = seg.get('jitter', 0)
            crossing += rng.randint(-jitter, jitter)
            if seg.get('odd_gap') == index:
                crossing += seg['interval'] // 2
            latency = rng.randint(14, 26)
            stamps.append((crossing + latency, crossing, stripe))
            stripe = (stripe + 1) & STRIPE_MASK
            if index in seg.get('spurious', {}):
                offset = seg['spurious'][index]
                stamps.append((crossing + latency + offset, crossing + offset, stripe))
                stripe = (stripe + 1) & STRIPE_MASK
        cycle = int(tape.time) + 1
    return stamps, starts


def build(seed, late):
    rng = random.Random(seed)
    time_start = (1 << 40) - 150_000
    band0 = [
        {'interval': 310, 'stamps': 150, 'acceleration': 2e-10},
        {'interval': 305, 'stamps': 90, 'miss': {10: 1, 22: 2, 34: 3, 50: 1, 66: 3, 80: 2}, 'acceleration': -3e-10},
        {'interval': 300, 'stamps': 30, 'odd_gap': 12},
        {'pause': 9000},
        {'interval': 420, 'stamps': 40, 'jitter': 30},
        {'interval': 420, 'stamps': 30, 'spurious': {10: 63, 20: 64}},
        {'gap_exact': 6000},
        {'interval': 420, 'stamps': 20},
        {'gap_exact': 6001},
        {'interval': 420, 'stamps': 20},
        {'pause': 9000},
        {'interval': 700, 'stamps': 160},
        {'pause': 9000},
        {'interval': 250, 'stamps': 40, 'acceleration': 5e-8},
    ]
    band1 = [
        {'interval': 1900, 'stamps': 50},
        {'interval': 600, 'stamps': 110, 'lost': 0.04, 'acceleration': 1e-9},
        {'interval': 150, 'stamps': 40},
        {'interval': 160, 'stamps': 60, 'acceleration': -1e-10},
        {'pause': 25000},
        {'interval': 160, 'stamps': 30},
        {'pause': 25000},
        {'interval': 170, 'stamps': 60},
        {'pause': 25000},
        {'interval': 200, 'stamps': 16, 'growth': 1.2},
        {'pause': 25000},
        {'interval': 180, 'stamps': 30},
        {'pause': 25000},
        {'gaps': [0] + [400] * 12 + [500, 500, 500, 875, 1125, 500, 499, 1500, 2000, 2500, 400, 400, 501, 400, 400, 400, 300, 300, 300]},
    ]
    stamps0, starts0 = band_stamps(rng, band0, 2000, STRIPE_MASK - 100)
    stamps1, starts1 = band_stamps(rng, band1, 3000, 5000)

    # Align one band 1 capture with a band 0 capture
    aligned = stamps0[60][0]
    for index, stamp in enumerate(stamps1):
        if abs(stamp[0] - aligned) < 1500 and stamp[0] != aligned:
            shift = aligned - stamp[0]
            stamps1[index] = (aligned, stamp[1] + shift, stamp[2])
            for later in range(index + 1, len(stamps1)):
                c, t, s = stamps1[later]
                stamps1[later] = (c + shift, t + shift, s)
            break

    end = max(stamps0[-1][0], stamps1[-1][0]) + 30000
    if late:
        stamps0 = [(c + 20, t, s) for c, t, s in stamps0]

    config = {}
    config[0] = (2, 6000, 2)
    config[stamps0[starts0[1]][0] - 5000] = (2, 6000, 0)
    config[stamps0[starts0[2]][0]] = (2, 6000, 2)
    config[stamps0[starts0[4]][0] - 2000] = (1, 6000, 2)
    config[stamps0[starts0[11]][0] - 2000] = (0, 6000, 0)
    config[stamps0[starts0[13]][0] - 2000] = (1, 6000, 2)
    config[stamps1[starts1[1]][0] + 200] = (1, 6000, 1)
    config[stamps1[starts1[3]][0] + 500] = (1, 6000, 2)
    config[stamps1[starts1[5]][0] - 3000] = (15, 20000, 2)
    config[stamps1[starts1[5]][0] + 100] = (1, 20000, 2)
    config[stamps1[starts1[7]][0] - 3000] = (1, 20000, 3)
    svo_reset = {}
    reset_cycle = stamps0[100][0] + 40
    svo_reset[reset_cycle] = 1
    svo_reset[reset_cycle + 12] = 0
    reset_cycle = stamps1[starts1[1] + 30][0] + 3
    svo_reset[reset_cycle] = 1
    svo_reset[reset_cycle + 20] = 0
    return time_start, stamps0, stamps1, config, svo_reset, end


def simulate(time_start, stamps0, stamps1, config, svo_reset, end):
    lanes = [Lane(0), Lane(1)]
    broadcast = Broadcast()
    captures = [dict(), dict()]
    for band, stamps in ((0, stamps0), (1, stamps1)):
        for capture, t, s in stamps:
            captures[band][capture] = ((time_start + t) & TIME_MASK, s)
    cfg = {'scale': 0, 'timeout': 0, 'select': 0}
    reset_level = 0
    expected = []
    stimulus = []
    last_counts = [0, 0]
    last_fit = broadcast.state()
    done_prev = [None, None]
    for cycle in range(0, end):
        # Inputs driven in this cycle
        if cycle in config:
            scale, timeout, select = config[cycle]
            cfg = {'scale': scale, 'timeout': timeout, 'select': select}
            stimulus.append(f"{cycle} config {scale} {timeout} {select}")
        if cycle in svo_reset:
            reset_level = svo_reset[cycle]
            stimulus.append(f"{cycle} svo_reset {reset_level}")
        for band in (0, 1):
            if cycle in captures[band]:
                t, s = captures[band][cycle]
                stimulus.append(f"{cycle} stamp {band} {t:010x} {s:06x}")
        # Edge cycle + 1
        edge = cycle + 1
        broadcast.edge(done_prev, cfg)
        done_now = [None, None]
        for band in (0, 1):
            stamp = captures[band].get(cycle)
            for event in lanes[band].edge(edge, stamp, reset_level == 1, cfg):
                if event[1] == 'done':
                    _, _, b, vel, acc, tref = event
                    done_now[b] = (b, vel, acc, tref)
                    expected.append(f"{edge} done {b} {vel:08x} {acc:08x} {tref:010x}")
                else:
                    expected.append(f"{edge} {event[1]} {event[2]}")
            if lanes[band].count != last_counts[band]:
                last_counts[band] = lanes[band].count
                expected.append(f"{edge} count {band} {lanes[band].count}")
        done_prev = done_now
        fit = broadcast.state()
        if fit != last_fit:
            last_fit = fit
            valid, vel, acc, tref, band, seq, lost = fit
            expected.append(f"{edge} fit {valid} {vel:08x} {acc:08x} {tref:010x} {band} {seq:02x} {lost}")
    stimulus.append(f"{end} end")
    return stimulus, expected


def main():
    parser = argparse.ArgumentParser(description="Write fit solver unit vectors.")
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'cases', 'solver'))
    parser.add_argument('--seed', type=int, default=7)
    parser.add_argument('--late', action='store_true', help="capture band 0 stamps 20 cycles late")
    args = parser.parse_args()
    time_start, stamps0, stamps1, config, svo_reset, end = build(args.seed, args.late)
    print(f"make_vectors: {len(stamps0)} band 0 stamps, {len(stamps1)} band 1 stamps, {end} cycles")
    stimulus, expected = simulate(time_start, stamps0, stamps1, config, svo_reset, end)
    os.makedirs(args.out, exist_ok=True)
    name = 'late' if args.late else 'stream'
    header = f"# Generated by tests/solver/make_vectors.py --seed {args.seed}{' --late' if args.late else ''}. Do not edit.\n"
    with open(os.path.join(args.out, f"{name}_stimulus.txt"), 'w') as handle:
        handle.write(header)
        handle.write(f"time_start {time_start:010x}\n")
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(args.out, f"{name}_expected.txt"), 'w') as handle:
        handle.write(header)
        handle.write("\n".join(expected) + "\n")
    for name in sorted(STATS):
        print(f"make_vectors: {STATS[name]:5d} {name}")
    kinds = {}
    for line in expected:
        kind = line.split()[1]
        kinds[kind] = kinds.get(kind, 0) + 1
    print("make_vectors: expected events " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))


if __name__ == '__main__':
    main()
