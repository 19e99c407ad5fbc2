# ============================================================================
# connections.txt
# Spare cells and connections of the metal-only change eco1
# ============================================================================

# Each row connects one pin to a net. A net named eco1_* is new, any other
# is release 1.1's. A spare input named here leaves its tie net by a metal
# cut, and the other spare inputs stay tied low. Group spare_eco5 lies
# among the register file, core control and the BIST compare, and group
# spare_12 next to core control's mode register.

# instance                 pin      net

# BIST_INJECT, taken when core control accepts BIST_START (mode RUN or HOLD)
spare_12_sg13g2_inv_2      A        u_core.u_core_ctrl.mode[1]
spare_12_sg13g2_inv_2      Y        eco1_mode_run_hold
spare_eco5_sg13g2_nand2_2  A        u_core.bist_start_cmd
spare_eco5_sg13g2_nand2_2  B        eco1_mode_run_hold
spare_eco5_sg13g2_nand2_2  Y        eco1_accept_n
spare_eco5_sg13g2_mux2_1   A0       u_core.req_wdata[3]
spare_eco5_sg13g2_mux2_1   A1       eco1_bist_inject
spare_eco5_sg13g2_mux2_1   S        eco1_accept_n
spare_eco5_sg13g2_mux2_1   X        eco1_bist_inject_next
spare_eco5_sg13g2_dfrbpq_1 D        eco1_bist_inject_next
spare_eco5_sg13g2_dfrbpq_1 CLK      clknet_5_26__leaf_core_clk_regs
spare_eco5_sg13g2_dfrbpq_1 RESET_B  net6820
spare_eco5_sg13g2_dfrbpq_1 Q        eco1_bist_inject

# Inverted compare
spare_eco5_sg13g2_xor2_1   A        u_core.u_mbist.check_bit[1]
spare_eco5_sg13g2_xor2_1   B        eco1_bist_inject
spare_eco5_sg13g2_xor2_1   X        eco1_expect_bit
fanout8152                 A        eco1_expect_bit

# REVISION at 0x10 reads 0x0001
spare_12_sg13g2_nor2_2     A        u_core.req_addr[0]
spare_12_sg13g2_nor2_2     B        u_core.req_addr[1]
spare_12_sg13g2_nor2_2     Y        eco1_address_01_low
spare_12_sg13g2_a21oi_1    A1       u_core.req_addr[2]
spare_12_sg13g2_a21oi_1    A2       u_core.req_addr[2]
spare_12_sg13g2_a21oi_1    B1       u_core.req_addr[3]
spare_12_sg13g2_a21oi_1    Y        eco1_address_23_low
spare_12_sg13g2_nand2_2    A        eco1_address_01_low
spare_12_sg13g2_nand2_2    B        eco1_address_23_low
spare_12_sg13g2_nand2_2    Y        eco1_address_low_set
spare_eco5_sg13g2_nor2_2   A        u_core.req_addr[5]
spare_eco5_sg13g2_nor2_2   B        u_core.req_addr[6]
spare_eco5_sg13g2_nor2_2   Y        eco1_address_56_low
spare_eco5_sg13g2_a21oi_1  A1       eco1_address_56_low
spare_eco5_sg13g2_a21oi_1  A2       u_core.req_addr[4]
spare_eco5_sg13g2_a21oi_1  Y        eco1_address_high_n
spare_eco5_sg13g2_inv_2    A        u_core.u_reg_file.read_data[0]
spare_eco5_sg13g2_inv_2    Y        eco1_read_data_n
spare_eco5_sg13g2_o21ai_1  A1       eco1_address_low_set
spare_eco5_sg13g2_o21ai_1  A2       eco1_address_high_n
spare_eco5_sg13g2_o21ai_1  B1       eco1_read_data_n
spare_eco5_sg13g2_o21ai_1  Y        eco1_read_data
u_core.rsp_rdata[0]_reg    D        eco1_read_data
