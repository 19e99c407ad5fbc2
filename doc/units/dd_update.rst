3.7 Decision-directed update
----------------------------

The decision-directed update is the carrier path. It takes every carrier of
every symbol from the receive FIFO, at up to one carrier a cycle, and keeps
one channel estimate H for each active bin in the estimate banks E0 and E1.
On the phase reference symbol it uses the known phase of each carrier. On a
data symbol it makes a differential decision against the previous symbol's
carrier, held in the banks P0 and P1, checks it against the nearest phase
allowed by the current estimate, and refines H when both agree. For every
active carrier it sends the estimate and a 4-bit weight to the transmit
port.

3.7.1 Ports
~~~~~~~~~~~

The ports are listed in the table below. All are in the core clock domain.

=====================  ======  ====  ================================================
Port                   Dir     Bits  Function
=====================  ======  ====  ================================================
car_valid, car_ready   in/out  2     receive FIFO word handshake
car_first              in      1     word is bin 0 of a symbol
car_prs, car_lost,     in      3     symbol flags, taken from the first word
car_parity
car_bin, car_i, car_q  in      35    bin and received carrier r
merge_pending          in      1     smoothed estimate ready in the transform banks
merge_start            out     1     pulse, a merge symbol has begun
merge_last             out     1     pulse, the merge symbol's bin 2,047 is taken
merge_done             out     1     pulse, the merge symbol passed bin 2,047
est_valid              in      1     a merge has completed since reset or flush
noise_floor            in      32    tap tracker noise floor, tap power units
dd_config              in      16    register DD_CONFIG
t0_rd_*, t1_rd_*       out     22    transform bank port A read request
t0_q, t1_q             in      64    transform bank read data
e0_*, e1_*             out     88    estimate bank request
e0_q, e1_q             in      64    estimate bank read data
p0_*, p1_*             out     88    previous-carrier bank request
p0_q, p1_q             in      64    previous-carrier bank read data
out_valid, out_ready   out/in  2     transmit port handshake
out_first              out     1     first carrier sent in the symbol
out_i, out_q           out     28    transmit estimate
out_weight             out     4     weight
=====================  ======  ====  ================================================

3.7.2 Symbols and carriers
~~~~~~~~~~~~~~~~~~~~~~~~~~

A word is taken in a cycle with ``car_valid`` and ``car_ready`` high. A
symbol begins with its first word (bin 0) and ends with the word before the
next first word. Bins within a symbol are consecutive from 0. Words taken
after reset or a flush before any first word are dropped.

The values listed in the table below are sampled with the first word of a
symbol and hold for the whole symbol, so a change during a symbol takes
effect at the next one.

==============  ===============================================================
Value           Use
==============  ===============================================================
car_prs         the symbol is a phase reference symbol
car_lost        a symbol start was dropped before this symbol
car_parity      parity p of the symbol's phase indices
merge_pending   with ``car_prs`` low, the symbol is the merge symbol
est_valid       OR'ed with a merge completed by this unit, enables the output
noise_floor     floor for the weights of the symbol
dd_config       mu = ``dd_config[2:0]``
==============  ===============================================================

Only the active bins (1 to 768 and 1,280 to 2,047) are processed and sent.
Null bins are taken at the same rate and leave no trace beyond the symbol
bookkeeping.

``car_ready`` is low during a flush, while the carrier in the request stage
waits for a bank (3.7.3), and while six carriers are taken but not yet
accepted by the transmit port. The six-entry output queue therefore never
overflows, and a low ``out_ready`` stops the carrier path at its input
within one cycle.

3.7.3 Banks and pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

Bin b lives in bank b[0] at address b[10:1] of both bank pairs. The words
are laid out as shown in the table below.

=======  ==========  ======================================================
Bank     Bits        Content
=======  ==========  ======================================================
E0, E1   31:16       estimate H, I part, 16-bit two's complement
E0, E1   15:0        estimate H, Q part
P0, P1   31:26       I mantissa of the previous carrier (3.7.4)
P0, P1   25:20       Q mantissa of the previous carrier
P0, P1   19:17       phase index k of the previous carrier, units of 45 degrees
P0, P1   16:0        written as 0
=======  ==========  ======================================================

Only the mantissas of the previous carrier are kept, since the differential
decision uses nothing else. The banks hold no valid data after reset, and
the rules of 3.7.5 and 3.7.6 ensure that no unwritten word reaches a
decision or an output.

A carrier taken in cycle 0 moves through the stages listed in the table
below, one stage a cycle unless it waits in stage 1.

