3.1 Receive port
----------------

The receive port samples the receive bus in the ``rx_clk`` domain, pairs
each I beat with its Q beat, and passes the carriers into the core domain
through a 16-entry dual-clock FIFO. It numbers the bins of each symbol,
marks reference symbols, counts symbol starts for the phase parity, and
flags symbols that follow a lost symbol start.

3.1.1 Ports
~~~~~~~~~~~

The ports are listed in the table below. ``test_mode`` is the last port of
the unit, after the ports of the unit list.

==============  =====  ====  =======  ==========================================
Port            Dir    Bits  Domain   Function
==============  =====  ====  =======  ==========================================
rx_clk          in     1     rx       receive clock from the pad
rx_rst_n        in     1     rx       receive-domain reset, synchronized
rx_data         in     12    rx       beat value, two's complement
rx_valid        in     1     rx       beat valid
rx_sym          in     1     rx       symbol start, see the interface 2.1
clk             in     1     core     core clock
rst_n           in     1     core     core reset, synchronized
scan_en         in     1     core     scan enable of the clock gate
drop            in     1     core     level: receive flush, core flush or BIST
car_valid       out    1     core     a carrier is presented
car_ready       in     1     core     the carrier path takes the carrier
car_first       out    1     core     bin 0 of a symbol
car_prs         out    1     core     the symbol is a reference symbol
car_lost        out    1     core     with ``car_first``: a symbol start was
                                      lost before this symbol
car_parity      out    1     core     symbol starts since the last reference
                                      symbol start, modulo 2
car_bin         out    11    core     bin number, 0 to 2,047
car_i           out    12    core     I value of the carrier
car_q           out    12    core     Q value of the carrier
overflow        out    1     core     pulse, a beat pair met a full FIFO
protocol_error  out    1     core     pulse, an I beat lost its Q beat
test_mode       in     1     static   clocks the receive domain from ``clk``
==============  =====  ====  =======  ==========================================

``car_prs`` and ``car_parity`` hold for every carrier of a symbol.
``car_lost`` is high only on a first carrier. A carrier is taken in a cycle
with both ``car_valid`` and ``car_ready`` high. All outputs except
``car_valid`` come straight from flip-flops.

3.1.2 Beat pairing
~~~~~~~~~~~~~~~~~~

``rx_data``, ``rx_valid`` and ``rx_sym`` are registered at the pins, and
the pairing logic works on the registered beat one ``rx_clk`` cycle later.
Each beat with ``rx_valid`` high is classed as an I beat or a Q beat by the
rules in the table below, in which the previous beat is the beat of the
previous ``rx_clk`` cycle.

=============================================================  ==========
Beat with ``rx_valid`` high                                    Class
=============================================================  ==========
previous cycle had no beat, or its beat was a Q beat           I
previous beat was an I beat, ``rx_sym`` low                    Q
previous beat was an I beat with ``rx_sym`` high, any          Q
``rx_sym``
previous beat was an I beat with ``rx_sym`` low, ``rx_sym``    I
high
=============================================================  ==========

An I beat with ``rx_sym`` high is a symbol start. A Q beat with ``rx_sym``
high marks the symbol as a reference symbol. The last rule ends a carrier
whose Q beat is replaced by a new symbol start. The classification runs in
every cycle after reset, also while the port drops beats, so a beat in the
cycle right after a valid beat is always recognized as its Q beat. In
particular, a reference symbol's bin 0 Q beat, which has ``rx_sym`` high,
is never taken as a symbol start when a flush is released between its I
and Q beats.

3.1.3 Symbols and flags
~~~~~~~~~~~~~~~~~~~~~~~

A symbol start is accepted when the port is armed, ``drop`` is not seen and
the FIFO has room. It becomes bin 0, and the following I beats become bins
1, 2 and so on. A symbol ends after bin 2,047, when the next symbol start
arrives, or when one of its carriers is dropped. Beats outside an accepted
symbol are ignored. The I value is written into the FIFO with the I beat.
The Q value and the flags are written with the Q beat, on the edge that
moves the write pointer past the entry.

The flags of a carrier are defined in the table below. A start counts when
it arrives after the first beat with ``rx_valid`` or ``rx_sym`` low since
reset, whether the port accepts it or not.

===========  ====================================================================
Flag         Value
===========  ====================================================================
first        the carrier is bin 0
prs          the symbol's bin 0 Q beat had ``rx_sym`` high
parity       number of symbol starts since the last reference symbol start, with
             this symbol's own start counted, modulo 2. It is 0 on a reference
             symbol. After reset the count starts from 0, so it has a meaning
             from the first reference symbol on
lost         on bin 0: a counted symbol start was dropped since the last accepted
             one, or this is the first symbol after ``rst_n`` or after ``drop``
===========  ====================================================================

A dropped start is one that arrives while the port is not armed or sees
``drop``, one that meets a full FIFO, or one whose bin 0 loses its Q beat or
is cut by ``drop`` before its Q beat.

3.1.4 Dropped beats
~~~~~~~~~~~~~~~~~~~

The port drops beats in the cases listed in the table below. An event
leaves the receive domain as a toggle, crosses through a two-stage
synchronizer and becomes a one-cycle pulse on ``overflow`` or
``protocol_error`` about three core cycles later. Two events of one kind in
consecutive ``rx_clk`` cycles, which only a bus that breaks the pairing
rule twice in a row can cause, may be missed.

============================================  =============================================
Case                                          Outcome
============================================  =============================================
I beat of an accepted symbol, FIFO full       carrier and rest of the symbol dropped,
                                              ``overflow``
