# ============================================================================
# write_grid_def.tcl: DEF of a stage's database, for streaming its grid
# ============================================================================

# TOPMETAL2_DB: the database; TOPMETAL2_DEF: the DEF to write
read_db $::env(TOPMETAL2_DB)
if {[llength [[ord::get_db_block] getNets]] == 0} {
    error "$::env(TOPMETAL2_DB) holds no net"
}
write_def $::env(TOPMETAL2_DEF)
