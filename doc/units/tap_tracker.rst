3.5 Tap tracker
---------------

After the IFFT, transform point n holds the channel tap at delay
bitrev11(n), where bitrev11 reverses the order of the 11 index bits. The tap
tracker makes one pass over the 2,048 delay bins in delay order d = 0 to
2,047. For each bin it forms the tap power, updates two filtered powers of
the bin held in the tap-state banks, classes the bin as signal or noise
against a running noise floor, and writes zero to the point of every noise
bin. It streams each bin's filtered power to the echo list, with a flag that
admits the bin as an echo.

Only power is filtered across frames. The complex tap is not, because its
phase turns between frames under a residual frequency offset or Doppler.
The point of a signal bin therefore keeps the current frame's tap.

3.5.1 Ports
~~~~~~~~~~~

The ports are listed in the table below. All are in the core clock domain.

=================  =====  ====  ================================================
Port               Dir    Bits  Function
=================  =====  ====  ================================================
start              in     1     pulse, begins a pass
load               in     1     with start: load the filters instead of
                                updating them
tap_config         in     16    register TAP_CONFIG, sampled with start
floor_min          in     16    register FLOOR_MIN, sampled with start and
                                followed during a flush
busy               out    1     a pass is running
done               out    1     pulse, the pass has ended
noise_floor        out    32    noise floor of the last pass (3.5.5)
t0_rd_*, t1_rd_*   out    11    transform bank port A read request
t0_q, t1_q         in     32    transform bank read data
t0_wr_*, t1_wr_*   out    43    transform bank port B write request
s0_*, s1_*         out    76    tap-state bank request
s0_q, s1_q         in     64    tap-state bank read data
bin_valid          out    1     one delay bin to the echo list
bin_signal         out    1     the bin is admitted as an echo (3.5.6)
bin_delay          out    11    delay d of the bin
bin_power          out    32    long-term filtered power of the bin
=================  =====  ====  ================================================

The core control unit asserts ``start`` only while the tracker owns the
transform banks, and asserts ``load`` on the first pass after ``rst_n`` or a
core flush. A ``start`` while ``busy`` is high or during a flush is ignored.

3.5.2 Pass timing
~~~~~~~~~~~~~~~~~

The pass is a gap-free stream of one bin a cycle. Cycles are counted from
the cycle in which ``start`` is high (cycle 0). The accesses of bin d fall
in the cycles listed in the table below.

=======================================================  ============
Access                                                   Cycle
=======================================================  ============
transform read of point bitrev11(d), bank parity(d)      d + 2
tap-state read of bin d, bank d[0], address d[10:1]      d + 3
tap-state write of bin d                                 d + 8
transform write of zero to point bitrev11(d), noise bin  d + 10
``bin_valid`` with bin d                                 d + 10
=======================================================  ============

The tap-state read-to-write latency is 5 cycles, so L mod 4 = 1 as the
memory access rules require. Consecutive bins alternate tap-state banks, so
each cycle holds at most one read on one bank and one write on the other.
A transform point is written at most once, 8 cycles after it was read, and
no other point shares its bank word, so the two ports never meet on one
word. ``busy`` is high in cycles 1 to 2,057. ``done`` is high in cycle
2,058, which is also the first cycle in which ``noise_floor`` shows the new
value. A pass takes 2,058 cycles.

3.5.3 Tap power
~~~~~~~~~~~~~~~

The tap word of bin d holds I in bits 31:16 and Q in bits 15:0, both signed.
The tap power p is an unsigned 32-bit value with 8 fraction bits:

* e = I * I + Q * Q, exact;
* p = e * 256 if e < 2^24, otherwise p = 2^32 - 1.

One tap power unit is therefore 2^-8 of a squared transform LSB. The
fraction bits keep the filtered power of noise taps nonzero when most noise
taps are only a few LSB in size, as at 30 dB carrier SNR with a low carrier
level. Power saturates for a tap magnitude of 4,096 or more, which a flat
channel reaches at a carrier amplitude of about 680 receive codes. Such a
bin is still far above any noise floor, so it keeps its tap, and only its
filtered and reported power is clipped. Noise floor, filtered powers and
FLOOR_MIN are all in tap power units.

3.5.4 Filtered power
~~~~~~~~~~~~~~~~~~~~

