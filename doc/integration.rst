=====================================
Pallene-CE integration notes
=====================================

Pallene-CE is a channel estimator chip for DAB/DMB transmission mode I in
IHP SG13G2. It is handed over as one flat level, ``pallene_chip``, with its
own ring of 61 pads and a seal ring on a die of 3,032.16 by 2,774.52 um. The
core runs at 100 MHz from the ``clk`` pad. The chip takes the FFT output
carriers of a tuner-demodulator on the receive bus and returns a channel
estimate and a reliability weight for every active carrier on the transmit
bus. Its registers are reached over SPI. Pin functions, bus formats and the
register map are given in the interface specification.

1. Pad ring
===========

1.1 Pads
--------

The ring holds 61 pads, 43 signal pads, ten core supply pads and eight I/O
supply pads. They are sg13g2 I/O cells, 80 um wide and 180 um deep, with a
corner cell in each corner and I/O fillers in every gap, so that no two
pads abut. Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut30mA, both
3.3 V cells. The pads of each edge are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 12 8

   * - Edge
     - Signal pads
     - Core supply
     - I/O supply
     - Total
   * - west
     - ``rx_clk``, ``rx_data[11:0]``, ``rx_valid``, ``rx_sym`` (15)
     - VDD, VSS
     - IOVDD, IOVSS
     - 19
   * - east
     - ``tx_clk``, ``tx_data[15:0]``, ``tx_valid``, ``tx_sym`` (19)
     - VDD, VSS
     - IOVDD, IOVSS
     - 23
   * - north
     - ``clk``, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``irq``, ``test_mode``, ``scan_en`` (9)
     - VDD, VSS
     - IOVDD, IOVSS
     - 13
   * - south
     - none
     - two VDD, two VSS
     - IOVDD, IOVSS
     - 6

The west, east and south pads are spread evenly along their edges. The
north pads stand at a 90 um pitch over the channel of the north macro row.
Each clock pad (``rx_clk``, ``tx_clk`` and ``clk``) stands between a VDD
and a VSS pad, and ``tx_clk`` has nine transmit pads on each side. The
order of every edge is given in section 2.

1.2 Supplies
------------

The supplies are listed in the table below.

=======  ============================  ========  ==========================================
Supply   Pads                          Nominal   Feeds
=======  ============================  ========  ==========================================
VDD      5, one on the west, east and  1.2 V     the pad ring's core rail, the core ring on
         north edges and two on the              TopMetal1 and TopMetal2, the core grid,
         south edge                              the standard cells and the nine SRAM
                                                 macros
VSS      5, placed as VDD              0 V       the same, as ground
IOVDD    4, one on each edge           3.3 V     the pad ring only, by abutment
IOVSS    4, one on each edge           0 V       the pad ring only, by abutment
=======  ============================  ========  ==========================================

The core ring lies in the gap between the core and the pads and is joined
to the ring rails of the pads, so the ten core supply pads feed it together.
The core grid and its pads are sized for 120 mW, which is 100 mA in each of
VDD and VSS (physical design document, section 2.2). Sign-off times the
chip with VDD at 1.08 V, 1.20 V and 1.32 V and the I/O cells at 3.0 V,
3.3 V and 3.6 V.

1.3 Bonding
-----------

Every pad, signal or supply, has a bond pad 70 um on a side directly
outside it, and 70 um more lie between the bond pads and the seal ring
(physical design document, section 1.4). Each bond pad is centred along its
pad. The bond pads are the kit's, on TopMetal2, and the signal ports and
the supply terminals (VDD, VSS, IOVDD and IOVSS) lie on them. The centre of
every bond pad is given in the pad order table of section 2, in um from the
die's lower-left corner.

2. Pad order
============

The table of this section was written from the final database of run
pallene-23 (commit f1b9443, release 1.1). It equals the tables of runs
pallene-16 (release 1.0.1) and pallene-11 (release 1.0).

.. pad order begin

The pad order below is generated from the final database (6_final.odb) by
``flow/pad_order.py`` through ``make views``, and is not edited by hand.
Pads are numbered counterclockwise around the die from its south-west
corner, so that pad 1 is the west end of the south edge, and the position
counts along each side in the same direction. The bond pad centre is given
in um from the die's lower-left corner. There are 6 pads on the south edge,
23 pads on the east edge, 13 pads on the north edge and 19 on the west edge.

