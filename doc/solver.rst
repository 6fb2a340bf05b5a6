Castlegar-PRSE solver
=====================

The solver turns each tone's Gram matrix G and matched-filter outputs z into the estimate
h = (G + Λ)⁻¹ z by an LDLᴴ factorization in 18-bit fixed point.
It has three parts: ``prse_dispatch``, which is shared and eliminates column 0, ``LANES`` copies of ``prse_lane``,
which finish the factorization and both substitutions, and ``prse_collect``, which writes the estimates in tone order.
The Python model ``model/prse_lane_model.py`` defines every bit, and the RTL matches it exactly.

Scaled system
-------------

We solve the system scaled by 2⁻ᵏ with k = ⌈log₂ N_obs⌉ (0, 1, 2, 2, 3, 3, 3, 3 for N_obs = 1 to 8).
The solution is unchanged, and the scaling brings every off-diagonal Gram term, every column term u and every
right-hand side into one format for all observation counts.

* Off-diagonal terms a_ij (i > j) become a_ij·2⁻ᵏ.
* The diagonal becomes (2·N_obs + λ_j)·2⁻ᵏ with λ_j = weight_j / 256.
* The right-hand side becomes z·2⁻ᵏ, and the solution stays in the units of the resource elements.

A disabled cell has its Gram terms and its z forced to zero and its diagonal set to 1.0, so its estimate is exactly zero.

In the column terms we use the unnormalized form u_ij = a_ij − Σ_{k<j} u_ik·conj(u_jk)·r_k, with d_j = a_jj − Σ_{k<j} |u_jk|²·r_k
and r_j = 1/d_j, so that no entry of L is ever formed.
The substitutions are

* forward: w_0 = z_0, w_i = z_i − Σ_{k<i} u_ik·v_k, with v_k = r_k·w_k,
* back: h_3 = r_3·w_3, h_i = r_i·(w_i − Σ_{k>i} conj(u_ki)·h_k).

Formats
-------

Widths count the sign bit. Every multiplier operand is an 18-bit value, signed or unsigned.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range and remarks
   * - a_ij·2⁻ᵏ, u_ij, c_32
     - 18-bit signed, 15 fraction bits
     - ±4, saturated
   * - z·2⁻ᵏ, w, t, v, h
     - 18-bit signed, 1 fraction bit
     - ±65536 in units of the resource elements, saturated
   * - pivot d, partial pivot d′
     - 27-bit signed from dispatch, 29-bit signed in the lane, 16 fraction bits
     - dispatch saturates, lane updates need no saturation
   * - reciprocal r
     - mantissa 18-bit unsigned, 18 fraction bits, exponent e from 0 to 17
     - r = mantissa·2⁻¹⁸·2^(8−e)
   * - |u|², normalized
     - mantissa 18-bit unsigned in [2¹⁷, 2¹⁸), bit count n from 0 to 36
     - |u|² = mantissa·2^(n−48)
   * - p = u_31·conj(u_21), normalized
     - two 18-bit signed mantissas, right shift s from 0 to 19
     - p = mantissa·2^(s−30)
   * - product with r, before rounding
     - q, 19-bit signed, 2 fraction bits
     - for v and h
   * - estimate
     - 16-bit signed I and Q
     - saturated

Rounding is half up (add half an LSB, then drop bits towards minus infinity) unless a rule says truncated.

Dispatch: column 0
------------------

Dispatch forms, for each tone, everything that depends on r_0 alone.

#. Inputs. a_ij·2⁻ᵏ is the Gram integer shifted left by 15−k. z·2⁻ᵏ is the 21-bit integer multiplied by 2^(1−k) and rounded.
#. r_0 is the reciprocal of the scaled diagonal d_0. It is recomputed for every tone, so no occasion state is kept.
   Since d_0 ≥ 1 it never saturates.
