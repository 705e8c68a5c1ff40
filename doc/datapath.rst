Seward-EQ datapath
==================

Each lane detects the carriers of its groups with the MMSE inverse stored for the group and slot, demaps them to max-log LLRs, and then updates the group's channel, noise and inverse estimates. This chapter gives that arithmetic bit for bit. The reference model (Python package ``model``) implements exactly these rules, and the lane must match it on every LLR word, every SNR entry and every map word.

The model of the signal is y = H d + n, where y holds the two receive chains of one carrier, d the two transmitted streams, H the 2x2 complex channel with H[r][s] from stream s to chain r, and n the noise with a variance n_r on chain r. The lane works with the inverse noise p_r = 1/n_r, P = diag(p0, p1), and with

   M = H^H P H + I,  A = M^-1,  x = A H^H P y.

A is Hermitian, so it is stored as two real diagonal values and one complex off-diagonal value. The estimate x is biased, E[x | d] = (I - A) d, and the demapper scales its decision thresholds by beta_s = 1 - A_ss instead of dividing x.

Conventions
-----------

Every value is an integer in two's complement, and a real value is that integer times a fixed power of two given with its format. Every product is the exact product of two signed operands of at most 16 bits each, and every sum is exact. Precision is lost only in the following operations, which are used by name in the rest of the chapter:

.. list-table::
   :header-rows: 1

   * - operation
     - definition
   * - rnd(v, k)
     - floor((v + 2^(k-1)) / 2^k) for k > 0, so halves round towards plus infinity; v times 2^-k for k <= 0
   * - trunc(v, k)
     - floor(v / 2^k), an arithmetic shift right
   * - sat(v, N)
     - v limited to [-2^(N-1), 2^(N-1) - 1]
   * - lead(v)
     - for v > 0, the position of the most significant one bit, floor(log2 v)
   * - block(v_1, ..., v_n)
     - k = max(0, lead(m) - 14), where m is the largest |v_i|, and k = 0 if every v_i is 0. Each v_i becomes sat(rnd(v_i, k), 16), and the exponent of the set grows by k
   * - align(terms)
     - for terms v_i x 2^(e_i), X = max(e_i + lead(|v_i|)) - 30 over the nonzero terms, and the sum is the sum of rnd(v_i, X - e_i), with the exponent X. A complex sum takes X over the terms of both parts. If every term is 0, the sum is 0
   * - normalize(v)
     - for v > 0, u = trunc(v, lead(v) - 14), which lies in [2^14, 2^15), with the exponent lead(v) - 14

A complex product is taken with three real multiplies. For (a + jb)(c + jd) the lane forms k1 = c (a + b), k2 = a (d - c) and k3 = b (c + d), and the result is (k1 - k3) + j (k1 + k2). For a product with a conjugate, (a + jb) conj(c + jd), it forms k1 = c (a + b), k2 = a (c + d) and k3 = b (c - d), and the result is (k1 - k3) + j (k1 - k2). The second form is needed for A_st conj(H[r][t]), because d - c of conj(H) is 2^15 at H = (-16384, -16384), while c + d and c - d of a channel value fit 16 bits. Every operand pair that this chapter names for a three-multiply product is sized so that the three pre-adds of its form fit 16 bits. The order of the real multiplies and their pipelining are free, because every intermediate sum is exact.

Number formats
--------------

The unit of the samples is one LSB of fft_data. A constellation value of 1 on an axis, sent at unit gain, arrives as 16 LSB, and this is the transmit scale. The channel format then covers gains from 1/16 (H = 1 LSB, an integer of 16) to just below 64 (1,024 LSB).

.. list-table::
   :header-rows: 1

   * - quantity
     - integer
     - value
   * - sample y_r (re, im)
     - s12
     - integer in LSB
   * - channel H[r][s] (re, im)
     - s16 field, limited to [-16384, 16383]
     - integer / 16 LSB per unit of transmit amplitude
   * - inverse noise p_r
     - u16 float {ep[4:0], mp[10:0]}, mp in 1024 to 2047
     - mp x 2^(ep - 34) per LSB^2
   * - weight w_s = 1 / A_ss
     - u16 float {E_s[4:0], mw[10:0]}, mw in 1024 to 2047
     - mw x 2^(E_s - 10)
   * - inverse diagonal A_ss
     - s16 mantissa a_ss, 8192 to 16383
     - a_ss x 2^-(E_s + 14), E_s from w_s
   * - inverse off-diagonal A_01 (re, im)
     - s16 mantissa a_01, each part in [-16384, 16383]
     - a_01 x 2^-(e_01 + 14), e_01 = floor((E_0 + E_1) / 2)
   * - decision or known point d_s (re, im)
     - s8
     - integer / 64
   * - error e_r (re, im)
     - s15
     - integer / 16 LSB
   * - equalized x_s (re, im)
     - s16
     - integer / 2^13
   * - LLR
     - s6, -31 to +31
     - integer / 2 nat

