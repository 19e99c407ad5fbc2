3.11 Core control and transform bank arbiter
--------------------------------------------

The core control unit carries out the sequences of section 1.3. The
transform bank arbiter connects the transform banks and the twiddle table
to the unit that owns them.

3.11.1 Ports
~~~~~~~~~~~~

The ports of ``core_ctrl`` are listed in the table below. All are in the
core clock domain. Pulses are one cycle long, and every output except
``capture_enable`` and ``ref_busy`` comes straight from a flip-flop.

===============  =====  ====  ==================================================
Port             Dir    Bits  Function
===============  =====  ====  ==================================================
rx_flush_cmd     in     1     pulse, CONTROL bit RX_FLUSH written
core_flush_cmd   in     1     pulse, CONTROL bit CORE_FLUSH written
bist_start_cmd   in     1     pulse, CONTROL bit BIST_START written
bist_inject_cmd  in     1     CONTROL bit 3 of the held write data
flush            out    1     level to every core unit, synchronous clear
drop             out    1     level to the receive port
car_fire         in     1     a carrier is accepted
car_first        in     1     with ``car_fire``: bin 0 of a symbol
car_prs          in     1     with ``car_fire``: a reference symbol
tw_start         out    1     pulse, compute the twiddle table
tw_done          in     1     pulse, the table is complete
tw_ready         out    1     TW belongs to the transform engine when high
capture_enable   out    1     the phase-reference unit may capture now
prs_start        in     1     pulse, a reference symbol is being captured
prs_done         in     1     pulse, the captured symbol passed bin 2,047
fft_start        out    1     pulse, start a transform
fft_inverse      out    1     high during the IFFT, sampled with ``fft_start``
fft_done         in     1     pulse, the transform has ended
tap_start        out    1     pulse, start the tap tracker pass
tap_load         out    1     the pass loads the filters
tap_done         in     1     pulse, the pass has ended
t_owner          out    2     transform bank owner, see 3.11.2
merge_pending    out    1     a smoothed estimate waits in the transform banks
merge_start      in     1     pulse, a merge symbol began (not used)
merge_last       in     1     pulse, the merge symbol's bin 2,047 is accepted
est_valid        out    1     a merge has completed since reset or flush
bist_go          out    1     pulse, start the memory BIST
bist_inject      out    1     level, the memory BIST compares with the
                              inverted background
bist_done        in     1     pulse, the memory BIST has ended
ref_busy         out    1     STATUS REF_BUSY
prs_missed       out    1     pulse, EVENTS PRS_MISSED
ref_done         out    1     pulse, EVENTS REF_DONE
===============  =====  ====  ==================================================

``capture_enable`` is high while the reference path is idle and ``flush``
is low. The phase-reference unit samples it with the reference symbol's
bin 0. ``prs_missed`` is high in the cycle after a reference symbol's bin 0
is accepted while the path is busy.

3.11.2 Transform bank ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``t_owner`` changes in the same cycle as the start pulse of the step that
takes the banks, and returns to 0 in the cycle after the done pulse of the
step that releases them. A unit therefore may present requests from the
cycle of its start pulse, and must present its last write no later than the
cycle of its done pulse. The owners are listed in the table below.

=========  =====================================  ===============================
t_owner    Port A (read)                          Port B (write)
=========  =====================================  ===============================
0          decision-directed update (merge)       phase-reference unit
1          transform engine                       transform engine
2          tap tracker                            tap tracker
=========  =====================================  ===============================

The selection is a multiplexer after the units' request registers, with no
register of its own, so the two-cycle read latency of the wrappers holds for
every owner. Read data goes from each wrapper's capture register to every
reader. The twiddle table is written by the twiddle generator while
``tw_ready`` is low and read by the transform engine while it is high.
``tw_ready`` rises in the cycle after ``tw_done``, so the last table write
is routed to the twiddle table before the transform engine can read it. The
BIST ports of the nine wrappers are driven by the memory BIST directly.

3.11.3 State
~~~~~~~~~~~~

The control state is listed in the table below. Its behaviour follows the
sequences of section 1.3.

==================  ================================================================
State               Values
==================  ================================================================
mode                run, flush hold (16 cycles), BIST wait for the twiddle
                    generator, BIST run
reference path      idle, capture, twiddle wait, IFFT, tap pass, FFT
twiddle             request pending, computation running, table ready
merge and estimate  MERGE_PENDING, EST_VALID, filters loaded
BIST inject         plain or injected run
==================  ================================================================

A table computation is requested after ``rst_n`` and at every release. A
computation running at the release completes the table, and none is started
after it. A ``tw_done`` seen during a flush hold does not set ``tw_ready``,
and the release then starts a new computation.

The hold, receive drop and capture abandon counters sit behind the unit's
clock gate, enabled while one of them runs or a command arrives.

The inject state is the register ``bist_inject``, with the core reset,
behind the unit's clock gate. It is loaded from ``bist_inject_cmd`` in the
cycle of ``bist_start_cmd && hold_restart``, which is the cycle in which a
BIST_START is accepted in mode run or flush hold, and it keeps its value
otherwise. The same condition restarts the hold counter, so the gate is
open in that cycle. The SPI port holds its write data until the next
access, so the load sees the write that carried the BIST_START. The
register is a scan flop on a chain like the others. On release 1.2 the
same register was a spare flip-flop on the ungated ``clk``, off the scan
chains (specification, section 6).
