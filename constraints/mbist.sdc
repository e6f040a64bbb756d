source [file join [file dirname [info script]] func.sdc]

# while the bist owns a bank, its arbiter holds the macro's functional MEN low, so only the BIST ports of the
# macros are checked in this mode
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] -filter "name == A_MEN || name == B_MEN"]
