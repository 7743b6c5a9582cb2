# memories
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# outline
# Release 2.0's outline, as derived in pdet floorplan and clocking, section Outline.
DIE_AREA = 0 0 2556.96 1704.78
CORE_AREA = 10.08 11.34 2546.88 1693.44
PLACE_UTILIZATION = 0.725
