Solver
======

The solver (``dse_solver``, instance ``u_solver``) adapts the three branch
tables from one capture. It finds the lag and the fractional delay between the
reference and the observation, recomputes every branch drive that the live
path applied to the captured samples, accumulates the weighted normal
equations of each table node, solves each node's three coupled branch
corrections by Gauss-Seidel sweeps, and writes all 32 nodes of the three
shadow banks and their gain copy. It then asks for the swap. Everything runs
on the solver branch of clk_dp with integer arithmetic, and this section
defines every operation exactly, so that the reference model and the design
agree bit for bit.

The solver contains two or three complex multiply units (``u_cmac0``,
``u_cmac1`` and, with MAC_COUNT 3, ``g_third.u_cmac2``), one sequential divider
(``u_divider``), which also forms the carrier's reciprocals, two reciprocal
dividers for the peaks (``g_reciprocal[b].u_reciprocal``, b = 1 and 2), the two
accumulator memories (``u_acc_even``, ``u_acc_odd``), the regressor datapath and
the gain copies of both banks.

Conventions
-----------

All quantities are integers. ``>>>`` is an arithmetic right shift, that is the
floor of the division by the power of two, and ``>>`` the same shift of a
non-negative number. ``sat_n(v)`` clamps *v* to [-2^(n-1), 2^(n-1) - 1].
Products and sums are exact, and no sum overflows, so the order of
accumulation never matters. A complex product is
(a + jb)(c + jd) = (ac - bd) + j(ad + bc), and conj(a + jb) = a - jb. Where a
rounding or saturation is applied to a complex value, it is applied to the
real and the imaginary part separately.

The divider computes, for an unsigned numerator *N* < 2^64, an unsigned
denominator *D* < 2^48 and a quotient width *w*,

::

    div(N, D, w) = 0                              if D = 0
    div(N, D, w) = min(floor(N / D), 2^w - 1)     otherwise

by restoring division, one quotient bit a cycle, in *w* + 2 cycles.

Branch index *b* is 0 for the carrier, 1 for peak 1 and 2 for peak 2.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - solver branch of clk_dp
   * - ``rst_n``
     - in
     - 1
     - synchronous reset of the clk_dp domain, active low
   * - ``update_start``
     - in
     - 1
     - one-cycle pulse that starts an update; ignored while ``busy`` is high
   * - ``abort``
     - in
     - 1
     - ends an update at once, without a swap
   * - ``active_bank``
     - in
     - 1
     - the BANK register; latched at update start
   * - ``lag_nominal``
     - in
     - 6
     - LAG_NOMINAL
   * - ``sweeps``
     - in
     - 4
     - SWEEPS
   * - ``loading``
     - in
     - 16
     - LOADING
   * - ``energy_floor``
     - in
     - 16
     - ENERGY_FLOOR
   * - ``count_min``
     - in
     - 10
     - COUNT_MIN
   * - ``ref_floor``
     - in
     - 16
     - REF_FLOOR
   * - ``target_i``, ``target_q``
     - in
     - 16 each
     - TARGET_I, TARGET_Q
   * - ``dep_shift``
     - in
     - 4
     - DEP_SHIFT
   * - ``rw``
     - in
     - 512
     - RW[k] in bits 16k + 15 to 16k
   * - ``pk1_coef``, ``pk2_coef``
     - in
     - 64 each
     - PK1_COEF[j] and PK2_COEF[j] in bits 16j + 15 to 16j
   * - ``busy``
     - out
     - 1
     - an update is in progress; left open at the top level, where UPDATING comes from the control unit
   * - ``done``
     - out
     - 1
     - one-cycle pulse when an update ends with or without a swap
   * - ``skipped``
     - out
     - 1
     - one-cycle pulse with ``done`` when the update ends without a swap
   * - ``swap_request``
     - out
     - 1
     - one-cycle pulse with ``done`` when the update ends with a swap
   * - ``update_cycles``
     - out
     - 16
     - length of the last update that swapped, saturating (UPDATE_CYCLES)
   * - ``ref_rd_en``, ``ref_rd_addr``
     - out
     - 1, 8
     - reference memory read
   * - ``ref_rd_data``
     - in
     - 64
     - reference memory read data
   * - ``obs0_rd_en``, ``obs0_rd_addr``
     - out
     - 1, 7
     - observation memory 0 read
   * - ``obs0_rd_data``
     - in
     - 64
     - observation memory 0 read data
   * - ``obs1_rd_en``, ``obs1_rd_addr``
     - out
     - 1, 7
     - observation memory 1 read
   * - ``obs1_rd_data``
     - in
     - 64
     - observation memory 1 read data
   * - ``car_wr_en``, ``car_wr_addr``, ``car_wr_data``
     - out
     - 1, 6, 64
     - carrier table write: address {bank, node}, table word
   * - ``pk1_wr_en``, ``pk1_wr_addr``, ``pk1_wr_data``
     - out
     - 1, 6, 64
     - peak 1 table write
   * - ``pk2_wr_en``, ``pk2_wr_addr``, ``pk2_wr_data``
     - out
     - 1, 6, 64
     - peak 2 table write
   * - ``copy_wr_valid``
     - in
     - 1
     - a TABLE_WRITE is written to a table in this cycle
   * - ``copy_wr_table``, ``copy_wr_bank``, ``copy_wr_node``
     - in
     - 2, 1, 5
     - table (0 carrier, 1 peak 1, 2 peak 2), bank and node of that write
   * - ``copy_wr_gain``
     - in
     - 32
     - gain of that write, {gain Q, gain I} (bits 31:0 of the table word)