symbol start while armed, FIFO full           symbol dropped, ``overflow``, start lost
I beat of an accepted symbol not followed by  carrier and rest of the symbol dropped,
its Q beat                                    ``protocol_error``, start lost if it was bin 0
beat after bin 2,047                          ignored until the next symbol start
``drop`` seen, reset                          beats dropped, see 3.1.7
============================================  =============================================

The FIFO is full when 16 words are written and not yet released by the
core side. The core side releases a word in the cycle it reads it, and the
release is seen in the receive domain two to three ``rx_clk`` cycles later.

3.1.5 FIFO and clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 16 words of 28 bits: first, prs, lost, parity, and the I and
Q values. The bin number is not stored, since the words of a symbol always
follow one another from bin 0. The core side counts it again. The storage
is in the receive domain, clocked through the unit's clock gate, which is
enabled in the cycles that write an I or a Q half.

The crossings are listed in the table below. Each synchronizer is a
``sync_2ff`` instance.

=========================  =============  ===============================================
Signal                     Direction      Scheme
=========================  =============  ===============================================
write pointer, 5 bits      rx to core     Gray code, two-stage synchronizer
read pointer, 5 bits       core to rx     Gray code, two-stage synchronizer,
                                          ignored while ``drop`` is seen
``drop``                   core to rx     level, two-stage synchronizer
overflow, protocol error   rx to core     toggle, two-stage synchronizer, edge detect
FIFO words                 rx to core     held data, read into the carrier register
                                          after the write pointer has crossed
=========================  =============  ===============================================

The Gray pointers carry a maximum delay of 8 ns with the hold check cut.
Each pointer changes one bit a step, except the read pointer in the first
cycle of a drop, when it is set to the synchronized write pointer and can
change several bits at once. The receive side can then take a value that is
neither pointer. ``drop`` rises one core cycle before that step and carries
a maximum delay of 5 ns, so it reaches the receive side's synchronizer about
5 ns ahead of any pointer bit. The receive side ignores the fill level while
it sees ``drop``, and therefore never acts on such a value.

A word's Q half and flags are written on the ``rx_clk`` edge that moves the
write pointer past it. The core side samples the word two core cycles after
the first stage of the pointer synchronizer takes that step, so the path
from the storage to the carrier register carries a maximum delay of 10 ns
and no hold check, which leaves a core cycle of margin.

3.1.6 Carrier interface
~~~~~~~~~~~~~~~~~~~~~~~

The core side reads the word at the read pointer into the carrier register
when the FIFO is not empty and the register is empty or being taken. The
register then presents the carrier with ``car_valid`` high until
``car_ready`` takes it. ``car_bin`` is 0 on a first carrier and one more
than the previous carrier's bin otherwise. The port delivers at most one
carrier a cycle.

After ``rst_n`` and after ``drop`` the core side discards words up to the
next first word, and sets ``car_lost`` on that word. This removes the tail
of a symbol whose start was written just before the receive side saw
``drop``.

The latency from the ``rx_clk`` edge that samples a carrier's Q beat at the
pins to the ``clk`` edge that loads the carrier register is three to four
core cycles with the FIFO empty. The carrier path takes the carrier at the
next edge, four to five cycles after the Q beat, against the 5 cycles of the
latency budget.

3.1.7 Resets and drop
~~~~~~~~~~~~~~~~~~~~~

The FIFO pointers, their synchronizers and the event toggles are reset by
``rx_rst_n`` and ``rst_n`` only, which are both derived from the ``rst_n``
pad, so the two sides always agree on the fill level. No flush clears a
pointer. What each reset and ``drop`` do is listed in the table below.

=====================  =================================================================
Condition              Effect
=====================  =================================================================
``rx_rst_n`` low       receive side empty: no pending beat, not armed, parity 0, lost
                       clear, write pointer 0
``rst_n`` low          core side empty: read pointer 0, no carrier presented, next
                       first word carries ``car_lost``
``drop`` high          core side: ``car_valid`` low, the read pointer follows the
                       synchronized write pointer, the carrier register is emptied.
                       Receive side, from the second or third ``rx_clk`` edge: beats
                       dropped, port disarmed, symbol in progress ended
``drop`` falls         core side keeps emptying for three more cycles, so that every
                       word written before ``drop`` rose has crossed and is discarded.
                       Receive side: arms after a beat with ``rx_valid`` or ``rx_sym``
                       low, then waits for the next symbol start
=====================  =================================================================

A word written in the receive domain before the receive side has seen
``drop`` may still be delivered when ``drop`` is short. It is then either
discarded as part of a symbol tail or is a symbol start whose remaining
carriers were dropped. Holding ``drop`` for 16 cycles, as core control
does, discards all of them.

The arming rule and the classification of 3.1.2 cover a reset or a flush
released between the I and Q beats of a reference symbol's bin 0. The Q
beat follows a valid beat, or is the first beat after reset, and in both
cases it neither arms the port nor starts a symbol. The port arms on the
next beat with ``rx_sym`` low and waits for the next symbol start. The
reference symbol is lost, and the next symbol carries ``car_lost``.

3.1.8 Test mode
~~~~~~~~~~~~~~~

With ``test_mode`` high the receive-domain registers are clocked from
``clk`` through a test clock multiplexer, and ``rx_rst_n`` follows the
``rst_n`` pad through the bypass of its reset synchronizer. The storage
registers are clocked through the clock gate, which passes the clock while
``scan_en`` is high.
