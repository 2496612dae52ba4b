"""Bit-exact model of the fixed-point solver.

The main entry is ``solve(r_terms, p_terms, state, config)``, which takes one
tributary's least-squares sums and its solver state and returns
``(accepted, cause, taps, new_state)``:

* ``r_terms``: the ``TAPS*(TAPS+1)/2`` R terms, row by row with ``i <= j``;
  only the low 20 bits of each value are used, as a signed number.
* ``p_terms``: the ``TAPS`` p terms; the low 24 bits are used, signed.
* ``state``: a ``TributaryState`` (acquired flag, last accepted taps, run of
  diverged fits); ``TributaryState.reset(taps)`` gives the state after reset.
* ``config``: a ``SolverConfig`` (``pivot_min``, ``drift_max``,
  ``diverge_limit``, as in the register map).
* ``accepted`` is a bool, ``cause`` one of ``CAUSE_ACCEPTED``,
  ``CAUSE_PIVOT``, ``CAUSE_OVERFLOW``, ``CAUSE_DRIFT``, ``taps`` a tuple of
  ``TAPS`` signed Q7.8 integers (all zero after a pivot or overflow verdict),
  and ``new_state`` the tributary's state after the verdict.

``fit(r_terms, p_terms, pivot_min)`` runs the arithmetic alone and returns
``(cause, taps)`` with cause 0, 1 or 2.
"""

from dataclasses import dataclass

CAUSE_ACCEPTED = 0
CAUSE_PIVOT = 1
CAUSE_OVERFLOW = 2
CAUSE_DRIFT = 3

R_WIDTH = 20
P_WIDTH = 24
WORD_WIDTH = 24
TAP_WIDTH = 16

# Number formats of the work registers
DIAGONAL_MSB = 21
P_UNIT_BITS = 6
L_FRACTION = 18
H_FRACTION = 16
DIVIDEND = (1 << 45) - 1
DIVISOR_MSB = 22


@dataclass(frozen=True)
class SolverConfig:
    pivot_min: int = 64
    drift_max: int = 0x0800
    diverge_limit: int = 3


@dataclass(frozen=True)
class TributaryState:
    acquired: bool
    taps: tuple
    run: int

    @staticmethod
    def reset(taps):
        return TributaryState(False, (0,) * taps, 0)


class _Diverged(Exception):
    def __init__(self, cause):
        super().__init__(cause)
        self.cause = cause


def _signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def _fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def term_index(taps, i, j):
    """Position of R term (i, j), i <= j, in the row-by-row order."""
    return i * taps - i * (i - 1) // 2 + (j - i)


def _operate(x, y, accumulator, shift, width=WORD_WIDTH):
    """One pass through the multiplier: round(accumulator + x*y*2^-shift).

    The accumulator is aligned at 2^L_FRACTION, so it is only used with
    shift == L_FRACTION. The result must fit ``width`` bits, signed.
    """
    total = (accumulator << L_FRACTION) + x * y
    result = (total + (1 << (shift - 1))) >> shift
    if not _fits(result, width):
        raise _Diverged(CAUSE_OVERFLOW)
    return result


def scale_shift(r_terms):
    """Left shift t that puts the largest positive diagonal's MSB at bit 21."""
    taps = _taps_of(r_terms)
    merged = 0
    for i in range(taps):
        value = _signed(r_terms[term_index(taps, i, i)], R_WIDTH)
        if value > 0:
            merged |= value
    msb = merged.bit_length() - 1 if merged else 0
    return DIAGONAL_MSB - msb


def _taps_of(r_terms):
    taps = 0
    while taps * (taps + 1) // 2 < len(r_terms):
        taps += 1
    if taps * (taps + 1) // 2 != len(r_terms):
        raise ValueError("R term count is not TAPS*(TAPS+1)/2")
    return taps


def _solve_taps(r_terms, p_terms, pivot_min):
    taps = len(p_terms)
    if _taps_of(r_terms) != taps:
        raise ValueError("R and p term counts disagree")

    # Normalization
    t = scale_shift(r_terms)
    scale = 1 << (t + 1)
    work = [_operate(scale, _signed(v, R_WIDTH), 0, 1) for v in r_terms]
    rhs = [_operate(scale, _signed(v, P_WIDTH), 0, P_UNIT_BITS + 1) for v in p_terms]

    def a(i, j):
        return work[term_index(taps, i, j)]

    def set_a(i, j, value):
        work[term_index(taps, i, j)] = value

    # Elimination
    for k in range(taps):
        pivot = a(k, k)
        if pivot < 1 or pivot < (pivot_min << t):
            raise _Diverged(CAUSE_PIVOT)
        exponent = DIVISOR_MSB - (pivot.bit_length() - 1)
        reciprocal = DIVIDEND // (pivot << exponent)
        negative = ~reciprocal
        for i in range(k + 1, taps):
            column = a(k, i)
            factor = _operate(negative, column, 0, 27 - exponent)
            set_a(k, i, factor)
            set_a(i, i, _operate(factor, column, a(i, i), L_FRACTION))
            for j in range(i + 1, taps):
                set_a(i, j, _operate(factor, a(k, j), a(i, j), L_FRACTION))
            rhs[i] = _operate(factor, rhs[k], rhs[i], L_FRACTION)
        rhs[k] = _operate(reciprocal, rhs[k], 0, 23 - exponent)

    # Back substitution
    for j in range(taps - 1, 0, -1):
        for i in range(j):
            rhs[i] = _operate(a(i, j), rhs[j], rhs[i], L_FRACTION)

    # Taps to Q7.8
    return tuple(_operate(1, h, 0, H_FRACTION - 8, TAP_WIDTH) for h in rhs)


def fit(r_terms, p_terms, pivot_min):
    """Arithmetic of one solve: (cause, taps), cause 0, 1 (pivot) or 2 (overflow)."""
    try:
        return CAUSE_ACCEPTED, _solve_taps(r_terms, p_terms, pivot_min)
    except _Diverged as verdict:
        return verdict.cause, (0,) * len(p_terms)


def solve(r_terms, p_terms, state, config):
    """One solve with its verdict: (accepted, cause, taps, new_state)."""
    cause, taps = fit(r_terms, p_terms, config.pivot_min & 0xFFFF_FFFF)
    if cause == CAUSE_ACCEPTED and state.acquired:
        limit = config.drift_max & 0xFFFF
        if any(abs(h - last) > limit for h, last in zip(taps, state.taps)):
            cause = CAUSE_DRIFT

    if cause == CAUSE_ACCEPTED:
        return True, cause, taps, TributaryState(True, taps, 0)

    run = state.run + 1
    acquired = state.acquired
    if run >= max(config.diverge_limit & 0xF, 1):
        acquired = False
        run = 0
    return False, cause, taps, TributaryState(acquired, state.taps, run)

