=====================================
Pallene-CE verification plan
=====================================

The chip testbench drives ``pallene_chip`` at its pins and checks what the
chip returns against the reference model and the specification. It was
written from the specification, the interface specification and the model's
test vectors. Every run ends with
``BENCH PASS`` only when every check passed and at least the expected
number of carriers and register accesses was checked, and with
``BENCH FAIL`` and one ``$error`` otherwise. The check of that count is
itself counted only after its comparison, so a run one check short of its
sum fails.

1. Testbench
============

1.1 Structure
-------------

The testbench modules are listed in the table below.

====================  =========================================================
Module                Function
====================  =========================================================
``pallene_tb``        top level: clocks, reset, the chip as ``dut``, the runs
``rx_driver``         receive bus from the symbol and carrier vectors
``tx_monitor``        transmit bus against the expected carriers
``spi_master``        mode 0 register frames on the SPI pins
``pallene_tb_pkg``    register map and carrier classes
``merge_gap_tb``      top level of the merge gap runs (section 10)
====================  =========================================================

1.2 Clocks and reset
--------------------

``clk`` runs at the period given by ``+period_ns`` (10 ns). ``rx_clk`` runs
300 ppm fast against 10 ns from a phase of 3.3 ns, so the two clocks drift
against each other through every run. The ``abort`` run raises it to 25%
fast for one symbol, with the bus idle around the change. ``spi_sck`` runs
at 40 ns during frames only. ``test_mode`` and ``scan_en`` are held at 0.

The run starts with ``rst_n`` high and ``spi_cs_n`` low. ``spi_cs_n`` rises at
60 ns, and ``rst_n`` is low from 50 ns to 145.3 ns. Every reset net of the
chip, the synchronized core and receive resets and the SPI frame reset,
therefore falls with an edge whatever the power-up state of the simulation,
and the monitor judges nothing before ``rst_n`` first falls. The runs that
test ``rst_n`` pulse it again later.

1.3 Receive driver
------------------

The driver sends each carrier as an I beat and a Q beat on consecutive
``rx_clk`` cycles, 2 ns after the edge, with ``rx_sym`` on bin 0 as the
interface specification, section 2.1, gives. Idle beats carry random data
with ``rx_valid`` low. Symbol gaps are taken from the symbol list, counted
from the end of reset. Where the run adds idle cycles between carriers, the
added cycles are taken back from later symbol gaps, so the symbol starts
keep the generator's schedule. The driver stamps the ``rx_clk`` edge that
samples the Q beat of every active carrier and of every reference symbol's
last carrier.

1.4 Transmit monitor
--------------------

The monitor samples the transmit bus at the falling edge of ``clk``. It
pairs the two beats of each carrier, compares sym, I, Q and weight with the
next expected carrier, prints the first five mismatches with their index
and symbol, and counts the rest. It also checks that ``tx_clk`` is low while
``clk`` is low and toggles with it, that ``tx_valid`` is low during reset,
that the second beat follows in the next cycle with ``tx_sym`` low, and that
``tx_data`` and ``tx_sym`` are 0 while ``tx_valid`` is low. After a reset or
a flush, a run may expect a number of carriers with zero estimate and
weight 0 ahead of the model's list, which the interface specification,
section 2.2, gives for every carrier before the first merge.

1.5 SPI host
------------

The host sends write frames of 24 bits and read frames of 32 bits as the
interface specification, section 2.3, gives. Longer frames carry ones on
MOSI after the 32nd bit. MISO is sampled just before each rising edge, so
the sample before edge k holds the bit launched on edge k - 1. Every frame
checks that MISO is low outside the 16 data bits of a read. The frames of
concurrent processes are serialized.

2. Runs
=======

The runs are listed in the table below with the review findings and cases
of the design review record that each covers. The model scenarios are
those of the reference model's vector set, except ``full_scale``, which the
testbench's own generator writes with the model (section 2.3). Runs that
play several scenarios reset the chip between them.

