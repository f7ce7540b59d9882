# ============================================================================
# gsu_top_hold.sdc : top constraints for hold repair at one corner
# ============================================================================

source [file join [file dirname [info script]] gsu_top_func.sdc]

# ----------------------------------------------------------------------------
# Vault ports
# ----------------------------------------------------------------------------

# The vault ports are wires to the partition pins, and the partition repairs
# hold on them against the same budget. Repaired again here, their hold
# cells stood in the channels between the partitions, and their nets crossed
# the partitions on M6 (most of the global route overflow of run r09f).
set_false_path -hold -from [get_ports vault*_rd_*]
set_false_path -hold -to [get_ports "vault*_cmd_* vault*_wr_*"]