The parameter ``MAC_COUNT`` (2 or 3, default 2) sets the number of complex
multiply units. Every output comes from a register. The memories have a
registered read: read data is valid in the cycle after the cycle in which the
read enable is high, and the solver uses it only in that cycle. A table write
takes place at the end of the cycle in which its enable is high.

The accumulator memories are instantiated inside the solver as ``u_acc_even``
and ``u_acc_odd`` (``dse_acc_ram``, ports ``clk``, ``ce``, ``we``,
``addr[5:0]``, ``wdata[255:0]`` and ``rdata[255:0]``, registered read).

Update sequence
---------------

The clock edge that samples ``update_start`` high with ``busy`` low latches
every parameter port and ``active_bank``, and the update runs from the next
cycle. The latched bank is the active bank A, and the solver writes the shadow bank
B = not A. The update then runs the following steps, each defined below:

#. lag search over seven whole-sample lags, and the reference energy test;
#. fractional lag over the whole capture, and interpolator coefficients;
#. accumulation of the weighted normal equations of every node;
#. node tests, normalization, pair dependence and ties, and reciprocals;
#. Gauss-Seidel sweeps;
#. gain correction, slopes, and the writes of all 32 nodes of the three
   shadow tables and the bank B gain copy;
#. swap request.

The inputs of the update are the reference entries R[n], n = 0 to 511, and the
observation samples o[j], j = 0 to 511, as the Memories section of the plan
lays them out. Entry *n* gives the node index k[n], the fraction t7[n] and the
sample x[n] = xI10 + j xQ10.

Lag search
----------

The seven candidate lags are l_i = LAG_NOMINAL + i - 3, i = 0 to 6. The
search reads 128 reference entries spread evenly over the capture,

::

    n_k = 32 + floor(k * (476 - LAG_NOMINAL) / 127),   k = 0 to 127

from entry 32 to entry 508 - LAG_NOMINAL, so that the highest lag's last
observation sample is o[511]. With LAG_NOMINAL from 3 to 60 the step is
three entries, or four where the remainder of k (95 - LAG_NOMINAL) / 127
carries. For every *i* the solver forms

::

    C_i = sum over k = 0..127 of o[n_k + l_i] * conj(x[n_k])
    E_i = sum over k = 0..127 of |o[n_k + l_i]|^2
    X   = sum over k = 0..127 of |x[n_k]|^2

where ``|v|^2 = v_I^2 + v_Q^2``. C_i fits in 34 bits, E_i in 39 and X in 27.

Entries spread over the capture rank the lags of a signal whose envelope
changes slowly, such as a narrow carrier, where 128 consecutive entries cover
too little of the envelope to tell neighbouring lags apart. They start at
entry 32 for the reason given under Fractional lag.

