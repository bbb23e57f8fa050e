# ============================================================================
# check_utilization.tcl: cells, taps and macros over the core area
# ============================================================================

set database $::env(UTIL_DB)
set limit    [expr {[info exists ::env(UTIL_LIMIT)] ? $::env(UTIL_LIMIT) : ""}]

if {$limit ne "" && ![string is double -strict $limit]} {
    puts "FAIL  check-utilization  limit '$limit' is not a number"
    exit 1
}
if {![file exists $database]} {
    puts "FAIL  check-utilization  $database does not exist"
    exit 1
}
if {[catch {read_db $database} message]} {
    puts "FAIL  check-utilization  $database cannot be read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  check-utilization  $database holds no block"
    exit 1
}

# ----------------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------------

# Fill and decap cells take the free space, so they are listed but not
# counted; pads and bond pads lie outside the core
set kinds {cells taps macros fill}
foreach kind $kinds {
    set count($kind) 0
    set area($kind)  0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[string match BLOCK* $type]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind taps
    } elseif {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {[$master isCore]} {
        set kind cells
    } else {
        continue
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0.0} {
    puts "FAIL  check-utilization  $database has no core area"
    exit 1
}
set used        [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "  standard cells    %7d  %12.1f um2" $count(cells) $area(cells)]
puts [format "  taps and caps     %7d  %12.1f um2" $count(taps) $area(taps)]
puts [format "  macros            %7d  %12.1f um2" $count(macros) $area(macros)]
puts [format "  fill and decap    %7d  %12.1f um2  not counted" $count(fill) $area(fill)]
puts [format "  core              %.2f x %.2f um  %12.1f um2" \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$limit eq ""} {
    puts [format "PASS  check-utilization  %.2f %% of the core, no limit given" $utilization]
    exit 0
}
set verdict [expr {$utilization <= $limit ? "PASS" : "FAIL"}]
puts [format "%s  check-utilization  %.2f %% of the core, limit %s %%" $verdict $utilization $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