.. list-table:: Pad order
   :header-rows: 1

   * - Pad
     - Side
     - Position
     - Instance
     - Cell
     - Net
     - Bond pad x (um)
     - Bond pad y (um)
   * - 1
     - south
     - 1
     - ``u_pad_iovdd_south``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 519.000
     - 105.000
   * - 2
     - south
     - 2
     - ``u_pad_vdd_south0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 918.000
     - 105.000
   * - 3
     - south
     - 3
     - ``u_pad_vss_south0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 1317.000
     - 105.000
   * - 4
     - south
     - 4
     - ``u_pad_vdd_south1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 1715.000
     - 105.000
   * - 5
     - south
     - 5
     - ``u_pad_vss_south1``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 2114.000
     - 105.000
   * - 6
     - south
     - 6
     - ``u_pad_iovss_south``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 2513.000
     - 105.000
   * - 7
     - east
     - 1
     - ``u_pad_iovss_east``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 2927.000
     - 366.000
   * - 8
     - east
     - 2
     - ``u_pad_tx_data_0``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[0]``
     - 2927.000
     - 459.000
   * - 9
     - east
     - 3
     - ``u_pad_tx_data_1``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[1]``
     - 2927.000
     - 552.000
   * - 10
     - east
     - 4
     - ``u_pad_tx_data_2``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[2]``
     - 2927.000
     - 645.000
   * - 11
     - east
     - 5
     - ``u_pad_tx_data_3``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[3]``
     - 2927.000
     - 738.000
   * - 12
     - east
     - 6
     - ``u_pad_tx_data_4``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[4]``
     - 2927.000
     - 830.000
   * - 13
     - east
     - 7
     - ``u_pad_tx_data_5``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[5]``
     - 2927.000
     - 923.000
   * - 14
     - east
     - 8
     - ``u_pad_tx_data_6``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[6]``
     - 2927.000
     - 1016.000
   * - 15
     - east
     - 9
     - ``u_pad_tx_data_7``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[7]``
     - 2927.000
     - 1109.000
   * - 16
     - east
     - 10
     - ``u_pad_tx_valid``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_valid``
     - 2927.000
     - 1202.000
   * - 17
     - east
     - 11
     - ``u_pad_vdd_east0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 2927.000
     - 1294.000
   * - 18
     - east
     - 12
     - ``u_pad_tx_clk``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_clk``
     - 2927.000
     - 1387.000
   * - 19
     - east
     - 13
     - ``u_pad_vss_east0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 2927.000
     - 1480.000
   * - 20
     - east
     - 14
     - ``u_pad_tx_sym``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_sym``
     - 2927.000
     - 1573.000
   * - 21
     - east
     - 15
     - ``u_pad_tx_data_8``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[8]``
     - 2927.000
     - 1666.000
   * - 22
     - east
     - 16
     - ``u_pad_tx_data_9``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[9]``
     - 2927.000
     - 1758.000
   * - 23
     - east
     - 17
     - ``u_pad_tx_data_10``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[10]``
     - 2927.000
     - 1851.000
   * - 24
     - east
     - 18
     - ``u_pad_tx_data_11``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[11]``
     - 2927.000
     - 1944.000
   * - 25
     - east
     - 19
     - ``u_pad_tx_data_12``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[12]``
     - 2927.000
     - 2037.000
   * - 26
     - east
     - 20
     - ``u_pad_tx_data_13``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[13]``
     - 2927.000
     - 2130.000
   * - 27
     - east
     - 21
     - ``u_pad_tx_data_14``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[14]``
     - 2927.000
     - 2223.000
   * - 28
     - east
     - 22
     - ``u_pad_tx_data_15``
     - ``sg13g2_IOPadOut30mA``
     - ``tx_data[15]``
     - 2927.000
     - 2315.000
   * - 29
     - east
     - 23
     - ``u_pad_iovdd_east``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 2927.000
     - 2408.000
   * - 30
     - north
     - 1
     - ``u_pad_iovss_north``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 2404.000
     - 2669.000
   * - 31
     - north
     - 2
     - ``u_pad_irq``
     - ``sg13g2_IOPadOut30mA``
     - ``irq``
     - 2314.000
     - 2669.000
   * - 32
     - north
     - 3
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadOut30mA``
     - ``spi_miso``
     - 2224.000
     - 2669.000
   * - 33
     - north
     - 4
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``
     - 2134.000
     - 2669.000
   * - 34
     - north
     - 5
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``
     - 2044.000
     - 2669.000
   * - 35
     - north
     - 6
     - ``u_pad_spi_sck``
     - ``sg13g2_IOPadIn``
     - ``spi_sck``
     - 1954.000
     - 2669.000
   * - 36
     - north
     - 7
     - ``u_pad_vss_north0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 1864.000
     - 2669.000
   * - 37
     - north
     - 8
     - ``u_pad_clk``
     - ``sg13g2_IOPadIn``
     - ``clk``
     - 1774.000
     - 2669.000
   * - 38
     - north
     - 9
     - ``u_pad_vdd_north0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 1684.000
     - 2669.000
   * - 39
     - north
     - 10
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - 1594.000
     - 2669.000
   * - 40
     - north
     - 11
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - 1504.000
     - 2669.000
   * - 41
     - north
     - 12
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - 1414.000
     - 2669.000
   * - 42
     - north
     - 13
     - ``u_pad_iovdd_north``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 1324.000
     - 2669.000
   * - 43
     - west
     - 1
     - ``u_pad_rx_sym``
     - ``sg13g2_IOPadIn``
     - ``rx_sym``
     - 105.000
     - 2398.000
   * - 44
     - west
     - 2
     - ``u_pad_rx_valid``
     - ``sg13g2_IOPadIn``
     - ``rx_valid``
     - 105.000
     - 2286.000
   * - 45
     - west
     - 3
     - ``u_pad_rx_data_11``
     - ``sg13g2_IOPadIn``
     - ``rx_data[11]``
     - 105.000
     - 2174.000
   * - 46
     - west
     - 4
     - ``u_pad_rx_data_10``
     - ``sg13g2_IOPadIn``
     - ``rx_data[10]``
     - 105.000
     - 2061.000
   * - 47
     - west
     - 5
     - ``u_pad_rx_data_9``
     - ``sg13g2_IOPadIn``
     - ``rx_data[9]``
     - 105.000
     - 1949.000
   * - 48
     - west
     - 6
     - ``u_pad_rx_data_8``
     - ``sg13g2_IOPadIn``
     - ``rx_data[8]``
     - 105.000
     - 1837.000
   * - 49
     - west
     - 7
     - ``u_pad_rx_data_7``
     - ``sg13g2_IOPadIn``
     - ``rx_data[7]``
     - 105.000
     - 1724.000
   * - 50
     - west
     - 8
     - ``u_pad_rx_data_6``
     - ``sg13g2_IOPadIn``
     - ``rx_data[6]``
     - 105.000
     - 1612.000
   * - 51
     - west
     - 9
     - ``u_pad_iovss_west``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - 105.000
     - 1500.000
   * - 52
     - west
     - 10
     - ``u_pad_vss_west0``
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - 105.000
     - 1387.000
   * - 53
     - west
     - 11
     - ``u_pad_rx_clk``
     - ``sg13g2_IOPadIn``
     - ``rx_clk``
     - 105.000
     - 1275.000
   * - 54
     - west
     - 12
     - ``u_pad_vdd_west0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - 105.000
     - 1163.000
   * - 55
     - west
     - 13
     - ``u_pad_iovdd_west``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - 105.000
     - 1050.000
   * - 56
     - west
     - 14
     - ``u_pad_rx_data_5``
     - ``sg13g2_IOPadIn``
     - ``rx_data[5]``
     - 105.000
     - 938.000
   * - 57
     - west
     - 15
     - ``u_pad_rx_data_4``
     - ``sg13g2_IOPadIn``
     - ``rx_data[4]``
     - 105.000
     - 826.000
   * - 58
     - west
     - 16
     - ``u_pad_rx_data_3``
     - ``sg13g2_IOPadIn``
     - ``rx_data[3]``
     - 105.000
     - 713.000
   * - 59
     - west
     - 17
     - ``u_pad_rx_data_2``
     - ``sg13g2_IOPadIn``
     - ``rx_data[2]``
     - 105.000
     - 601.000
   * - 60
     - west
     - 18
     - ``u_pad_rx_data_1``
     - ``sg13g2_IOPadIn``
     - ``rx_data[1]``
     - 105.000
     - 489.000
   * - 61
     - west
     - 19
     - ``u_pad_rx_data_0``
     - ``sg13g2_IOPadIn``
     - ``rx_data[0]``
     - 105.000
     - 376.000