Each delay bin d has two filtered powers, the short-term power S and the
long-term power G, 32 bits each in tap power units. They are held in
tap-state bank d[0] at address d[10:1], S in bits 31:0 and G in bits 63:32.
With the shifts a' and b' of the pass, the update is

* S' = S + ((p - S + 2^(a'-1)) >> a'),
* G' = G + ((p - G + 2^(b'-1)) >> b'),

where the difference is formed exactly and the shift is arithmetic, and a
shift of 0 gives S' = p (no rounding term). The result always lies between
the old value and p, so no saturation is needed. The new values are written
back to the same word.

The tap-state banks hold no valid data after reset or a flush, so the
first pass after either is a load pass. The tracker counts the passes since
the last load pass in one 16-bit register k for all bins. A load pass sets
k to 1, and every other pass raises it by 1, up to 65,535. A pass uses the
shifts

* a' = min(floor(log2 k), a), with a = TAP_CONFIG[3:0],
* b' = min(floor(log2 k), b), with b = TAP_CONFIG[7:4],

where k is the count including the pass itself. The load pass therefore
has shifts of 0 and loads S' = G' = p for every bin, pass 2 forms the mean
of two frames, and passes 4 to 7 use a shift of 2. Each filter starts as
a running mean of the frames seen so far, with the newest frame weighted
at most twice as much as in an exact mean, and reaches its configured time
constant at pass 2^a or 2^b (pass 4 for S and pass 32 for G at the reset
settings). A filter loaded from a single frame would instead keep that
frame's power at a weight of (1 - 2^-b)^n after n passes, 0.82 for G after
six passes. The power of a noise tap in one frame is exponentially
distributed, so such a sample would bias both filters for many frames.

3.5.5 Noise floor and classification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bin is classed on its short-term power S', because the short time
constant follows fading and an echo that appears within a few frames, and
the noise floor has to follow a change of the receive gain as quickly. The
long-term power G' goes to the echo list and decides the admission of an
echo (3.5.6), because the echoes seen by the host must not change with
every fade.

The noise floor F is one 32-bit register. With the threshold shift
t = TAP_CONFIG[11:8], the floor shift f = TAP_CONFIG[15:12] and
m = max(FLOOR_MIN, 1), bin d is processed as follows, against the floor left
by bin d - 1:

