# ============================================================================
# pallene.toml
# Sign-off configuration of the Pallene-CE chip
# ============================================================================

include = "signoff/pallene.limits.toml"
design  = "design.json"

# The kit's extra rules run in the drc check (section Decks) and take more
# than an hour on this die, so every tool's time-out is doubled
patience = 2

# The flow's build folder; a trial layout elsewhere is judged with
# -D build=FOLDER
[vars]
build  = "build/pallene"
window = "tap"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Corners, with the pad ring's Liberty
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan flops are swapped in and stitched by the placement stage"

# Scan shift at 25 MHz against clk, chains on rx_data[3:0] and tx_data[3:0]
[[timing.port]]
name      = ["rx_*", "tx_*", "spi_*", "scan_en", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000.0

# Lockup latches join the scan chains where they change clock branch
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "scan lockup latches, open while the launching clock is low"

# Each chain's scan input is latched on the falling clk edge
[[allow]]
what   = "latch"
names  = ["scan_head_latch_*"]
reason = "scan input latches at the chain heads, open while clk is high, so that the tester may change a scan input at the clk edge"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers, so every register takes
# rst_n directly. The tester releases it with clk stopped.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "reset bypass in test mode, released by the tester while clk is stopped"

# Functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_core_reset_sync.*", "u_core.u_rx_reset_sync.*"]
modes  = ["func"]
reason = "the core and receive domains leave reset through their own synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_port.*", "core_spi_miso_reg"]
modes  = ["func"]
reason = "spi_sck is idle at reset release, since the first frame must start after rst_n has risen (interface specification, section 2)"

# The chain head latches read rx_data in functional mode, and feed only
# scan data pins, which scan_en at 0 never selects (functional SDC,
# section Scan chains)
[[crossing]]
scheme = "other"
from   = ["rx_data[0]", "rx_data[1]", "rx_data[2]", "rx_data[3]"]
modes  = ["func"]
reason = "scan data into the chain head latches, read only by scan data pins that scan_en at 0 never selects; bounded at 10 ns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx_port.u_write_sync.d*", "u_core.u_rx_port.read_gray*", "u_core.u_rx_port.read_count*"]
reason = "FIFO pointers in Gray code, one bit a step; the read pointer jumps only in the first cycle of a drop, and drop, bound at 5 ns against 8 ns, reaches the receive side first and masks the fill level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.drop_reg", "u_core.u_rx_port.overflow_toggle_reg", "u_core.u_rx_port.protocol_toggle_reg",
          "u_core.u_spi_port.ack_toggle_reg", "u_core.u_spi_port.req_toggle_reg"]
reason = "drop level and event, request and acknowledge toggles; drop rises a clk cycle before the read pointer jumps"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_rx_port.store_*"]
reason = "FIFO words are written on the rx_clk edge that moves the write pointer; the core samples a word two clk cycles after the pointer synchronizer's first stage takes that step, against a 10 ns bound"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_port.held_*"]
reason = "request fields load on the spi_sck edge that flips the request toggle and are held until its acknowledge; the core samples them two clk cycles after the toggle synchronizer's first stage takes it, against a 10 ns bound"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_port.rdata_hold*"]
reason = "read data is held until the acknowledge toggle has crossed back to the frame logic"

# ----------------------------------------------------------------------------
# Board load on the output pads
# ----------------------------------------------------------------------------

# The 30 mA output pad's pin limit (2.6 pF slow, 9.7 pF fast) lies below the
# 10 pF board load, while its tables reach 30 pF
[[timing.macro_pin]]
name   = ["u_pad_tx_clk/pad", "u_pad_tx_data_*/pad", "u_pad_tx_valid/pad", "u_pad_tx_sym/pad",
          "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "10 pF board load on the output pads, inside the pad's own tables"

# The constraints' data-net transition bound stops short of the input
# pads, which take the board's edge from the constraints' input transition
[[timing.macro_pin]]
name   = ["u_pad_clk/pad", "u_pad_rst_n/pad", "u_pad_rx_clk/pad", "u_pad_rx_data_*/pad", "u_pad_rx_valid/pad",
          "u_pad_rx_sym/pad", "u_pad_spi_sck/pad", "u_pad_spi_cs_n/pad", "u_pad_spi_mosi/pad",
          "u_pad_test_mode/pad", "u_pad_scan_en/pad"]
reason = "input pads facing the board, whose edge the board sets, outside the constraints' 1.0 ns data-net bound"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# The tap tracker pass with data carriers streaming is the peak window. The
# twiddle macro is idle there, so its access power is added by hand.
[power]
workload = "test=workload"
from_ns  = "${window}_start_ns"
to_ns    = "${window}_end_ns"
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 3.6

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules (its maximal deck: the fill rules AFil.a to AFil.i
# and GFil.a to GFil.j among them) run in every sign-off run, although they
# take over an hour on a 3 mm die. A --release of over 10,000 cells leaves
# them out, so the release run's make signoff is what judges them.
[decks]
extra_rules = true

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# Data symbols back to back after the merge symbol, with the receive edge
# after the merge symbol's last beat placed just after a clk edge
[[extra_bench]]
top      = "merge_gap_tb"
files    = ["tb/pallene_tb_pkg.sv", "tb/spi_master.sv", "tb/rx_driver.sv", "tb/tx_monitor.sv", "tb/merge_gap_tb.sv"]
plusargs = ["+first_offset=-2 +last_offset=2", "+case=wrong_decision +first_offset=-1 +last_offset=1"]
