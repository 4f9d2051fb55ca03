Sizing and MAC_COUNT
====================

The first full synthesis (``synth-1``) gave 130,585 cells, 23,043 registers
and 23,465 um2, against the requirements' estimate of about 52,000 cells. The
solver alone held 93,251 cells, and within it the two gain copies 48,142: each
of their 6,240 registers became a flop, an inverter (ASAP7 flops have only an
inverted output) and a hold multiplexer.

.. list-table::
   :header-rows: 1

   * - Unit
     - synth-1
     - synth-3
     - synth-4
   * - ``u_solver``
     - 93,251
     - 78,097
     - 59,143
   * - ``u_pk1``, ``u_pk2``
     - 11,361 each
     - 11,252 and 11,330
     - 11,297 and 11,335
   * - ``u_car``
     - 5,024
     - 5,059
     - 5,105
   * - ``u_ingress``
     - 4,723
     - 4,741
     - 4,740
   * - ``u_segment``
     - 2,725
     - 2,538
     - 2,695
   * - total
     - 130,585
     - 115,371
     - 96,461

Leaf clock gating (``synth-4``) puts the register enables of eight bits or
more behind 426 LVT clock gates, which removes the hold multiplexers: the
total fell by 18,910 cells and the area by 1,666 um2. The plan allows
inferred gates at the leaf level only, and the trees behind them stay inside
the skew limit (route record).

MAC_COUNT 3 was synthesized on the same RTL as ``synth-3`` less one solver
revision: 119,241 cells against 115,371 for MAC_COUNT 2, and 138,280 against
130,585 on the first RTL. MAC_COUNT 2 is nearer 52,000 in both, and it meets
the 12,000-cycle update limit (10,235 cycles worst case by the Solver
section's derivation of the time, which left out the fractional lag's cycles,
and 9,504 in the testbench's workload), so MAC_COUNT is 2. The Solver section
now gives totals measured on the solver's unit test.

The design stays at about 1.85 times the estimate of the requirements. The
two gain copies that the second review's case 2 asks for (one per bank, 6,144
bits) and the sixteen 64-bit sums per node with their forwarding registers
account for most of the difference. The locked limits plan 104,000 cells, and
the synthesized netlist stays under that.