#. Pivots: d_j = sat27(d_jj − min(⌊|a_j0|²·m_0 / 2^sh⌋, 2²⁶−1)) with sh = 2k − 6 + e_0, for j = 1, 2, 3.
   The term is truncated, as in the lane. d_2 and d_3 at this point are the partial pivots d′_2 and d′_3.
#. Column terms: u_21, u_31 and c_32 (the part of u_32 that needs only r_0) are
   sat18(a_ij − round(g_ij·m_0 / 2^sh)) with g_ij = a_i0·conj(a_j0) and sh = 2k − 5 + e_0,
   per real and imaginary part.
#. v_0 = r_0·w_0 by the product rule below.
#. Right-hand side: w_1, z′_2 and z′_3 are sat18(round((z_j·2ᵏ − a_j0·v_0) / 2ᵏ)), per part, with z_j the rounded z·2⁻ᵏ of step 1.

Here m_0 and e_0 are the mantissa and exponent of r_0, and a_ij, a_j0 and g_ij are the exact Gram integers.

Reciprocal
----------

The reciprocal takes a pivot d in the 27-bit format and returns a mantissa, an exponent and a saturation flag.

#. Range. A pivot below 2⁻⁸ (256 LSBs), zero or negative saturates the reciprocal to mantissa 2¹⁸−1 and exponent 0
   (about 256) and raises the pivot flag of the tone.
#. Normalize. The leading one of d is at bit p, from 8 to 25. The 18 bits from the leading one down form
   m in [1, 2) with 17 fraction bits (zero-filled below bit 0), and e = p − 8.
#. Seed. Bits 16 to 9 of m index a 256-entry table of 12-bit seeds,
   s_i = round(2¹²·512 / (513 + 2i)), the reciprocal of the midpoint of the index's interval. The model's
   ``seed_table()`` and a constant function in ``prse_reciprocal`` compute it from this formula.
#. Newton-Raphson. t = ⌊(2³⁰ + 2¹¹ − 1 − s·m) / 2¹²⌋, which is 2 − round(s·m) with 17 fraction bits.
   The mantissa is ⌊(s·t + 2¹⁰) / 2¹¹⌋.

Over every 18-bit m the mantissa is within 2.4 LSBs of 2³⁵/m, and 2 LSBs of its rounded value, its mean error is −0.13 LSB, and it never reaches 2¹⁸.

Products and updates
--------------------

Products with a reciprocal use its mantissa as one operand, and the exponent sets the shift that follows.

* Product rule (v and h): q = sat19(⌊(x·m + 2^(9+e)) / 2^(9+e)⌋) for an s16.1 value x. The 18-bit result is q / 2
  (rounded to 1 fraction bit), and the estimate is sat16(⌊(q + 1) / 4⌋), so an estimate is rounded only once.
* Pivot update: d = d′ − min(⌊x_m·m / 2^sh⌋, 2²⁶−1) with sh = 42 + e − n for a normalized |u|²
  (x_m, n). The term is truncated, and a shift of 36 or more gives a zero term. Two updates of a 27-bit
  partial pivot stay within 29 bits, so the loop's subtraction has no saturation.
* |u|² is normalized without rounding: the 18 bits from its leading one, zero-filled.
* p is normalized by one right shift s = max(0, b − 17) of both parts, where b is the smallest count for which both
  parts lie in [−2ᵇ, 2ᵇ).
* u_32 = sat18(c_32 − ⌊p_m·m_1 / 2^sh⌋) per part, with sh = 25 + e_1 − s. The product is truncated,
  which keeps a rounding constant that depends on s out of the multiplier's first stage.
* Accumulations (w_2, w_3, t_2, t_1, t_0) are exact sums of the base shifted left by 15 and the 18x18 products,
  rounded once to s16.1 and saturated.

The lane
--------

A lane holds three tones at a time: one in the loop and the forward substitution, one in the back substitution,
and the next one arriving. It has five 18x18 multipliers:

* the loop multiplier inside ``prse_reciprocal``, which does both Newton-Raphson products and the products
  |u|²·r that feed the next pivot,
