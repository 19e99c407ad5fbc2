3.9 SPI register port and register file
---------------------------------------

The SPI port shifts frames on ``spi_sck`` and hands one register access a
frame to the register file in the core clock domain. The register map is
given in the interface specification, section 3.

3.9.1 Ports
~~~~~~~~~~~

The ports of ``spi_port`` are listed in the table below.

==========  =====  ====  ========  ==========================================
Port        Dir    Bits  Domain    Function
==========  =====  ====  ========  ==========================================
spi_sck     in     1     pin       SPI clock
spi_cs_n    in     1     pin       chip select, active low
spi_mosi    in     1     spi_sck   data in
spi_miso    out    1     spi_sck   data out, launched on the rising edge
chip_rst_n  in     1     async     ``rst_n`` pin, not synchronized
test_mode   in     1     static    scan test mode
clk         in     1     core      core clock
rst_n       in     1     core      synchronized core reset
scan_en     in     1     core      clock gate test enable
req_valid   out    1     core      pulse, one register access
req_write   out    1     core      the access is a write
req_addr    out    7     core      register address
req_wdata   out    16    core      write data, held until the next access
rsp_rdata   in     16    core      read data, valid in the cycle after
                                   ``req_valid``
==========  =====  ====  ========  ==========================================

The register file adds ``scan_en`` to its ports in the same way. Its other
ports carry the register fields, the live STATUS bits, the event pulses and
``irq``.

3.9.2 Frame logic
~~~~~~~~~~~~~~~~~

The frame logic counts rising edges of ``spi_sck`` from 1 and shifts
``spi_mosi`` in on each. It is held in reset while ``rst_n`` is low or
``spi_cs_n`` is high, and chip select falling releases it, so every frame
starts from edge 1. The actions on each edge are listed in the table below.

========  ==========================================================
Edge      Action
========  ==========================================================
8         the command byte is complete; a read posts its request
16        a read loads its response and launches data bit 15
17 to 31  a read launches data bits 14 to 0
24        a write posts its request with the 16 data bits
32        ``spi_miso`` returns low
========  ==========================================================

Edges after the 32nd change nothing. A frame that ends before edge 8, or a
write that ends before edge 24, posts no request.

In test mode the frame logic is clocked from ``clk`` through a test clock
multiplexer, and chip select no longer resets it, so ``rst_n`` alone drives
its reset.

3.9.3 Handshake
~~~~~~~~~~~~~~~

A request is a toggle of a request bit on ``spi_sck``, with the access type,
address and write data held beside it. These registers and the acknowledge
synchronizer are reset by ``rst_n`` only. Chip select rising right after
edge 24 therefore leaves a posted write in place, and the write takes
effect once.

The request bit crosses into the core domain through two flip-flops. In the
cycle after a new value arrives, the port captures the held fields and
pulses ``req_valid``. In the next cycle it captures ``rsp_rdata`` and
toggles the acknowledge bit, which crosses back through two flip-flops
clocked by ``spi_sck``. A read posted at edge 8 is answered about 6 core
cycles later and its acknowledge is seen by edge 16, so at 25 MHz the
response is always in time. A read whose acknowledge has not arrived by
edge 16 returns 0. A frame whose command edge meets a request still
unacknowledged makes no access. Neither case can occur with ``spi_sck`` at
25 MHz or below.

A read's type and address are loaded on the edge that flips the request bit
(edge 8), and a write's data likewise (edge 24). The core side samples the
held fields two core cycles after the first stage of the request
synchronizer takes the toggle, so their path carries a maximum delay of
10 ns and no hold check, which leaves a core cycle of margin.

3.9.4 Register file
~~~~~~~~~~~~~~~~~~~

The register file decodes one access a cycle. A write updates its register
at the end of the ``req_valid`` cycle, and a read returns its data in the
next cycle. The command bits of CONTROL are one-cycle pulses in the cycle
after the write. DD_CONFIG keeps bits 2:0 and reads the others as 0.

CONTROL bit 3 (BIST_INJECT) is not a pulse. Core control takes it from
``req_wdata`` with the BIST_START pulse (3.11.3). The read decode returns
REVISION (0x10) as 0x0010. Its bits 7:4 are a constant of the RTL, and
bits 3:0 come from four low tie cells of their own, each with a high tie
cell beside it, so that a metal-only change can set the metal revision at
the cells (specification, section 7).

An EVENTS bit is set by its event pulse and cleared by a write of 1. A pulse
in the cycle of the clearing write sets the bit again, so it stays set.
``irq`` is a registered level, high in the cycle after any bit is set in
both EVENTS and IRQ_ENABLE.

The register file and the SPI handshake are reset by ``rst_n`` only. The
core flush, the receive flush and BIST do not change them.

The sources of the STATUS bits are listed in the table below.

===  ================  ==========================================================
Bit  Name              Source
===  ================  ==========================================================
0    TW_READY          core control, set by the twiddle generator's ``done``
1    REF_BUSY          core control, reference path not idle
2    MERGE_PENDING     core control
3    EST_VALID         core control
4    ECHO_CHANGING     echo list
5    BIST_BUSY         memory BIST sequencer running
6    BIST_PASS         set at BIST ``done`` when no fail bit is set
7    FLUSHING          core control ``flush`` or ``drop``
===  ================  ==========================================================
