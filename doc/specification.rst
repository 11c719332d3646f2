Fruitane-JDM specification
==========================

Fruitane-JDM is the VAMOS uplink joint demodulator of the base-station
receiver. Each received burst holds two co-channel users, A and B, with
different training sequences, seen on two antennas. We estimate both users'
channels together, whiten the residual interference over the four real
dimensions (I and Q of each antenna), run one 16-state trellis over both
users' symbols and send soft values to the channel decoder. One burst holds
both users, so a received burst is called a burst pair below.

The block runs at 140 MHz (``clk_core``) in IHP SG13G2 and serves 96 carriers
per timeslot. It takes derotated samples, one per symbol, from the
channelizer on its own 52 MHz clock (``clk_chan``). The ports, packets,
resets and register-level behaviour are in the Fruitane-JDM interface.
This document gives the arithmetic, which the
reference model in ``model/`` follows bit for bit, and the internal
structure.

Rates and budgets
-----------------

A timeslot lasts 15/26 ms, which is 80,769 cycles of ``clk_core``. Serving 96
carriers means one burst pair every 841 cycles, so every stage must finish a
burst pair in 841 cycles or less. The trellis sets the rate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work per burst pair
     - Budget (core cycles)
   * - Ingest
     - 1 descriptor beat and 156 sample beats at up to 52 MHz
     - 423, paced by the channelizer
   * - Estimator
     - 880 multiply-accumulates for the taps, then the covariance over 22 rows
     - 220
   * - Prewhitener
     - Cholesky and inverse, then 10 taps and 156 samples through the
       whitening matrix, taps first
     - 280
   * - Trellis
     - 2 half-bursts of 63 steps at 6 cycles a step, plus table set-up
     - 800
   * - Traceback
     - from the trellis's last step to the last soft value out
     - 200

The last soft value of a burst must leave within 2,000 core cycles of the
burst's last accepted sample, with ``m_axis_tready`` held high. Only cycles
of a running ``clk_core`` count. A packet with a non-zero code has no soft
values, and its last beat must leave within 2,000 core cycles of the beat or
channelizer reset that ends its input packet.

The ingest admits the first beat of a burst only when a burst buffer is free
and at most one earlier burst has not yet passed the middle of its trellis
run. In RTL this is a count of admitted bursts that have not reached
mid-trellis, and a new burst is admitted while the count is one or less.
There is no exception for an idle trellis, because that lets a third burst
queue behind two others.

Burst structure and symbols
---------------------------

A burst pair is 156 samples, ``r[0]`` to ``r[155]``. Sample ``n`` belongs to
symbol period ``n`` of the normal burst as defined in the 3GPP standard
"Multiplexing and multiple access on the radio path", section 5.2.3:

.. list-table::
   :header-rows: 1

   * - Symbols
     - Content
   * - 0 to 2
     - tail
   * - 3 to 60
     - data, 57 bits and a stealing flag
   * - 61 to 86
     - training sequence, ``t[0]`` to ``t[25]``
   * - 87 to 144
     - data, a stealing flag and 57 bits
   * - 145 to 147
     - tail

A bit ``d`` is sent as the symbol ``1 - 2d``, so bit 0 is +1. Symbols before
0 and after 147 are taken as +1, like the tail. Each user has its own training
sequence, ``tA`` and ``tB``. A sample is a vector of four signed 12-bit
values, dimension 0 to 3 being antenna 0 I, antenna 0 Q, antenna 1 I and
antenna 1 Q. The channel model behind the receiver is

.. code-block:: none

   r[n] = sum over k = 0..4 of ( hA[k] * a[n-k] + hB[k] * b[n-k] ) + noise

with ``a`` and ``b`` the users' symbols and each tap a four-vector.

Pseudo-inverse tables
---------------------

The training rows are the 22 samples ``n = 65`` to ``86``, whose five symbols
of each user all lie in the training sequence. With ``X`` the 22 x 10 matrix
of those symbols (row ``j`` holds ``a[65+j-k]`` for ``k = 0..4``, then
``b[65+j-k]``), the least-squares taps are ``P r`` with ``P = (X^T X)^-1 X^T``.
Software computes ``P`` for each training pair and loads it by a
configuration packet. Coefficient ``P[k][j]`` of user A is row ``k`` of ``P``
and of user B row ``5+k``. Each is a signed 16-bit value with 14 fractional
bits (``round(P * 2^14)``).