* unit A (``prse_lane_mac``, two multipliers), for |u|², p, u_32 and the forward substitution,
* unit B (``prse_lane_mac``, two multipliers), for the back substitution.

Every product takes two register stages: radix-4 Booth partial products and a carry-save tree with one addend row,
then a Kogge-Stone carry-propagate adder. A product with r has a third stage, the shift and saturation.
A sum of two products (one part of a complex product, or |u|²) is formed in the second stage from the two
carry-save pairs, and a base or the rounding constant enters as the addend row.
The rounded sum that ends an accumulation is kept in a register of the unit (one for each part), and the next
product with r reads it there, so the saturated sum drives no other register.

Each unit uses its multipliers in a window of at most 24 cycles of a tone, and a lane never receives tones less than
24 cycles apart, so two tones never meet in a unit whatever the gaps between tones.
A value that a later window still needs is copied into a register of its own at the end of the front window.

Schedule
--------

Cycle T0 is the cycle in which ``tone_valid`` is high at dispatch. The lane's loop starts at L = T0 + 11.

.. list-table:: Dispatch, for every tone
   :header-rows: 1

   * - cycle
     - step
   * - T0
     - inputs masked and scaled, diagonals, lane pointer
   * - T0+1 to T0+5
     - r_0 (normalize, two Newton-Raphson products)
   * - T0+5 to T0+10
     - one small complex product per cycle (|a_10|², g_21, g_31, g_32, |a_20|², |a_30|²), registered as the
       next operand
   * - T0+6 to T0+11
     - nine products with r_0 on two 12x18 multipliers, each result written four cycles after issue
       (d_1 at T0+10, u_21, u_31, c_32 at T0+11 to T0+13, d′_2 and d′_3 at T0+14 and T0+15)
   * - T0+6, T0+7
     - z_0·r_0 on the reciprocal's multiplier, v_0 ready at T0+10 (real part) and T0+11 (imaginary part)
   * - T0+10 to T0+12
     - right-hand side, one j per cycle (operands and base, carry-save products, sum and rounding),
       w_1, z′_2 and z′_3 ready at T0+13 to T0+15
   * - T0+10
     - the lane is loaded (``lane_load``) with d_1 and the tone's record, and it picks up u_21 at L, u_31 at L+1,
       c_32 and d′_2 at L+3, d′_3 at L+4, w_1 at L+5 (used as it arrives), z′_2 at L+6 and z′_3 at L+7

Dispatch uses each resource for at most six cycles per tone, which is the shortest tone interval (four lanes),
so one fixed schedule serves every tone spacing of six cycles or more.
The tone's record is registered at T0 and copied at T0+6, so each copy is read only in the six cycles after it
is written. The two fields needed at T0+13 (k and the diagonal of cell 3) are copied once more.
Every field for the lane is held from its write until the lane has picked it up, so d_1, d′_2 and d′_3 share one
register, and u_21, u_31 and c_32 share another.

Dispatch has three 18x18-class multipliers: the reciprocal's, and two 12x18 multipliers for the products with r_0,
whose small operand (a square or a g_ij, 11 bits) is the Booth-recoded one.
A product with r_0 takes four stages after its registered operand: Booth rows and carry-save tree, carry-propagate
adder, the shift by 2k − 6 + e_0, and the subtraction with saturation.
A column term is shifted one bit less than its rounding shift and then formed as ⌊(2a − g·m_0 / 2^(sh−1)) / 2⌋,
which equals a − round(g·m_0 / 2^sh), so no rounding constant enters the multiplier.
The reciprocal's multiplier takes its operand as unsigned, so m_0·2¹⁸ is subtracted from the product of a
negative w_0, together with the rounding constant 2^(9+e_0). The shift by 10 + e_0 and saturation to 18 bits then
give v_0 = q / 2 of the product rule.
The right-hand side forms both Booth-coded 6x18 products of a part in one carry-save tree, with z_j·2ᵏ and
the rounding constant as its addend row.