.. list-table::
   :header-rows: 1
   :widths: 12 48 22 18

   * - Run
     - Content and checks
     - Model scenarios
     - Covers
   * - ``workload``
     - Reference symbols processed while data symbols stream, the first
       reference symbol from the first ``rx_clk`` edge that can take it
       after ``rst_n``, so that its path waits for the twiddle table. Idle
       cycles follow 3% of the carriers. Every carrier and the model's
       registers compared. REF_DONE interrupts counted, MERGE_PENDING seen
       to rise with each. Then nine data symbols after ``rx_clk`` phase
       steps of 1.1 ns, zero estimates expected. Prints the figures of
       section 3.
     - ``workload``
     - R12, R18, R20, R25, case 2.5
   * - ``registers``
     - First frame at once after ``rst_n``. Reset values. CORE_FLUSH while
       the twiddle table is computed, TW_READY still within 5,677 cycles of
       ``rst_n``. STATUS at rest. REVISION reads 0x0010 after ``rst_n`` and
       after writes of 0xFFFF and 0x0000. Unlisted addresses 0x11 to 0x7F
       read 0. Writable bits and reserved bits of every RW register,
       writes to read-only and unlisted addresses and to REVISION ignored,
       a write cut after 23 bits ignored, bits after the 24th ignored.
       Writes with chip select rising 20 ns and 1 ns after the 24th edge at
       four ``clk`` phases. RX_PROTOCOL from a lone I beat,
       RW1C and ``irq``. CORE_FLUSH with chip select rising after the last
       bit at three phases, STATUS in the next frame, table recomputed once,
       registers kept, NOISE_FLOOR restored to FLOOR_MIN. RX_FLUSH keeps the
       registers. A write frame and a read frame of 40 bits act as frames
       of 24 and 32 bits, with MISO low after the data.
     - none
     - R6, R7, B2, B3
   * - ``bist``
     - BIST_START at carrier 1,000 of a streaming symbol. STATUS in the next
       frame, no carrier leaves while BIST holds the datapath, a further
       symbol dropped. BIST_BUSY clears, BIST_DONE and ``irq``,
       BIST_FAIL = 0, STATUS = TW_READY and BIST_PASS. BIST_START right
       after a CORE_FLUSH, while the twiddle table is computed: FLUSHING
       set and TW_READY clear in the next frame, then BIST_DONE, BIST_FAIL
       = 0 and STATUS = TW_READY and BIST_PASS. Then two frames of two
       reference symbols and their merges compared. After them an injected
       run (CONTROL = 0x000C) ends with BIST_FAIL = 0x01FF and BIST_PASS low,
       and the plain run after it passes. An injected and a plain run that
       wait for the twiddle table after a CORE_FLUSH keep their choice
       across later writes with bit 3 clear and set. A second BIST_START
       with the other choice, written while a run waits and while it runs,
       is ignored, also with RX_FLUSH in the same write. Every one of these
       runs is followed by BIST_DONE on ``irq``, EVENTS = BIST_DONE,
       BIST_FAIL, the return of TW_READY, STATUS, and ``irq`` low once the
       event is cleared.
     - ``flat``
     - R8
   * - ``resets``
     - Each reset alone, at carrier 1,300 of a streaming reference symbol,
       carriers compared up to the reset. ``rst_n``: SPI frames from the
       moment it rises, a data symbol from the first ``rx_clk`` edge that
       can take it, zero estimates expected, then the first frame compared.
       CORE_FLUSH in the second frame's reference symbol: STATUS in the
       next frame and, at the same time, a data symbol 26 cycles after the
       24th SPI edge, then the first frame. CORE_FLUSH while the IFFT runs:
       the same. RX_FLUSH, from a state as after ``rst_n``: the same.
       ``rst_n`` released between the I and Q beats of a reference symbol's
       bin 0, and one cycle before its I beat: that symbol is lost whole
       and the first frame follows. An injected run that leaves BIST_FAIL
       = 0x01FF and BIST_DONE, then ``rst_n`` 1,000 cycles into a second
       injected run: BIST_FAIL, STATUS and EVENTS read 0 in the first
       frames, and a plain run passes.
     - ``flat``
     - R5, R7, R24, case 2.4
   * - ``abort``
     - Two reference symbols back to back: the second is missed
       (PRS_MISSED, REF_BUSY). A reference symbol drops a pending result.
       The merge symbol cut at bin 1,000 by RX_FLUSH (bus paused, flush,
       rest of the symbol dropped) leaves MERGE_PENDING set and raises no
       MERGE_DONE, and the next data symbol merges. Carriers are zero
       estimates up to there. Then a data symbol cut at bin 1,000: in the
       next data symbol, bins 1,280 to 2,047 are undecided and send the
       estimates and weights of the symbol before the cut, unchanged. A
       model scenario named ``abort``, when the vector set holds one, is
       played with every short symbol cut by RX_FLUSH and compared. Then a
       receive FIFO overflow, section 2.2.
     - ``flat``
     - R9, R13, case 2.2
   * - ``flat``
     - Flat and two-path channels at 40 dB, every carrier and register
       compared.
     - ``flat``, ``two_path``
     - R1, case 2.3
   * - ``floor``
     - Ten frames at 30 dB and ten at 10 dB.
     - ``snr_step``
     - R2, case 2.1
   * - ``offset``
     - 1 Hz residual offset, and two paths with Doppler at 80 km/h.
     - ``offset``, ``doppler``
     - R3
   * - ``slip``
     - One forced wrong decision on carrier 300.
     - ``wrong_decision``
     - R4
   * - ``echo``
     - Single paths at 0.5 and 10.5 samples and four paths up to 700.5
       samples, echo entries and ECHO_COUNT compared. A flat channel at
       full receive scale and a reference symbol of zero carriers after
       it, section 2.3.
     - ``echo_half``, ``echo_ten``, ``echo_four``, ``full_scale``
     - R14
   * - ``weights``
     - Weights at a known 20 dB carrier SNR.
     - ``weights``
     - R21
   * - ``replay``
     - ``rst_n`` released at ten phases against ``rx_clk``: a symbol start
       on the third ``rx_clk`` edge after the release is dropped and one on
       the fourth is taken. CORE_FLUSH about 300 cycles into the IFFT and
       into the FFT, each followed at once by the first frame, so that the
       new reference symbol starts before the ended transform would have
       finished, compared. After a CORE_FLUSH, the first frame of the
       workload with its second symbol 500 ``rx_clk`` cycles early, so that
       it streams while the reference path waits for the twiddle table,
       compared. ``rst_n`` at four instants around the end of a BIST run,
       EVENTS and STATUS 0 in the first frames. Three reference symbols of
       zero carriers with floor shifts 0, 2 and 6: NOISE_FLOOR equal to the
       floor recursion computed by the testbench, ECHO_COUNT 0. Two
       reference symbols with a threshold shift of 0: the whole echo list
       held to the rules of section 2.1 and compared with the model.
     - ``flat``, ``workload``
     - R5, R8, R12, R14, R24

Where the expected values come from the model, every carrier and every
listed register is compared exactly. Where they come from the
specification (registers, BIST, resets, merge rules), the stated outcome is
checked.

2.1 Checks derived from the specification
-----------------------------------------

The ``replay`` run uses inputs for which the model's vector set has no
scenario. It checks outcomes that follow from the specification, and the
crowded echo list also against the model's lists, which the testbench's
generator writes (section 2.3).

* With zero carriers on a reference symbol the raw estimate, the impulse
  response and every tap power are exactly 0, since every rounding adds 1
  and shifts it out. Every bin is then noise, and the floor follows
  F' = F + A - (F >> f) with A = (m + 2^(f-1)) >> f from the value that
  the pass starts with. The testbench runs this recursion over the 2,048
  bins and compares the lowest floor of bins 1,024 to 2,047 with
  NOISE_FLOOR. The shifts 0, 2 and 6 and the FLOOR_MIN values 0xFFFF,
  0x1235 and 0x0077 let the floor fall through most of its bits.
