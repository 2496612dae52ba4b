Solver arithmetic
=================

The solver (``oce_solver``) fits the taps of one tributary at a time from the
least-squares sums of its last snapshot. It solves ``R h = p`` by Gaussian
elimination without pivot search, with one reciprocal per pivot, followed by
back substitution. Every step is exact integer arithmetic with the widths and
rounding given here, so the reference model (``model/oce_solver.py``) and the
RTL agree bit for bit. All products go through one pipelined multiplier, and
the reciprocals through one sequential divider.

Loading and results
-------------------

The solver has a load buffer and a separate set of work registers. The load
buffer takes one 32-bit term per cycle (``load_valid``, ``load_index``,
``load_data``), the ``R`` terms row by row with ``i <= j`` at indexes 0 to
``R_TERMS - 1`` and the ``p`` terms after them. An ``R`` term is taken from
bits 19:0 of the word and a ``p`` term from bits 23:0, both signed, since the
snapshot sends them sign-extended. A ``load_done`` pulse with ``load_trib``
marks the buffer as holding that tributary. It may come in the same cycle as
the last term.

``load_ready`` falls in the cycle after ``load_done`` and rises again once the
solve that takes the buffer has copied it into the work registers. Terms and
``load_done`` presented while ``load_ready`` is low are ignored. The next
tributary can therefore be loaded while the current one is solved.

A solve ends with a one-cycle ``result_valid`` carrying the tributary, the
verdict and the taps. ``result_trib``, ``result_accepted``, ``result_cause``
and ``result_taps`` are valid in that cycle. ``acquired`` and
``accepted_taps`` show the state after the verdict from the same cycle on.

``pivot_min`` is read when a solve starts, ``drift_max`` during its drift
checks and ``diverge_limit`` at its verdict, so these inputs must be held
steady from the ``load_done`` of a tributary to its result.

Number formats
--------------

Every work register is 24 bits, signed. Each quantity has a fixed scale.

==================  =====================  ==================================
quantity            value                  scale
==================  =====================  ==================================
``A``               matrix, pivots         ``R`` times ``2^t``
``P``               right-hand side        ``p`` times ``2^(t-6)``
``L``               elimination factors    ``-A_ki / d_k`` times ``2^18``
``H``               taps before rounding   ``h`` times ``2^16``
``m``, ``e``        reciprocal of ``d``    ``1/d`` is about ``m * 2^(e-45)``
tap                 result                 ``h`` times ``2^8`` (Q7.8, 16 bits)
==================  =====================  ==================================

The shift ``t`` places the most significant bit of the largest positive
diagonal term at bit 21. It is found by merging the positive diagonal terms
with a bitwise OR: with the highest set bit of the merge at position ``b``,
``t = 21 - b``, and ``t = 21`` when no diagonal term is positive. Because
``R`` is positive semidefinite, the scaled ``R`` then fits in 23 bits and the
work registers keep one bit of margin.

The operation
-------------

Every value that is written to a work register comes from one operation of
the multiplier pipeline,

``op(x, y, c, s) = floor((c * 2^18 + x * y + 2^(s-1)) / 2^s)``

with ``x`` and ``y`` 24-bit signed, ``c`` the accumulator (zero where the table
below shows none, and only used with ``s = 18``) and a shift ``s`` from 1 to
27. The result must fit 24 bits signed, or 16 bits for the final taps;
otherwise the fit diverges by overflow.

Steps
-----

The steps run in this order, with ``n = TAPS``.

#. Scale. Each ``R`` term becomes ``op(2^(t+1), R_ij, 0, 1)`` and each ``p``
   term ``op(2^(t+1), p_i, 0, 7)``.

#. For each pivot ``k`` from 0 to ``n - 1``:

   a. The pivot is ``d = A_kk``. It fails when ``d < 1`` or
      ``d < PIVOT_MIN * 2^t``, that is, when the pivot in the units of ``R``
      is below ``PIVOT_MIN``.
   b. Reciprocal: ``e`` is the left shift that brings bit 22 of ``d`` to the
      top (``2^22 <= d * 2^e < 2^23``) and ``m = floor((2^45 - 1) / (d * 2^e))``.
   c. For each row ``i`` from ``k + 1`` to ``n - 1``: the factor
      ``L_ki = op(-(m + 1), A_ki, 0, 27 - e)`` replaces ``A_ki``, then
      ``A_ii = op(L_ki, A_ki, A_ii, 18)``, ``A_ij = op(L_ki, A_kj, A_ij, 18)``
      for ``j`` from ``i + 1`` to ``n - 1``, and
      ``P_i = op(L_ki, P_k, P_i, 18)``. Here ``A_ki`` and ``A_kj`` are the
      values before this pivot's factors replaced them.
   d. ``P_k`` becomes ``H_k = op(m, P_k, 0, 23 - e)``.