A channel value is written only through sat(v, 15), which keeps the sum and difference of its real and imaginary parts within 16 bits. The inverse and weight share exponents: E_s is stored once, in the weight field of the noise word, and the diagonal mantissa is scaled by it. Because A_ss lies in [2^-(E_s + 1), 2^-E_s), a_ss lies in [8192, 16383], and because |A_01|^2 < A_00 A_11, the magnitude of a_01 stays below 2^14, so the off-diagonal value needs no exponent of its own and the sum and difference of its parts fit 16 bits.

The float fields hold normalized values. A mantissa field mp or mw always has bit 10 set, so 0 cannot be represented. The smallest inverse noise is 2^-24 per LSB^2 (a noise power of 2^24 LSB^2, above full scale) and the largest is just below 2^8. The weight is at least 1.

Map words
---------

Every lane map word belongs to one group and slot, at address slot x 120 + local group.

Channel map, 128 bits. Bits [63:0] are held in the low macro and hold the column of stream 0, bits [127:64] in the high macro hold the column of stream 1.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - H[0][0] re
   * - [31:16]
     - H[0][0] im
   * - [47:32]
     - H[1][0] re
   * - [63:48]
     - H[1][0] im
   * - [79:64]
     - H[0][1] re
   * - [95:80]
     - H[0][1] im
   * - [111:96]
     - H[1][1] re
   * - [127:112]
     - H[1][1] im

Inverse map, 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - a_00
   * - [31:16]
     - a_11
   * - [47:32]
     - a_01 re
   * - [63:48]
     - a_01 im

Noise map, 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - p_0, inverse noise of chain 0
   * - [31:16]
     - p_1, inverse noise of chain 1
   * - [47:32]
     - w_0, weight of stream 0
   * - [63:48]
     - w_1, weight of stream 1

The inverse and noise words of a group are always written together, because a_ss is only meaningful with the exponent E_s of the same update.

Start values
------------

After a core reset and at a map restart every lane word is written with the same start values, taken from CFG_START as last applied:

- channel: H[0][0] = H[1][1] = sat(START_GAIN, 15) + j0, and the other two values 0
- noise: p_0 = p_1 = 1/n, where START_NOISE is the noise power n in units of 1/4 LSB^2 (a value of 0 is taken as 1)
- inverse and weights: the output of the inverter (see Inverter) for that channel and noise

The inverse noise is found with the reciprocal unit: u = normalize(max(1, START_NOISE)) with the shift j, mp = rnd(recip(u), 4) and ep = 11 - j, and if mp = 2048 then mp = 1024 and ep = ep + 1. The lane computes the start words once, before the 480 writes. The reset value 0x0100_2000 gives H = 512 LSB (gain 32) and a noise power of 64 LSB^2 (p = 2^-6), so a post-equalization SNR of 4,096 (36.1 dB) on each stream.

.. list-table::
   :header-rows: 1

   * - field
     - bits of CFG_START
     - format
     - reset
   * - START_GAIN
     - [15:0]
     - as a channel value, integer / 16 LSB
     - 0x2000
   * - START_NOISE
     - [31:16]
     - u16, noise power per chain in units of 1/4 LSB^2
     - 0x0100

SNR map entry
-------------

Each full group writes one 16-bit entry per slot (see the SNR map in the interface chapter): stream 0 in bits [7:0] and stream 1 in bits [15:8]. Each byte is an s8 code of the post-equalization SNR, w_s - 1 = 1/A_ss - 1, as log2 in steps of 1/8 (0.376 dB per step).

The code is computed from the stored weight without a multiply. Let V = mw x 2^E_s - 1024, which is (w_s - 1) x 2^10 and is never negative. If V = 0 the code is -128. Otherwise, with k = lead(V) and f the four bits of V below its leading one (bits [k-1:k-4], with zeros below bit 0 when k < 4),

   code = sat(8 (k - 10) + T[f], 8)