* A threshold shift of 0 admits most noise bins as echoes, so the flat
  scenario's reference symbol fills the list. Every entry below ECHO_COUNT
  must be valid, with a kept power of at most eight significant bits, the
  beyond-guard flag set exactly for delays 507 to 1,541, and a rank below
  the entry before it. No two entries may lie 8 or fewer delays apart, and
  the entries from ECHO_COUNT to 31 read 0.
* The same two passes are compared with the model's echo list and
  NOISE_FLOOR for every capacity from 16 to 32, since the testbench cannot
  read ``ECHO_ENTRIES``. On this input the list ends one entry below its
  capacity: the path at delay 0 is the strongest candidate and is decided
  last, and it removes the entries at delays 6 and 2,042 near it (the
  specification, sections 3.6.2 and 3.6.3). The model gives 15 entries for a
  capacity of 16, 23 for 24 and 31 for 32, a different count for every
  capacity, so ECHO_COUNT selects the capacity and the whole list must
  then equal the model's. Both passes must select the same capacity. The
  second pass takes TAP_CONFIG 0x4012, a long-term shift of 1 below its
  start-up shift of 2, and FLOOR_MIN 0x0200, above the floor of 0x111 that
  the first pass leaves. With ``ECHO_ENTRIES`` set to 24 and to 32 in
  copies of the RTL, built outside the sign-off check, the run selected
  those capacities and passed. A design whose list behaved as another
  capacity from 16 to 32 than its parameter states would also pass.

2.2 Receive FIFO overflow
-------------------------

The ``abort`` run plays the flat scenario up to its last data symbol and
sends that symbol with ``rx_clk`` 25% fast. Carriers then arrive every
16 ns and leave every 20 ns, so across the 768 active bins of the upper
band about 150 carriers pile up, more than the FIFO, the output queue and
the carrier pipeline hold. The run requires that 15 to 767 carriers leave,
each equal to the model's carrier of that symbol, that RX_OVERFLOW is the
only event and raises ``irq``, and that clearing it drops ``irq``. The same
symbol then follows at the normal rate: it is taken whole, raises no
event, and its bins after the cut send the estimates and weights of the
symbol before the overflow, as after a symbol cut by RX_FLUSH. On the
present design 94 carriers leave before the overflow.

2.3 Full-scale scenario
-----------------------

The ``full_scale`` scenario is written by the testbench's own generator,
``model/make_bench_cases.py``, with the reference model. A flat
channel at the full receive scale saturates the tap power of delay 0, so
the load pass leaves G = 2^32 - 1 there. A reference symbol of zero
carriers follows, and with the start-up shift of 1 of the second pass it
leaves G at exactly 2^31, whose kept power is the whole value. The echo
list must then rank delay 0 first at 0x8000_0000. Each reference symbol is
followed by the data symbol that merges it, and every carrier, NOISE_FLOOR
and the echo entries common to every capacity are compared with the model.
The same generator writes the expected lists of section 2.1.

2.4 Timing taken from the specification
---------------------------------------

The runs rely on the figures listed in the table below.

==============================================  ==========================================
Figure                                          Source
==============================================  ==========================================
first ``rx_clk`` edge after ``rst_n`` rises     receive reset synchronizer of two stages,
that takes a symbol start: the fourth, since    then one beat with ``rx_valid`` or
no synchronizer stage resolves late in          ``rx_sym`` low to arm the port
simulation (the fifth in silicon at worst)
26 core cycles from the 24th SPI edge of a      request crossing 3, register write 1,
flush to the first symbol start taken           command pulse 1, ``drop`` held 16,
                                                ``drop`` crossing 3, one arming beat
twiddle table within 8,200 cycles, and at       specification, section 1.3.3
cycle 5,677 after ``rst_n``
tap tracker pass 2,058 cycles, ECHO_CHANGING    tap tracker and echo list sections
within 2,062
transform 11,364 cycles                         specification, section 1.3.3
BIST within 20,000 cycles                       memory BIST section, 10,245 cycles after
                                                a twiddle computation
==============================================  ==========================================

3. Figures
==========

The workload run prints the figures listed in the table below. All are
observed at the pins.

==================  ==========================================================
Figure              Measurement
==================  ==========================================================
``prs_cycles``      core cycles from the ``rx_clk`` edge that samples the Q
                    beat of a reference symbol's last carrier to the rise of
                    ``irq`` with REF_DONE enabled, the worst of the scenario's
                    reference symbols. The first of them starts right after
                    ``rst_n`` and waits for the twiddle table, as in R12.
                    The interrupt is used because it marks
                    the cycle, while MERGE_PENDING is seen only once per SPI
                    frame of about 1.3 us. It includes the receive crossing
                    (about 5 cycles) and the registered ``irq`` (2 cycles).
``latency_cycles``  worst, in whole core cycles rounded up, from the
                    ``rx_clk`` edge that samples an active carrier's Q beat
                    to the ``clk`` edge that launches its first transmit
                    beat. Carriers are matched by order, active carriers
                    only.
``tap_start_ns``,   the tap tracker pass: the first and last STATUS polls
``tap_end_ns``      that see ECHO_CHANGING, cut to the part in which data
                    symbols stream back to back
``fft_start_ns``,   the FFT after that pass: the polls that see REF_BUSY with
``fft_end_ns``      ECHO_CHANGING low, cut to the longest part in which data
                    symbols stream back to back
==================  ==========================================================

STATUS is polled continuously during the workload, and each poll is dated
at the eighth SPI edge plus four core cycles, when the read reaches the
register file. Both windows therefore lie inside their stage. Of the
scenario's reference paths, the one whose tap pass streams longest gives
the windows. The run checks
the polled windows against the stated stage durations and requires at least
half a tap pass and one symbol of streaming in them.

