# SCAN STITCH
# Chains are cut from the placed flops in bands of equal count, and each band is walked in a
# serpentine, so that every scan wire runs to a neighbour.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan stitch: $count scan flops for $scan_chains chains"
}
# With scan_bands north, the bands are columns from west to east instead, each walked from its
# north row and from the end nearer its scan input, so that a chain starts beside its input on
# the north edge.
set north [expr {[info exists scan_bands] && $scan_bands eq "north"}]
set flops [lsort -integer -index [expr {$north ? 1 : 2}] $flops]
set row_step [expr {int(0.54 * [$block getDbUnitsPerMicron])}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $flops $first $last]

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        error "scan stitch: no port scan_in\[$chain\]"
    }

    # Serpentine order: rows of about a flop height, alternating direction
    set rows {}
    foreach flop $band {
        dict lappend rows [expr {[lindex $flop 2] / $row_step}] $flop
    }
    set order {}
    set reverse 0
    set row_keys [lsort -integer [dict keys $rows]]
    if {$north} {
        set row_keys [lreverse $row_keys]
        set pin [$scan_in getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set top_row [lsort -integer -index 1 [dict get $rows [lindex $row_keys 0]]]
        set reverse [expr {abs([lindex $top_row end 1] - $pin_x) < abs([lindex $top_row 0 1] - $pin_x)}]
    }
    foreach row $row_keys {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {$reverse} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
        set reverse [expr {!$reverse}]
    }
    set previous [$scan_in getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Chain output: the RTL ties it low, so the tie goes and the port moves to the last QN.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        error "scan stitch: no port scan_out\[$chain\]"
    }
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL" && $old_net ne $previous} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    lappend lengths [llength $order]
}
puts "scan stitch: chains of [join $lengths {, }] flops"