If X = 0 or (X >> 10) < REF_FLOOR, the update ends without a swap (the
reference energy test). Nothing is written to a table or a gain copy.

Otherwise each lag gets the ranking metric

::

    Cs_i = C_i >>> 4
    P_i  = Cs_i,I^2 + Cs_i,Q^2
    M_i  = div(P_i * 64, E_i >> 6, 32)

which is the squared correlation over the observation energy of the lag's
window, so a window with more energy alone (a rising signal) does not win.
The shift of E_i makes the metric 64 times finer than a division by E_i. M_i
is close to 16 |C_i|^2 / E_i, which the Cauchy-Schwarz inequality bounds by
16 X < 2^31; only a window of very little energy, where the shift drops much
of E_i, can reach the quotient's limit of 2^32 - 1. A window with E_i < 64
gets M_i = 0 (division by zero). The best index *i** is the
lowest *i* with the largest M_i, and l* = l_(i*).

Fractional lag and interpolation
--------------------------------

The search's 128 entries are too few to place the peak to a fraction of a
sample where the metric is nearly flat around it, as for a narrow carrier or a
smooth ramp, so the fraction is found from three metrics over the whole
capture. The centre lag is l° = l_c with c = min(max(*i**, 1), 5), so it is
*l** unless *l** is at either end of the search. Over n = 32 to n_e, with
n_e = 507 - LAG_NOMINAL, the solver forms for j = -1, 0 and 1

::

    K_j = sum over n = 32..n_e of o[n + l° + j] * conj(x[n])
    Q_j = sum over n = 32..n_e of |o[n + l° + j]|^2

The slot of the CAPTURE command itself never carries a sample, so the drives
just before the capture have a gap, and the amplifier and the observation
receiver smear it over the first observation samples. The sums start 32
entries into the capture to leave that out, because a metric that is nearly
flat would follow it rather than the delay. They end at the search's last
entry whatever the centre, so the three metrics of a capture come from the
same reference entries whichever l° the search chose; on a flat metric one
entry more or less moves the vertex by up to about 0.016 sample. The highest
observation sample that they read is o[n_e + l° + 1], at most o[510].

K_j fits in 36 bits per part and Q_j in 41. The three correlations share one
shift *s*, the smallest s >= 0 that brings every part of K_(-1), K_0 and K_1
into [-2^30, 2^30) after ``>>> s``, and

::

    Ks_j = K_j >>> s
    W_j  = div(4 * (Ks_j,I^2 + Ks_j,Q^2), Q_j, 32)

W_j is the metric of lag l° + j over the whole capture. By the Cauchy-Schwarz
inequality it never reaches 2^32, and it resolves differences of a few parts
in 10^9 between neighbouring lags. With Wm = W_(-1), W0 = W_0, Wp = W_1 and
g = 2 * (2 * W0 - Wm - Wp):

::

    F = l* * 16384                                  if g <= 0
    q = min(div(|Wp - Wm| * 16384, g, 16), 49152)   if g > 0
    F = clamp(l° * 16384 + q, L0, L6)               if g > 0 and Wp >= Wm
    F = clamp(l° * 16384 - q, L0, L6)               if g > 0 and Wp < Wm

with L0 = l_0 * 16384 and L6 = l_6 * 16384. The vertex of the parabola through
the three metrics may lie up to three samples from l°, so a whole lag that the
search chose wrongly on a flat metric is corrected here, but a vertex taken
beyond its three points is less accurate (below). A metric that
is not concave at l° (g <= 0) leaves the whole lag of the search. F is the
position of the observation behind the reference in units of 2^-14 sample.
It splits into the whole part B = F >>> 14 (0 to 63) and the fraction
f = F - 16384 * B (0 to 16383).

