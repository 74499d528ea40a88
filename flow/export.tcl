# ============================================================================
# export.tcl : DEF and Verilog of a stage database
# ============================================================================

read_db $::env(DATABASE)

write_def $::env(DEF)
write_verilog $::env(VERILOG)