.. pad order end

3. Clocks
=========

The clocks at the pins are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 20 40

   * - Clock
     - Pad
     - Frequency
     - Relation
     - Provided by
   * - ``clk``
     - north
     - 100 MHz, and 25 MHz in scan shift
     - core clock
     - the board
   * - ``rx_clk``
     - west
     - 100 MHz
     - asynchronous to ``clk``
     - the tuner-demodulator, with its receive data
   * - ``spi_sck``
     - north
     - 25 MHz at most
     - asynchronous to ``clk``
     - the SPI host, low while idle. It may toggle while ``spi_cs_n`` is
       high, and is then ignored
   * - ``tx_clk``
     - east
     - that of ``clk``
     - ``clk`` forwarded without inversion
     - the chip, for the transmit bus receiver

Every clock is timed with 0.3 ns of setup and 0.05 ns of hold uncertainty
and 5% on-chip variation, with a 1 ns transition at every input pad. The
receive FIFO absorbs the frequency offset between ``rx_clk`` and ``clk``.
The testbench runs ``rx_clk`` 300 ppm fast against ``clk`` (verification
plan, section 1.2). ``clk`` must run for a reset to end, for every register
access and for all processing, since the register file, the SPI handshake
and the datapath are in its domain. ``clk`` may stop while no symbol,
reference symbol, flush, BIST run or SPI frame is in progress. ``rx_clk``
may stop while ``rx_valid`` is low, and must run when ``rst_n`` rises. In
test mode ``rx_clk`` and ``spi_sck`` are not used, and every register runs
on ``clk`` (section 6).