The reference samples have 10 bits, and their rounding limits how well any
estimate from them can place a narrow carrier's envelope. For a carrier whose
envelope changes slowly over the capture, the best continuous lag that the
stored entries allow can be off from the delay by about a tenth of a sample,
which turns the carrier gains by 2 sin(pi f0 e) (about 8% for 0.1 sample at
+150 MHz, f0 = 0.1333). The vertex adds an error of its own that grows with
its distance from l°, because the rounding of the entries then moves a vertex
taken beyond its three points. The spread search keeps l° within about three
quarters of a sample of the peak for such a carrier, where a search over the
first 128 entries chose l° one to three samples from the delay. In the lag
run's carrier case F then missed the best lag by up to 0.115 sample, and in
30 captures of five seeds it now stays within 0.015 (Repairs of the
signed-off design, Lag search over the capture).

The interpolator is a cubic Lagrange filter on the observation samples
o[n + B - 1] to o[n + B + 2]. Its coefficients, Q2.14, are computed once per
update from f:

::

    s2 = (f * f) >> 14
    s3 = (s2 * f) >> 14
    d1 = (f * 2731) >> 14
    d3 = (s3 * 2731) >> 14
    h0 = (s2 >> 1) - 2 * d1 - d3
    h1 = 16384 - (f >> 1) - s2 + (s3 >> 1)
    h2 = f + (s2 >> 1) - (s3 >> 1)
    h3 = d3 - d1

All four fit in 16 bits, and f = 0 gives (0, 16384, 0, 0). The interpolated
observation of reference sample *n* is

::

    y[n] = sat16((h0 * o[n+B-1] + h1 * o[n+B] + h2 * o[n+B+1] + h3 * o[n+B+2] + 8192) >>> 14)

Accumulation range
~~~~~~~~~~~~~~~~~~

The accumulation uses exactly the reference samples whose four taps lie
inside the observation, n = n_lo to n_hi with

::

    n_lo = max(0, 1 - B)
    n_hi = min(511, 509 - B)

which is at most 509 samples.

Regressors, target and error
----------------------------

The regressors are the drives that the branches applied, recomputed from the
gain copy of bank A with the coefficients latched at update start. For every
entry m = 0 to 511 and branch *b*, with g_b[k] the bank A copy of branch *b*
at node *k* (complex, Q2.14):

::

    G_b[m] = g_b[k] + (((g_b[k+1] - g_b[k]) * t7[m]) >>> 7)   for k = k[m] < 31
    G_b[m] = g_b[31]                                         for k[m] = 31
    d_b[m] = sat14((G_b[m] * x[m] + 512) >>> 10)

G_b lies between the two node gains, so it needs no saturation. The shift of
10 rather than 14 restores the four bits that the 10-bit reference sample
dropped. d_b[m] = 0 for m < 0 and m > 511, and an entry without a sample
(all zero) gives d_b[m] = 0 by itself.

The regressor of sample *n* is

::

    u_0[n] = d_0[n]
    u_b[n] = sat14((c0 * d_b[n+1] + c1 * d_b[n] + c2 * d_b[n-1] + c3 * d_b[n-2] + 8192) >>> 14)   for b = 1, 2

with (c0, c1, c2, c3) = PK1_COEF for b = 1 and PK2_COEF for b = 2, the
alignment of the live path's filter. The target and the error are

::

    T[n] = sat16((TARGET * x[n] + 512) >>> 10)
    e[n] = sat16(T[n] - y[n])

with TARGET = TARGET_I + j TARGET_Q. The regressors are 14-bit and the error
16-bit, per part.

Accumulation
------------

Weights
~~~~~~~

A sample in segment k = k[n] with t7 = t7[n] adds to node *k* with weight
w = 128 - t7 and to node *k* + 1 with weight w = t7. When t7 = 0, which covers
segment 31 and envelopes below the range, and also for k = 31 whatever t7
holds, it adds to node *k* alone with weight 128, and node *k* + 1 is not
touched (there is no node 32). Each weight is applied once: the sample's
regressors are scaled by it, and the sums are not weighted again. For each
node that the sample touches, with its weight *w*:

::

    v_b = (w * u_b[n]) >>> 3

v_b fits in 18 bits.

Sums
~~~~

Each node *j* has sixteen 64-bit two's complement sums, all zero at update
start, to which every contribution of a sample adds:

::

    A_bb += Re(conj(v_b) * u_b)          b = 0, 1, 2
    A_bc += conj(v_b) * u_c              (b, c) = (0, 1), (0, 2), (1, 2)
    r_b  += conj(v_b) * e[n]             b = 0, 1, 2
    count += 1