=====  ===============================================================
Stage  Work
=====  ===============================================================
1      read request to E (or the transform bank) and P, carrier mantissas,
       reference phase
2      45-degree rotation of r, bank selects
3      bank read data selected, differential quadrant, estimate mantissas
4      coherent quadrant, decision, scaled estimate for the update
5      estimate update
6      write-back to E and P, power mantissas of the new estimate
7      estimate power
8      weight, into the output queue
=====  ===============================================================

Both bank pairs are read in stage 1 (cycle t) and written back in stage 6
(cycle t + 5), so the read-to-write latency is L = 5. Consecutive bins
alternate banks, so a gap-free stream never meets its own write-backs. A
stage-1 read that meets a write-back to the same bank waits, the write
going first. That wait is one cycle. A stage-1 read also waits while the
same bin is still in stages 2 to 5, which only happens when the previous
symbol had fewer than six words, so the next symbol never reads a stale
word. The FIFO absorbs both waits.

With ``out_ready`` high, a carrier taken in cycle 0 is at the head of the
output queue in cycle 9, in cycle 10 after a bank wait, and by cycle 13
after a same-bin wait.

3.7.4 Arithmetic
~~~~~~~~~~~~~~~~

A right shift is arithmetic. The received carrier r has 12-bit I and Q.

**Mantissas.** For a complex value (a, b) of W bits, let n be the smaller
of the two numbers of bits below the sign bit that equal the sign bit (W - 1
for 0 and -1). The 6-bit mantissas are the top six bits of a * 2^n and
b * 2^n. The carrier mantissa r_m has W = 12, the estimate mantissa H_m has
W = 16. Decisions use mantissas only, since a positive scale on either
operand does not change a sign.

**Quadrant.** quad(x, y) is 0, 1, 2 or 3 for (x >= 0, y >= 0), (x < 0,
y >= 0), (x < 0, y < 0) and (x >= 0, y < 0). Zero counts as positive.

**Differential decision.** With the stored mantissa p_m and index k_prev of
the previous carrier, d = 2 quad(r_m conj(p_m)) + 1 and k_diff = (k_prev +
d) mod 8.

**Re-anchoring.** k_coh is the index of parity p nearest to the phase of
r conj(H), with H as read (from E, or from the transform bank on a merge).
For p = 1, k_coh = 2 quad(r_m conj(H_m)) + 1. For p = 0 the carrier is
turned by -45 degrees on the mantissas, c = (r_m.I + r_m.Q, r_m.Q - r_m.I),
and k_coh = (2 quad(c conj(H_m)) + 2) mod 8.

**Update rule.** A data carrier is updated only when it is decided
(3.7.6) and k_diff equals k_coh. The index stored in P is k_coh in every
case, so a wrong decision affects at most one update and never rotates the
estimate.

**De-rotation.** u = 8 r conj(x) for x = exp(j pi k / 4). For even k the
base is w = 8 r. For odd k it is w = ((s_I * 23170 + 2048) >> 12, (s_Q *
23170 + 2048) >> 12) with s = (r.I + r.Q, r.Q - r.I). Then u is w turned by
(-j)^(k >> 1), exactly: (w.I, w.Q), (w.Q, -w.I), (-w.I, -w.Q) or (-w.Q,
w.I). Every u fits 16 bits.

**Estimate update.** H' = H + ((u - H + c_mu) >> mu), with c_mu = 2^(mu -
1) for mu > 0 and 0 for mu = 0. The hardware forms ((2^mu - 1) H + c_mu + u)
>> mu, which is the same value. H' lies between H and u, so no saturation
is needed. A loaded carrier takes H' = u. A carrier that is not updated
keeps H' = H. H' is written back to E in every case.

3.7.5 Reference symbol
~~~~~~~~~~~~~~~~~~~~~~

On a reference symbol the phase index is k = 2 x_b, where x_b is the known
phase of bin b in units of 90 degrees from the phase-reference unit's table
(3.2). No decision is made. A load limit counts the bins whose estimate
holds data. It is 0 after reset and flush and, for every reference word of
bin b, rises to b + 1 if it lies below. A reference carrier with b at or
above the load limit loads H' = u, and one below it is updated. P is
written with r_m and k. A reference symbol never merges, even with
``merge_pending`` high.

3.7.6 Lost and aborted symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bin of a data symbol is decided only if all of the following hold:

* ``car_lost`` was low on the symbol's first word, so the previous symbol
  taken is the one before it on air;
* b is below the previous end, the highest bin plus one of the previous
  symbol taken (of either kind), so that symbol wrote the bin;