* the bin is signal if S' > F * 2^t, compared exactly, and noise otherwise;
* for a noise bin, F' = F + A - (F >> f), where
  A = min((max(S', m) + r) >> f, (2^32 - 1) >> f) and r = 2^(f-1), or 0
  when f = 0;
* for a signal bin, F' = F + (F >> (f + 6)) + 1 while F < 2^31, and
  F' = F otherwise.

The noise branch moves the floor by (S' - F) / 2^f. The share of S' is
rounded and the share of F is truncated, so that the loop holds a single
three-input adder. For constant S' the floor settles where F >> f equals
A, that is within 2^f units of S'. Raising S' to m keeps the floor at or
above m in the noise branch, and A is limited so that F' never exceeds
2^32 - 1.

The signal branch lets the floor climb slowly, by 1/1,024 of itself per
signal bin at the default f = 4 and by at least one unit. Without it, a
gain step that puts every bin above the threshold would leave the floor
where it was for good. At the reset settings a run of 100 signal bins lifts
the floor by about 11%. In the reference model, noise-only taps that step
up by 20 dB are all classed as noise again in the fourth pass at the new
level. Above 2^31 units (2^23 squared LSB, far beyond any tap noise) the
step is not taken, so its adder cannot overflow.

Both branches and the comparison are computed in parallel, and the
comparison selects the branch, so the loop holds one compare, one adder and
one multiplexer. S' >> t and the bits that the shift drops are formed ahead
of the loop, and S' > F * 2^t is taken as F < S' >> t, or F equal to it with
a nonzero remainder, which is equivalent. A is formed ahead of the loop as max(S', m) >> f, and the
rounding bit enters the loop adder as a carry.

The floor is carried from pass to pass. ``rst_n`` sets it to 1, the reset
value of FLOOR_MIN, and a core flush holds it at m. At the start of every
pass, including a load pass, it is raised to m if it lies below. The
recursion runs on every bin of every pass, the load pass included.

``noise_floor`` is updated once a pass, with ``done``, and holds between
passes. It is the lowest value of the floor left by bins 1,024 to 2,047 of
the pass, in tap power units (2^-8 squared transform LSB). The floor is a
running estimate over about 2^f bins, so the value left by bin 2,047 lies in
the sidelobes of any path near delay 0, while the lowest value of the second
half comes from the quietest stretch of the pre-echo side. In the reference
model, after ten passes with one path at delay 0 (mean of five seeds), the
lowest value lies 0.9 dB below the mean tap noise power at 10 dB carrier
SNR, where the value after bin 2,047 lies 5.6 dB above it. At 30 dB carrier
SNR both lie above the noise, by 2.1 dB and 20.7 dB. The band is limited to
1,536 of 2,048 bins and the DC bin is null, so the path leaks into every
delay bin. This leakage does not scale with the noise. In the quietest
stretch of bins 1,024 to 2,047 its running mean over 16 bins is 0.77 times
the tap noise power at 30 dB, so the noise bins there hold 2.5 dB more than
the noise. A floor step therefore falls short of the carrier SNR step at
high SNR. In the reference model a step from 30 dB to 10 dB moves the
floor by 17.0 dB, with 1.7 dB lost to the leakage at 30 dB and 1.2 dB to
the lowest value at 10 dB. The
decision-directed update scales ``noise_floor`` to carrier units.

3.5.6 Write-back and bin stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a noise bin, zero is written to point bitrev11(d). For a signal bin
nothing is written, so the point keeps the tap that was read, which is the
current frame's tap. The bin stream carries, for every bin in delay order,
``bin_delay`` = d, ``bin_power`` = G' and ``bin_signal`` = the admission of
the bin as an echo.

A bin is admitted if it is classed as signal and G' >= F * 2^(t+1), against
the floor F that classed it, that is with twice the margin of the
classification and on the long-term power. The comparison is taken as
F <= G' >> (t + 1), with the shift formed ahead of the loop, and it drives
only the bin stream, so it adds nothing to the floor loop. The admission
does not change the class or the write-back.

The classification threshold suits the estimate, where a kept noise tap
costs little. The echo list needs a higher margin, because a false echo
beyond the guard misleads the host. At 30 dB carrier SNR the leakage of a
single path (3.5.5) forms a regular pattern of bins that lie about 3 dB
above the local floor, and noise lifts S' of some of them above the
threshold in every pass. In the reference model, with the class alone as
admission, a single path at delay 10.5 gave 0.17 beyond-guard entries a pass
in pass 7 (60 runs at 30 dB), and one at delay 0.5 about 0.1 a pass in
passes 8 to 20 (30 runs). With the start-up of 3.5.4 and the admission rule,
the same runs and 70 more at 10 and 20 dB gave three such entries, all in
pass 2, and none in passes 3 to 20. An echo 13 dB or more above the floor
in its bins was admitted in every pass of 60 runs. One about 8 dB above it
(30 dB below the main path at 10 dB carrier SNR) was admitted in 80% to 100%
of the passes, where the class alone admits it in every pass.

3.5.7 Settings
~~~~~~~~~~~~~~

The TAP_CONFIG fields are listed in the table below. A write during a pass
takes effect at the next pass.

=======  ===================  =====  ============================================
Bits     Field                Reset  Use
=======  ===================  =====  ============================================
3:0      short-term shift a   2      S time constant of 2^a frames, from
                                     pass 2^a after a load
7:4      long-term shift b    5      G time constant of 2^b frames, from
                                     pass 2^b after a load
11:8     threshold shift t    2      signal if S' > F * 2^t (6 dB at reset),
                                     echo if also G' >= F * 2^(t+1)
15:12    floor shift f        4      floor time constant of 2^f bins
=======  ===================  =====  ============================================

FLOOR_MIN (reset 1) is the lowest noise floor in tap power units. A value
of 0 acts as 1.

3.5.8 Reset and flush
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and the core flush end a pass at once, without ``done``. Requests
already presented to a macro complete there, and no later request is
made. ``rst_n`` sets the floor and ``noise_floor`` to 1. While a flush or
BIST run holds the datapath, the floor and ``noise_floor`` follow m. The
reset and the flush both clear the pass count k, and a pass that starts
with k = 0 and without ``load`` counts as pass 1, so it loads the filters as
well. The tap-state banks are not cleared, since the next pass is a load
pass.