A_bb is the real part alone (v_I u_I + v_Q u_Q, never negative). With at
most 509 samples, ``|A|`` stays below 2^41 and ``|r|`` below 2^43, far inside 64 bits,
so no scaling is needed.

Memory layout
~~~~~~~~~~~~~

Even nodes live in ``u_acc_even`` and odd nodes in ``u_acc_odd``, at address
4 * (j >> 1) + w for word *w* of node *j*. Word *w* holds four 64-bit lanes,
lane *i* in bits 64i + 63 to 64i:

.. list-table::
   :header-rows: 1

   * - Word
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - A_00
     - A_11
     - A_22
     - count
   * - 1
     - Re A_01
     - Im A_01
     - Re A_02
     - Im A_02
   * - 2
     - Re A_12
     - Im A_12
     - Re r_0
     - Im r_0
   * - 3
     - Re r_1
     - Im r_1
     - Re r_2
     - Im r_2

The memories are not cleared. Instead a register of 32 first-touch flags is
cleared at update start, and the first read of a node in an update takes zero
in place of the read data. A node that no sample touched reads as all zero in
the node step. After the node step, words 0 and 1 of every node are
overwritten with the solve data of that node, and words 2 and 3 are no longer
used.

Frame and forwarding
~~~~~~~~~~~~~~~~~~~~

Samples are processed in order, one every nine cycles (a frame). In a frame,
each multiply unit forms the nine products of one node, one a cycle, in the
order A_00, A_11, A_22, A_01, A_02, A_12, r_0, r_1, r_2. Nodes *k* and *k* + 1
have opposite parity, so both contributions of a sample go to different
memories and units in the same frame.

Each memory reads a word of the node in the cycle before the word's first
product leaves the unit, and writes it back in the cycle after its last
product. The products are added lane by lane into a 256-bit sum register. The
first add of a word takes the memory's read data, or zero on the node's first
touch, and each later add of the same word takes the sum register itself, so
the partial sum is forwarded from one cycle to the next without passing
through the array. This add-and-forward path (a two-way select, a 64-bit adder
and the sum register) must close in one clk_dp cycle. In frame cycles, with
the first product of the frame leaving the unit in cycle 4, the accesses are:
read 0 in cycle 3, read 1 in 6, write 0 in 7, read 2 in 8, write 1 in 9, read
3 in 10, write 2 in 11 and write 3 in 13, which fall on eight different cycles
modulo nine. The count lane adds 1 together with A_00.

A word is written back at least five cycles before the next sample reads it,
so a sample in the same segment as the previous one never stalls.

Node step
---------

For each node *j* the solver reads the sums and decides whether the node
keeps its gains:

::

    kept = count < COUNT_MIN  or  ((A_00 + A_11 + A_22) >> 16) < ENERGY_FLOOR

An idle, all-zero capture therefore changes no node as long as ENERGY_FLOOR is
at least 1. A kept node gets all three corrections zero. For a node that is
not kept, the sums are normalized by the shift that brings the largest
diagonal below 2^16:

::

    m   = max(A_00, A_11, A_22)
    sh  = the smallest s >= 0 with (m >> s) < 2^16
    a_b = A_bb >> sh                       (0 to 65535)
    Â_bc = sat17(A_bc >>> sh)               (b < c)
    ř_b = sat22(r_b >>> sh)

Pair dependence and ties
~~~~~~~~~~~~~~~~~~~~~~~~

Each pair (b, c) = (0, 1), (0, 2), (1, 2) is then tested:

::

    P_bc = a_b * a_c
    Q_bc = (Re Â_bc)^2 + (Im Â_bc)^2
    dependent = DEP_SHIFT != 0 and a_b > 0 and a_c > 0 and Q_bc >= P_bc - (P_bc >> DEP_SHIFT)

DEP_SHIFT = 0 disables the test. A branch whose drive is zero at the node has
a_b = 0 and never makes a pair dependent.