``tx_clk`` reaches its pad ahead of the transmit data. A fixed delay of at
least 0.6 ns at the fast corner ahead of each of the 18 transmit data,
valid and symbol pads covers the receiver's hold, because the pads fall
faster than they rise (clock tree document, section 3.2).

3.1 Port timing
---------------

The port budgets of the functional mode are listed in the table below.
They are the specification's, counted at the pins, and sign-off judges
them at every corner.

.. list-table::
   :header-rows: 1
   :widths: 24 22 9 9 36

   * - Ports
     - Reference
     - Minimum
     - Maximum
     - Board side
   * - ``rx_data``, ``rx_valid``, ``rx_sym``
     - rising edge of ``rx_clk``
     - 1.0 ns
     - 4.5 ns
     - data launched on a rising edge arrives in this window and is
       sampled on the next rising edge
   * - ``tx_data``, ``tx_valid``, ``tx_sym``
     - rising edge of ``tx_clk``
     - 0 ns
     - 4.0 ns
     - the receiver captures on the next rising edge, with up to 4.0 ns
       of setup and 0 ns of hold, into 10 pF
   * - ``spi_cs_n``, ``spi_mosi``
     - falling edge of ``spi_sck``
     - 0 ns
     - 18 ns
     - the host launches on the falling edge, and the chip captures on the
       next rising edge. No falling edge precedes a frame's first rising
       edge, so ``spi_cs_n`` falls at least half a ``spi_sck`` period less
       18 ns before it
   * - ``spi_miso``
     - rising edge of ``spi_sck``
     - 0 ns
     - 18 ns
     - launched on a rising edge and sampled by the host on the next, so
       22 ns remain, into 10 pF
   * - ``rst_n``, ``irq``
     - none
     - none
     - 10 ns
     - asynchronous, bounded by a maximum delay, 10 pF on ``irq``

4. Reset sequence
=================

4.1 Chip reset
--------------

``rst_n`` is active low. Its assertion is asynchronous, and ``rst_n`` low
for at least 10 ns resets every domain at once. Registers take their reset
values, the FIFO is emptied, the filters are unloaded, EST_VALID is cleared
and the echo list is emptied. The release reaches the core and receive
domains through reset synchronizers of two stages. The first stage can
resolve one edge late when ``rst_n`` rises near a clock edge, so the core
reset ends on the second or third rising edge of ``clk`` and the receive
reset on the second or third rising edge of ``rx_clk`` after ``rst_n``
rises. Both clocks must therefore run at the release.

The SPI frame logic has no free-running clock. It is held in reset while
``rst_n`` is low or ``spi_cs_n`` is high, and chip select falling releases
it. ``spi_sck`` must be low and ``spi_cs_n`` high when ``rst_n`` rises, and
the first frame starts with chip select falling after that.

The events after the release are listed in the table below.

===============================================  ===========================================
Event                                            When
===============================================  ===========================================
core reset ends                                  second or third rising edge of ``clk``
                                                 after ``rst_n`` rises
receive reset ends                               second or third rising edge of ``rx_clk``
                                                 after ``rst_n`` rises
first symbol start taken by the receive port     counting the ``rx_clk`` edges that sample
                                                 a beat at the pins from the first edge
                                                 after ``rst_n`` rises, a start on the
                                                 first three edges is dropped with the rest
                                                 of its symbol, one from the fifth edge on
                                                 is taken, and one on the fourth may be
                                                 either
first SPI frame                                  chip select falls after ``rst_n`` has risen
twiddle table complete (STATUS bit TW_READY)     core cycle 5,677 after ``rst_n``
first reference symbol                           may arrive at once, and its path waits for
                                                 the twiddle table, 26,373 cycles against the
                                                 limit of 30,000
first smoothed estimate                          after the first merge, which sets
                                                 EST_VALID, and until then every carrier is
                                                 sent with estimate 0 and weight 0
===============================================  ===========================================

4.2 Flushes
-----------