Each user's 110 coefficients are numbered ``c = 22k + j`` and packed four to a
64-bit word, coefficient ``4w + i`` in bits ``[16i+15:16i]`` of word ``w``. The
last word, 27, holds coefficients 108 and 109 in its low 32 bits and the
user's 26 training bits in bits ``[57:32]``, training bit ``t[i]`` in bit
``32 + i``. Bits ``[63:58]`` are written as zero and never read. Pair ``p``
occupies words ``28p`` to ``28p + 27``, user A in ``u_pinv0`` and user B in
``u_pinv1``. The training bits travel with each burst from the estimator on,
so any two sequences can be loaded into any pair.

Estimator
---------

The estimator reads the 22 training rows from the burst buffer and both
users' coefficients together, one coefficient of each user per cycle, for 110
cycles. All arithmetic is exact two's complement unless a rounding or
saturation is stated. ``sat_N(x)`` clamps ``x`` to the signed ``N``-bit range,
and ``>>`` is an arithmetic shift right, which rounds toward minus infinity.

.. code-block:: none

   acc_u[k][d] = sum over j = 0..21 of P_u[k][j] * r[65+j][d]
   h_u[k][d]   = sat_16((acc_u[k][d] + 2^11) >> 12)

The taps ``h`` are in quarter-sample units (two fractional bits). The
residual of each training row, in the same units, and its covariance are

.. code-block:: none

   e[j][d]  = sat_16(4 * r[65+j][d] - sum over k of (sA(65+j-k) * hA[k][d] + sB(65+j-k) * hB[k][d]))
   C[d][d'] = (sum over j = 0..21 of e[j][d] * e[j][d']) >> 4

with ``sA(n)`` the symbol of ``tA[n - 61]``. ``C`` has ten distinct terms,
which always fit in 32 signed bits. They are numbered in the order c00, c10,
c11, c20, c21, c22, c30, c31, c32, c33.

Prewhitener
-----------

The prewhitener factors ``C`` and whitens the taps and the samples with the
inverse of the Cholesky factor. Fixed-point precision is kept by normalizing
``C`` by an even power of two first.

Normalization. With ``T = c00 + c11 + c22 + c33``, the tap energy ``E``
(the sum of the squares of all 40 tap values) and ``bitlen(x)`` the number of
bits of ``x`` (0 for 0):

.. code-block:: none

   s        = max(-4, floor((bitlen(max(T, E >> 10)) - 21) / 2))
   Cn[i][j] = sat_24(C[i][j] >> 2s)      for s >= 0
   Cn[i][j] = sat_24(C[i][j] << -2s)     for s < 0
   Tn       = Cn00 + Cn11 + Cn22 + Cn33
   En       = E >> 2s  for s >= 0,  E << -2s  for s < 0
   F        = max(Tn >> 8, En >> 12, 4096)

``F`` is the pivot floor, applied inside the factorization. It is the largest
of a fixed floor, the trace times 2^-8 and the tap energy times 2^-12. A floor
on the diagonal of the input alone is not enough, because a strong interferer
on both antennas makes the matrix nearly singular while its diagonal stays
large. The tap-energy term caps the whitening gain for a strong user with
little noise. Without it, the whitened taps of a full-scale user saturate from
about 38 dB, and the trellis loses most bits (reference model: 64 wrong bits
in six bursts at 40 dB, about 600 at 45 dB and above, none with the term). The
term binds only above about 26 dB, where no bit errors are seen.

Factorization, for ``k = 0..3`` in order. ``l`` has four fractional bits,
``g`` is the reciprocal of the diagonal, and ``isqrt`` is the integer square
root (the largest integer whose square is at most the argument).

.. code-block:: none

   P_k     = max((Cn[k][k] << 8) - sum over m < k of l[k][m]^2,  F << 8)
   d_k     = isqrt(P_k)
   g_k     = floor(2^30 / d_k)
   for i = k+1..3:
     N       = (Cn[i][k] << 8) - sum over m < k of l[i][m] * l[k][m]
     l[i][k] = sat_20((N * g_k) >> 30)

``P_k`` lies in ``[2^20, 2^30)``, so ``d_k`` is 10 to 15 bits and ``g_k`` 16 to
21 bits.

Whitening matrix ``W``, the inverse of the factor, with 22 fractional bits and
saturated to 18 signed bits:

.. code-block:: none

   W[i][i] = g_i >> 4
   W[i][j] = sat_18((-(sum over k = j..i-1 of l[i][k] * W[k][j]) * g_i) >> 30)    for j < i