* H is valid: the bin takes H from the transform bank, or b is below the
  load limit.

Otherwise the carrier writes r_m and k_coh to P and its unchanged H back to
E. A symbol that ends early therefore leaves its later bins undecided in
the next symbol, and a dropped symbol leaves the whole next symbol
undecided, however many symbols were dropped. A one-bit symbol tag per bin
cannot tell two lost symbols apart, so the unit uses the bin count instead.
The previous end is 0 after reset and flush.

3.7.7 Merge
~~~~~~~~~~~

The merge symbol reads H of each active bin from transform bank
parity(b), port A, address b[10:1], in place of E, and writes its updated
estimate to E. ``merge_start`` is high in the cycle after its first word is
taken. ``merge_last``, a combinational output, is high in the cycle in
which its bin 2,047 is taken. Core control clears ``merge_pending`` on it,
so a first word taken in the next cycle starts no merge symbol.
``merge_done`` is high in the cycle after ``merge_last``, and from then on
the following symbols are sent with their estimates. The last transform read is issued before
``merge_done``. A merge symbol that ends early gives no ``merge_last`` or
``merge_done``, and the merge stays pending.

The smoothed estimate is too small next to the outer band edges, where the
truncation of the impulse response by the denoising cuts the band
transition, and next to the DC null. A flat channel at 20 dB carrier SNR,
with the denoising modelled as keeping the taps whose expected power
exceeds four times the tap noise, gives the errors listed in the table
below.

==================  ========  ========  ========  ========  ========
Bin                 768       766       764       763       1, 2,047
==================  ========  ========  ========  ========  ========
Error at 20 dB SNR  -5.5 dB   -3.2 dB   -1.6 dB   -1.0 dB   -1.1 dB
==================  ========  ========  ========  ========  ========

The lower band edge mirrors the upper one. The merge therefore keeps E for
the MERGE_EDGE = 8 outermost carriers of each band (bins 761 to 768 and
1,280 to 1,287) and for MERGE_DC_EDGE = 2 carriers on each side of DC (bins
1, 2, 2,046 and 2,047). These bins carry the estimate loaded from the
reference symbol and refined by the data symbols. Eight bins leave three
bins of margin at 20 dB. At 15 dB the error still reaches 1.3 dB at bin 760.

3.7.8 Output and weight
~~~~~~~~~~~~~~~~~~~~~~~

Every active carrier taken is sent in bin order. ``out_first`` is high on
the first active carrier sent in each symbol. The estimate sent is
``out_i`` = min((H'.I + 2) >> 2, 8191) and likewise ``out_q``. Until the
symbol's sampled ``est_valid`` or a completed merge, the estimate and the
weight are sent as 0.

The weight compares the carrier power with the noise floor in carrier
units. The tap tracker's floor has F = 8 fraction bits (parameter
``FLOOR_FRACTION``), and carrier noise is tap noise times 2,048^2 / 1,536,
so the carrier SNR is 3 * abs(H')^2 * 2^(F - 13) / floor. The weight is the number
of thresholds 2^j, j = 0 to 14, that this SNR exceeds, about 3 dB a step.
It is 0 at or below 0 dB and 15 above 42.1 dB. It is formed without a
multiplier on the floor as follows:

* (m_I, m_Q, n) are the 6-bit mantissas and shift of H' (W = 16), and
  Y = 3 (m_I^2 + m_Q^2);
* a and b are the leading-one positions of Y and of max(floor, 1), and Y_m
  and F_m the six bits below each leading one, zero-filled;
* weight = 0 for Y = 0, otherwise min(15, max(0, a - b + 7 + F - 2n +
  [Y_m > F_m])).

The mantissas make the step edges accurate to about 0.5 dB.

3.7.9 DD_CONFIG
~~~~~~~~~~~~~~~

The register's fields are listed in the table below. It is sampled with the
first word of each symbol.

======  ======  =====  ===================================================
Bits    Name    Reset  Function
======  ======  =====  ===================================================
2:0     mu      3      estimate update shift, time constant 2^mu symbols
15:3    none    0      reserved
======  ======  =====  ===================================================

3.7.10 Reset and flush
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``flush`` clear the pipeline, the output queue, the load
limit, the previous end and the merged state, and end any open symbol.
Carriers in the pipeline are dropped and their write-backs are not made.
While ``flush`` is high no bank is enabled and ``car_ready`` is low. The
bank contents are kept but unused, by the rules above. One clock gate stops
the datapath registers while no word is offered and no carrier is in the
pipeline.