Two commands in CONTROL (address 0x01) each reset one part of the chip
alone. Each is a write of 1 to its bit, which reads back 0. Registers,
EVENTS, the FIFO pointers, their synchronizers and the SPI handshake keep
their state, so neither flush can corrupt a pointer or repeat or lose a
register access. No port accepts a transfer while the logic behind it is in
reset or flush. The flushes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 6 40 40

   * - Command
     - Bit
     - Effect
     - Traffic in flight
   * - RX_FLUSH
     - 0
     - The receive port drops beats and the FIFO is emptied from its read
       side. The port then waits for the next ``rx_sym``.
     - Carriers already in the carrier path are completed and sent. The
       reference path, the merge and the estimates are unchanged.
   * - CORE_FLUSH
     - 1
     - Both paths are flushed and the FIFO emptied as above. EST_VALID, the
       echo list, any pending merge and the filters' loaded state are
       cleared, the noise floor returns to FLOOR_MIN and the twiddle table
       is recomputed.
     - The symbol in progress is dropped from the next FIFO word, and every
       carrier sent is a complete two-beat carrier. Carriers carry
       estimate 0 and weight 0 until the next merge.

After the 24th bit of either write, the receive port drops beats for about
26 core cycles and then waits for the next ``rx_sym``. After a core flush a
reference symbol waits for the new twiddle table as after ``rst_n``.

5. SPI access
=============

The SPI port is a mode 0 slave. ``spi_sck`` idles low, the chip samples
``spi_mosi`` on its rising edge, and bits go most significant first. One
frame, from chip select falling to chip select rising, carries one
register access. The frames are listed in the table below.

=======  ====  ==============================================  =================================
Frame    Bits  ``spi_mosi``                                    ``spi_miso``
=======  ====  ==============================================  =================================
write    24    {0, address[6:0]}, data[15:8], data[7:0]        low
read     32    {1, address[6:0]}, dummy byte, two bytes        data[15:0] in the last two bytes
               ignored
=======  ====  ==============================================  =================================

The dummy byte gives the read request time to cross into the core domain
and back. ``spi_miso`` is launched on a rising edge of ``spi_sck`` and the
host samples it on the next rising edge, not on the falling edge. Data bit
15 is launched on the 16th rising edge of the frame and sampled on the
17th, and bit 0 is sampled on the 32nd. ``spi_miso`` is low outside those
16 bits.

A write takes effect when its 24th bit has been clocked, even if
``spi_cs_n`` rises right after it. A frame that ends before the 24th bit of
a write or the 8th bit of a read makes no access. Bits after the 24th of a
write or the 32nd of a read are ignored.

6. Test mode and scan
=====================

``test_mode`` is static, held at 1 for test and at 0 in operation, and
``scan_en`` is held at 0 in operation. In test mode every register runs on
``clk`` through the test clock multiplexers of the receive and SPI domains,
the reset synchronizers and the chip-select reset are bypassed so that
``rst_n`` drives every reset directly, and every clock gate passes the
clock while ``scan_en`` is 1.

6.1 Chains
----------

Full scan uses four chains. Chain i takes its scan input on ``rx_data[i]``
and ends at the register that drives ``tx_data[i]``. The chains are
ordered by clock leaf after the clock tree is built, so that registers on
one leaf follow one another, and their lengths differ by at most one flop.
Lockup latches join a chain where it changes clock branch or reaches a
register clocked later, and add no shift cycle. The chains are listed in the table
below, with their lengths from the tree stage's chain report
(``5_scan_order.rpt``) of run pallene-23 (commit f1b9443, release 1.1),
whose 21 lockup latches are not counted as flops.

=====  ============  =====================  =============  ==========
Chain  Scan input    Head latch             Scan output    Flops
=====  ============  =====================  =============  ==========
0      rx_data[0]    ``scan_head_latch_0``  tx_data[0]     1,199
1      rx_data[1]    ``scan_head_latch_1``  tx_data[1]     1,199
2      rx_data[2]    ``scan_head_latch_2``  tx_data[2]     1,199
3      rx_data[3]    ``scan_head_latch_3``  tx_data[3]     1,198
=====  ============  =====================  =============  ==========

A bit applied to ``rx_data[i]`` enters chain i at the next rising edge of
``clk`` and appears on ``tx_data[i]`` after as many rising edges as the
chain has flops, counting that first one. A full load therefore takes as
many shift cycles as the longest chain.

6.2 Tester timing
-----------------

Shift runs at 25 MHz, a ``clk`` period of 40 ns. The tester's timing at the
pins is listed in the table below, counted from the rising edge of ``clk``
at its pin.

