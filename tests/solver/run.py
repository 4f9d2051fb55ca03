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
           'rtl/dse_divider.sv', 'rtl/dse_solver_mult.sv', 'rtl/dse_acc_ram.sv',
           'sim/macros/fakeram7_64x256.v']


def build(work, macs):
    obj = os.path.join(work, 'obj_%d' % macs)
    cmd = ['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
           '--top-module', 'tb_solver', '-DMACS=%d' % macs, '--Mdir', obj, '-o', 'tb',
           os.path.join(HERE, 'tb_solver.sv')] + [os.path.join(ROOT, s) for s in SOURCES]
    subprocess.run(cmd, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(obj, 'tb')


def cx(v):
    return v[0] & 0xFFFF | (v[1] & 0xFFFF) << 16


def scenario(seed, kind):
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
    if kind == 'worst':
        p['lag_nominal'] = 3
        p['count_min'] = 0
        p['energy_floor'] = 0
        p['sweeps'] = 8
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
    lag = p['lag_nominal'] + rnd.randint(-2, 2) if kind != 'worst' else 1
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
    ap.add_argument('--kinds', default='plain,half,equal,mixed,idle,worst,edge,wild')
    ap.add_argument('--plusargs', default='')
    args = ap.parse_args()
    os.makedirs(args.work, exist_ok=True)
    command = [build(args.work, args.macs)]
    passed = failed = 0
    for kind in args.kinds.split(','):
        for seed in range(args.seeds):
            d = os.path.join(args.work, '%s_%d_m%d' % (kind, seed, args.macs))
            os.makedirs(d, exist_ok=True)
            p, bank, copies, ref, obs = scenario(seed * 101 + len(kind), kind)
            write_files(d, p, bank, copies, ref, obs)
            extra = [a.replace('SEED', str(seed * 997 % 9000 + 5)) for a in args.plusargs.split()]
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
            print('%s %s seed %d: %s best %s F %s solved %d' % (status, kind, seed, lines[0], info.get('best'), info.get('F'), solved))
            print('    ' + lines[1])
            for pr in problems[:8]:
                print('   ', pr)
            if problems:
                failed += 1
            else:
                passed += 1
    print('%d passed, %d failed' % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
