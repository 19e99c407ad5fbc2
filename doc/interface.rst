===========================================
Pallene-CE interface specification
===========================================

This document gives what is seen at the pins and in the registers of
Pallene-CE, fully enough to verify the chip from. Where two requests can
meet on one address or resource, the outcome is stated, or the order is
stated to be free.

1. Pins
=======

The signal pins are listed in the table below. All signal pads use 3.3 V
I/O cells (sg13g2_IOPadIn for inputs, sg13g2_IOPadOut30mA for outputs).

=============  =====  ====  ======  =========================================
Pin            Dir    Bits  Edge    Function
=============  =====  ====  ======  =========================================
rx_clk         in     1     west    receive clock, 100 MHz, asynchronous
rx_data        in     12    west    receive beat, I then Q, two's complement
rx_valid       in     1     west    beat valid
rx_sym         in     1     west    symbol start, see 2.1
tx_clk         out    1     east    forwarded core clock
tx_data        out    16    east    transmit beat, see 2.2
tx_valid       out    1     east    beat valid
tx_sym         out    1     east    first beat of a symbol's first carrier
clk            in     1     north   core clock, 100 MHz
rst_n          in     1     north   chip reset, active low, asynchronous
spi_sck        in     1     north   SPI clock, up to 25 MHz
spi_cs_n       in     1     north   SPI chip select, active low
spi_mosi       in     1     north   SPI data in
spi_miso       out    1     north   SPI data out
irq            out    1     north   interrupt, active high level
test_mode      in     1     north   scan test mode, static
scan_en        in     1     north   scan shift enable
=============  =====  ====  ======  =========================================

In test mode (``test_mode`` = 1) ``rx_data[3:0]`` are the scan inputs of
chains 0 to 3 and ``tx_data[3:0]`` are their scan outputs.

2. Buses
========

2.1 Receive bus
---------------

Beats are sampled on the rising edge of ``rx_clk`` when ``rx_valid`` is
high. A carrier is two beats, its I value and then its Q value. The Q beat
must follow its I beat in the next ``rx_clk`` cycle with ``rx_valid`` held
high. Any number of idle cycles may separate carriers and symbols.

``rx_sym`` is high on the I beat of bin 0 of every symbol. It is also high on
the Q beat of bin 0 when the symbol is a phase reference symbol, and low on
every other beat. ``rx_sym`` is ignored in cycles with ``rx_valid`` low. A
symbol ends with bin 2,047, or earlier when the next ``rx_sym`` arrives.

The port drops beats in the cases listed in the table below. A dropped
symbol start still counts for the phase parity of later symbols.

==================================================  ===========================================
Case                                                Outcome
==================================================  ===========================================
reset or receive flush active                       beats dropped; the port then arms after a
                                                    beat with ``rx_valid`` or ``rx_sym`` low
                                                    and waits for the next ``rx_sym``
beat pair arrives with the FIFO full                pair dropped, rest of the symbol dropped,
                                                    RX_OVERFLOW event
I beat not followed by a valid Q beat               beat dropped, rest of the symbol dropped,
                                                    RX_PROTOCOL event
more than 2,048 carriers in a symbol                extra carriers dropped
==================================================  ===========================================

2.2 Transmit bus
----------------

``tx_clk`` is the core clock forwarded without inversion. Data changes after
the rising edge of ``tx_clk`` and is captured by the receiver on the next
rising edge. One carrier is two beats with ``tx_valid`` high on both. The
beats are listed in the table below.

======  ==============================================
Beat    ``tx_data[15:0]``
======  ==============================================
first   estimate I (14 bits) in 15:2, weight[3:2] in 1:0
second  estimate Q (14 bits) in 15:2, weight[1:0] in 1:0
======  ==============================================

Only the 1,536 active carriers are sent, in bin order (1 to 768, then 1,280
to 2,047). ``tx_sym`` is high on the first beat of the first carrier of each
symbol that the chip sends. A symbol that ends early sends only the carriers
that arrived. Until the first smoothed estimate has been merged after reset
or a core flush, every carrier is sent with estimate 0 and weight 0.

The latency from the ``rx_clk`` edge that samples a carrier's Q beat to the
``clk`` edge that launches its first transmit beat is at most 24 core
cycles.

2.3 SPI
-------