===============================  ==========================================================
Pins                             Timing
===============================  ==========================================================
``rx_data[3:0]``, ``scan_en``    change from 0 to 10 ns after a rising edge and hold to the
                                 next rising edge
``tx_data[3:0]``                 valid from 10 ns before the next rising edge up to that
                                 edge, and sampled in that window, into 10 pF
``rst_n``                        changed only while ``clk`` is stopped
``test_mode``                    static at 1
===============================  ==========================================================

Each scan input passes a latch (``scan_head_latch_0`` to ``_3``, an
sg13g2_dlhq_1) that stands beside the chain's first flop on that flop's
clock net. The latch is open while ``clk`` is high. A bit that the tester
applies after a rising edge passes the latch while ``clk`` is high, is held
from the falling edge on, and is taken by the head flop at the next rising
edge. The latch closes half a period after the input changes and passes a
new bit only after the edge that shifts the old one, so an input changed at
the clock edge itself cannot overtake the bit before it.

The other signal inputs (``rx_valid``, ``rx_sym``, ``spi_cs_n`` and
``spi_mosi``) carry the same 0 to 10 ns window in shift mode, and the other
outputs (``tx_data[15:4]``, ``tx_valid``, ``tx_sym``, ``spi_miso``) the same
output window. Sign-off times the functional and shift modes only, and the
shift simulation of the project checks does not cover capture (project
checks document, section 1.3), so capture timing is not signed off.

7. Memory BIST
==============

Memory BIST runs March C- on all nine SRAM macros at once through their
BIST ports, in functional mode on ``clk``. It is started and read over SPI
with the registers listed in the table below.

==========  =======  =========================================================
Register    Address  Bits
==========  =======  =========================================================
CONTROL     0x01     bit 2 BIST_START, a command written as 1; bit 3
                     BIST_INJECT with BIST_START
STATUS      0x02     bit 5 BIST_BUSY, bit 6 BIST_PASS, bit 7 FLUSHING
EVENTS      0x03     bit 4 BIST_DONE, cleared by writing 1
IRQ_ENABLE  0x04     bit 4 raises ``irq`` on BIST_DONE
BIST_FAIL   0x0F     one fail bit per macro, T0 T1 TW S0 S1 E0 E1 P0 P1 from
                     bit 0
REVISION    0x10     0x0010 on base revision 1 (release 2.0), 0x0001 on
                     release 1.2, unlisted and 0 on release 1.1
==========  =======  =========================================================

The fail bits name the transform banks (T0, T1), the twiddle table (TW),
the tap-state banks (S0, S1), the estimate banks (E0, E1) and the
previous-carrier banks (P0, P1). BIST_START holds a core flush and drops
receive beats for the whole run, so no carrier leaves during it. The run
waits for a twiddle computation in progress and then takes 10,245 core
cycles. The testbench allows 20,000 cycles (verification plan, section
2.4). At the end BIST_DONE is set, BIST_BUSY clears, and BIST_PASS is set
when no fail bit is set. The release then runs as after a core flush, so
the twiddle table is recomputed, the filters are unloaded and carriers
carry zero estimates until the next merge. Flush and BIST commands written
during the run are ignored.

On release 1.1 a failing macro cannot be made from the pins, so its fail
bits and BIST_PASS low are never exercised. Release 1.2 added the injected
run, and base revision 1 keeps it: a write of 0x000C to CONTROL starts a
run that compares every read with the inverse of the data background, so
that it ends with BIST_FAIL at 0x01FF and BIST_PASS low. The choice is
taken when core control accepts the BIST_START and holds until the next
accepted one, and ``rst_n`` clears it. CONTROL bit 3 and REVISION exist
wherever REVISION reads nonzero. The test program reads REVISION first,
and where it reads nonzero it makes a plain run, an injected run and a
plain run again (interface specification, section 6).

8. Board loads
==============

Every output is timed into a 10 pF board load, in both modes, and every
input is driven with a 1 ns transition. The 21 outputs (``tx_clk``,
``tx_data[15:0]``, ``tx_valid``, ``tx_sym``, ``spi_miso`` and ``irq``) use
sg13g2_IOPadOut30mA. The Liberty limit on its pad pin (2.6 pF at the slow
corner, 9.7 pF at the fast corner) lies below the 10 pF load, while its
delay tables reach 30 pF. The 21 loaded pad pins are therefore listed as
macro pins in the project's sign-off configuration, so that sign-off holds
their load to the range of the delay tables in place of the pin limit. A
board load above 10 pF lies outside what is signed off.

9. Process-monitor square
=========================