#. Back substitution, for ``j`` from ``n - 1`` down to 1 and ``i`` from 0 to
   ``j - 1``: ``H_i = op(L_ij, H_j, H_i, 18)``, with ``L_ij`` the factor left
   in slot ``(i, j)``.

#. Taps: ``tap_i = op(1, H_i, 0, 8)``, which must fit 16 bits.

The negative reciprocal ``-(m + 1)`` is the bitwise complement of ``m``. It
keeps every accumulation an addition, and its rounding error is that of
``m``.

Verdict
-------

A solve stops at the first failing pivot test or the first operation that
overflows, in the order of the steps above. It then reports that cause and
taps of zero. Otherwise, if the tributary is acquired and some tap differs
from the last accepted tap by more than ``DRIFT_MAX`` (``|tap_i - last_i| >
DRIFT_MAX``), the cause is drift and the computed taps are reported.

=======  ============  ==============================================
cause    name          reported taps
=======  ============  ==============================================
0        accepted      computed taps
1        pivot         zero
2        overflow      zero
3        drift         computed taps
=======  ============  ==============================================

An accepted fit sets the tributary's acquired flag, stores its taps as the
last accepted taps and clears its run of diverged fits. A diverged fit adds
one to the run, also when the tributary is not acquired. When the run reaches
or passes ``DIVERGE_LIMIT`` (0 counts as 1) the acquired flag is cleared and
the run restarts from zero. Reset clears the flags, runs and last accepted
taps of all four tributaries.

The overflow limits follow from the formats. A tap must lie in the Q7.8
range, and the format of ``H`` holds every value ``H_k`` before back
substitution to the same range. The factors ``L`` must stay below 32 in
magnitude, which a positive semidefinite ``R`` exceeds only with a pivot below
about 1/1,000 of a later diagonal term. The format of ``P`` limits ``|p_i|`` to
between 128 and 256 times the largest diagonal term. Channels with taps of
up to about 40 sample steps stay well inside these limits.

Cycle count
-----------

A solve that starts with the solver idle gives ``result_valid`` this many
cycles after the cycle of ``load_done``, with ``s = t - 3`` (0 to 18) and
``e_k`` the exponent of pivot ``k`` (0 to 22):

``C = B + s + sum(e_k)``

=======  =====  ==========================  ============================
TAPS     B      at most (s = 18, e_k = 22)  full-rate epoch (s = 2, e_k = 1)
=======  =====  ==========================  ============================
3        168    252                         173
4        251    357                         257
5        352    480                         359
6        473    623                         481
7        616    788                         625
=======  =====  ==========================  ============================

The copy of the load buffer takes ``FIT_TERMS`` of these cycles, and
``load_ready`` rises when it ends. A solve that diverges by pivot or overflow
ends early.

Accuracy
--------

The model was run against the exact rational solution of the same ``R`` and
``p`` for random channels (main tap up to 40 sample steps in position 0 or 1,
other taps up to 10, Gaussian noise of 0.3 to 6 sample steps, samples
saturated to 8 bits). Every fit was accepted, and every tap was within 0.53
LSB of the exact solution in Q7.8. Before the final rounding the error was at
most 0.035 LSB.

======  ========================  =======  =========================
TAPS    epochs                    fits     largest tap error (LSB)
======  ========================  =======  =========================
3       100 full (16,384)         100      0.508
3       1,000 sparse (100-600)    1,000    0.512
5       100 full                  100      0.521
5       1,000 sparse              1,000    0.522
7       100 full                  100      0.505
7       1,000 sparse              1,000    0.511
======  ========================  =======  =========================

A constant symbol stream makes ``R`` a multiple of a matrix of ones, whose
second pivot is zero, and every such epoch tried (16,384, 300 and 5 updates,
TAPS 3, 5 and 7) diverged by pivot.

Hardware
--------

The sequencer reads one work register per cycle into the operand registers
``x``, ``y`` and ``c`` and issues an operation when its last operand is read.
The pipeline has three stages: two 24 x 12 bit partial products, then their
sum with the accumulator and the right shift, then the rounding and range
check, whose result is written to its work register at the end of the third
cycle after issue. The sequencer waits for the pipeline to empty where an
operand depends on a result still in flight, and checks the overflow flag at
each such point, before each pivot test.

The reciprocal unit shifts the pivot left one place per cycle until bit 22 is
set and then produces one quotient bit per cycle by restoring division (23
cycles). The pivot test runs while it works, and a failing pivot ends the
solve at once.

The load buffer entries, the work registers, the operand registers, the
pipeline stages, the reciprocal unit and each tributary's last accepted taps
are loaded through clock gates (``oce_clock_gate``) whose test enable is
``scan_en``. During reset the pipeline's last stage holds zero and the tap
slots and last accepted taps load from it, so they clear within three cycles
of ``rst_n`` without a reset term on each flop.