The SPI port is a mode 0 slave (clock idles low, data sampled on the rising
edge), most significant bit first. One frame carries one register access.
``spi_cs_n`` falls at least half a ``spi_sck`` period less 18 ns before the
first rising edge of a frame, and stays high for at least half a
``spi_sck`` period between frames.

============  =========================================================
Frame         Bytes on ``spi_mosi``
============  =========================================================
write         {0, address[6:0]}, data[15:8], data[7:0]
read          {1, address[6:0]}, dummy byte, then two bytes ignored
============  =========================================================

On a read, ``spi_miso`` is launched on the rising edge of ``spi_sck`` and
the host samples it on the next rising edge. Data bit 15 is launched on the
16th rising edge of the frame and sampled on the 17th, and bit 0 is sampled
on the 32nd. ``spi_miso`` is low outside those bits.

A write takes effect when its 24th bit has been clocked, even if
``spi_cs_n`` rises right after it. A frame that ends before its 24th bit
(write) or 8th bit (read) makes no access. Bits after the 24th (write) or
32nd (read) are ignored. The first frame after reset must start after
``rst_n`` has risen.

3. Registers
============

Registers are 16 bits wide. Reserved bits read as 0 and ignore writes. A
read of an unlisted address returns 0. The unlisted addresses are 0x11 to
0x7F. On release 1.1, which has no REVISION, they are 0x10 to 0x7F (3.3).
The registers are listed in the table below.

=======  ================  ======  =======  ===============================================
Address  Name              Access  Reset    Fields
=======  ================  ======  =======  ===============================================
0x00     ID                RO      0x50CE   device identifier
0x01     CONTROL           WO      0        bit 0 RX_FLUSH, bit 1 CORE_FLUSH,
                                            bit 2 BIST_START, each a command, and
                                            bit 3 BIST_INJECT, see 3.3;
                                            reads 0
0x02     STATUS            RO      n/a      live state, see 3.1
0x03     EVENTS            RW1C    0        sticky events, see 3.2
0x04     IRQ_ENABLE        RW      0        one enable for each EVENTS bit
0x05     TAP_CONFIG        RW      0x4252   tap tracker settings, see the tap tracker
0x06     FLOOR_MIN         RW      0x0001   lowest noise floor, in tap power LSBs
0x07     DD_CONFIG         RW      0x0003   decision-directed update settings, see the
                                            decision-directed update
0x08     NOISE_FLOOR_HI    RO      0        noise floor bits 31:16
0x09     NOISE_FLOOR_LO    RO      0x0001   noise floor bits 15:0
0x0A     ECHO_SELECT       RW      0        bits 4:0, the echo entry to read, 0 is the
                                            strongest; bits 15:5 read 0 and ignore
                                            writes
0x0B     ECHO_DELAY        RO      0        bit 15 valid, bit 14 beyond guard, bits 10:0
                                            delay in samples
0x0C     ECHO_POWER_HI     RO      0        kept power bits 31:16
0x0D     ECHO_POWER_LO     RO      0        kept power bits 15:0
0x0E     ECHO_COUNT        RO      0        number of valid entries
0x0F     BIST_FAIL         RO      0        one bit per macro: T0 T1 TW S0 S1 E0 E1 P0 P1
                                            from bit 0
0x10     REVISION          RO      0x0010   bits 3:0 metal revision, bits 7:4 base-layer
                                            revision, others 0; the value of each
                                            release is in 3.3
=======  ================  ======  =======  ===============================================

The echo list keeps each entry's long-term filtered power to its eight
leading bits, so ECHO_POWER reads the power with every bit below the eighth
leading one cleared.

3.1 STATUS
----------

The status bits are listed in the table below.

===  ================  =====================================================
Bit  Name              Meaning
===  ================  =====================================================
0    TW_READY          the twiddle table is complete
1    REF_BUSY          the reference path is processing a reference symbol
2    MERGE_PENDING     a smoothed estimate waits for the next data symbol
3    EST_VALID         a merge has completed since reset or the last flush
4    ECHO_CHANGING     a tap tracker pass is updating the echo list
5    BIST_BUSY         memory BIST is running
6    BIST_PASS         the last BIST run found no fault; 0 after ``rst_n``,
                       and unchanged while a run is in progress
7    FLUSHING          a flush or BIST sequence holds the datapath
===  ================  =====================================================

3.2 EVENTS and the interrupt
----------------------------