The south-west corner of the core is reserved for the fab's process monitor
and its probe pads. The square is 446.88 um on a side, a fifth of the core
width rounded up to a multiple of both track pitches. Its lower-left corner
is the core origin, 403.20 um from the die's west edge and 404.46 um from
its south edge, so it spans x from 403.20 to 850.08 um and y from 404.46 to
851.34 um.

Nothing of the design lies in the square on any layer. It holds no row,
cell, wire, via, supply grid, metal fill or pin, it carries placement and
routing blockages on every routing and cut layer, and the Metal1 rails stop
at the row ends outside it. The project's floorplan check fails on any
shape of the GDS in the square other than the prBoundary and
EdgeSeal.boundary markers, which cover the whole die (project checks
document, section 3).

10. Metal-only changes
======================

10.1 Release 1.2
----------------

Release 1.2 is release 1.1's layout with one metal-only change, eco1, made
with spare cells that release 1.1 already carries. Every cell, its place,
the decap and fill cells, the pads and the outline are those of release
1.1, so that only the masks listed below differ. The change adds CONTROL
bit 3 (BIST_INJECT, section 7) and the read-only REVISION register at 0x10,
which reads 0x0001 (metal revision 1, base-layer revision 0).

The masks were compared layer by layer between the two GDS files
(``make check-eco1`` at release 1.2's commit, a78cb5b). Each layer that changed is listed in the table
below with its count of changed polygons. The fill layers change because
the stream fills again around the new wires.

=============  ========  ================
Layer          GDS       Changed polygons
=============  ========  ================
Metal1         8/0       12
Via1           19/0      44
Metal2         10/0      141
Metal2 fill    10/22     138
Via2           29/0      161
Metal3         30/0      91
Metal3 fill    30/22     218
Via3           49/0      34
Metal4         50/0      16
Metal4 fill    50/22     1,786
=============  ========  ================

No other layer changed: none of the base layers, and none from Metal5 up
(Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2), so the grid, the
macro straps and the pad connections keep their wires. The new and
changed nets (28 routed, 30 rerouted in all) lie on Metal1 to Metal4.

The change uses twelve spare cells, eight of group spare_eco5 (every cell
but its buffer) and four of group spare_12 (the inverter, NAND, NOR and
AOI cells). The other 87 groups are untouched, and 789 spare cells are
left. Every cell of the design lies within 150 um of a spare cell left
(133.6 um at most, at ``hold10947``). The BIST_INJECT state is the spare
flop ``spare_eco5_sg13g2_dfrbpq_1`` on the clock leaf
``clknet_5_26__leaf_core_clk_regs``, which also clocks BIST_START's
register and had five sinks. A spare flop has no scan input, so this one
is off the scan chains and is not loaded or observed by scan test. The
four chains are those of release 1.1 (section 6.1), and the project's
scan check names the flop as its one exception.

10.2 Metal revision cells
-------------------------

From base revision 1 on, the metal revision field of REVISION (bits 3:0)
is driven by four low tie cells of its own in the register file, each with
a high tie cell that drives nothing in the same row against it. The cells
are firm from the placement stage on, so no later stage moves them. They
are listed in the table below with their place in run pallene-28 (the
lower-left corner of the low tie cell, in um from the die origin) and the
read multiplexer gate that each bit drives.

=====  ================================  ================================  ==================  =========================
Bit    Low tie (drives the bit)          High tie (spare)                  Place, um           Load
=====  ================================  ================================  ==================  =========================
0      ``u_metal_revision_lo_0``         ``u_metal_revision_hi_0``         (1819.68, 1598.94)  ``_42970_`` (a22oi_1) B2
1      ``u_metal_revision_lo_1``         ``u_metal_revision_hi_1``         (1811.52, 1583.82)  ``_42954_`` (a221oi_1) B2
2      ``u_metal_revision_lo_2``         ``u_metal_revision_hi_2``         (1797.60, 1591.38)  ``_42932_`` (a221oi_1) B2
3      ``u_metal_revision_lo_3``         ``u_metal_revision_hi_3``         (1785.60, 1583.82)  ``_42921_`` (a221oi_1) B2
=====  ================================  ================================  ==================  =========================

The instance names carry the prefix ``u_core.u_reg_file.``, and the net of
bit N is ``u_core.u_reg_file.metal_revision[N]``. The load gates' names
are synthesis names of this layout and change with any new synthesis.

In run pallene-28 the nets of bits 0, 1 and 3 run on Metal1 and Metal2
alone, and the net of bit 2 climbs to Metal3 for 4.3 um between its two
Via2 cuts. Each high tie lies 1.92 um east of its low tie, against it in
the same row.

A metal-only change sets bit N to 1 with one edit at the pair. The wire of
the bit's net is cut at the low tie's L_LO pin, and the high tie's L_HI
pin is joined to the net by a Metal2 segment over the two cells with a
Via1 onto L_HI. The low tie then drives nothing, as the high tie did
before. No cell is added or moved, and only Metal1, Via1 and Metal2
change, since bit 2's Metal3 segment and its Via2 cuts stay in place. The change steps the metal revision in the same edit, without an
address decode or a tap on the request bus.

11. Open items
==============

This section lists what the sign-off record of the release run leaves
open. Release 1.2 (run pallene-26, commit 60c9969, released as commit
a78cb5b) is not signed off.
On its build the
sign-off of ``pallene-eco1`` with the record renewed from that build is
``SIGNOFF OPEN``, and its release run fails the one open row. Release 1.1 (run pallene-23, commit f1b9443) and
release 1.0.1 (run pallene-16, commit c31c978) had the verdict
``SIGNOFF OPEN`` on their builds, and their release runs failed the one
open row, since the release bars allow nothing open.

* The sign-off command's routing check counts the 43 signal ports on the
  bond pads' TopMetal2 as wires above Metal5. No signal wire is routed
  above Metal5, and the project's floorplan check stands in for the item.
  The row is open against the command itself (``signoff/pending``).
* The reference model misses one of its own property checks: for a 20 dB
  step of the SNR, the noise floor steps by 17.0 dB against a window of
  20 +- 2 dB, since band-edge leakage holds the floor at high SNR
  (``signoff/pending``). The chip bench, which compares the chip's outputs
  with the model's vectors, passes.
* The clock tree misses two of the plan's figures: ``clk`` arrives
  4.23 ns after its pad at the slow corner on the mean, against 2.5 ns,
  and the design holds 908 hold cells against 637. About half of the
  functional ones stand ahead of SRAM inputs, which the macros' early
  clock, about 0.2 ns at the fast corner, does not cover (record of the
  hold cells of the sized tree). Tree and balance cells
  take 35,987 um2 (at most 37,350), and timing, clock-pin slew, every
  clock net's transition (0.217 ns worst, against 0.3 ns) and the port
  registers' windows are met with this tree.
* The metal-only change misses its target that no path off the new cells
  lose more than 20 ps against release 1.1. A register output that the
  change taps now also drives a spare gate 50 to 110 um away, and its
  other paths lose up to 235 ps (``u_core.req_addr[0]_reg/SCD`` at the
  slow corner), while a few endpoints near the new wires lose up to
  34 ps. Every path still meets timing, with more than 2 ns of setup slack
  on each of these, and the fast-corner hold margin of +0.017 ns is
  unchanged (record of the trial layouts of eco1).
* The reset of the BIST_INJECT flop cannot be seen from the pins, since
  every run loads the flop when its BIST_START is accepted. The sign-off
  equivalence and rtl checks compare its reset with the RTL's.
* Every release was streamed with a fill that breaks the kit's extra
  rule GFil.j (GatPoly fill must reach at least 0.18 um past any edge of
  Activ fill that it covers). Releases 1.0 to 1.2 were streamed with Activ and GatPoly fill
  tiles placed apart, so GatPoly tiles end on or near Activ tiles, and
  their sign-off runs left the kit's extra rules out. The same fill on a
  stream of main's routed database (run pallene-35) gave 27,610 such
  places. The releases' own GDS files were not checked, since their
  builds are gone; the count is the same fill's on another layout. Main's
  stream now crosses each Activ fill tile with GatPoly strips that run
  past it (physical design, section 5), and its sign-off runs the
  extra rules.

Base revision 1 (run pallene-28, commit 8b401d1) and the clock tree
revision of release 2.0 on it are not releases. The latest layout, run
pallene-34 with the merge fix (runs pallene-33 and pallene-34), closes
the hold endpoint and the slow clock pins that release 1.1's flow left on
base revision 1, and meets clk's mean (2.08 ns) and span (0.426 ns), the
tree levels (8), the hold cells (101), the clock pins' slew (134 ps), the
clock power (4.53 mW) and the setup margin (+0.227 ns) of the plan. It
misses the shift-mode span (0.519 ns, the receive reset synchronizer) and
the shift-mode hold margin on the SPI input ``spi_mosi`` (+0.037 ns),
and its sign-off is SIGNOFF OPEN on the routing and electrical tool rows
(run record of pallene-33 and pallene-34). Until a release run meets its
targets, the integration figures above stay release 1.2's.

Release 1.0 (run pallene-11, commit 8cd5fc5) had the verdict
``SIGNOFF FAIL``: shift-mode hold at the fast corner, two SRAM address
pins' slew, one scan flop's load and one Metal2 density window missed.
Each is closed in release 1.0.1.