with the table

.. list-table::
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - T[f]
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 6
     - 7
     - 7
     - 7

T[f] is floor(8 log2(1 + (2f + 1)/32)). A code of 80, for example, is an SNR of 2^10 (30.1 dB), and the start values of the reset configuration give 95. The range is -48.2 dB to 47.8 dB.

Groups
------

Group g holds the carriers 4g to 4g+3 of a symbol and is processed by lane g mod 4, with the map address slot x 120 + floor(g/4), where the slot is the one sampled at the symbol's index 0. A group is full when all four of its carriers are accepted and not dropped. A group that loses carriers to the end of a symbol (the next index 0) or to a discard is partial. Every carrier of a partial group is detected and demapped as usual, but the group runs no tracker, noise update or inverter, and writes neither its lane maps nor its SNR entry.

The maps are read for a group as its first carrier arrives and written after its last carrier has been demapped. A map read must return the words written by every full group of the same address that was accepted before it. This matters when a symbol is cut short and the next symbol brings the same group back within a few cycles, in which case the lane must hold the read until the write is done. The configuration (MU_H, MU_N, TRAIN) in force for a group is the one taken at the index 0 of its symbol.

Constellations
--------------

A stream loaded with b bits (the tone-map value, with 13 to 15 taken as 12) carries B_I = ceil(b/2) bits on the in-phase axis and B_Q = floor(b/2) bits on the quadrature axis. Each axis with B bits is a Gray-mapped PAM with the 2^B levels at odd multiples of 2^-B, so every axis stays within (-1, 1). With s_j = +1 for a 0 bit and -1 for a 1 bit, the bits c_1 (most significant) to c_B of an axis select the level

   a = s_1 (1/2 - s_2 (1/4 - s_3 (1/8 - ... s_B 2^-B)))

so the first bit is the sign and the positive half carries a 0. As an integer in units of 1/64, the level is found from the last bit upwards: v = s_B 2^(6-B), then v = s_j (2^(6-j) - v) for j = B-1 down to 1. An axis with B = 0 has the level 0, and an unloaded stream (b = 0) has the point 0.

LLR k of a stream belongs to bit c_(k/2+1) of the in-phase axis for even k and to bit c_((k+1)/2) of the quadrature axis for odd k.

Detection
---------

The detector uses the channel, inverse and noise words read once per group. It evaluates x = A H^H P y in the order x = W y, with the matrix W = A H^H P formed once per group. This costs fewer multiplies than forming H^H P y and then A times it for every carrier, and the per-carrier part is a single complex matrix-vector product.

Group part
~~~~~~~~~~

Let e_01 = floor((E_0 + E_1) / 2), and for stream s let t be the other stream and A_st the off-diagonal mantissa (a_01 for s = 0, conj(a_01) for s = 1). For each stream s:

1. f_s = min(E_s, e_01).
2. For each chain r: P1 = a_ss conj(H[r][s]) (two real multiplies), P2 = A_st conj(H[r][t]) (three-multiply product), and V[s][r] = rnd(P1, E_s - f_s) + rnd(P2, e_01 - f_s). One of the two shifts is 0. V[s][r] has the value V x 2^-(f_s + 18) and fits 32 bits.
3. Vm[s][0] and Vm[s][1] are block() of the four parts of V[s][0] and V[s][1], with the shift k_s.
4. For each chain r: Q[s][r] = Vm[s][r] mp_r (two real multiplies), with the value Q x 2^(k_s - f_s - 52 + ep_r).
5. L_s is the largest lead(|q|) + ep_r over the nonzero parts q of Q[s][0] and Q[s][1]. Then Wm[s][r] = sat(rnd(Q[s][r], L_s - 13 - ep_r), 15), and the row shift is sh_s = 52 + f_s - L_s - k_s. If every part of Q[s][0] and Q[s][1] is 0, Wm[s][r] = 0 and sh_s = 0.

All four parts of a row of Wm then share one exponent, the largest has a magnitude between 8192 and 16383, and the sum and difference of the parts of each Wm fit 16 bits.

Carrier part
~~~~~~~~~~~~

For each stream s, with y_r the two samples of the carrier:

   S_s = Wm[s][0] y_0 + Wm[s][1] y_1  (two three-multiply products)

   x_s = sat(rnd(S_s, sh_s), 16)  for the real and the imaginary part

