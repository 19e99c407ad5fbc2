# ============================================================================
# func.sdc
# Functional mode constraints of the Pallene-CE chip
# ============================================================================

set core_period 10.0
set rx_period   10.0
set spi_period  40.0
set board_load  10.0
set pad_slew    1.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name rx_clk  -period $rx_period   [get_ports rx_clk]
create_clock -name spi_sck -period $spi_period  [get_ports spi_sck]

# The transmit clock is the core clock forwarded through its pad
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 1 \
    [get_ports tx_clk]

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the test clock muxes pass rx_clk and spi_sck, and the
# reset synchronizers drive their domains
set_case_analysis 0 [get_ports test_mode]

# Functional mode: every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan data inputs are dead while scan_en is held at 0, and the chains link
# registers of clocks that are asynchronous here. Every link is bounded
# like a crossing, and shift mode times it on the one test clock, hold
# included. The hold cut is proved by the floorplan check's scan item,
# which fails unless the select pin of every scan flop is on the scan_en
# net, so no scan data pin is ever selected in this mode.
set scan_data [get_pins */SCD]
set_max_delay 10.0 -ignore_clock_latency -to $scan_data
set_false_path -hold -to $scan_data

# Each chain takes its scan data from an rx_data pad through a latch open
# while clk is high (flow/scan.tcl), which feeds only the head flop's scan
# data pin. Under scan_en at 0 that pin is never selected (the proof
# above), so the latch's input is a crossing whose value is never used:
# it is bounded like the scan data pins, and its hold is cut by the same
# proof.
set chain_heads [get_ports {rx_data[0] rx_data[1] rx_data[2] rx_data[3]}]
set head_latches [get_pins scan_head_latch_*/D]
set_max_delay 10.0 -ignore_clock_latency -from $chain_heads -to $head_latches
set_false_path -hold -from $chain_heads -to $head_latches

# ----------------------------------------------------------------------------
# Derates and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# Every clock net's transition is bounded, gate and pad outputs included,
# and not only at the registers' clock pins: an edge this slow is where
# on-chip variation and noise act most (0.82 ns at a clock gate's output on
# run pallene-16, which no bound judged)
set_max_transition 0.3 -clock_path [all_clocks]

# Data nets are bounded well below the library's 2.5 ns, so that placement
# buffers or sizes heavy register outputs (base revision 1's worst setup
# path started at a flop driving 0.25 pF with a 1.57 ns edge). The bound is
# set on the design, since repair reads no clock's data-path limit. The pad
# pins that face the board carry its load or its edge, which no cell of
# the design sets, and are listed for sign-off as pins held to their tables.
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

set_input_transition $pad_slew [all_inputs]
set_load $board_load [all_outputs]

# ----------------------------------------------------------------------------
# Receive bus
# ----------------------------------------------------------------------------

set rx_inputs [get_ports {rx_data[*] rx_valid rx_sym}]
set_input_delay -clock rx_clk -max 4.5 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# ----------------------------------------------------------------------------
# Transmit bus
# ----------------------------------------------------------------------------

set tx_outputs [get_ports {tx_data[*] tx_valid tx_sym}]
set_output_delay -clock tx_clk -max 4.0 $tx_outputs
set_output_delay -clock tx_clk -min 0.0 $tx_outputs

# ----------------------------------------------------------------------------
# SPI
# ----------------------------------------------------------------------------

set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -max 18.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0  $spi_inputs

set_output_delay -clock spi_sck -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Reset and interrupt
# ----------------------------------------------------------------------------

# rst_n is asynchronous to every clock. The bound covers the first stages
# of the reset synchronizers and the registers that rst_n clears directly
# (FIFO pointers, synchronizers, SPI handshake and register file).
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host samples with its own clock
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# ----------------------------------------------------------------------------
# Receive FIFO crossings
# ----------------------------------------------------------------------------

set rx_port u_core.u_rx_port

# Gray-coded pointers change one bit a step, so a skew under one period
# keeps every sampled value a valid pointer; 8 ns leaves margin for it.
set write_pointer_sync [get_pins $rx_port.u_write_sync.stage*/D]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to $write_pointer_sync
set_false_path -hold -to $write_pointer_sync

# The read pointer returns to the receive domain under the same bound. It
# steps one Gray code bit at a time, except in the first cycle of a drop,
# when it jumps to the synchronized write pointer and can be taken torn.
# The receive side ignores the fill level while drop_rx is set, and the
# drop bound below makes drop_rx arrive first.
set read_pointer_sync [get_pins $rx_port.u_read_sync.stage*/D]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_sync
set_false_path -hold -to $read_pointer_sync

# A word is written on the rx_clk edge that moves the write pointer. The
# core samples it two clk cycles after the pointer synchronizer's first
# stage takes that step, so a 10 ns bound leaves a clk cycle of margin.
set fifo_words [get_cells $rx_port.store_*]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# The drop level enters the receive domain through a synchronizer. It
# rises a clk cycle before the read pointer's jump, and the 5 ns bound
# brings it to the first stage about 5 ns ahead of any pointer bit. An
# rx_clk edge that finds drop changing then finds no pointer bit changing,
# so drop_rx is never taken later than a torn pointer.
set drop_sync [get_pins $rx_port.u_drop_sync.stage*/D]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk] -to $drop_sync
set_false_path -hold -to $drop_sync

# Overflow and protocol-error toggles enter the core through a synchronizer
set event_sync [get_pins $rx_port.u_event_sync.stage*/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks rx_clk] -to $event_sync
set_false_path -hold -to $event_sync

# ----------------------------------------------------------------------------
# SPI handshake crossings
# ----------------------------------------------------------------------------

set spi_port u_core.u_spi_port

# The request toggle enters the core through a synchronizer
set request_sync [get_pins $spi_port.u_req_sync.stage*/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to $request_sync
set_false_path -hold -to $request_sync

# The acknowledge toggle returns to the frame logic through a synchronizer
set acknowledge_sync [get_pins $spi_port.u_frame.u_ack_sync.stage*/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -to $acknowledge_sync

# Held request fields are loaded on the spi_sck edge that flips the request
# toggle. The core samples them two clk cycles after the request
# synchronizer's first stage takes the toggle, so a 10 ns bound leaves a
# clk cycle of margin.
set held_request [get_cells $spi_port.*held_*]
set_max_delay 10.0 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Read data is held in the core domain until the acknowledge has crossed
# back, so the frame logic samples a settled word.
set read_hold [get_cells $spi_port.rdata_hold*]
set_max_delay 10.0 -ignore_clock_latency -from $read_hold -to [get_clocks spi_sck]
set_false_path -hold -from $read_hold -to [get_clocks spi_sck]
