1.3 Sequencing
--------------

The core control unit runs the reference path, the flushes and the memory
BIST. Cycles below are core clock cycles. Cycle 0 of a sequence is the cycle
in which the pulse that starts it is high.

1.3.1 Reference path
~~~~~~~~~~~~~~~~~~~~

The reference path is idle until the phase-reference unit captures a
reference symbol. Capture is enabled only while the path is idle and no
flush is held. The steps are listed in the table below, each starting in
the cycle after the pulse that ends the step before it.

====  =============================  ========================================
Step  Transform bank owner           Ends with
====  =============================  ========================================
1     phase-reference unit (port B)  ``prs_done``, the captured symbol passed
                                     bin 2,047
2     none                           ``tw_ready``, the twiddle table is
                                     complete
3     transform engine, IFFT         ``fft_done``
4     tap tracker                    ``tap_done``
5     transform engine, FFT          ``fft_done``
====  =============================  ========================================

Step 2 takes no cycle when the table is already complete. In the cycle
after the FFT's ``fft_done``, MERGE_PENDING is set and the REF_DONE event
is raised. The tap tracker pass loads the filters instead of updating them
on the first pass after ``rst_n``, a core flush or a BIST run.

A captured symbol that is cut short never reports ``prs_done``. The path
then returns to idle 8 cycles after the next symbol's bin 0 is accepted.

A reference symbol whose bin 0 is accepted while the path is busy is not
processed. The PRS_MISSED event is raised, and the carrier path handles the
symbol with its known phases.

1.3.2 Merge
~~~~~~~~~~~

The carrier path samples MERGE_PENDING when it accepts a data symbol's bin 0.
If it is set, that symbol is the merge symbol: it reads its estimates from
the transform banks and writes its updates to the estimate banks. A result
is merged by one data symbol. ``merge_last`` is high in the cycle in which
the merge symbol's bin 2,047 is accepted, and from the next cycle on
MERGE_PENDING is clear and EST_VALID is set. In that next cycle
``merge_done`` raises the MERGE_DONE event. A data symbol whose bin 0 is
accepted after the merge symbol has passed bin 2,047, in whatever cycle,
therefore finds no result pending and is no merge symbol. A merge symbol
that is cut short leaves MERGE_PENDING set, so the next data symbol merges
again.

A reference symbol's bin 0 clears MERGE_PENDING in the next cycle, also when
the result became ready in the same cycle. A reference symbol therefore
never merges, and the phase-reference unit never writes the transform banks
while a merge reads them.

1.3.3 Cycle budget
~~~~~~~~~~~~~~~~~~

The reference path is counted from the cycle in which the reference
symbol's last carrier is accepted to the first cycle with MERGE_PENDING
high. The figures are listed in the table below. Unit figures count from a
start pulse to its done pulse.

==============================================================  ========
Step                                                            Cycles
==============================================================  ========
last carrier accepted to ``prs_done``                           3
wait for the twiddle table, reference symbol from cycle 0       see text
after ``rst_n``
``prs_done`` or ``tw_ready`` to the IFFT start                  1
IFFT, 11 stages of 1,033 cycles, then ``fft_done``              11,364
``fft_done`` to the tap tracker start                           1
tap tracker pass                                                2,058
``tap_done`` to the FFT start                                   1
FFT                                                             11,364
``fft_done`` to MERGE_PENDING                                   1
total without the twiddle wait                                  24,793
==============================================================  ========

The twiddle generator starts in the first cycle after ``rst_n`` and takes
5,676 cycles, so ``tw_ready`` rises in cycle 5,677. A reference symbol that
streams from cycle 0 at one carrier per two cycles has its last carrier in
cycle 4,094 and ``prs_done`` in cycle 4,097. It waits 1,580 cycles for the
table, so its reference path takes 26,373 cycles against the limit of
30,000. The same holds after a core flush, counted from the release.

1.3.4 Flushes
~~~~~~~~~~~~~

A core flush (CONTROL bit CORE_FLUSH) holds ``flush`` high to every core
unit and ``drop`` high to the receive port for 16 cycles, from the cycle
after the command. Sixteen cycles let the drop level cross into
``rx_clk`` and the receive port's last write pointer come back, so the FIFO
is empty when the hold ends. During the hold the reference path returns to
idle, MERGE_PENDING, EST_VALID and TW_READY are cleared, and the filters are
marked unloaded. Every unit ends its work at once and keeps its macro
enables low from the second flush cycle on. The echo list is cleared by
``flush``. In the cycle after the hold ends the twiddle table is started
again, unless a computation is still running, in which case that
computation completes the table. A further core flush or BIST_START during
the hold restarts the 16 cycles.

A receive flush (CONTROL bit RX_FLUSH) holds ``drop`` for 16 cycles and
leaves ``flush`` low. The carrier path completes the carriers already
accepted.

1.3.5 BIST sequence
~~~~~~~~~~~~~~~~~~~

BIST_START begins a core flush hold of 16 cycles. The sequence then waits
until no twiddle computation is running, since the twiddle generator has no
flush, and starts the memory BIST. ``flush`` and ``drop`` stay high for the
whole run. In the cycle after the BIST's ``done`` both are released, and the
release runs as after a core flush: new twiddle table, filters unloaded,
EST_VALID clear, echo list empty. Commands to flush or to start BIST are
ignored while the BIST waits or runs. STATUS bit FLUSHING is high from the
cycle after BIST_START until the release. The accepted BIST_START also
takes the choice between a plain and an injected run from CONTROL bit 3
(3.11.3).

1.3.6 Resets
~~~~~~~~~~~~

The effect of each reset on the sequencing is listed in the table below.

=================  ==========================================================
Reset              Effect on the sequencing
=================  ==========================================================
``rst_n`` low      reference path idle, no flush or BIST held, MERGE_PENDING
                   and EST_VALID clear, filters unloaded, twiddle table
                   started in the first cycle after the reset ends
core flush         as ``rst_n`` for the datapath, after a 16-cycle hold of
                   ``flush`` and ``drop``; registers, events and the SPI port
                   keep their state
receive flush      ``drop`` for 16 cycles; the reference path, the merge and
                   the estimate state are unchanged
BIST               core flush held for the whole run, then released as above
=================  ==========================================================

A reference symbol cut short by a receive flush is abandoned as in 1.3.1.
