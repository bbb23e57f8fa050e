# ============================================================================
# check_rtl_read.tcl: RTL and netlist as flat designs for pairing
# ============================================================================

yosys -import

set work       $::env(RTL_CHECK_WORK)
set top        $::env(RTL_CHECK_TOP)
set netlist    $::env(RTL_CHECK_NETLIST)
set clock_gate $::env(RTL_CHECK_CLOCK_GATE)
set cell_lib   $::env(RTL_CHECK_CELL_LIB)
set box_libs   $::env(RTL_CHECK_BOX_LIBS)
set rtl_files  $::env(RTL_CHECK_FILES)

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

foreach lib $box_libs {
    read_liberty -lib $lib
}
read_verilog $clock_gate

# The same front end and defines as synthesis
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

yosys proc
flatten -noscopeinfo
hierarchy -top $top
memory -nomap
memory_map
opt_clean
setattr -unset src
write_json $work/rtl.json
design -save rtl

# Registers that synthesis merges, finds constant or drops as copies of a
# sign bit, and the codes of the state machines that it recodes, all as
# Yosys finds them on the RTL, are the hints for the pairing
opt -full
wreduce
peepopt
opt -full
techmap
opt -full
write_json $work/rtl_merged.json

design -load rtl
opt -nodffe -nosdff
fsm -fm_set_fsm_file $work/encodings.txt

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

design -reset
read_liberty -lib $cell_lib
foreach lib $box_libs {
    read_liberty -lib $lib
}
read_verilog -overwrite $clock_gate
read_verilog $netlist
hierarchy -check -top $top

setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
hierarchy -top $top
opt_clean
setattr -unset src
write_json $work/netlist.json

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

design -reset
read_liberty -ignore_miss_func $cell_lib
write_json $work/cells.json