The branches of a dependent pair are tied: they take one common correction,
solved for their summed regressor, so that the update still moves their joint
drive while the ratio of their gains stays as it is. Equal peaking regressors
(equal filter coefficients and equal gains) are dependent, so both peaking
gains take the same correction and stay equal. With aligned filters, or with a
narrowband signal, all three regressors of a node are close to one waveform,
and the whole node is then solved as one branch.

With exactly one dependent pair (b, c), b < c, and *d* the third branch, the
node's values are replaced, before anything below, by those of the summed
regressor u_b + u_c:

::

    a_b   = max(0, a_b + a_c + 2 * Re Â_bc)
    ř_b   = ř_b + ř_c
    Ã_bd  = Ã_bd + Ã_cd

and branch *c* is tied to *b*. The last line writes the sum into Â_bd for
b < d and its conjugate into Â_db for b > d, with Ã as defined under
Gauss-Seidel. With two or three dependent pairs, branches 1 and 2 are tied to
branch 0, and

::

    a_0 = max(0, a_0 + a_1 + a_2 + 2 * (Re Â_01 + Re Â_02 + Re Â_12))
    ř_0 = ř_0 + ř_1 + ř_2

These sums are exact: a_b has up to 20 bits, Â_bc 18 bits and ř_b 24 bits per
part. A tied branch is held: its correction stays zero through the sweeps, and
after the last sweep it takes the correction of the branch that it is tied
to. Every branch of a kept node is held as well, with correction zero.

Diagonal loading and reciprocals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    L   = max(LOADING, 1)
    D_b = a_b + L
    z_b = the number of bits of D_b, that is 2^(z_b - 1) <= D_b < 2^z_b
    R_b = div(2^(z_b + 15), D_b, 17)

LOADING is relative to the node's largest diagonal, which the normalization
puts between 32768 and 65535 unless it was smaller to begin with, so the reset
value 256 loads a node of usual energy by 0.4 to 0.8%.
R_b lies in (2^15, 2^16]. The reciprocal of a tied branch is not used.

Gauss-Seidel
------------

The corrections δ_b are complex, 16-bit per part, Q2.14 (16384 is a relative
correction of 1.0). They start at zero. Each of the SWEEPS sweeps updates
b = 0, 1, 2 in that order, each from the latest values of the other two:

::

    ρ_b  = ř_b * 16384 - sum over c != b of Ã_bc * δ_c
    ρs_b = sat16(ρ_b >>> z_b)
    δ_b  = sat16((ρs_b * R_b) >>> 15)

with Ã_bc = Â_bc for b < c and Ã_bc = conj(Â_cb) for b > c. A held branch
keeps δ_b = 0 through the sweeps, and after the last sweep a tied branch takes
δ of the branch that it is tied to. SWEEPS = 0 gives no correction at all. The
loading pulls every correction toward zero, so a branch with zero regressor
at a node, whose ř_b and Â_bc are zero, gets δ_b = 0 and keeps its gain
exactly.

Gain correction, slopes and table writes
----------------------------------------

For every node *j* and branch *b*, with g the bank A copy:

::

    g'_b[j] = sat16(g_b[j] + ((δ_b * g_b[j] + 8192) >>> 14))

A kept node has δ_b = 0, so g' = g, and tied branches change by the same
factor. The slopes use the new
gains of both nodes:

::

    s_b[j] = sat16(((g'_b[j+1] - g'_b[j]) * RW[j]) >>> 8)    for j < 31
    s_b[31] = 0

with RW[j] unsigned and the latched value. The solver writes word
{s_Q, s_I, g'_Q, g'_I} to address {B, j} of table *b* for j = 0 to 31, in
that order, all three tables in the same cycle, and writes g'_b[j] into the
bank B copy in the same cycle as the table write. Every node of the three shadow
tables is written, kept nodes with their bank A gains. The swap request
follows.

Gain copies
-----------

The gain copies hold g_b[j] of both banks, 2 x 3 x 32 gains of 32 bits in
registers. A copy entry changes only with a table write of the same table,
bank and node, which puts the gain part of the written word into it:

- a TABLE_WRITE, through ``copy_wr_valid`` in the cycle in which the table is
  written;
- the solver's own table writes, in their own cycle.

The copies are not reset. The control logic refuses TABLE_WRITE from a capture
command until the update ends, so the two sources never meet. If they did in
one cycle on the same entry, the solver's write would win. The copy of bank A
is read throughout the update and is never written by it.