4. Checks seen to fail
======================

Every check of the testbench was run once on a bad input and seen to end
the run with ``BENCH FAIL``, its own message present and absent from the
same run without the fault. Checks on the transmit data, the vector files
and the model registers used a small behavioural model of the chip with
vectors of its own, one line corrupted. Checks on pins, STATUS and events used
the chip with a pin-level shim that corrupts one output. The bad inputs are
listed in the table below.

==================================  ==============================================
Check                               Bad input
==================================  ==============================================
carrier compare                     one expected carrier with a flipped bit
carrier beyond the list             expected list 10 carriers short
expected carriers missing           expected list 5 carriers long; one carrier
                                    suppressed on the bus
zero estimates after a reset        one bit flipped on the bus
vector files                        empty symbol list, receive file short of
                                    its carriers, missing files
model registers and echo entries    one register and one echo line changed,
                                    register file missing
minimum of carriers checked         run whose vectors could not be loaded
watchdog                            limit of 100 us
``tx_sym`` on a second beat         forced high on one second beat
``tx_clk`` low with ``clk``, edges  ``tx_clk`` inverted, ``tx_clk`` held low
                                    for 100 ns
``tx_valid`` low in reset           forced high in reset
second beat in the next cycle       one second beat suppressed
bus idle while not valid            ``tx_data`` nonzero while idle
MISO low outside data bits          MISO held high during a write and a read
register values from the            one bit flipped in reads of ID
specification
``irq``                             held high, held low
STATUS polls and time-outs          TW_READY forced low, forced high,
                                    BIST_BUSY forced low, EST_VALID forced high,
                                    REF_BUSY forced low
no carrier during BIST              one carrier inserted during the run
PRS_MISSED, merge rules             EVENTS bit 1 and STATUS bit 2 flipped
REF_DONE count and timing           ``irq`` held low, ``irq`` late by 20 us
latency pairing                     one carrier inserted
power windows                       ECHO_CHANGING forced low and flipped,
                                    REF_BUSY forced high and low, a workload
                                    with 12,288 idle cycles before every
                                    data symbol
cut symbols in ``abort``            scenario without a short symbol
undecided bins after a cut          one bit flipped on the bus after the cut,
                                    one carrier suppressed
==================================  ==============================================

The checks of the ``replay`` run were seen to fail on mutants of the
sign-off mutants check, or on values corrupted in a copy of the
testbench, as listed in the table below.

==================================  ==============================================
Check                               Bad input
==================================  ==============================================
start on the third edge dropped     receive reset synchronizer clocked from
                                    ``clk`` (mutant): the start is taken at the
                                    phases 0.4 and 1.4 ns
start on the fourth edge taken      start expected as taken on the third edge
first frame after a flush in a      phase table offset constant inverted
transform                           (mutant): symbol 2 differs
data symbol during the twiddle      phase-reference unit writing every symbol
wait                                (mutant): symbol 7 differs
EVENTS and STATUS after ``rst_n``   reset left out, so that BIST_DONE and
at the end of BIST                  BIST_PASS are read
NOISE_FLOOR of zero taps            floor shifter select bit stuck at 0
                                    (mutant): 0x123D read against 0x1237
echo rank order                     power of entry 4 raised above entry 3
echo spacing                        delay of entry 5 set 3 from entry 2
beyond-guard flag                   flag of entry 2 inverted
kept power                          bit 0 of the power of entry 1 set
entries at and above ECHO_COUNT     delay 0x8001 read for entry 30
==================================  ==============================================

The checks added with the expected lists of section 2.1, the overflow of
section 2.2 and the longer SPI frames were seen to fail on the bad inputs
listed in the table below. Expected-list files were changed in a copy of
the test case folder, given to the run with ``+cases``. The other faults
were made in a copy of the testbench, or are mutants of the sign-off
mutants check.

==================================  ==============================================
Check                               Bad input
==================================  ==============================================
echo list equal to the model's      one expected power changed from 0x6E80 to
                                    0x6E00, and the expected-list file missing
ECHO_COUNT the model's count for    the lines of capacity 16 removed
some capacity
same capacity in both passes        the counts of the second pass changed so that
                                    15 entries select a capacity of 17
model lines for every entry         one expected line removed
carriers before an overflow         receive overflow term stuck at 0 (mutant),
                                    with 1,262 carriers leaving, and a compare
                                    with the next model carrier
RX_OVERFLOW event and ``irq``       EVENTS expected 0, ``irq`` expected low
bins after an overflow undecided    compared with the next carrier of the symbol
                                    before the overflow
read frame of 40 bits               0x1358 expected
MISO low after the 32nd bit         high expected
BIST_START during the twiddle       TW_READY expected set
computation
kept power of 2^31                  long-term filter's tap power bit 0 stuck at 0
(``full_scale``)                    (mutant): entry 0 reads delay 1
==================================  ==============================================

The checks of BIST_INJECT and REVISION were seen to fail on the faults of
section 7.

5. Not covered
==============

The cases below are not checked by the testbench.

* RX_OVERFLOW is caused only with ``rx_clk`` outside its stated
  frequency, as in section 2.2. The carrier at which the FIFO is seen full
  depends on the carrier pipeline and the output queue, which the
  specification leaves to the design, so the testbench bounds it but does
  not check it exactly. A FIFO that is seen full a few words early is not
  caught (section 6). The receive port testbench of section 9 checks the
  point exactly at the unit.
* No run places a symbol start on a full FIFO, since the FIFO drains
  within a few hundred nanoseconds of an overflow. The receive port
  testbench of section 9 does.
* An event in the same cycle as the write that clears it cannot be placed
  from the pins.
