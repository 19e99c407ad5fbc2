# ============================================================================
# timing.txt
# Point edits of the functional ECO session
# ============================================================================

# The strict antenna check on pallene-33's GDS read a cumulative ratio of
# 201.0 against 200 from Metal4 up at this scan data pin: the scan link
# from u_core.u_echo_list.slot_delay[0][30]_reg reaches the gate on Metal2
# (a ratio of 194.3 on that layer alone) before the driver's diffusion
# joins it. The router, which counts that diffusion on every layer, passed
# the net, and so did sign-off's antenna check.
diode u_core.u_twiddle_gen.x_upper[9]_reg/SCD
