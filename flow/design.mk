# memories
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# outline
# Frozen at RTL freeze, as derived in pdet floorplan and clocking, section Outline.
DIE_AREA = 0 0 2727.36 1818.18
CORE_AREA = 10.08 11.34 2717.28 1806.84