* Test mode and scan shift are left to the scan shift simulation.
* On release 1.1 BIST is seen to pass only, since a failing macro cannot
  be made from the pins. The injected run of release 1.2 and base revision
  1 (interface specification, section 3.3) makes every macro fail at once.
  It exercises the fail bits and BIST_PASS low, but a fail bit that reports
  another macro's compare is still not caught.
* The reset of the inject state cannot be seen at the pins in functional
  mode (section 7.3).
* An injected run's length is bounded only by the 20,000 cycles allowed
  for BIST and is not checked against the 10,245 cycles of a plain run.
* The checks that no carrier leaves and that a further symbol is dropped
  while BIST holds the datapath are made for the first plain run only, not
  for an injected run.
* REVISION is read only after ``rst_n`` at the start of the ``registers``
  run and after writes to it. It is never read after CORE_FLUSH, RX_FLUSH,
  a BIST run or ``rst_n`` in mid-traffic.
* The unlisted addresses are read only after ``rst_n``, and of them only
  0x33 is read back after a write.
* The ``workload``, ``abort`` and ``replay`` runs require fewer checks
  than they make, so a check that one of them leaves out is not caught by
  the count. On commit 8b401d1 they made 33, 2,325 and 194 checks ahead of
  the count check, against 12, 800 and 96 required. In the other nine runs
  the required sum equals the checks made.
* The vector set holds no scenario with cut symbols, so the carriers of a
  cut symbol and the decided bins after it are checked against the
  specification's stated outcome only, not against the model.

6. Mutants
==========

The sign-off mutants check was run in the function checks on commit
8b401d1 (lock, design, bench, coverage and mutants). Run again with the
checks of section 7.2 added to the ``bist`` run, it gave the same verdict
for every mutant. The figures are listed in the table below.

=======================  ==================  =====
Draw                     Caught              Bar
=======================  ==================  =====
all modules              26 of 30            26
control logic            15 of 20            14
=======================  ==================  =====

Two further mutants of the draw were proved equivalent by the check and
replaced. No mutant of the draw lies in the logic that base revision 1 adds
(``bist_inject`` and its load, the inverted compare of the memory BIST and
the REVISION item of the read multiplexer), so the check gives no figure
for it, and the faults of section 7 were made there instead. The ``abort``
run catches the receive port's overflow term stuck at 0, which lets 1,262
carriers of the fast symbol leave. The ``echo`` run catches bit 0 of the
tap power stuck at 0 in the long-term filter, through the ``full_scale``
scenario: entry 0 then reads delay 1 and a power of 0x6680_0000. The
survivors and the reason why each is not caught are listed in the table
below.

===========================================  ==============================================
Survivor                                     Reason
===========================================  ==============================================
``fft_multiply``, the negation of a Booth    equivalent. The digit 111 selects a zero
digit stuck at 1                             magnitude. The mutant inverts it to all ones
                                             and sets the row's correction bit, so the row
                                             adds (2^17 - 1) + 1 in place of 2^17 at its
                                             weight. The sum of the rows is unchanged for
                                             every operand, and the carry-propagate add of
                                             sum and carry gives the same product
``sram_1p`` of S0, read capture in every     equivalent. The wrapper ties read enable to
cycle                                        the inverse of write enable, so the macro
                                             changes its data output only on a read, and
                                             capturing in every cycle gives the same
                                             register contents
``fft_engine``, write index not cleared by   equivalent. A flush clears ``busy``, and the
flush                                        write index is cleared in the next cycle by
                                             the idle branch. The write enables are
                                             cleared by the flush itself, and the gated
                                             clock of the write address registers stops
                                             with ``busy``
``fft_engine``, cycle count not cleared by   equivalent. The count is used only while
flush                                        ``busy`` is high, and ``start`` clears it
                                             before ``busy`` rises again
``dd_update``, parity of stage 1 loaded in   equivalent. Stage 1 keeps a carrier only
every cycle                                  while it waits for a write-back, and the wait
                                             holds ``car_ready`` low, so the symbol parity
                                             cannot change under it. The take that loads
                                             stage 1 never comes with a first word, since
                                             bin 0 is not active
``mbist`` done and ``phase_ref`` stage       unobservable in functional mode. Both are
valid without reset                          loaded on every ``clk`` edge from state that
                                             the reset clears, and the core reset is held
                                             for two ``clk`` edges after ``rst_n`` rises,
                                             so both are 0 before the reset ends
``rx_port``, resynchronization to the next   unobservable with a drop of 16 cycles. Every
first word stuck at 0                        word written before the receive side sees
                                             ``drop`` has crossed before the emptying ends,
                                             and after ``rst_n`` or ``drop`` the receive
                                             side writes nothing before an accepted symbol
                                             start, so the head word is a first word
                                             whenever the skip would act
``sync_2ff`` of the read pointer, bit 0      observable, not caught. The receive side sees
stuck at 0                                   the FIFO full a few words early. With the
                                             testbench outside the sign-off check,
                                             ``rx_clk`` 4.5% to 30% fast gave 2 to 21
                                             carriers fewer before the overflow than the
                                             design, and the same carriers otherwise. The
                                             overflow point depends on the carrier
                                             pipeline and output queue, which the
                                             specification does not give, so the
                                             testbench bounds it without checking it
                                             exactly
===========================================  ==============================================

7. Faults of base revision 1
============================

The checks of BIST_INJECT and REVISION were run on copies of the folded
RTL of commit 8b401d1 with one fault each. The faults are the 23 of release
1.2's record of its bench checks and injected faults (section 2), made
again on the folded RTL, and one more, REVISION reading release 1.2's
value. Each copy was run outside the repository with ``signoff run ... -j 4
--only design,bench`` through a design file of its own that named the
copied RTL and the testbench of commit 8b401d1. An unchanged copy passed
every run in the same way.

7.1 Fault table
---------------

