# ============================================================================
# check_rtl_prove.tcl: the miter as an AIG for ABC
# ============================================================================

yosys -import

set work     $::env(RTL_CHECK_WORK)
set cell_lib $::env(RTL_CHECK_CELL_LIB)

read_liberty -ignore_miss_func $cell_lib
read_json $work/miter.json
hierarchy -check -top miter
flatten -noscopeinfo
hierarchy -top miter
techmap
opt_clean
tee -q -o $work/miter.check check

# Undefined values of the RTL read as 0, as synthesis sets them
setundef -zero
aigmap
write_aiger -map $work/miter.map $work/miter.aig