An event bit is set by its event and cleared by writing 1 to it. The
interrupt ``irq`` is high while any bit set in both EVENTS and IRQ_ENABLE.
An event in the same cycle as the write that clears it stays set. The
events are listed in the table below.

===  ================  =====================================================
Bit  Name              Set when
===  ================  =====================================================
0    REF_DONE          the smoothed estimate is ready and the echo list final
1    PRS_MISSED        a reference symbol arrived while the path was busy
2    RX_OVERFLOW       a beat pair was lost to a full receive FIFO
3    RX_PROTOCOL       an I beat was not followed by its Q beat
4    BIST_DONE         memory BIST has ended
5    MERGE_DONE        a merge symbol has passed its last bin
===  ================  =====================================================

3.3 CONTROL bit 3 and REVISION
------------------------------

Release 1.2 is the layout of release 1.1 with a metal-only change, which
added the two items listed in the table below. Base revision 1 takes them
into the source, and the layout released as 2.0 is built from it.

===================  ======================  ===================  ======================
Item                 Release 1.1             Release 1.2          Base revision 1
                                                                  (release 2.0)
===================  ======================  ===================  ======================
CONTROL bit 3        reserved, does nothing  BIST_INJECT          BIST_INJECT
0x10                 unlisted, reads 0x0000  REVISION, reads      REVISION, reads
                                             0x0001               0x0010
===================  ======================  ===================  ======================

The rule for software and for the tester is that CONTROL bit 3 and
REVISION exist wherever REVISION reads nonzero. A part that reads 0 at 0x10
is release 1.1, which has neither.

BIST_INJECT acts only with BIST_START set in the same write, and selects an
injected BIST run. An injected run compares every read with the inverse of
the data background, so every macro fails. At its end BIST_FAIL reads
0x01FF, BIST_PASS is low and BIST_DONE is set as after a plain run. The
held flush, the length of the run and the release sequence are those of a
plain run. A write of BIST_INJECT without BIST_START does nothing. On
release 1.1 a write of 0x000C starts a plain run.

The choice between a plain and an injected run is taken in the cycle in
which core control accepts the BIST_START, from the write data still held
then. BIST_START is accepted while the datapath runs or holds a core flush,
and is ignored while a BIST run waits for the twiddle table or runs. The
next accepted BIST_START replaces the choice, an ignored BIST_START leaves
it unchanged, and ``rst_n`` clears it.

REVISION holds the metal revision in bits 3:0 and the base-layer revision
in bits 7:4, and its other bits read 0. The two fields count full-layer
and metal-only revisions separately: a full-layer revision steps bits 7:4
and sets bits 3:0 to 0, and a metal-only change steps bits 3:0. Release
1.2 reads 0x0001 (base layers 0, metal 1), and base revision 1 reads
0x0010 (base layers 1, metal 0). Base revision 1's first layout, the
baseline of the clock tree revision, is not released, so the layout
released as 2.0 is the only one that reads 0x0010. Release 1.1 reads 0 at
the same address. Writes to REVISION are ignored.

4. Resets and flushes
=====================

What each reset does is listed in the table below. No port accepts a
transfer while the logic behind it is in reset or flush.

================  ==========================================================
Reset             Effect
================  ==========================================================
``rst_n`` low     resets every domain when low for at least 10 ns.
                  Registers take their reset values, the FIFO is empty,
                  the twiddle table is recomputed, the filters are
                  unloaded, EST_VALID is clear and the echo list is empty
receive flush     drops beats until the next ``rx_sym`` and empties the FIFO
(RX_FLUSH)        from its read side. Carriers already in the carrier path
                  are completed and sent. Registers keep their values
core flush        flushes both paths and empties the FIFO as above, clears
(CORE_FLUSH)      EST_VALID, the echo list, any pending merge and the
                  filters' loaded state, restores the noise floor to
                  FLOOR_MIN, and recomputes the twiddle table. Registers,
                  EVENTS and the SPI port keep their state
chip select high  ends the SPI frame; a frame in progress makes no access
                  unless its last bit was clocked
================  ==========================================================

The core reset ends on the second or third rising edge of ``clk`` and the
receive reset on the second or third rising edge of ``rx_clk`` after
``rst_n`` rises. Counting the ``rx_clk`` edges that sample a beat at the
pins from the first edge after ``rst_n`` rises, a symbol start on the first
three edges is dropped with the rest of its symbol, one from the fifth edge
on is taken, and one on the fourth may be either.