The faults are listed in the table below with the runs that failed and the
first check that failed in the first of them.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 46

   * - Fault
     - Edit
     - Failed runs
     - First failing check
   * - inject at every CONTROL write
     - ``bist_inject`` loaded on every CONTROL write, which is added to the
       clock gate's enable
     - ``bist``
     - REG: BIST_FAIL after an injected BIST followed by writes with bit 3
       clear: address 0f reads 0000, expected 01ff
   * - inject at run start
     - loaded when BIST_WAIT moves to BIST_RUN, that cycle added to the
       enable
     - ``bist``
     - REG: BIST_FAIL after an injected BIST followed by writes with bit 3
       clear: address 0f reads 0000, expected 01ff
   * - inject at run start, enable kept
     - loaded when BIST_WAIT moves to BIST_RUN, enable unchanged
     - ``bist``, ``resets``
     - REG: BIST_FAIL after an injected BIST: address 0f reads 0000,
       expected 01ff
   * - inject at an ignored start
     - loaded on every BIST_START, which is added to the enable
     - ``bist``
     - REG: BIST_FAIL after a plain BIST_START while an injected BIST
       waits: address 0f reads 0000, expected 01ff
   * - inject at an ignored start, enable kept
     - loaded on every BIST_START, enable unchanged
     - none (7.2)
     - every run passed
   * - inject never replaced
     - a plain start does not clear ``bist_inject``
     - ``bist``
     - REG: BIST_FAIL after a plain BIST after an injected one: address 0f
       reads 01ff, expected 0000
   * - compare not inverted
     - ``expect_bit`` ignores ``inject``
     - ``bist``, ``resets``
     - REG: BIST_FAIL after an injected BIST: address 0f reads 0000,
       expected 01ff
   * - twiddle compare not inverted
     - TW compared with ``check_bit[1]``
     - ``bist``, ``resets``
     - REG: BIST_FAIL after an injected BIST: address 0f reads 01fb,
       expected 01ff
   * - BIST_FAIL bit 8 lost
     - BIST_FAIL reads only bits 7:0
     - ``bist``, ``resets``
     - REG: BIST_FAIL after an injected BIST: address 0f reads 00ff,
       expected 01ff
   * - BIST_PASS ignores fail bits
     - BIST_PASS set at every BIST_DONE
     - ``bist``
     - REG: STATUS after an injected BIST: address 02 reads 0041, expected
       0001
   * - BIST_DONE lost when injected
     - EVENTS bit 4 takes ``bist_done`` only while ``bist_inject`` is 0
     - ``bist``, ``resets``
     - IRQ: BIST_DONE of an injected BIST not seen within 20000 cycles
   * - BIST_DONE held by fail bits
     - EVENTS bit 4 set while any fail bit is set
     - ``bist``, ``resets``
     - STATUS: TW_READY after an injected BIST not seen within 8200 cycles
       (STATUS 00e0)
   * - release skipped when injected
     - BIST_RUN left only by a plain run
     - ``bist``, ``resets``
     - STATUS: TW_READY after an injected BIST not seen within 8200 cycles
       (STATUS 0080)
   * - injected run never starts
     - ``bist_go`` gated by ``bist_inject``
     - ``bist``, ``resets``
     - IRQ: BIST_DONE of an injected BIST not seen within 20000 cycles
   * - start accepted while running
     - BIST_START accepted in BIST_RUN
     - ``bist``
     - REG: BIST_FAIL after a plain BIST_START while an injected BIST
       runs: address 0f reads 0000, expected 01ff
   * - twiddle wait skipped
     - BIST_WAIT left at once
     - ``bist``
     - STATUS: an injected BIST followed by writes with bit 3 clear: run
       still waiting for the twiddle table: 00e0, expected 0080 under mask
       00a1
   * - fail bits not reset
     - the memory BIST's ``fail`` kept through ``rst_n``
     - ``resets``
     - REG: BIST_FAIL after rst_n during an injected BIST: address 0f
       reads 01ff, expected 0000
   * - BIST phase not reset
     - the memory BIST's ``phase`` kept through ``rst_n``
     - ``resets``, ``replay``
     - REG: STATUS in the first frame after rst_n during an injected BIST:
       address 02 reads 0020, expected 0000
   * - BIST_DONE event not reset
     - EVENTS bit 4 kept through ``rst_n``
     - ``resets``, ``replay``
     - REG: EVENTS after rst_n during an injected BIST: address 03 reads
       0010, expected 0000
   * - TW_READY stuck low
     - core control never sets ``tw_ready``
     - all 12
     - STATUS: TW_READY after rst_n not seen within 8200 cycles (STATUS
       0000), in the ``bist`` run
   * - REVISION reads 0
     - REVISION constant 0x0000
     - ``registers``
     - REG: REVISION after rst_n: address 10 reads 0000, expected 0010
   * - REVISION reads ID
     - 0x10 decoded as ID
     - ``registers``
     - REG: REVISION after rst_n: address 10 reads 50ce, expected 0010
   * - REVISION at 0x30, 0x50, 0x70
     - REVISION decoded from address bits 4:0
     - ``registers``
     - REG: unlisted address: address 30 reads 0010, expected 0000
   * - REVISION writable
     - a register with reset value 0x0010
     - ``registers``
     - REG: REVISION after a write of FFFF: address 10 reads ffff, expected
       0010
   * - inject register not reset
     - ``rst_n`` removed from ``bist_inject``
     - none (7.3)
     - every run passed
   * - REVISION reads 0x0001
     - bits 7:4 set to 0, and bit 0 moved from its low tie cell to the
       high tie cell beside it
     - ``registers``
     - REG: REVISION after rst_n: address 10 reads 0001, expected 0010

Where a fault also failed a run that BIST_INJECT and REVISION did not
change, that run failed on its existing checks. With the BIST phase or
the BIST_DONE event not reset, the ``replay`` run failed at EVENTS after
``rst_n`` around the end of a BIST run (address 03 reads 0010, expected
0000), and with TW_READY stuck low
every run failed, the ``registers`` run at TW_READY in time after a
CORE_FLUSH during the twiddle computation.