End of an update
----------------

``busy`` is high from the cycle after ``update_start`` up to the cycle before
``done``. ``done`` is high for one cycle, with either ``swap_request`` (after
the last table write) or ``skipped`` (reference energy test), and ``busy`` is
low in that cycle.

``update_cycles`` counts the cycles from the ``update_start`` cycle to the
``swap_request`` cycle, both included, saturating at 65535. It is loaded at
the edge that ends the ``swap_request`` cycle, the edge at which the control
logic changes BANK, and otherwise holds, so it gives the length of the last
update that swapped. This equals the number of cycles in which UPDATING
is high. The control logic raises ``update_start`` in the cycle after CAPTURED
rises, so for an update started by AUTO the count is one less than the cycles
from CAPTURED rising to the swap. It is zero after reset.

Reset and abort
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - ``busy``, ``done``, ``skipped``, ``swap_request`` and every table write enable are low from the next cycle; ``update_cycles`` is zero; an update in progress ends without ``done``
   * - ``abort`` high while ``busy``
     - as for reset, except that ``update_cycles`` keeps its value; an ``update_start`` is taken again from the next cycle on
   * - ``abort`` high while idle
     - an ``update_start`` in the same cycle is ignored; nothing else changes

An update that ends early can leave bank B of the tables partly rewritten,
with nodes 0 to *n* new and the rest old. Each node's table word and its copy
entry are written in the same cycle from the same register, so the shadow
tables and the bank B copy always agree, node by node. No swap is requested,
and the next update rewrites all 32 nodes. A host that swaps such a bank by
CTRL.SWAP gets a mix of old and new nodes. The accumulator contents need no
reset, because of the first-touch flags.

Schedule and cycle count
------------------------

The update is limited to 12,000 clk_dp cycles. The figures below are the worst
case: 509 accumulated samples, all 32 nodes solved (COUNT_MIN and
ENERGY_FLOOR zero), SWEEPS = 8, the pass over the whole capture at its longest
(LAG_NOMINAL 3) and a fraction to compute. MAC_COUNT 2 is the design's setting.
MAC_COUNT 1 is derived for comparison and not built.

Lag search
~~~~~~~~~~

The lags are searched one after the other, in one pass each over the 128
search entries. A counter with a 7-bit remainder steps from one entry to the
next. Each cycle reads a reference entry and the observation sample at the
lag, and two units form o conj(x) and ``|o|^2``. The first pass also
needs ``|x|^2``, which the third unit forms in the same cycle, while with two
units the first pass takes two cycles a sample. After a pass, three products
of the 15-bit high and 14-bit low parts of Cs_i give P_i, and the metric
division runs during the next pass. The reference energy test follows the
first pass, so an update that is skipped ends after 267 cycles (139 with
three units).

Fractional lag
~~~~~~~~~~~~~~

The pass over the whole capture reads one reference entry and one observation
sample every two cycles, the observation in order from o[l° + 31] to
o[n_e + l° + 1], and keeps the last two observation samples, so that each
reference sample meets the three samples of its lags. In the first cycle of a sample units 0
and 1 form the products of K_(-1) and K_0. In the second, unit 0 forms the
product of K_1 and unit 1 forms ``|o|^2``, which goes into each of Q_(-1), Q_0
and Q_1 whose range holds the sample. The products of unit 0 reach K_(-1) and
K_1 through one pair of adders. Those of unit 1 alternate, so the two adders
of K_0 also take Q_(-1) and Q_1, and Q_0 has an adder of its own, which also
sums E_i in the lag search. The pass takes 2 x (478 - LAG_NOMINAL) cycles, and
a third unit does not shorten it. Each W_j then takes the three part products of Ks_j
on unit 0 and one division of 34 cycles, and the products of the next metric
overlap the division. The vertex division takes 18 cycles and the clamp one,
and the coefficients take four products in three dependent steps.

Accumulation
~~~~~~~~~~~~