The shift sh_s can be negative (a left shift), which happens only for a channel gain below about 1/16. Results are unchanged if sh_s is limited to [-16, 32].

Demapper
--------

The demapper uses the piecewise-linear LLR of Tosato and Bisaglia for Gray PAM, D_1 = x and D_j = T_j - |D_(j-1)| with T_j = 2^-(j-1). This equals the max-log LLR within one level spacing of each boundary of the bit, and further from the boundary its magnitude is smaller than the max-log value. Because E[x_s | d] = beta_s d_s with beta_s = 1 - A_ss, the thresholds are scaled by beta_s instead of dividing x_s. The noise and interference in x_s have the variance A_ss beta_s (for the unit symbol energy that M assumes), so the max-log LLR of bit j is 4 x 2^-B x w_s x D_j in nats, with D_j taken on x_s and thresholds beta_s T_j. The recursion is run on the weighted values U_j = w_s D_j, for which the thresholds become (w_s - 1) T_j, so the only multiply is the first one.

Group part, for each stream s:

   t_j = mw_s 2^(14-j) + rnd(-1024, E_s + j - 14)  for j = 2 to 6

which is (w_s - 1) 2^-(j-1) in the units of u below.

Carrier part, for each stream s and each axis with B >= 1 bits, where x is the real (in-phase) or imaginary (quadrature) part of x_s:

   u_1 = mw_s x  (one real multiply)

   u_j = t_j - |u_(j-1)|  for j = 2 to B

   LLR of bit j = rnd(u_j, 20 + B - E_s), limited to [-31, +31]

   c_j = 1 if u_j < 0, else 0

u_j fits 28 bits. The LLR unit is 1/2 nat, and an LLR of +31 means 15.5 nats or more in favour of a 0. A shift 20 + B - E_s below 0 is a left shift, so a nonzero u_j then saturates. The bits c_j are the hard decision of the axis, and the decision d_s is the constellation point of those bits (see Constellations). An unloaded stream gives LLRs of 0 and the decision 0. The LLR fields from b to 11 of a stream are 0.

Tracker
-------

The tracker runs on every full group after its carriers have been demapped. It starts from the channel word that the detector read and corrects it once per carrier, in carrier order, so the estimate used for carrier c includes the corrections of carriers 0 to c-1 of the same group.

For each carrier, d_s is the decision of stream s from the demapper. In a training symbol, each loaded stream uses the known point instead, +-1/2 on each axis (an integer of +-32), with the signs given by car_known: bit 0 stream 0 in-phase, bit 1 stream 0 quadrature, bit 2 stream 1 in-phase, bit 3 stream 1 quadrature, a 1 meaning negative. An unloaded stream always has d_s = 0, so its column is not corrected. The step size is mu_h = 2^-(MU_H + 1), so MU_H from 0 to 7 gives 1/2 to 1/256.

For each carrier, with H the running estimate:

1. For each chain r: Hd_r = H[r][0] d_0 + H[r][1] d_1 (two three-multiply products, value in units of 2^-10 LSB).
2. For each chain r: e_r = sat(rnd(1024 y_r - Hd_r, 6), 15) for the real and the imaginary part, in units of 1/16 LSB.
3. For each chain r and stream s: H[r][s] = sat(H[r][s] + rnd(e_r conj(d_s), 7 + MU_H), 15) for each part (three-multiply product).
4. For each chain r: g_r = g_r + (e_r re)^2 + (e_r im)^2 (two real multiplies), where g_r starts at 0 for the group.

Each step is two chained multiplies (steps 1 and 3) with the subtraction between them. Step 4 runs beside step 3. The error is taken with the estimate before the step's own correction.

Training symbols
~~~~~~~~~~~~~~~~

A symbol is a training symbol when TRAIN is set in the configuration taken at its index 0. The transmitter then sends, on every loaded stream, the QPSK point given by car_known, whatever the tone map says, while the detector and the demapper work as for any other symbol and the LLRs are produced with the tone-map loading. The point of stream 0 comes from the PRBS x^11 + x^9 + 1 in an 11-bit register s[10:0] that holds all ones at index 0. Each step outputs b = s[10] xor s[8] and shifts the register left with b entering at s[0]. Carrier index i takes the outputs of steps 2i and 2i+1 as car_known[0] and car_known[1]. Stream 1 sends j^k times the point of stream 0, where k = i mod 4 is the carrier's place in its group. The two columns of a group's four training points are then orthogonal, which lets the tracker acquire the whole 2x2 channel of every group. Points that were proportional between the streams would teach it H along one direction only. Carriers 0 to 7 get car_known = 0x0, 0x4, 0xC, 0x8, 0xA, 0xD, 0xC and 0x8.