Every check of BIST_INJECT and REVISION failed on at least one fault, with
four exceptions, as in release 1.2's record. The checks of the plain run
after ``rst_n`` during an injected one on BIST_DONE, EVENTS, BIST_FAIL and
``irq`` failed on no fault. Gate-level runs, coverage and mutants of the
faulty copies were not run.

7.2 Faults and the gated clock
------------------------------

In release 1.2 the inject register was a spare flip-flop on the
free-running clock. In base revision 1 it is on core control's gated
clock, whose enable holds in the cycle in which a BIST_START is accepted.
A load moved to another cycle therefore acts only where the enable holds
too. The three faults that move the load were made with the new cycles
added to the enable, which is how release 1.2's faults acted, and the load
at run start and at every BIST_START also with the enable unchanged. Every
fault of release 1.2's list has an RTL form on the
folded source. The load on every CONTROL write needs a new port of core
control, since core control sees the command pulses and not the register
write, and the read of REVISION at 0x30, 0x50 and 0x70 needs a decode of
address bits 4:0 of its own, since the folded read multiplexer decodes all
seven bits in one case statement.

Loaded at the start of the run with the enable unchanged, the register is
never loaded, and an injected run passes as a plain one. Loaded on every
BIST_START with the enable unchanged, it changes only at an ignored
BIST_START that comes with RX_FLUSH or within 16 cycles after one, because
only the receive flush opens the gate while a run waits or runs. The
testbench of commit 8b401d1 wrote no such command, and every run passed.
The ``bist`` run therefore also writes BIST_START with the other choice
and RX_FLUSH while an injected run waits and while a plain run runs, which
adds 15 checks. With that fault it fails at REG: BIST_FAIL after a plain
BIST_START with RX_FLUSH while an injected BIST waits: address 0f reads
0000, expected 01ff, and at BIST_FAIL and STATUS after both runs, while on
the unchanged RTL every run passes.

7.3 Reset of the inject state
-----------------------------

Removing ``rst_n`` from ``bist_inject`` changed no check, and no sequence
at the pins can show it in functional mode. The register is read only by
the memory BIST's compare while a run reads, and CONTROL reads 0. A run
starts only from an accepted BIST_START, which loads the register from its
own write. After ``rst_n`` the datapath runs, and there every BIST_START
is accepted, while a BIST_START is ignored only when a run waits or runs,
that is after an accepted one has loaded the register (interface
specification, section 3.3). An injected run, then ``rst_n``, then an
ignored BIST_START is therefore not a sequence that can be made, because
the first BIST_START after ``rst_n`` is always accepted and replaces the
value. In test mode the register is a scan flop, so its reset value could
be shifted out on ``tx_data[3:0]`` after ``rst_n``, but the scan shift
simulation shifts with ``rst_n`` high and reads no reset value.

8. Coverage
===========

The sign-off coverage check was run in the function checks on commit
8b401d1. All runs together reach 98.5% of the RTL's lines (1,548 of
1,571) and 97.7% of its branches (595 of 609), against a bar of 90%, and
the same with the checks of section 7.2 added. The 4 lines and 3 branches
that base revision 1 adds are all reached. The branches not reached are
listed in the table below with the reason.

=============================================  ==============================================
Branch                                         Reason
=============================================  ==============================================
default arms of the case statements in         no input leads to an unused state code
``bank_arbiter``, ``core_ctrl`` and ``mbist``
``mbist`` sequencer idle without ``start``     the sequencer's clock gate opens only with
                                               ``start`` or ``busy``
``fft_butterfly``, halved difference           reaches +32,768 only for a = 32,767 and
saturated                                      b = -32,768. IFFT inputs are at most 16,384
                                               in each part, and every stage halves, so no
                                               value exceeds 16,384 times the square root of
                                               2 in magnitude
``fft_butterfly``, rounded product saturated   needs a product of 2^15 or more in the FFT,
                                               which no scenario reaches, the full-scale
                                               one included
``reset_sync`` and ``spi_port``, test mode     ``test_mode`` is held at 0, and test mode is
bypass                                         left to the scan shift simulation
``spi_frame``, read response not back in time  the response is needed eight SPI bits,
                                               320 ns, after the request, far more than the
                                               two crossings take
``tap_tracker``, pass counter held at 65,535   needs 65,535 tap tracker passes
=============================================  ==============================================

9. Receive port testbench
=========================

The receive port has a testbench of its own, ``rx_port_tb``
(``tb/rx_port_tb.sv``), which drives ``rx_port`` and its wrappers at their
ports and fills the FIFO, which the chip testbench reaches only with
``rx_clk`` outside its stated frequency. It was written from the receive
port section of the specification (3.1) and from the interface
specification, sections 2.1 and 4, and takes only the port list from the
RTL. ``clk`` runs at 10 ns and ``rx_clk`` at 10.3 ns from a phase of
3.3 ns, with each reset released on its own clock and ``test_mode`` and
``scan_en`` at 0. The read side holds ``car_ready`` low while symbols
stream, so the FIFO fills and the port must drop the carrier that meets it.
The carrier register takes the first word and releases its entry, so 17
carriers are expected before the overflow, the 16 words and the presented
carrier. Data is random from a fixed seed.

The bench is built with Verilator and the kit's cell models and runs in CI
as the step ``rx_port``. Every check prints a PASS or FAIL line. The run
ends with ``BENCH PASS`` only when all 12 checks ran and passed, and exits
nonzero otherwise. The step took 9.7 s, almost all of it the build, for
6 us of simulated time. The checks are listed in the table below.

============================  ==================================================
Check                         Expectation
============================  ==================================================
``reset_quiet``               no carrier and no event before the first symbol
``held_presented``            a stalled carrier stays presented with
                              ``car_valid`` high and unchanged