Each sample takes one nine-cycle frame. The single-port accumulator memories
need eight accesses a node, so no number of multiply units shortens the frame.
With one unit, its nine products a node are needed for two nodes, so a frame
takes eighteen cycles. The regressor datapath has its own multipliers: one
complex multiplier for the three gain products d_b, the target and the eight
peaking filter taps (two taps a cycle), and two real multipliers for the
interpolator (one tap a cycle). It works two samples ahead of the frame, so
six frames fill the pipeline before the first sample reaches the memories, and
the last write ends five cycles into the frame after the last sample.

Node step
~~~~~~~~~

A first pass reads the four words of each node, applies the tests, normalizes
the sums one 64-bit lane a cycle and forms the six dependence products, so
that the node's ties are known 18 cycles into it. The sums of the tied group
then take one term a cycle through a single adder: six terms for the diagonal,
three for each part of the right-hand side and two for each part of the joint
coupling. Every node takes these 16 cycles, tied or not. The loaded diagonals
are written in the cycle after the diagonal sum and the solve data at the end,
in 36 cycles a node, the even and odd nodes side by side.

A second pass forms the three reciprocals of each solved node at once, the
carrier's on the shared divider, which is idle by then, and those of the peaks
on two dividers of their own. The numerator 2^(z_b + 15) needs no register,
because the first partial remainder is the top bit of D_b. Each peak divider
finds that bit in one cycle and then takes one quotient bit a cycle. The shared
divider runs with a 16-bit quotient, a width that the lag search uses as well,
so it saturates at 2^16 - 1 where D_0 is a power of two, and the pass writes
2^16 in its place. It ends a cycle before the peak dividers. The pass reads and
rewrites one word of the node, in 21 cycles a solved node and one cycle a kept
node.

Gauss-Seidel
~~~~~~~~~~~~

The even and odd memories and their own multiply unit each run one step (one
branch of one node) every four cycles: read the node's solve data, read its
corrections, and read again and write back the corrections of the step issued
three steps earlier, with the new one in place. A step needs three products
(two coupling terms and the reciprocal). The steps are ordered sweep, branch,
node, so a node's next step comes 16 steps later, long after its correction
has been written. A sweep takes 4 x 3 x 16 = 192 cycles.

Write
~~~~~

Each node takes 15 cycles: a read of the node's corrections and copy gains, in
which a tied branch takes the correction of the branch that it is tied to,
three correction products δ_b g_b, three slope products for the node below,
and the table write of the node below. Nodes 0 to 31 and a final step for the
slopes of node 31 take 33 such steps.

Totals
~~~~~~

The MAC_COUNT 2 and 3 figures are measured on the solver's unit test, and the
rows add up to ``update_cycles``.

.. list-table::
   :header-rows: 1

   * - Step
     - MAC_COUNT 1
     - MAC_COUNT 2
     - MAC_COUNT 3
   * - lag search and metrics, from the ``update_start`` cycle
     - 2,070
     - 1,174
     - 1,046
   * - fractional lag: pass of 950 cycles, metrics, vertex and coefficients
     - 2,059
     - 1,109
     - 1,109
   * - accumulation: 515 frames and 5 cycles
     - 9,275
     - 4,640
     - 4,640
   * - node step: first pass, 16 x 36 and 2
     - 1,154
     - 578
     - 578
   * - node step: reciprocals, 32 x 21 and 1
     - 673
     - 673
     - 673
   * - Gauss-Seidel: 8 x 192 and pipeline
     - 2,320
     - 1,550
     - 1,550
   * - gain correction, slopes, writes and swap
     - 497
     - 497
     - 497
   * - total, from ``update_start`` to ``swap_request``
     - 18,048
     - 10,221
     - 10,093
   * - total with SWEEPS = 15
     - 20,064
     - 11,565
     - 11,437

MAC_COUNT 1 misses the 12,000-cycle limit. MAC_COUNT 2 meets it with 15%
margin, and with 3.6% at SWEEPS = 15. A third unit shortens only the lag
search. The pass over the whole capture keeps two cycles a sample for its four
products, the accumulation is bound by the memory accesses and the sweeps by
the four accesses of a step. Each sample that the range or the lag leaves out
saves nine cycles, each step by which LAG_NOMINAL lies above 3 saves two, and
each kept node saves 20.