Noise update
~~~~~~~~~~~~

After the fourth carrier the inverse noise of each chain is moved towards 1/(mean error power) without a division, p = p + mu_n p (1 - p |e_r|^2), where |e_r|^2 is the mean over the group's four carriers and mu_n = 2^-(MU_N + 1). g_r is at most 2^31 and is in units of 2^-8 LSB^2, so the mean error power is g_r 2^-10 LSB^2. For each chain r:

1. gm = block(g_r) with the shift j, and q = min(32768, rnd(mp_r gm, 30 - j - ep_r)) (one real multiply). q is p_r times the mean error power, in units of 2^-14 and limited to 2.
2. t = 16384 - q, which is 1 - q in units of 2^-14, from -16384 to +16384.
3. m = mp_r + rnd(mp_r t, 15 + MU_N) (one real multiply).
4. If m >= 2048, mp_r = rnd(m, 1) and ep_r = ep_r + 1. If m < 1024, mp_r = 2 m and ep_r = ep_r - 1. Otherwise mp_r = m.
5. If ep_r > 31, p_r is set to its largest value (ep_r = 31, mp_r = 2047). If ep_r < 0, p_r is set to its smallest value (ep_r = 0, mp_r = 1024).

The step changes p_r by at most a factor of 1 + mu_n up or 1 - mu_n down per group, so the estimate follows a change of the noise within a few symbols at large mu_n and averages over many symbols at small mu_n. The reset value of CFG_TRACK (MU_H = 2, MU_N = 2) gives mu_h = mu_n = 1/8.

Inverter
--------

The inverter runs once per full group, after the fourth tracker step, on the corrected channel and the updated inverse noise. It writes the channel word, the inverse word, the noise word and the SNR entry of the group. The same procedure gives the start values. Every value below is an integer v standing for v x 2^e, and the exponent e is carried with it as the steps say. The channel products are in units of 2^-8 LSB^2.

1. For each chain r, exactly: k00_r = |H[r][0]|^2 and k11_r = |H[r][1]|^2 (two real multiplies each), and k01_r = conj(H[r][0]) H[r][1] (three-multiply product). Also delta = H[0][0] H[1][1] - H[0][1] H[1][0] (two three-multiply products).
2. For each chain r, k00_r and k11_r are each put through block() alone, and the two parts of k01_r through block() together. Each mantissa is multiplied by mp_r (four real multiplies per chain). A term with the block shift k has the exponent k + ep_r - 42.
3. The term p0 p1 |det H|^2, in four blocked steps: block() of the two parts of delta with the shift j1, then n = (delta re)^2 + (delta im)^2 of the blocked parts (two real multiplies), then block() of n with the shift j2 and d1 = n mp_0 (one real multiply), then block() of d1 with the shift j3 and d2 = d1 mp_1 (one real multiply). d2 has the exponent 2 j1 + j2 + j3 + ep_0 + ep_1 - 84.
4. det(M) = align() of d2, the four diagonal terms of step 2 (k00 and k11 of both chains) and 1 (exponent 0). This equals p0 p1 |det H|^2 + trace(H^H P H) + 1, a sum of positive terms, so the determinant is found without cancellation.
5. The entries of M, each with its own align(): M_00 from the two k00 terms and 1, M_11 from the two k11 terms and 1, and M_01 from the two k01 terms. Each is then put through block(), the two parts of M_01 together.
6. u = normalize(det(M)) with the shift j4, and r = recip(u) (see Reciprocal), which stands for 1/det(M) with the exponent -29 - X - j4, where X is the exponent of det(M).
7. The product P_00 = M_11 r gives A_00, and P_11 = M_00 r gives A_11 (one real multiply each). With z the exponent of the product and l = lead(P_ss): E_s = -(l + z + 1) and a_ss = rnd(P_ss, l - 13). If a_ss = 16384, it becomes 8192 and E_s is reduced by 1. If E_s < 0, then E_s = 0 and a_ss = 16383. If E_s > 31, then E_s = 31 and a_ss = 8192.
8. e_01 = floor((E_0 + E_1) / 2). P_01 = -M_01 r (two real multiplies) with the exponent z_01, and a_01 = sat(rnd(P_01, -(z_01 + e_01 + 14)), 15) for each part.
9. For each stream, mw_s = min(2047, rnd(recip(2 a_ss), 4)), and the weight field is {E_s, mw_s}.