computed row by row, ``i = 1..3`` and ``j = 0..i-1`` in increasing order, each
entry from entries already computed.

Whitening of a vector ``x`` (a sample times 4, or a tap), giving 12-bit signed
values with four fractional bits, in which the whitened noise has roughly unit
variance:

.. code-block:: none

   sh   = 18 + s
   y_i  = sum over j <= i of W[i][j] * x_j
   w_i  = sat_12((y_i + 2^(sh-1)) >> sh)

Whitened taps ``wA[k]`` and ``wB[k]`` come first, then samples 0 to 155. The
signal-to-noise figure of each user is the whitened tap energy in units of
1/16:

.. code-block:: none

   snr_u = min(65535, (sum over k, d of w_u[k][d]^2) >> 4)

A burst with a non-zero error code is not whitened. Its SNR words are zero.

Trellis
-------

The trellis state after step ``n`` holds each user's last two symbols. State
index bit 3 is the bit of ``a[n]``, bit 2 of ``a[n-1]``, bit 1 of ``b[n]`` and
bit 0 of ``b[n-1]`` (bit 1 means symbol -1). The 16 states fall into four
groups by bits 2 and 0, and the four states of a group share the same four
predecessors: state ``s`` has predecessors ``{s[2], x, s[0], y}`` for ``x`` and
``y`` in {0, 1}, candidate ``c = 2x + y``.

Each state also keeps a survivor tail, the bits of ``a[n-2], a[n-3]`` and of
``b[n-2], b[n-3]`` on its survivor path. Symbols 3 and 4 of the channel are
cancelled per survivor from that tail (decision feedback), symbols 0 to 2 are
tested by the branch.

Tables, set once per burst from the whitened taps, with ``sg(bit)`` the
symbol of a bit:

.. code-block:: none

   TA(a0, a1, a2) = sg(a0) wA[0] + sg(a1) wA[1] + sg(a2) wA[2]      (14 bits per dimension)
   FA(a3, a4)     = sg(a3) wA[3] + sg(a4) wA[4]                     (14 bits per dimension)

and ``TB``, ``FB`` alike for user B. Sign symmetry halves them in hardware,
which changes no result.

Branch from predecessor ``p`` with candidate ``c = 2x + y`` into state ``s`` at
step ``n``, with ``p``'s tail ``(a3, a4)`` and ``(b3, b4)`` from step ``n-1``:

.. code-block:: none

   e_d  = w[n][d] - TA(s[3], s[2], x)[d] - TB(s[1], s[0], y)[d] - FA(a3, a4)[d] - FB(b3, b4)[d]
   e_d  = min(511, max(-511, e_d))
   bm   = (e_0^2 + e_1^2 + e_2^2 + e_3^2) >> 4
   cand = (pm[p] + bm) mod 2^20

In hardware the loop is four stages deep, not two. The whole chain from the
survivor's tail through the feedback lookup, residual, clamp, squared norm,
path-metric add and compare is about 22 ns of logic at the slow corner. The
half-groups (two states with the same predecessors) are issued in an order
in which the first slot of a step never reads a state written by the last
slot of the step before, so a four-stage loop still fits the six-cycle step.
The partial residual without the feedback term is formed the cycle before
issue, the clamp is decided beside the low adder bits, the compare works in
carry-save form, the feedback value of each candidate's new tail is looked up
beside the compare, and each state keeps its negated feedback value instead
of its tail bits. None of this changes a result.

Path metrics are 20 bits and wrap. A candidate ``u`` is smaller than ``v`` when
``(u - v) mod 2^20 >= 2^19``. Each state takes the smallest of its four
candidates and keeps the lowest ``c`` on a tie. The path metrics never spread
by more than 2^18, so this order is exact and no normalization is needed. The
state's new tail is ``(x, a3)`` and ``(y, b3)``, and its decision is ``c``.

Each half-burst starts in a known state with path metric 0. Every other state
starts at 2^17, and every state starts with the known state's tail.

.. list-table::
   :header-rows: 1

   * - Half
     - Steps ``n``
     - Start state and tail
     - End state
   * - Left
     - 3 to 65
     - symbols 2, 1, tail 0, -1 (all +1)
     - ``{tA[4], tA[3], tB[4], tB[3]}``
   * - Right
     - 85 to 147
     - ``{tA[23], tA[22], tB[23], tB[22]}``, tail ``tA[21], tA[20]`` and ``tB[21], tB[20]``
     - symbols 147, 146 (all +1)

