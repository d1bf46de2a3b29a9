# SCAN SWAP
# Every flop becomes the scan flop of the same drive and edge. The scan flops have only QN,
# like the flops they replace, so the function is unchanged and the chains invert.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} scan_name]} continue
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $name"
    }
    # The scan flop has two more pins, so the instance is made anew under the same name.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
set plain [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match ASYNC_DFF* $master]} { set master } else continue
}]
if {[llength $plain]} {
    error "scan swap: flops without a scan twin: [lsort -unique $plain]"
}
puts "scan swap: $swapped flops"
