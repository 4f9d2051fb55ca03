import argparse
import math
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import model

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..'))
SOURCES = ['rtl/dse_solver.sv', 'rtl/dse_solver_lag.sv', 'rtl/dse_solver_regress.sv',
           'rtl/dse_solver_side.sv', 'rtl/dse_solver_copy.sv', 'rtl/dse_cmac.sv',
           'rtl/dse_divider.sv', 'rtl/dse_reciprocal.sv', 'rtl/dse_solver_mult.sv',
           'rtl/dse_acc_ram.sv', 'sim/macros/fakeram7_64x256.v']
SIGNAL_KINDS = ('narrow', 'ramp', 'aligned', 'pair01', 'pair02', 'pair12', 'silent')
CYCLE_LIMIT = 12000

# breakpoints 0 to 7000 in 32 equal steps and their reciprocal widths
BREAKS = [int(math.floor(j * 7000 / 31 + 0.5)) for j in range(32)]
WIDTHS = [int(math.floor(65536 / (BREAKS[j + 1] - BREAKS[j]) + 0.5)) for j in range(31)] + [0]


def build(work, macs):
    obj = os.path.join(work, 'obj_%d' % macs)
    cmd = ['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
           '--top-module', 'tb_solver', '-DMACS=%d' % macs, '--Mdir', obj, '-o', 'tb',
           os.path.join(HERE, 'tb_solver.sv')] + [os.path.join(ROOT, s) for s in SOURCES]
    subprocess.run(cmd, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(obj, 'tb')


def cx(v):
    return v[0] & 0xFFFF | (v[1] & 0xFFFF) << 16


def rounded(v):
    return int(math.floor(v + 0.5))


def entry(x):
    if x is None:
        return 0
    env = min(rounded(math.hypot(x[0], x[1])), 16383)
    k = max(j for j in range(32) if env >= BREAKS[j])
    t7 = 0 if k == 31 else min((env - BREAKS[k]) * WIDTHS[k], 65535) >> 9
    xi, xq = (max(-512, min(511, (v + 8) >> 4)) for v in x)
    return k | t7 << 5 | (xi & 0x3FF) << 12 | (xq & 0x3FF) << 22


def white(rnd, radius=6000):
    r = radius * math.sqrt(rnd.random())
    ph = rnd.uniform(0, 2 * math.pi)
    return (rounded(r * math.cos(ph)), rounded(r * math.sin(ph)))


def amplified(v, gain, rnd, noise):
    re = gain[0] * v[0] - gain[1] * v[1] + rnd.gauss(0, noise)
    im = gain[0] * v[1] + gain[1] * v[0] + rnd.gauss(0, noise)
    return tuple(max(-32768, min(32767, rounded(z))) for z in (re, im))


# scenarios from a stream of 14-bit samples
def signal_scenario(seed, kind):
    rnd = random.Random(seed)
    p = {
        'lag_nominal': 8, 'sweeps': 8, 'loading': 256, 'energy_floor': 16, 'count_min': 4,
        'ref_floor': 16, 'target_i': 0x4000, 'target_q': 0, 'dep_shift': 6,
        'pk1_coef': [0, 16384, 0, 0], 'pk2_coef': [0, 16384, 0, 0], 'rw': WIDTHS,
    }
    bank = rnd.randint(0, 1)
    gains = [(16384, 0), (0, 0), (0, 0)]
    rot = rnd.uniform(-0.3, 0.3)
    amp = (math.cos(rot), math.sin(rot))
    if kind == 'narrow':
        # a carrier whose envelope changes slowly, delayed by a fraction of a
        # sample, so that the metric is nearly flat around its peak
        freq = rnd.choice([-1, 1]) * rnd.uniform(0.03, 0.2)
        period = rnd.choice([512, 1024, 2048, 4096])
        origin = rnd.randint(0, 4095)
        phase = rnd.uniform(0, 2 * math.pi)

        def carrier(t):
            a = 3750 + 2250 * math.sin(2 * math.pi * (t + origin) / period)
            ph = 2 * math.pi * freq * (t + origin) + phase
            return (a * math.cos(ph), a * math.sin(ph))

        p['lag_nominal'] = rnd.randint(3, 60)
        delay = p['lag_nominal'] + [-4, 3, rnd.randint(-4, 3)][min(seed % 4, 2)] + rnd.random()
        ref = [entry(tuple(rounded(v) for v in carrier(n))) for n in range(512)]
        obs = [amplified(carrier(j - delay), amp, rnd, 0.5) for j in range(512)]
        return p, bank, [[[gains[b]] * 32 for b in range(3)] for _ in range(2)], ref, obs
    if kind == 'ramp':
        # a ramp of constant phase after silence or white samples, then white samples
        delay = rnd.randint(6, 57)
        p['lag_nominal'] = max(3, min(60, delay + rnd.randint(-3, 3)))
        rate = rnd.randint(16, 27)
        phase = rnd.uniform(0, 2 * math.pi)
        before = seed % 2
        stream = {}
        for n in range(-100, 0):
            stream[n] = white(rnd) if before else (0, 0)
        stream[-1] = None
        stream[0] = None
        for k in range(300):
            a = 20 + rate * k
            stream[1 + k] = (rounded(a * math.cos(phase)), rounded(a * math.sin(phase)))
        for n in range(301, 512):
            stream[n] = white(rnd)
        ref = [entry(stream[n]) for n in range(512)]
        obs = [amplified(stream[j - delay] or (0, 0), amp, rnd, 0.5) for j in range(512)]
        return p, bank, [[[gains[b]] * 32 for b in range(3)] for _ in range(2)], ref, obs
    # flat tables, so that branches whose filters match have proportional regressors
    gains = [(rnd.randint(12000, 20000), rnd.randint(-3000, 3000)),
             (rnd.randint(2000, 16000), rnd.randint(-3000, 3000)),
             (rnd.randint(2000, 16000), rnd.randint(-3000, 3000))]
    aligned = [0, 16384, 0, 0]
    later = [0, 0, 16384, 0]
    if kind == 'pair01':
        p['pk1_coef'], p['pk2_coef'] = aligned, later
        if seed % 2:
            # peak 1 drives exactly against the carrier, and the summed regressor vanishes
            gains[0] = (16384, 0)
            gains[1] = (-16384, 0)
    if kind == 'pair02':
        p['pk1_coef'], p['pk2_coef'] = later, aligned
    if kind == 'pair12':
        common = rnd.choice([later, [3000, 13384, 0, 0], [0, 12000, 4384, 0]])
        p['pk1_coef'], p['pk2_coef'] = common, common
    p['lag_nominal'] = rnd.randint(3, 60)
    delay = p['lag_nominal'] + rnd.randint(-2, 2)
    stream = [None if rnd.random() < 0.1 else white(rnd) for _ in range(512)]
    ref = [entry(x) for x in stream]
    if kind == 'silent':
        # no observation, or one that does not follow the reference at all
        p['pk2_coef'] = [0, 12000, 4384, 0]
        obs = [(0, 0)] * 512 if seed % 2 else [white(rnd, 2000) for _ in range(512)]
    else:
        obs = [amplified(stream[j - delay] or (0, 0) if j >= delay else (0, 0), amp, rnd, 2) for j in range(512)]
    copies = [[[gains[b]] * 32 for b in range(3)] for _ in range(2)]
    return p, bank, copies, ref, obs


# case of the fractional lag that a scenario takes
def fraction_path(p, info):
    if 'W' not in info:
        return '-'
    wm, w0, wp = info['W']
    gap = 2 * (2 * w0 - wm - wp)
    if gap <= 0:
        return 'g<=0'
    q = model.div(abs(wp - wm) * 16384, gap, 16)
    pos = info['centre'] * 16384 + (min(q, 49152) if wp >= wm else -min(q, 49152))
    low = (p['lag_nominal'] - 3) * 16384
    high = (p['lag_nominal'] + 3) * 16384
    path = 'far' if q >= 49152 else 'near'
    if pos < low:
        path += ',clamp0'
    if pos > high:
        path += ',clamp6'
    return path


# solved nodes with no, one (by pair) or more dependent pairs
def tie_counts(p, info):
    counts = {}
    for j, node in enumerate(info.get('nodes', [])):
        if node[0] == 'kept':
            continue
        sums = info['sums'][j] or {'A': [0, 0, 0], 'O': [[0, 0]] * 3}
        sh = node[0]
        a = [v >> sh for v in sums['A']]
        ah = [tuple(model.sat(v >> sh, 17) for v in sums['O'][i]) for i in range(3)]
        dependent = []
        for idx, (b, c) in enumerate(((0, 1), (0, 2), (1, 2))):
            pp = a[b] * a[c]
            qq = ah[idx][0] ** 2 + ah[idx][1] ** 2
            if p['dep_shift'] != 0 and a[b] > 0 and a[c] > 0 and qq >= pp - (pp >> p['dep_shift']):
                dependent.append('%d%d' % (b, c))
        name = 'none' if not dependent else dependent[0] if len(dependent) == 1 else 'all'
        counts[name] = counts.get(name, 0) + 1
        members = set(int(c) for pair in dependent for c in pair) if len(dependent) < 2 else {0, 1, 2}
        joint = sum(a[b] for b in members) + 2 * sum(ah[idx][0] for idx, pair in enumerate(('01', '02', '12'))
                                                     if set(map(int, pair)) <= members)
        if dependent and joint < 0:
            counts['negative'] = counts.get('negative', 0) + 1
    return ' '.join('%s:%d' % kv for kv in sorted(counts.items()))


def scenario(seed, kind):
    if kind in SIGNAL_KINDS:
        return signal_scenario(seed, kind)
    if kind == 'power':
        # a loading that brings the carrier's diagonal at one solved node to
        # exactly 2^16, so that its reciprocal is 2^16 and takes 17 bits
        p, bank, copies, ref, obs = scenario(seed, 'plain')
        words, info = model.solve(ref, obs, copies, bank, p)
        for node in info.get('nodes', []):
            if node[0] != 'kept' and 0 < node[1][0] < 65536:
                p['loading'] = 65536 - node[1][0]
                break
        return p, bank, copies, ref, obs
    rnd = random.Random(seed)
    p = {
        'lag_nominal': rnd.randint(3, 60), 'sweeps': 8, 'loading': 256, 'energy_floor': 16,
        'count_min': 4, 'ref_floor': 16, 'target_i': 0x4000, 'target_q': 0, 'dep_shift': 6,
        'pk1_coef': [0, 16384, 0, 0], 'pk2_coef': [0, 16384, 0, 0],
        'rw': [rnd.randint(0, 65535) for _ in range(32)],
    }
    if kind in ('half', 'mixed'):
        p['pk1_coef'] = [-1024, 9216, 9216, -1024]
        p['pk2_coef'] = [0, 12000, 4384, 0]
    if kind in ('worst', 'worst15'):
        p['lag_nominal'] = 3
        p['count_min'] = 0
        p['energy_floor'] = 0
        p['sweeps'] = 8 if kind == 'worst' else 15
    if kind == 'edge':
        p['lag_nominal'] = 60 if seed % 2 else 5
    if kind == 'wild':
        p['target_i'] = -32768
        p['target_q'] = 32767
        p['loading'] = 1
        p['dep_shift'] = 0
    if kind == 'mixed':
        p['sweeps'] = rnd.randint(0, 15)
        p['loading'] = rnd.choice([0, 1, 40, 256, 5000])
        p['dep_shift'] = rnd.choice([0, 3, 6, 12])
        p['count_min'] = rnd.choice([0, 4, 30])
        p['energy_floor'] = rnd.choice([0, 16, 3000])
        p['target_i'] = rnd.randint(8000, 24000)
        p['target_q'] = rnd.randint(-4000, 4000)
    bank = rnd.randint(0, 1)
    copies = [[[None] * 32 for _ in range(3)] for _ in range(2)]
    for bk in range(2):
        for b in range(3):
            for j in range(32):
                if b == 0:
                    g = (rnd.randint(12000, 20000), rnd.randint(-3000, 3000))
                else:
                    on = j >= 12 or kind == 'mixed'
                    g = (rnd.randint(2000, 16000), rnd.randint(-3000, 3000)) if on else (0, 0)
                if kind == 'equal' and b == 2:
                    g = copies[bk][1][j]
                copies[bk][b][j] = g
    if kind == 'equal':
        p['pk2_coef'] = p['pk1_coef']
    # reference: a random complex signal, envelope sets k and t7
    ref = []
    xs = []
    amp = 1.0
    for n in range(512):
        if kind == 'idle':
            ref.append(0)
            xs.append((0, 0))
            continue
        amp = min(1.0, max(0.0, amp + rnd.uniform(-0.15, 0.15)))
        if kind == 'mixed' and rnd.random() < 0.05:
            ref.append(0)
            xs.append((0, 0))
            continue
        ph = rnd.uniform(0, 2 * math.pi)
        r = amp * rnd.uniform(0.2, 1.0) * 480
        xi = int(r * math.cos(ph))
        xq = int(r * math.sin(ph))
        env = min(16383, int(math.hypot(xi, xq) * 16 * 1.4))
        k = min(31, env * 32 // 16384)
        t7 = 0 if k == 31 and kind != 'mixed' else rnd.randint(0, 127)
        if kind == 'mixed' and rnd.random() < 0.1:
            t7 = 0
        e = k | t7 << 5 | (xi & 0x3FF) << 12 | (xq & 0x3FF) << 22
        ref.append(e)
        xs.append((xi, xq))
    # observation: delayed, scaled reference with a fractional shift and noise
    lag = p['lag_nominal'] + rnd.randint(-2, 2) if not kind.startswith('worst') else 1
    if kind == 'edge':
        lag = p['lag_nominal'] + (3 if seed % 2 else -4)
    frac = rnd.uniform(-0.5, 0.5)
    gain = rnd.uniform(12, 18) if kind != 'wild' else rnd.uniform(0.5, 2)
    rot = rnd.uniform(-0.3, 0.3)
    obs = []
    for j in range(512):
        pos = j - lag - frac
        i0 = math.floor(pos)
        a = pos - i0
        def xat(n):
            return xs[n] if 0 <= n < 512 else (0, 0)
        v = [(1 - a) * xat(i0)[z] + a * xat(i0 + 1)[z] for z in range(2)]
        vr = v[0] * math.cos(rot) - v[1] * math.sin(rot)
        vi = v[0] * math.sin(rot) + v[1] * math.cos(rot)
        if kind == 'idle':
            obs.append((0, 0))
            continue
        oi = max(-32768, min(32767, int(gain * vr + rnd.gauss(0, 20))))
        oq = max(-32768, min(32767, int(gain * vi + rnd.gauss(0, 20))))
        obs.append((oi, oq))
    return p, bank, copies, ref, obs


def write_files(d, p, bank, copies, ref, obs):
    with open(os.path.join(d, 'ref.hex'), 'w') as f:
        for a in range(256):
            f.write('%016x\n' % (ref[2 * a] | ref[2 * a + 1] << 32))
    with open(os.path.join(d, 'obs.hex'), 'w') as f:
        for w in range(256):
            f.write('%016x\n' % (cx(obs[2 * w]) | cx(obs[2 * w + 1]) << 32))
    with open(os.path.join(d, 'copies.hex'), 'w') as f:
        for bk in range(2):
            for b in range(3):
                for j in range(32):
                    f.write('%08x\n' % cx(copies[bk][b][j]))
    c1 = p['pk1_coef']
    c2 = p['pk2_coef']
    vals = [bank, p['lag_nominal'], p['sweeps'], p['loading'], p['energy_floor'], p['count_min'],
            p['ref_floor'], p['target_i'] & 0xFFFF, p['target_q'] & 0xFFFF, p['dep_shift'],
            (c1[0] & 0xFFFF) | (c1[1] & 0xFFFF) << 16, (c1[2] & 0xFFFF) | (c1[3] & 0xFFFF) << 16,
            (c2[0] & 0xFFFF) | (c2[1] & 0xFFFF) << 16, (c2[2] & 0xFFFF) | (c2[3] & 0xFFFF) << 16, 0, 0]
    with open(os.path.join(d, 'params.hex'), 'w') as f:
        for v in vals:
            f.write('%08x\n' % v)
    with open(os.path.join(d, 'rw.hex'), 'w') as f:
        for i in range(16):
            f.write('%08x\n' % (p['rw'][2 * i] | p['rw'][2 * i + 1] << 16))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--work', default='build/solver_unit')
    ap.add_argument('--macs', type=int, default=2)
    ap.add_argument('--seeds', type=int, default=4)
    ap.add_argument('--kinds', default='plain,half,equal,mixed,idle,worst,worst15,edge,wild,power,' + ','.join(SIGNAL_KINDS))
    ap.add_argument('--plusargs', default='')
    args = ap.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    command = [build(args.work, args.macs)]
    passed = failed = 0
    paths = {}
    for kind in args.kinds.split(','):
        for seed in range(args.seeds):
            d = os.path.join(args.work, '%s_%d_m%d' % (kind, seed, args.macs))
            os.makedirs(d, exist_ok=True)
            p, bank, copies, ref, obs = scenario(seed * 101 + len(kind), kind)
            write_files(d, p, bank, copies, ref, obs)
            # an update that skips ends after about 140 cycles, so it is interrupted earlier
            moment = seed * 997 % (100 if kind == 'idle' else 9000) + 5
            extra = [a.replace('SEED', str(moment)) for a in args.plusargs.split()]
            subprocess.run(command + ['+dir=' + d] + extra, check=True, stdout=subprocess.DEVNULL, cwd=d)
            lines = open(os.path.join(d, 'result.txt')).read().split('\n')
            head = dict(zip(lines[0].split()[0::2], map(int, lines[0].split()[1::2])))
            words, info = model.solve(ref, obs, copies, bank, p)
            if '+twice' in args.plusargs.split() and words is not None:
                for b in range(3):
                    for j in range(32):
                        w = words[b][j]
                        g = (w & 0xFFFF, (w >> 16) & 0xFFFF)
                        copies[1 - bank][b][j] = tuple(v - 65536 if v >= 32768 else v for v in g)
                bank = 1 - bank
                words, info = model.solve(ref, obs, copies, bank, p)
            problems = []
            if head['bad']:
                problems.append('a done, swap or busy where none may be')
            if head['swap'] and head['update_cycles'] != head['cycles'] + 1:
                problems.append('update_cycles %d for an update of %d cycles' % (head['update_cycles'], head['cycles'] + 1))
            if kind.startswith('worst') and head['cycles'] + 1 > CYCLE_LIMIT:
                problems.append('%d cycles, over the limit of %d' % (head['cycles'] + 1, CYCLE_LIMIT))
            if words is None:
                if not (head['done'] and head['skipped'] and not head['swap'] and head['writes'] == 0):
                    problems.append('expected a skip: %s' % lines[0])
            else:
                if not (head['done'] and head['swap'] and not head['skipped'] and head['writes'] == 96):
                    problems.append('expected a swap: %s' % lines[0])
                for b in range(3):
                    for j in range(32):
                        got = int(lines[2 + 32 * b + j], 16)
                        if got != words[b][j]:
                            problems.append('table %d node %d: got %016x expected %016x' % (b, j, got, words[b][j]))
                        cg = int(lines[98 + 32 * b + j], 16)
                        if cg != words[b][j] & 0xFFFFFFFF:
                            problems.append('copy %d node %d: got %08x expected %08x' % (b, j, cg, words[b][j] & 0xFFFFFFFF))
            status = 'PASS' if not problems else 'FAIL'
            solved = sum(1 for n in info.get('nodes', []) if n[0] != 'kept')
            path = fraction_path(p, info)
            ties = tie_counts(p, info)
            for name in path.split(',') + [t.split(':')[0] for t in ties.split()]:
                paths[name] = paths.get(name, 0) + 1
            print('%s %s seed %d: %s best %s F %s solved %d' % (status, kind, seed, lines[0], info.get('best'), info.get('F'), solved))
            print('    ' + lines[1])
            print('    fraction %s, nodes by dependent pairs %s' % (path, ties))
            for pr in problems[:8]:
                print('   ', pr)
            if problems:
                failed += 1
            else:
                passed += 1
    print('scenarios by fraction case and nodes by tie: ' + ' '.join('%s %d' % kv for kv in sorted(paths.items())))
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