.. list-table:: Loop, for pass j = 1, 2, 3 starting at b = L + 8(j−1)
   :header-rows: 1

   * - cycle
     - step
   * - b
     - range check, leading-one normalize, seed
   * - b+1, b+2
     - s·m, then t
   * - b+3, b+4
     - s·t, then r_j
   * - b+5, b+6
     - |u_{j+1,j}|²·r_j (passes 1 and 2)
   * - b+7
     - shift, subtract, saturate: d_{j+1}

In pass 1 the loop multiplier also forms |u_31|²·r_1 at L+8, and the update d″_3 = d′_3 − |u_31|²·r_1 is made at L+10.
The multiplicand of every loop product is loaded into a register the cycle before it issues.
r_3 is ready at L+21.

.. list-table:: Unit A
   :header-rows: 1

   * - issue
     - operation
     - result usable
   * - L+1
     - |u_21|², normalized
     - L+4
   * - L+2, L+3
     - p, both parts, normalized
     - L+6
   * - L+4
     - |u_31|², normalized
     - L+7
   * - L+5
     - v_1 = r_1·w_1
     - L+8
   * - L+6
     - p·r_1, then u_32 = c_32 − p·r_1 at L+9
     - L+10
   * - L+8, L+9
     - w_2 = z′_2 − u_21·v_1
     - L+11
   * - L+10
     - |u_32|², normalized
     - L+13
   * - L+11, L+12
     - z′_3 − u_31·v_1 (partial)
     -
   * - L+13
     - v_2 = r_2·w_2
     - L+16
   * - L+16, L+17
     - w_3 = partial − u_32·v_2
     - L+19

.. list-table:: Unit B
   :header-rows: 1

   * - issue
     - operation
     - result usable
   * - L+21
     - h_3 = r_3·w_3
     - L+24
   * - L+24, L+25
     - t_2 = w_2 − conj(u_32)·h_3
     - L+27
   * - L+26, L+28
     - w_1 − conj(u_31)·h_3 (partial)
     -
   * - L+27
     - h_2 = r_2·t_2
     - L+30
   * - L+29, L+32
     - w_0 − conj(u_30)·h_3 (partial)
     -
   * - L+30, L+31
     - t_1 = partial − conj(u_21)·h_2
     - L+33
   * - L+33
     - h_1 = r_1·t_1
     - L+36
   * - L+34, L+35
     - partial − conj(u_20)·h_2
     -
   * - L+36, L+37
     - t_0 = partial − conj(u_10)·h_1
     - L+39
   * - L+39
     - h_0 = r_0·t_0
     - L+42

The lane presents its four q results at L+42, collect rounds them to estimates and registers them, and
``store_write`` is high at L+43. The latency from ``tone_valid`` to ``store_write`` is therefore 54 cycles,
against the limit of 56.

Collect
-------

Collect keeps its own lane pointer, which like dispatch's is reset only by the core reset, and writes the result of the lane
it points to. Lanes finish in the order they started, at most one per cycle, so estimates are written in tone order.
``pivot_event`` is a one-cycle pulse with the ``store_write`` of a tone whose reciprocal saturated in any pass.

Accuracy
--------

The model's ``accuracy()`` compares estimates with the rounded floating-point solution over random tones with
4 to 8 observations, four cells, weights from 0 to 16, a condition number of G + Λ below 20, and resource elements
from a random channel with noise at full, half and a tenth of the 16-bit range.
Over 3,765 such tones, the largest error of a tone (over its eight parts) was
0 LSB in 18.2%, 1 LSB in 78.5%, 2 LSB in 3.0%, 3 LSB in 0.2%, and 5 LSB in one tone.

Ill-conditioned tones lose accuracy like any fixed-point solver, and saturate rather than wrap.
With one observation, cells with identical sequences and zero weights, the second pivot is exactly zero and saturates,
the pivot flag is raised, and the first cell's estimate is z_0 / 2 while the others are zero.