Writing the corrected channel word with an inverse computed from it keeps the stored channel, inverse and noise of a group consistent with each other, so the detector always uses an inverse that belongs to the stored channel and noise. The bounds that the detector relies on (a_ss in [8192, 16383], each part of a_01 within 15 bits) are enforced here by saturation.

Reciprocal
~~~~~~~~~~

recip(u) returns about 2^29 / u for u in [2^14, 2^15), a value from 16384 to 32767. The seed R[i] is read from a 64-entry table with i = u[13:8], and one Newton-Raphson step follows:

   c = rnd(2^29 - u R[i], 13)

   recip(u) = sat(R[i] + rnd(R[i] c, 16), 16)

This takes two real multiplies, and the result is within 2.4 LSB of 2^29 / u for every u. R[i] = round(2^29 / (16512 + 256 i)), computed as floor((floor(2^30 / (16512 + 256 i)) + 1) / 2):

.. list-table::
   :header-rows: 1

   * - i
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 32514
     - 32018
     - 31536
     - 31069
     - 30615
     - 30175
     - 29747
     - 29331
   * - 8
     - 28926
     - 28533
     - 28150
     - 27777
     - 27414
     - 27060
     - 26715
     - 26379
   * - 16
     - 26052
     - 25732
     - 25420
     - 25116
     - 24818
     - 24528
     - 24245
     - 23967
   * - 24
     - 23697
     - 23432
     - 23173
     - 22920
     - 22672
     - 22429
     - 22192
     - 21960
   * - 32
     - 21732
     - 21509
     - 21291
     - 21077
     - 20867
     - 20662
     - 20460
     - 20262
   * - 40
     - 20068
     - 19878
     - 19692
     - 19508
     - 19329
     - 19152
     - 18979
     - 18809
   * - 48
     - 18641
     - 18477
     - 18316
     - 18157
     - 18001
     - 17848
     - 17697
     - 17549
   * - 56
     - 17404
     - 17261
     - 17120
     - 16981
     - 16845
     - 16710
     - 16578
     - 16448

Multiply count
--------------

Every multiply of the chapter is a real 16 x 16 signed product for the lane's pool. The counts per group are fixed by the rules above and do not depend on the data, because an unloaded stream or axis still takes its slot (with a zero operand) in a static schedule.

.. list-table::
   :header-rows: 1

   * - unit
     - per carrier
     - per group
     - total per group
   * - detector, W y
     - 12
     - 28 (V 20, W 8)
     - 76
   * - demapper, weight
     - 4
     -
     - 16
   * - tracker, H d and e d^H
     - 24
     -
     - 96
   * - tracker, error power
     - 4
     -
     - 16
   * - noise update
     -
     - 4
     - 4
   * - inverter
     -
     - 42 (chain products 14, det H 6, noise 8, det(M) 4, reciprocals 6, A 4)
     - 42
   * - total
     - 44
     - 74
     - 250

The start values take two more multiplies (one reciprocal) once per map initialization, before the 480 writes. At NUM_MULT = 10 a lane has 320 products in the 32 cycles between its groups, so 78% of the pool is used. The tracker needs 28 products per carrier, which leaves 52 of the 80 in each 8-cycle carrier interval for the other units.

Reference model
---------------

The package ``model`` holds the reference model at transaction level: the dealing of groups to lanes, the discard rule, partial groups, the tone map and its active-slot rule, the order of the LLR words, the SNR entries and the lane maps, with the arithmetic of this chapter in ``model.datapath``. Every product goes through one multiplier object that rejects an operand or a pre-add wider than 16 bits, so a rule of this chapter that overflowed its multiplier would stop the model. The commands, run from the repository root, are:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 -m unittest model.test_datapath``
     - unit tests: reciprocal error, inverse bounds on extreme inputs, inverse against floating point, noiseless decisions for 1 to 12 bits, Gray order, tracker and noise convergence, 250 multiplies per group
   * - ``python3 -m model.make_cases``
     - the test cases in tests/cases, with their formats in the README there
   * - ``python3 -m model.quantization``
     - the quantization floor of x against floating point over random channels