``before_overflow``           bins 0 to 16 of the first symbol read in order,
                              with their I and Q values, bin numbers and flags
``rest_dropped``              no later carrier of that symbol, also after the
                              FIFO has drained in mid-symbol, and nothing of a
                              symbol whose start meets the full FIFO
``overflow_pulses``           one pulse for each of these two cases
``recovery``                  the next symbol start is taken whole, with
                              ``car_lost`` and a parity that counts the
                              dropped start
``reference_after_recovery``  a reference symbol with ``car_prs`` set and
                              parity 0
``flush_empties``             a drop of 16 cycles on a full FIFO with
                              ``car_ready`` high delivers none of its words nor
                              any of a symbol started during the drop, and
                              ``car_valid`` is low throughout
``arming_after_flush``        beats with ``rx_valid`` and ``rx_sym`` high that
                              last past the fall of ``drop`` do not arm the
                              port, and the symbol after one idle beat is taken
                              with ``car_lost``
``symbols_after_flush``       a reference and a data symbol after it, with
                              their flags
``overflow_timing``           each pulse one ``clk`` cycle wide, after the
                              ``rx_clk`` edge that samples the rejected I beat
                              and within 80.9 ns of it (three ``rx_clk`` and
                              five ``clk`` periods)
``no_protocol_error``         ``protocol_error`` stays low
============================  ==================================================

On the present RTL all 12 checks pass, and the three pulses came 40.6,
47.0 and 50.2 ns after their beats were sampled. The bench was seen to
fail on each of the mutants listed in the table below, which were made in
copies of the RTL outside the repository. The last but one is the
survivor of section 6 that the chip testbench bounds without catching.

===========================================  ==================================
Mutant                                       Checks that failed
===========================================  ==================================
overflow toggle never changed                ``overflow_pulses``,
                                             ``overflow_timing``
I beat written on a full FIFO                ``before_overflow``,
                                             ``rest_dropped`` and three more
symbol not ended by an overflow              ``rest_dropped``, 17 carriers of
                                             the tail read, and five more
symbol start taken on a full FIFO            ``rest_dropped`` and five more
port armed by any beat after ``drop``        ``arming_after_flush``,
                                             ``symbols_after_flush``
``car_valid`` not held low by ``drop``       ``flush_empties``
read pointer synchronizer bit 0 stuck at 0   ``before_overflow``, 16 carriers
                                             read, and seven more
``overflow`` held high after its first       ``overflow_pulses``,
pulse                                        ``overflow_timing``
===========================================  ==================================

The bench does not check the sticky RX_OVERFLOW bit of EVENTS, its
clearing or ``irq``, which the register file holds and the ``abort`` run
checks (section 2.2). The parity after the beats that do not arm is left
unchecked, since the specification does not state whether a dropped
reference symbol start restarts the count. Protocol errors, symbols of more
than 2,048 carriers, two events in consecutive cycles, a reset of one
domain alone and test mode are not run, and the simulation is two-state.

10. Merge gap testbench
=======================

The testbench ``merge_gap_tb`` (``tb/merge_gap_tb.sv``) drives
``pallene_chip`` at its pins with the receive driver, transmit monitor and
SPI host of section 1, and checks that a result is merged by one data
symbol when the next symbol follows the merge symbol as closely as the
receive bus allows (specification, Sequencing, section 1.3.2). It is an
extra bench of the sign-off configuration, which the sign-off command runs
in its coverage and mutant checks, so ``make bench`` includes coverage.
``clk`` runs at ``+period_ns`` and ``rx_clk`` 300 ppm fast.

Each setting resets the chip, waits for TW_READY, enables the MERGE_DONE
interrupt and sends the case's reference symbol. Once MERGE_PENDING is set
and EVENTS cleared, the bus idles for a gap and then carries three data
symbols back to back. The gap is computed from the bench's own clock edges
so that the ``rx_clk`` edge after the one that samples the first data
symbol's bin 2,047 Q beat comes 1 to 5 ps after a rising edge of ``clk``.
The write pointer steps of that bin and of the next bin 0 then reach the
core in consecutive cycles. The run repeats this for the computed gap and
for gaps a few ``rx_clk`` cycles around it. The runs are listed in the
table below.

===========================================================  ==================  ========
Plusargs                                                     Case                Settings
===========================================================  ==================  ========
``+first_offset=-2 +last_offset=2``                          ``doppler``         5
``+case=wrong_decision +first_offset=-1 +last_offset=1``     ``wrong_decision``  3
===========================================================  ==================  ========

After the third data symbol every setting checks that the MERGE_DONE
interrupt rose exactly once and is low, that EVENTS reads 0 after the
interrupt's write of 0x0020, that STATUS shows MERGE_PENDING clear and
EST_VALID set, and that every carrier of the four symbols arrived and
equals the reference model's. The bench also checks that the driver sent
the last Q beat at the time the gap was computed for. It ends with
``BENCH PASS`` only when every setting passed and the expected number of
carriers was compared.

On the RTL of commit aa7d150, which cleared MERGE_PENDING one cycle after
the merge symbol's last bin, both runs ended with ``BENCH FAIL``: at the
settings whose edge came 4 and 1 ps after ``clk``, the interrupt rose twice,
EVENTS read 0x0020 and about 3,000 carriers of the later symbols differed
from the model. Every other check was seen to fail once on a copy of the
bench given a bad input.

The settings fall on fixed phases, 10, 7, 4, 1 and -2 ps from the ``clk``
edge for the ``doppler`` run, so leads of 2, 3 and 5 ps and an exact
coincidence are not tried. Only a fast ``rx_clk`` is run, since with a slow
one the two pointer steps cannot reach the core in consecutive cycles. The
bench sees the outcome at the pins only, not the cycle in which bin 0 was
accepted. The sign-off command runs extra benches neither in gate
simulation nor at a release.
