import random


def sat(v, n):
    lo = -(1 << (n - 1))
    hi = (1 << (n - 1)) - 1
    return lo if v < lo else hi if v > hi else v


def div(n, d, w):
    if d == 0:
        return 0
    return min(n // d, (1 << w) - 1)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def sext(v, n):
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


def entry_fields(e):
    return e & 31, (e >> 5) & 127, (sext(e >> 12, 10), sext(e >> 22, 10))


def solve(ref, obs, copies, bank_a, p):
    """ref: 512 ints, obs: 512 (i, q), copies[bank][b][j] = (i, q)"""
    lag = p['lag_nominal']
    ent = [entry_fields(e) for e in ref]
    x = [f[2] for f in ent]
    info = {}

    # lag search over 128 entries spread from 32 to 508 - LAG_NOMINAL
    entries = [32 + k * (476 - lag) // 127 for k in range(128)]
    c_sum, e_sum = [], []
    for i in range(7):
        l = lag + i - 3
        cr = ci = en = 0
        for n in entries:
            pr = cmul(obs[n + l], conj(x[n]))
            cr += pr[0]
            ci += pr[1]
            en += obs[n + l][0] ** 2 + obs[n + l][1] ** 2
        c_sum.append((cr, ci))
        e_sum.append(en)
    xe = sum(x[n][0] ** 2 + x[n][1] ** 2 for n in entries)
    info['X'] = xe
    info['C'] = c_sum
    info['E'] = e_sum
    if xe == 0 or (xe >> 10) < p['ref_floor']:
        return None, info
    metric = []
    for i in range(7):
        cs = (c_sum[i][0] >> 4, c_sum[i][1] >> 4)
        pp = cs[0] ** 2 + cs[1] ** 2
        metric.append(div(pp * 64, e_sum[i] >> 6, 32))
    best = 0
    for i in range(1, 7):
        if metric[i] > metric[best]:
            best = i
    lstar = lag + best - 3
    info['M'] = metric
    info['best'] = best

    # fractional lag over the whole capture
    centre = lag + min(max(best, 1), 5) - 3
    k_sum, q_sum = [], []
    for j in (-1, 0, 1):
        kr = ki = en = 0
        for n in range(32, 508 - lag):
            pr = cmul(obs[n + centre + j], conj(x[n]))
            kr += pr[0]
            ki += pr[1]
            en += obs[n + centre + j][0] ** 2 + obs[n + centre + j][1] ** 2
        k_sum.append((kr, ki))
        q_sum.append(en)
    sh = 0
    while any(not -(1 << 30) <= (v >> sh) < (1 << 30) for kk in k_sum for v in kk):
        sh += 1
    wide = []
    for j in range(3):
        ks = (k_sum[j][0] >> sh, k_sum[j][1] >> sh)
        wide.append(div((ks[0] ** 2 + ks[1] ** 2) * 4, q_sum[j], 32))
    info['K'] = k_sum
    info['Q'] = q_sum
    info['W'] = wide
    info['centre'] = centre
    wm, w0, wp = wide
    gap = 2 * (2 * w0 - wm - wp)
    if gap <= 0:
        fpos = lstar * 16384
    else:
        q = min(div(abs(wp - wm) * 16384, gap, 16), 49152)
        fpos = centre * 16384 + (q if wp >= wm else -q)
        fpos = min(max(fpos, (lag - 3) * 16384), (lag + 3) * 16384)
    base = fpos >> 14
    f = fpos - 16384 * base
    s2 = (f * f) >> 14
    s3 = (s2 * f) >> 14
    d1 = (f * 2731) >> 14
    d3 = (s3 * 2731) >> 14
    h = [(s2 >> 1) - 2 * d1 - d3, 16384 - (f >> 1) - s2 + (s3 >> 1), f + (s2 >> 1) - (s3 >> 1), d3 - d1]
    info['F'] = fpos
    info['h'] = h
    n_lo = max(0, 1 - base)
    n_hi = min(511, 509 - base)

    # drives
    ga = copies[bank_a]
    dr = [[(0, 0)] * 512 for _ in range(3)]
    for m in range(512):
        k, t7, xv = ent[m]
        for b in range(3):
            g0 = ga[b][k]
            if k < 31:
                g1 = ga[b][k + 1]
                gg = tuple(g0[z] + (((g1[z] - g0[z]) * t7) >> 7) for z in range(2))
            else:
                gg = g0
            pr = cmul(gg, xv)
            dr[b][m] = tuple(sat((pr[z] + 512) >> 10, 14) for z in range(2))

    def dget(b, m):
        return dr[b][m] if 0 <= m <= 511 else (0, 0)

    coef = [None, p['pk1_coef'], p['pk2_coef']]
    tgt = (p['target_i'], p['target_q'])
    sums = [None] * 32
    for n in range(n_lo, n_hi + 1):
        k, t7, xv = ent[n]
        u = [dget(0, n)]
        for b in (1, 2):
            c = coef[b]
            taps = [dget(b, n + 1), dget(b, n), dget(b, n - 1), dget(b, n - 2)]
            u.append(tuple(sat((sum(c[t] * taps[t][z] for t in range(4)) + 8192) >> 14, 14) for z in range(2)))
        tp = cmul(tgt, xv)
        tt = tuple(sat((tp[z] + 512) >> 10, 16) for z in range(2))
        y = tuple(sat((sum(h[t] * obs[n + base - 1 + t][z] for t in range(4)) + 8192) >> 14, 16) for z in range(2))
        e = tuple(sat(tt[z] - y[z], 16) for z in range(2))
        contrib = [(k, 128)] if t7 == 0 or k == 31 else [(k, 128 - t7), (k + 1, t7)]
        for node, w in contrib:
            v = [tuple((w * u[b][z]) >> 3 for z in range(2)) for b in range(3)]
            s = sums[node]
            if s is None:
                s = {'A': [0, 0, 0], 'O': [[0, 0], [0, 0], [0, 0]], 'r': [[0, 0], [0, 0], [0, 0]], 'n': 0}
                sums[node] = s
            for b in range(3):
                pr = cmul(conj(v[b]), u[b])
                s['A'][b] += pr[0]
            for idx, (b, c) in enumerate(((0, 1), (0, 2), (1, 2))):
                pr = cmul(conj(v[b]), u[c])
                s['O'][idx][0] += pr[0]
                s['O'][idx][1] += pr[1]
            for b in range(3):
                pr = cmul(conj(v[b]), e)
                s['r'][b][0] += pr[0]
                s['r'][b][1] += pr[1]
            s['n'] += 1
    info['sums'] = sums

    # node solve
    delta = [[(0, 0)] * 3 for _ in range(32)]
    node_info = []
    for j in range(32):
        s = sums[j] or {'A': [0, 0, 0], 'O': [[0, 0], [0, 0], [0, 0]], 'r': [[0, 0], [0, 0], [0, 0]], 'n': 0}
        kept = s['n'] < p['count_min'] or (sum(s['A']) >> 16) < p['energy_floor']
        if kept:
            node_info.append(('kept',))
            continue
        m = max(s['A'])
        sh = 0
        while (m >> sh) >= 65536:
            sh += 1
        a = [v >> sh for v in s['A']]
        ah = [tuple(sat(v >> sh, 17) for v in s['O'][i]) for i in range(3)]
        rr = [tuple(sat(v >> sh, 22) for v in s['r'][b]) for b in range(3)]
        lo = max(p['loading'], 1)
        pair = {(0, 1): 0, (0, 2): 1, (1, 2): 2}
        dependent = []
        for idx, (b, c) in enumerate(((0, 1), (0, 2), (1, 2))):
            pp = a[b] * a[c]
            qq = ah[idx][0] ** 2 + ah[idx][1] ** 2
            dependent.append(p['dep_shift'] != 0 and a[b] > 0 and a[c] > 0 and qq >= pp - (pp >> p['dep_shift']))

        # ties: dependent branches share one correction
        tie = [0, 1, 2]
        if sum(dependent) >= 2:
            a[0] = max(0, a[0] + a[1] + a[2] + 2 * (ah[0][0] + ah[1][0] + ah[2][0]))
            rr[0] = tuple(rr[0][z] + rr[1][z] + rr[2][z] for z in range(2))
            tie = [0, 0, 0]
        elif sum(dependent) == 1:
            b, c = ((0, 1), (0, 2), (1, 2))[dependent.index(True)]
            d = 3 - b - c
            bd = ah[pair[(min(b, d), max(b, d))]]
            cd = ah[pair[(min(c, d), max(c, d))]]
            bd = bd if b < d else conj(bd)
            cd = cd if c < d else conj(cd)
            joint = (bd[0] + cd[0], bd[1] + cd[1])
            a[b] = max(0, a[b] + a[c] + 2 * ah[pair[(b, c)]][0])
            rr[b] = tuple(rr[b][z] + rr[c][z] for z in range(2))
            ah[pair[(min(b, d), max(b, d))]] = joint if b < d else conj(joint)
            tie[c] = b
        held = [tie[b] != b for b in range(3)]
        dd = [a[b] + lo for b in range(3)]
        zz = [v.bit_length() for v in dd]
        rc = [div(1 << (zz[b] + 15), dd[b], 17) for b in range(3)]
        dl = [(0, 0)] * 3
        for sweep in range(p['sweeps']):
            for b in range(3):
                if held[b]:
                    dl[b] = (0, 0)
                    continue
                rho = [rr[b][0] * 16384, rr[b][1] * 16384]
                for c in range(3):
                    if c == b:
                        continue
                    at = ah[pair[(b, c)]] if b < c else conj(ah[pair[(c, b)]])
                    pr = cmul(at, dl[c])
                    rho[0] -= pr[0]
                    rho[1] -= pr[1]
                rs = [sat(v >> zz[b], 16) for v in rho]
                dl[b] = tuple(sat((v * rc[b]) >> 15, 16) for v in rs)
        delta[j] = [dl[tie[b]] for b in range(3)]
        node_info.append((sh, a, ah, rr, dd, zz, rc, held, delta[j]))
    info['nodes'] = node_info

    # gains and slopes
    gnew = [[None] * 32 for _ in range(3)]
    for b in range(3):
        for j in range(32):
            g = ga[b][j]
            pr = cmul(delta[j][b], g)
            gnew[b][j] = tuple(sat(g[z] + ((pr[z] + 8192) >> 14), 16) for z in range(2))
    words = [[0] * 32 for _ in range(3)]
    for b in range(3):
        for j in range(32):
            if j < 31:
                rwj = p['rw'][j]
                sl = tuple(sat(((gnew[b][j + 1][z] - gnew[b][j][z]) * rwj) >> 8, 16) for z in range(2))
            else:
                sl = (0, 0)
            g = gnew[b][j]
            words[b][j] = (g[0] & 0xFFFF) | ((g[1] & 0xFFFF) << 16) | ((sl[0] & 0xFFFF) << 32) | ((sl[1] & 0xFFFF) << 48)
    return words, info
