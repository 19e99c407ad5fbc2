# ============================================================================
# scan_exceptions.txt
# Flops of eco1 that are off the scan chains
# ============================================================================

# A spare dfrbpq has no scan input, and a mux ahead of it would be no scan
# cell to the chain trace, so the flop stays off the chains.
spare_eco5_sg13g2_dfrbpq_1 BIST_INJECT state, a spare flop with no scan input