Step ``n`` uses the whitened sample ``w[n]``. Its step index is ``n - 3`` in
the left half and ``n - 22`` in the right half (0 to 125).

Reliability. After all 16 states of step ``n`` are updated, user A's
reliability of ``a[n-1]`` is the path-metric gap between the best state with
bit 2 set and the best with it clear, taken one step late so that the next
symbol's branch has been seen:

.. code-block:: none

   m0, m1 = the smallest path metrics of the states with bit 2 = 0 and bit 2 = 1
   gap    = (m1 - m0) mod 2^20, read as a signed 20-bit value
   magA   = min(127, |gap| >> 4)

User B uses bit 0 in the same way.

Decision bank
-------------

Each burst pair has its own decision bank, ``u_decision0`` or
``u_decision1``.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 125
     - decisions of step index 0 to 125, ``c`` of state ``s`` in bits ``[2s+1:2s]``
   * - 126
     - header word 0, ``{code[7:0], tag[23:0]}``
   * - 127
     - header word 1, ``{snrB[15:0], snrA[15:0]}``
   * - 128 to 253
     - reliability of step index 0 to 125, ``magA`` in ``[7:0]`` and ``magB`` in ``[15:8]``, zero above
   * - 254
     - ``{24'b0, right start state[3:0], left end state[3:0]}``
   * - 255
     - not used

Traceback and soft values
-------------------------

The traceback walks each half from its known end state to its first step. At
step ``n`` the state gives ``a[n]`` (bit 3) and ``b[n]`` (bit 1), and the
decision ``c`` of that state gives the previous state ``{s[2], c[1], s[0],
c[0]}``. The data symbols are ``D = 3..60`` followed by ``87..144``, 116 in
all. The soft value of ``a[n]`` carries its decision as the sign and the
reliability of step ``n+1`` as the magnitude:

.. code-block:: none

   softA(n) = +magA(n+1)  if a[n] is +1,  -magA(n+1)  if a[n] is -1     (8-bit two's complement)

An output packet is two header beats, then 58 data beats. Data beat ``k``,
which is beat ``k + 2`` of the packet, holds the symbols ``D[2k]`` and
``D[2k+1]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``[7:0]``
     - ``softA(D[2k])``
   * - ``[15:8]``
     - ``softB(D[2k])``
   * - ``[23:16]``
     - ``softA(D[2k+1])``
   * - ``[31:24]``
     - ``softB(D[2k+1])``

The left half fills data beats 0 to 28 and the right half data beats 29 to
57. The traceback of the left half may run while the trellis works on the
right half, because the trellis writes the decision bank in only two of every
six cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingest
     - ``jdm_ingest``
     - AXI4-Stream slave on ``clk_chan``, 8-entry asynchronous FIFO
       (``jdm_async_fifo``), packet parser, burst-buffer and table writes,
       loaded flags, admission count, reset handshake
   * - Estimator
     - ``jdm_estimator``
     - taps and residual covariance from the training rows
   * - Prewhitener
     - ``jdm_prewhitener``
     - normalization, pivot-floored Cholesky, whitening matrix, whitening of
       taps and samples, SNR
   * - Trellis
     - ``jdm_trellis``
     - tables, ``STATES_PER_CYCLE`` add-compare-select units (2 or 4, 4 as
       delivered), decisions and reliabilities
   * - Traceback
     - ``jdm_traceback``
     - traceback of both halves, soft values, header, output stream
   * - Top
     - ``fruitane_jdm``
     - reset synchronizers, clock gates, the eight memories and their port
       multiplexers, output skid buffer (``jdm_output_buffer``)

Size
----

The first estimate was about 33,000 cells. The first synthesis of the full design
counted the units apart (``make synth-units``, Yosys mapping to the kit's
cells, scan flops and inferred clock gates included, mapping buffers left
out):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 4 states a cycle
     - Flops
     - Cells, 2 states a cycle
   * - ``jdm_ingest``
     - 2,263
     - 823
     - 2,307
   * - ``jdm_estimator``
     - 27,993
     - 1,637
     - 28,318
   * - ``jdm_prewhitener``
     - 35,358
     - 2,685
     - 35,358
   * - ``jdm_trellis``
     - 70,557
     - 5,190
     - 42,005
   * - ``jdm_traceback``
     - 1,326
     - 289
     - 1,326
   * - ``jdm_output_buffer`` and top
     - 854
     - 461
     - 854
   * - Total
     - 138,351
     - 11,085
     - 110,168

The estimate missed by a factor of four. The kit has no full-adder cell, so
every adder bit takes several cells, and the datapath holds 18 multipliers
in the estimator and prewhitener (the taps' products, the covariance and the
whitening) and 64 squarers in the trellis's 16 branch metrics, one for each
of the four real dimensions (both antennas' I and Q). The trellis alone is
half the block, because it evaluates four states a cycle. Four states a
cycle stays, because two miss both the burst-pair and the latency goals.

The planned size is therefore corrected from about 33,000 to about 143,000
cells, the count of the table above. Pipelining the estimator, prewhitener
and trellis lanes for the routed clock (run R2) raised the flat netlist to
142,547 logic cells by sign-off's count (buffers and tie cells aside), with
12,543 flops. The ceiling on the size is twice the corrected plan, 286,000
cells. The design is neither padded nor cut.

Wrappers hide every cell that is not plain logic. ``jdm_sram_256x48``,
``jdm_sram_256x64`` and ``jdm_sram_256x32`` hold the kit's single-port macros
(``RM_IHPSG13_1P_256x48_c2_bm_bist`` and its 64- and 32-bit siblings),
``jdm_clock_gate`` holds ``sg13g2_slgcp_1``, ``jdm_sync`` is a two-stage
synchronizer with an asynchronous clear, and ``jdm_reset_sync`` is a reset
synchronizer with the ``test_mode`` bypass.

Memory wrapper. A request (``enable``, ``write_enable``, ``address``,
``write_data``) driven during cycle ``t`` is taken by the macro at the end of
cycle ``t``. Read data is registered at the macro's pins at the end of cycle
``t+1`` and can be used in cycle ``t+2``. ``read_data`` holds until the next
read. Byte masks are tied to all ones, the BIST inputs are tied off,
``A_DLY`` is tied high and the memory enable is held low while ``scan_en`` is
high. Each macro is clocked about 0.5 ns ahead of the registers around it,
which the clock tree sets.

Memory ports. Every unit drives its own request to the bank it owns, with the
bank index. The top passes to each macro the one request that names it. A
unit only requests a bank that it owns, so no two requests meet, except on the
decision bank during the right half, where the trellis's write wins and
``ds_read_grant`` tells the traceback whether its read was taken.

Clock gates. The estimator, prewhitener, trellis and traceback each run on a
gated clock whose enable is the unit's ``busy`` output or its start request.
A unit with ``busy`` low holds all its registers until the next start.
Synthesis adds gates for large register groups with a load enable, except in
the output skid buffer, whose load enable follows ``m_axis_tready`` in the
same cycle and would reach a gate's latch too late. Every gate's test enable
is ``scan_en``.

Hand-overs
----------

Every hand-over is a valid and ready pair. The sender holds its data from
valid until the cycle in which ready is also high.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Data
   * - Ingest to estimator
     - ``burst_valid``, ``burst_ready``
     - ``burst_bank``, ``burst_tag[23:0]``, ``burst_pair[2:0]``,
       ``burst_code[7:0]``, sent when the packet has ended or been closed
   * - Estimator to prewhitener
     - ``est_valid``, ``est_ready``
     - ``est_bank``, tag, pair, code, ``est_train_a[25:0]``,
       ``est_train_b[25:0]``, ``est_taps[639:0]`` (tap ``5u+k``, dimension
       ``d`` in bits ``[64(5u+k)+16d +: 16]``), ``est_cov[319:0]`` (term
       ``m`` in bits ``[32m +: 32]``)
   * - Prewhitener to trellis
     - ``white_valid``, ``white_ready``
     - ``white_bank``, all else in the whitened bank
   * - Prewhitener to ingest
     - ``bb_release`` pulse
     - ``bb_release_bank``
   * - Trellis to traceback
     - ``ds_left_done[1:0]``, ``ds_all_done[1:0]`` levels
     - per decision bank, set by the trellis, cleared by ``ds_release``
   * - Traceback to trellis
     - ``ds_release`` pulse
     - ``ds_release_bank``
   * - Trellis to ingest
     - ``mid_pulse``
     - one pulse per burst, after the left half or at once for a burst with
       an error code

The prewhitener copies the estimator's results into its own input registers
at the hand-over, so the estimator can start the next burst at once. A burst
with a non-zero code passes every stage without its datapath work.

Whitened bank
-------------

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 155
     - whitened samples, dimension ``d`` in bits ``[12d+11:12d]``
   * - 160 to 164
     - user A's whitened taps 0 to 4
   * - 165 to 169
     - user B's whitened taps 0 to 4
   * - 170
     - ``{16'b0, snrB, snrA}``
   * - 171
     - ``{13'b0, pair[2:0], code[7:0], tag[23:0]}``
   * - 172
     - user A's training bits in ``[25:0]``
   * - 173
     - user B's training bits in ``[25:0]``

Burst buffers hold sample ``n`` in word ``n`` as it arrives on the port.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup, hold uncertainty
   * - Core
     - ``clk_core``
     - 140 MHz, 7.142 ns
     - 25 MHz, 40 ns
     - 210 ps, 40 ps
   * - Channelizer
     - ``clk_chan``
     - 52 MHz, 19.23 ns
     - 25 MHz, 40 ns
     - 500 ps, 40 ps

The two clocks are asynchronous. The only crossings are the ingest FIFO's
Gray pointers and words, the reset handshake's request and acknowledge
toggles, the reset synchronizers and the static ``test_mode``. Each crossing's
data path is bounded with clock latency ignored. The head register samples
the FIFO entry at every core edge, and the parser takes a word in the cycle
after the edge at which the write pointer's second synchronizer stage first
shows it. That edge can come one core period after the first stage caught the
pointer, so the word's path and the head register's setup, plus the lead of
the head register's clock over the first stage's and of the pointer
register's clock over the word's, must fit in 7.142 ns less the
210 ps uncertainty. The words are bounded to 3.5 ns, half a core period. The
read pointer can step every core cycle, so its bits are bounded to 3.5 ns as
well, and those of the write pointer, which steps at most once per
``clk_chan`` cycle, to 7.0 ns. The request and acknowledge toggles are held
until answered, so their 7.0 ns bound sets only the handshake's latency.
``make check-crossings`` adds the clock skews to each path on the layout.
``func`` holds
``test_mode`` and ``scan_en`` at 0, ``shift`` at 1. Timing is signed off at the
slow corner (1.08 V, 125 C) with maximum RC and the fast corner with minimum
RC, with 5% derates early and late on cells and nets. The memories have no
-40 C view, so their -55 C view stands in at the fast corner. Sign-off
scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at
the fast one, and the flow reads its own extraction the same way from the
repair after routing on, as do the hand-off SPEF files of each corner. Read
unscaled, an SRAM address input at the fast corner showed 68 ps more hold
slack than sign-off found (run F6).

A core cycle leaves about 6.3 ns of logic after the clock-to-output of a scan
flop, its setup, the 210 ps uncertainty and the 5% derate. A memory read
takes about 5.3 ns from the macro's clock, so the read register sits at the
pins and the macros are clocked about 0.5 ns early, which the clock tree
sets.

The clock tree is built for a slew of at most 150 ps at every register's and
clock gate's clock pin at the typical corner, and for the kit's fanout limit
of 8 on every clock net. Leaf clusters hold at most 8 sinks within 60 um and
are driven by ``sg13g2_buf_4`` to ``sg13g2_buf_16``. Trunks get a buffer every
400 um and at every branch point more than 100 um from the last one, so no
gated subtree's root drives its leaf buffers over bare wire. A sink that the
tree builder leaves on a net spanning more than 300 um gets a leaf buffer
(``sg13g2_buf_8``) of its own beside it, because such a net, routed with the
detours seen in the trellis, carried 0.5 pF and gave its sinks slews of over
1 ns (run F4). A sink that lies beyond a macro from its driver, so that
both L-shaped routes between them cross the macro, also gets a leaf buffer
on its own side. The router takes such a net round the macro's end, and in
run F6 every one of the 16 clock pins over the bar sat on a leaf net routed
1.1 to 1.9 mm round a table or burst macro for a span of 250 to 290 um. The
long wire then ends on a buffer's input, whose slew the bar does not cover.
A buffer of the tree beyond a macro from its driver is treated the same
way, so an inner tree net never crosses a macro with more than one buffer
input at its far end. In run F8 an estimator branch drove three leaf
buffers behind ``u_pinv1`` over 1.5 ns slews, and their registers were
clocked 1.15 ns after the operand registers that fed them.
A unit clock whose registers lie both over and under one macro, at least 32
on each side within the macro's width, gets a buffer (``sg13g2_buf_2``) for
each side's registers before the tree is built. Registers beyond the
macro's ends join the nearer side. The tree builder then builds a tree on
each side and balances the two, and only the clock gate's net crosses the
macro. Built as one tree over both sides of ``u_pinv1``, the estimator's
clock crossed the macro at three levels, each crossing routed round the
macro's east end and given a buffer on the far side afterwards, none of
which the tree builder's straight-line estimate saw. At global route its
partial-product registers were clocked up to 2.9 ns after the operand
registers that feed them (run F9). With the split, on the same placement,
both groups arrive within 0.3 ns of each other (trial T1). The buffer is a
``sg13g2_buf_2``, because the tree builder skips a net that already holds a
buffer from its own list (CTS-0105).

Clock nets are repaired to 0.8 ns of transition at the slow corner, the
after-ECO limit, and not to the 1.2 ns that the base's constraints give.
The ECO keeps the tree as it is, so a clock net over 0.8 ns in the base
could never meet the after-ECO figure. On F9's base the ECO left seven leaf
buffer inputs between 0.80 and 0.88 ns (trial E5).

The tree is built on the placed design with the macros' clock pins left
out, and each macro is then hung on the tree at the point that gives it the
0.5 ns advance.

The decoder stream's port budgets count from the mean clock arrival, so its
registers (the fan-out of ``m_axis_tready`` and the fan-in of the stream's
outputs) must arrive close to that mean. Each one that the tree leaves more
than 80 ps after it moves to a tap buffer, hung on the tree in the same
way as the SRAMs but never above a clock gate. The late registers are
grouped by place, up to 8 within 60 um, whichever leaf nets they came from. In run F6 these
registers arrived 0.61 ns late, behind a 1 mm tree net by the notch, and the
hold repair then cost the input paths 0.33 ns of setup at sign-off.

Every flop is a scan flop. There are 8 chains, chain 0 on ``clk_chan`` and
chains 1 to 7 on ``clk_core``, stitched by placement. No chain crosses a
domain or ends on a synchronizer's first stage. Within a chain, the registers
of one clock gate follow each other, and the gates follow a serpentine over
their registers' centres. The two registers of a link then share their gate
and most of its subtree, so little of their clock paths is left to on-chip
variation at the link's hold check. Stitched by location alone, the tree
stage spent 1,778 hold buffers, 1,295 of them on scan inputs (run F6).
Stitched by gate, it spent 594, and 32 on scan inputs (run Q1). The unit clock gates and the
gates that synthesis infers for register groups all take ``scan_en`` as
their test enable.

A chain's first and last registers are port registers, so they are held to
the same 0.5 ns of clock skew against the port registers' mean as the
decoder stream's. Each core chain therefore begins and ends at the register
of the trellis gate's own subtree nearest its scan pin, beside the
south-edge gap. That subtree is one balanced group of about 3,400 registers
(run F12: 4.70 ns at the slow corner, most within 0.03 ns). Cut from the
serpentine alone, chain 7 began at ``est_cov[235]``, three gates deep on the
estimator's side tree, 0.53 ns after the mean (run F12).

Floorplan
---------

The outline is an L whose bounding box is 1.5:1. Its north-east corner, 40%
of the width by 45% of the height, is a notch for the chip's deinterleaver
macros. Starting utilization is 53%, counted as synthesized cell area (scan
flops included) plus macro area over the L's core area. The outline was set
at RTL freeze from the first synthesis of the frozen RTL and is now fixed, so
a later change of synthesis cannot move it. With 2.04 mm2 of cells (tie cells
included) and 0.57 mm2 of macros the L holds 4.92 mm2 at 53.0%, in a bounding
core of 2,999.52 x 1,999.62 um with an arm 1,800.00 um wide and a strip
1,099.98 um high. The die adds 4.8 um on each side and 3.78 um at top and
bottom, which gives 3,009.12 x 2,007.18 um, or 6,039,845 um2 against the goal
of 6,040,000 um2. Rows stop one site short of the notch's vertical edge,
because the cells' wells reach 0.24 um beyond their outline.

Macros stay in R0 or MX, because their signal pins lie on one long edge and
their Metal4 supply pins run upright, where horizontal Metal5 straps cross
them. Each pin edge faces the logic that uses it and has a 40 um halo, and
macro sides stand at least 40 um apart.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (core coordinates, um)
     - Orientation
   * - ``u_pinv0``
     - arm's north edge, x 0 to 784
     - R0, pins south
   * - ``u_decision0``
     - arm's north edge, next to the notch
     - R0, pins south
   * - ``u_pinv1``
     - facing ``u_pinv0`` across the estimator's room
     - MX, pins north
   * - ``u_decision1``
     - top of the strip under ``u_decision0``
     - MX, pins north
   * - ``u_burst_buf0``, ``u_white0``, ``u_white1``
     - south edge, west to east
     - MX, pins north
   * - ``u_burst_buf1``
     - facing ``u_burst_buf0`` across the ingest's room
     - R0, pins south

``u_decision1`` stops 120 um short of the notch's vertical edge. Nets from
the strip reach the traceback's room through that slot, and at 60 um the
global router sent many of them round the bank instead.

The ingest sits between the burst buffers with its pins low on the west edge.
The estimator sits between the tables, the traceback between the decision
banks along the notch's vertical edge, where the soft values leave. The
prewhitener sits east of the ingest over the whitened banks, and the trellis
takes the foot and the strip. ``clk_core``, ``rst_core_n`` and the test ports
enter on the south edge between the whitened banks. The soft-value pins lie on
the notch's vertical edge and on the first 250 um of its horizontal edge,
never over a macro.

Signals route on Metal2 to Metal5. The grid has Metal1 rails, horizontal
Metal5 straps that also cross every macro's supply pins, and vertical
TopMetal1 straps, which are the block's supply pins. TopMetal2 is left to the
chip. Nothing of the block, cell, wire or supply, lies in the notch. Static
drop from the chip's supply to the cells is held to 3% on ``VDD`` and on
``VSS``. The block's part is measured from the TopMetal1 pins, fed only where
the chip's TopMetal2 straps cross them, and the chip's drop down to those pins
adds to it.

The grid is sized from the drop budget and from the routing that it takes.
The workload draws 102.9 mW at the typical corner (run F4), or 86 mA over
4.92 mm2, which is 17.5 nA per um2. A Metal1 rail of 0.44 um (0.31 ohm per
um) every 3.78 um carries 66 nA per um, so between straps of one net 37.8 um
apart it drops 4 uV, and a 3 um TopMetal1 strap fed every 75.6 um by the chip
drops 3 uV more. Against the 36 mV (3% of 1.2 V) that the block shares with
the chip, the pitch could be far wider, but every row in the 40 um channels
between macros must meet a strap of each net, so the pitch stays at 37.8 um.
The strap width of 3 um leaves the chip room for its TopVia2 arrays. What the grid costs in routing
is the stack of vias from each rail to each strap, which blocks Metal2 to
Metal5 along every strap. With stacks as wide as the strap the global router
lost 14.1% of its vertical tracks on Metal2 and Metal4, 2.1% on Metal3 and
4.6% on Metal5 (run Y's placement). Two cut columns a level carry the few
microamperes of a stack at about 0.1 mV and give back two thirds of that.

.. list-table::
   :header-rows: 1

   * - Grid under the same placement
     - Metal2 and Metal4 tracks
     - Metal3 tracks
     - Metal5 tracks
   * - none
     - 1,257,356
     - 1,439,263
     - 1,437,605
   * - stacks as wide as the 3 um strap, every 18.9 um
     - 1,080,440
     - 1,409,685
     - 1,371,021
   * - two cut columns, every 18.9 um
     - 1,199,606
     - 1,409,654
     - 1,374,644
   * - two cut columns, every 37.8 um
     - 1,228,354
     - 1,424,396
     - 1,404,187

Placement keeps the trellis in the strip and the foot. The traceback room
above ``u_decision1`` is capped at 30% placement density, which holds the
traceback with room to spare. Without the cap, the placer spread the later
stages of trellis lane 0 and a third of the path metrics into the room, and
their nets to the rest of the trellis crowded the slot beside the bank or ran
round its west end.

Frozen revision
---------------

The RTL of the base revision is frozen at commit ``57be9b2``. Its coverage
and the bench on the synthesized and routed netlists passed there (sign-off
runs C3 and F1, the bench by ``gatesim`` on both netlists). The outline
follows the synthesized area. It was first frozen from the floorplan of run
R3 (bounding core 3,005.28 x 2,003.40 um, 52.77%). Synthesis then left the
output skid buffer ungated, its cell area changed, and the outline below,
from the floorplan of run R4, replaced it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding core
     - 2,999.52 x 1,999.62 um
   * - Die
     - 3,009.12 x 2,007.18 um, 6,039,845 um2
   * - L core area
     - 4,918,764 um2
   * - Starting utilization, measured
     - 52.96% (2,036,290 um2 of cells and 568,738 um2 of macros)

Later RTL changes need a reason from a report, a review or a failing test.