After the 24th bit of a write of RX_FLUSH or CORE_FLUSH, the receive port
drops beats for about 26 core cycles and then waits for the next
``rx_sym``. A core flush or BIST run also restarts the twiddle table, so a
reference symbol that follows waits for it as after reset.

5. Requests that meet
=====================

The outcome where two requests meet on one address or resource is listed in
the table below.

====================================================  =====================================================
Case                                                  Outcome
====================================================  =====================================================
carrier read and write-back on one single-port bank   the write goes first; the read waits one or two
                                                      cycles, and up to four after a symbol shorter than
                                                      six carriers; the FIFO absorbs the wait
merge read and phase-reference write on the           never meet: a reference symbol drops the pending
transform banks                                       merge at its bin 0 and the merge symbol has ended
data symbol after the merge symbol                    a result is merged by one data symbol; a data
                                                      symbol whose bin 0 comes after the merge symbol
                                                      has passed bin 2,047, in whatever cycle, is no
                                                      merge symbol and reads the estimate banks
reference symbol while the reference path is busy     not processed; PRS_MISSED is set; the carrier path
                                                      handles it with its known phases
SPI write of TAP_CONFIG, FLOOR_MIN or DD_CONFIG       takes effect at the next tap tracker pass or the
during a pass or symbol                               next symbol; the running one keeps its settings
SPI read of the echo list during a pass               returns the entry as it stands; ECHO_CHANGING is
                                                      high until the pass ends
SPI read of NOISE_FLOOR while a pass updates it       HI and LO can come from different passes; read HI,
                                                      LO, HI and repeat if HI changed
write of CORE_FLUSH during a symbol                   the symbol is dropped from the next FIFO word; the
                                                      carriers sent are complete two-beat carriers
several command bits in one write of CONTROL          bits written together act as the strongest:
                                                      BIST_START includes a core flush, and a core
                                                      flush includes a receive flush
write of BIST_START                                   holds a core flush and drops receive beats for
                                                      the whole run, then runs the flush release
                                                      sequence; the outcome is in STATUS and BIST_FAIL
register write after a BIST_START, before its run     the run keeps the choice of its BIST_START,
starts                                                whatever bit 3 of the later write holds
BIST_START while a BIST run waits or runs, with or    ignored, and the run keeps its choice
without BIST_INJECT
``rst_n`` during an injected run                      the run stops, and every register and the
                                                      choice take their reset values
event and clearing write in the same cycle            the event stays set
====================================================  =====================================================

6. Memory BIST test sequence
============================

A test program checks the memory BIST with the steps listed in the table
below. After each write of CONTROL it polls EVENTS until BIST_DONE (bit 4)
is set, or waits for ``irq`` with IRQ_ENABLE bit 4 set, and it clears
BIST_DONE by writing 0x0010 to EVENTS before the next run. A run waits for
a twiddle computation in progress and then takes 10,245 core cycles, and
the release at the end of each run starts such a computation. Steps 3 and
4 apply wherever REVISION reads nonzero in step 1 (release 1.2, 0x0001,
and release 2.0, 0x0010), and are skipped where it reads 0 (release 1.1).

====  ==============================  =========================================
Step  Write or read                   Expected
====  ==============================  =========================================
1     read REVISION (0x10)            0x0000 on release 1.1, 0x0001 on release
                                      1.2, 0x0010 on release 2.0; any nonzero
                                      value means steps 3 and 4 apply
2     write CONTROL = 0x0004, wait    BIST_FAIL = 0x0000, STATUS BIST_PASS high
      for BIST_DONE                   and BIST_BUSY low
3     write CONTROL = 0x000C, wait    BIST_FAIL = 0x01FF, STATUS BIST_PASS low
      for BIST_DONE                   and BIST_BUSY low
4     write CONTROL = 0x0004, wait    BIST_FAIL = 0x0000, STATUS BIST_PASS high
      for BIST_DONE                   and BIST_BUSY low
====  ==============================  =========================================

Step 3 is the injected run. It shows that every fail bit can be set and
read back and that BIST_PASS can be low, and step 4 shows that the next
plain run passes again. Every run ends with the flush release sequence, so
carriers sent after it carry zero estimates until the next merge (2.2).
