# ============================================================================
# virus_power.tcl: typical-corner power of each virus window (OpenSTA)
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries and netlist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $::env(VIRUS_NETLIST)
link_design tca_chip
read_sdc flow/sdc/func.sdc

# Windows
for {set window 0} {$window < $::env(VIRUS_WINDOWS)} {incr window} {
    read_saif -scope tca_chip_tb/tca_chip_tb/dut $::env(VIRUS_WORK)/window_$window.saif
    if {$window == 0} {
        report_activity_annotation
    }
    puts "window $window"
    report_power -digits 6
}
