# Usage: openroad -exit scripts/check_layout.tcl, with CHECK_LEVEL and CHECK_DEF set
# Checks a placed or routed level against its settings: utilization, macro orientation and
# keep-outs, pin sides, barred macros, routing layers and scan chains.
set level $::env(CHECK_LEVEL)
source flow/${level}_settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
    puts "check_layout: $text"
    incr ::faults
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign $check_utilization low high
if {$utilization < $low || $utilization > $high} {
    fault "utilization [format %.3f $utilization] outside $low to $high"
}
puts "check_layout: utilization [format %.3f $utilization]"

# MACROS
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *256x128* [$master getName]]} {
        fault "[$inst getName] is a [$master getName], which the design may not use"
    }
    if {![$master isBlock]} continue
    if {[$inst getOrient] ni $macro_orientations} {
        fault "[$inst getName] is placed [$inst getOrient]"
    }
    set box [$inst getBBox]
    set halo [expr {int($macro_halo * $micron)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [[$other getMaster] getType] ne "CORE"} continue
        set cell [$other getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            fault "[$other getName] lies in the keep-out of [$inst getName]"
        }
    }
}

# PIN SIDES
set die [$block getDieArea]
foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
        set found 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            incr found
            set box [$bterm getBBox]
            set on_side [switch $side {
                left   { expr {[$box xMin] == [$die xMin]} }
                right  { expr {[$box xMax] == [$die xMax]} }
                bottom { expr {[$box yMin] == [$die yMin]} }
                top    { expr {[$box yMax] == [$die yMax]} }
            }]
            if {!$on_side} {
                fault "pin [$bterm getName] is not on the $side side"
            }
        }
        if {!$found} {
            fault "no pin matches $pattern"
        }
    }
}

# ROUTING LAYERS
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin [$bterm getName] lies above $signal_top_layer"
            }
        }
    }
}
set high_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 7} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            incr high_nets
            break
        }
    }
}
if {$high_nets} {
    fault "$high_nets signal nets run above $signal_top_layer"
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers and inverters to the next scan
# flop's SI pin, and must end on its scan output.
proc next_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match SDF* $name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $name]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDF*]]
if {[info exists scan_chains] && $flops} {
    set lengths {}
    set plain [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] DFF*]
    if {[llength $plain]} {
        fault "[llength $plain] flops are not scan flops"
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            fault "no port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set end ""
        while {1} {
            set loads [lsearch -all -inline -not -index 0 [next_loads $net] none]
            set flop_loads [lsearch -all -inline -index 0 $loads flop]
            set port_loads [lsearch -all -inline -index 0 $loads port]
            if {[llength $flop_loads] > 1} {
                fault "chain $chain forks after $length flops"
                break
            }
            if {[llength $flop_loads] == 1} {
                incr length
                set net [[[lindex $flop_loads 0 1] findITerm QN] getNet]
                if {$length > $flops} { fault "chain $chain loops"; break }
                continue
            }
            set end [lindex $port_loads 0 1]
            break
        }
        if {$end ne "scan_out\[$chain\]"} {
            fault "chain $chain ends on '$end' after $length flops"
        }
        lappend lengths $length
    }
    if {[llength $lengths] == $scan_chains} {
        set total [tcl::mathop::+ {*}$lengths]
        if {$total != $flops} {
            fault "chains hold $total of $flops scan flops"
        }
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        if {$shortest == 0 || $longest > 1.1 * $shortest} {
            fault "chains are not balanced within 10%: $lengths"
        }
        puts "check_layout: chains of [join $lengths {, }] flops"
    }
}

if {$faults} {
    puts "check_layout: $faults faults"
    exit 1
}
puts "check_layout: $level passed"
