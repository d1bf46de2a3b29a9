# Usage: openroad -exit -no_init scripts/check_layout.tcl, with CHECK_LEVEL and CHECK_DEF set
# and the level's LEF lists in TECH_LEF, CELL_LEFS, MACRO_LEFS and BLOCK_LEFS.
# CHECK_CHAINS_ONLY=1 prints the level's scan chains and stops, for the level above.
package require json

set level $::env(CHECK_LEVEL)
set chains_only [expr {[info exists ::env(CHECK_CHAINS_ONLY)] && $::env(CHECK_CHAINS_ONLY)}]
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

proc um {value} {
    return [expr {$value / double($::micron)}]
}

proc dbu {value} {
    return [expr {round($value * $::micron)}]
}

proc box_area {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

proc finish {} {
    if {$::faults} {
        puts "check_layout: $::level has $::faults faults"
        exit 1
    }
    puts "check_layout: $::level passed"
    exit 0
}

# SCAN TRACING
# A net is followed through buffers and inverters. Loads that end the walk are scan inputs of
# scan flops, scan inputs of hardened blocks and output ports.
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
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    lappend found [list block $inst $index]
                }
            } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

# The input port that a net comes from, through buffers, inverters and clock gates.
proc source_port {net} {
    set start [$net getName]
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set input [$inst findITerm A]
        } else {
            return ""
        }
        set net [$input getNet]
        if {$net eq "NULL"} { return "" }
    }
    error "check_layout: net $start does not end within 100 stages"
}

set clock_ports {}
proc clock_domain {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return "" }
    if {![dict exists $::clock_ports $net]} {
        dict set ::clock_ports $net [source_port $net]
    }
    return [dict get $::clock_ports $net]
}

# The chains of a hardened block, from a session of this script on the block's own layout
proc block_chains {master} {
    set name [$master getName]
    if {[dict exists $::block_chain_cache $name]} {
        return [dict get $::block_chain_cache $name]
    }
    set lef [lsearch -inline [concat $::env(BLOCK_LEFS)] */$name.lef]
    if {$lef eq ""} {
        error "no LEF for block $name"
    }
    set def [file join [file dirname [file dirname $lef]] final.def]
    if {![file readable $def]} {
        error "no layout $def for block $name"
    }
    set env [list CHECK_LEVEL=$name CHECK_DEF=$def CHECK_CHAINS_ONLY=1 MACRO_LEFS= BLOCK_LEFS=]
    set output [exec env {*}$env openroad -exit -no_init [info script] 2>@1]
    set chains {}
    foreach {-> index length domain} [regexp -all -inline -line {^chain (\d+) length (\d+) domain (\S+)$} $output] {
        dict set chains $index [list $length $domain]
    }
    if {![dict size $chains]} {
        error "the layout of block $name gave no chains: [string range $output end-400 end]"
    }
    dict set ::block_chain_cache $name $chains
    return $chains
}
set block_chain_cache {}

# SCAN CHAINS
# Each chain is walked from its scan input to its scan output. A hardened block on the way
# adds the length of its own chain, whose domain is that of the block's clock pin.
# A spare flop has its clock on a tie cell and belongs to no chain.
proc tied_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[tied_clock $inst]} {
        incr spare_flops
    } else {
        lappend scan_flops $inst
    }
}
set plain_flops [lmap inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { set inst } else continue
}]
if {[llength $plain_flops]} {
    fault "[llength $plain_flops] flops or latches are not scan flops, [[lindex $plain_flops 0] getName] first"
}
set chains {}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "no connected port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set end ""
    while {1} {
        set loads [next_loads $net]
        set stops [lsearch -all -inline -not -index 0 $loads port]
        if {[llength $stops] > 1} {
            fault "chain $chain forks after $length flops"
            break
        }
        # The last flop's output may also drive a port of its own, an output register's.
        if {[llength $stops] == 0} {
            set ports [lmap load [lsearch -all -inline -index 0 $loads port] { lindex $load 1 }]
            set end [expr {"scan_out\[$chain\]" in $ports ? "scan_out\[$chain\]" : [lindex $ports 0]}]
            break
        }
        lassign [lindex $stops 0] kind inst index
        if {[dict exists $chained [$inst getName]/$index]} {
            fault "chain $chain loops at [$inst getName]"
            break
        }
        dict set chained [$inst getName]/$index $chain
        if {$kind eq "flop"} {
            incr length
            dict set domains [clock_domain $inst CLK] 1
            set net [[$inst findITerm QN] getNet]
        } else {
            if {[catch {block_chains [$inst getMaster]} inner]} {
                fault "chain $chain: $inner"
                break
            }
            if {![dict exists $inner $index]} {
                fault "chain $chain enters [$inst getName] on scan_in\[$index\], which has no chain"
                break
            }
            lassign [dict get $inner $index] inner_length inner_domain
            incr length $inner_length
            if {[$inst findITerm $inner_domain] eq "NULL"} {
                fault "chain $chain: [$inst getName] has no clock pin $inner_domain"
                break
            }
            dict set domains [clock_domain $inst $inner_domain] 1
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        }
        if {$net eq "NULL"} {
            fault "chain $chain is open after $length flops"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fault "chain $chain ends on '$end' after $length flops"
        continue
    }
    set domains [dict keys $domains]
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
        fault "chain $chain is clocked from '[join $domains {', '}]', not one clock port"
        continue
    }
    dict set chains $chain [list $length [lindex $domains 0]]
}

if {$chains_only} {
    dict for {chain figures} $chains {
        puts "chain $chain length [lindex $figures 0] domain [lindex $figures 1]"
    }
    finish
}

if {[dict size $chains] == $scan_chains} {
    set unchained [llength [lmap inst $scan_flops {
        if {[dict exists $chained [$inst getName]/]} continue else { set inst }
    }]]
    if {$unchained} {
        fault "$unchained scan flops are on no chain"
    }

    # A clock domain with several chains must balance them within 10%. A domain that takes
    # a single chain is left out of the balance, since the shift takes no longer for it,
    # as long as that chain is no longer than the longest balanced one.
    set by_domain {}
    dict for {chain figures} $chains {
        lassign $figures length domain
        dict lappend by_domain $domain $length
    }
    set longest [tcl::mathfunc::max {*}[lmap {chain figures} $chains { lindex $figures 0 }]]
    dict for {domain lengths} $by_domain {
        set most [tcl::mathfunc::max {*}$lengths]
        set least [tcl::mathfunc::min {*}$lengths]
        if {[llength $lengths] > 1} {
            if {$least == 0 || $most > 1.1 * $least} {
                fault "$domain chains of $least to $most flops are not balanced within 10%"
            }
        } elseif {$most == 0} {
            fault "the $domain chain holds no flop"
        }
    }
    set balanced [lmap {domain lengths} $by_domain {
        if {[llength $lengths] > 1} { tcl::mathfunc::max {*}$lengths } else continue
    }]
    if {[llength $balanced] && $longest > [tcl::mathfunc::max {*}$balanced]} {
        fault "a single-chain domain holds the longest chain, $longest flops"
    }
    puts "check_layout: chains of [join [lmap {chain figures} $chains { lindex $figures 0 }] {, }] flops"
    puts "check_layout: chains by clock: [join [lmap {domain lengths} $by_domain {
        format "%s %d" $domain [llength $lengths] }] {, }]"
    puts "check_layout: $spare_flops spare flops with a tied clock, off the chains"
}

# CLOCK GATE TEST ENABLES
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
        fault "clock gate [$inst getName] takes its test enable from elsewhere than scan_en"
    }
}

# SETTINGS
# Settings that the checks below need, and the routing limit of the level's limits file.
foreach name {check_utilization macro_orientations macro_halo signal_layers} {
    if {![info exists $name]} {
        fault "flow/${level}_settings.tcl sets no $name"
    }
}
set limits_file signoff/$level.limits.toml
set top_layer ""
if {[catch {open $limits_file} file]} {
    fault "no limits file $limits_file"
} else {
    regexp {\[routing\][^\[]*?top_layer\s*=\s*"(\w+)"} [read $file] -> top_layer
    close $file
}
if {$top_layer eq "" || [$tech findLayer $top_layer] eq "NULL"} {
    fault "$limits_file gives no routing top_layer"
    finish
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[info exists signal_layers]} {
    set highest [lindex [split $signal_layers -] end]
    if {[$tech findLayer $highest] eq "NULL" || [[$tech findLayer $highest] getRoutingLevel] > $top_level} {
        fault "signal_layers $signal_layers reach above $top_layer"
    }
}
if {![info exists check_utilization] || ![info exists macro_orientations] || ![info exists macro_halo]} {
    finish
}

set design_file [expr {$level eq "soracte_bfa" ? "design.json" : "designs/$level.json"}]
set file [open $design_file]
set allowed [dict get [json::json2dict [read $file]] macros]
close $file

# OUTLINE
# A level with a notch is measured over its L: the die less the notch, as the floorplan
# defines it. Other levels are measured over their core.
set die [$block getDieArea]
set core [$block getCoreArea]
set notch {}
if {[info exists notch_size]} {
    lassign $notch_size notch_width notch_height
    set notch [list [expr {[$die xMax] - [dbu $notch_width]}] [expr {[$die yMax] - [dbu $notch_height]}] \
        [$die xMax] [$die yMax]]
    lassign $notch notch_x notch_y
    set free_area [expr {[box_area $die] - $notch_width * $notch_height}]
} else {
    set free_area [box_area $core]
}

# UTILIZATION
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + [box_area [$inst getBBox]]}]
    } elseif {[$master getType] ni {CORE_SPACER} && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {[llength $notch]} {
    set utilization [expr {($cell_area + $block_area) / $free_area}]
    set measure "cells, macros and lanes over the L area of [format %.1f $free_area] um2"
} else {
    set utilization [expr {$cell_area / ($free_area - $block_area)}]
    set measure "cells over the free core"
}
lassign $check_utilization low high
if {$utilization < $low || $utilization > $high} {
    fault "utilization [format %.3f $utilization] outside $low to $high"
}
puts "check_layout: utilization [format %.3f $utilization], $measure"

# MACROS AND KEEP-OUTS
set halo [dbu $macro_halo]
set keep_outs {}
set macro_boxes {}
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *256x128* [$master getName]]} {
        fault "[$inst getName] is a [$master getName], which the design may not use"
    }
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[$master getName] ni $allowed} {
        fault "$name is a [$master getName], which $design_file does not list"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        fault "$name is placed [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fault "$name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
        [$box yMax] > [$die yMax]} {
        fault "$name reaches out of the die"
    }
    if {[llength $notch] && [overlaps $corners $notch]} {
        fault "$name enters the notch"
    }
    foreach {other other_box} $macro_boxes {
        if {[overlaps $corners $other_box]} { fault "$name overlaps $other" }
    }
    lappend macro_boxes $name $corners
    lappend keep_outs $name [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach {name keep_out} $keep_outs {
        if {[overlaps $corners $keep_out]} {
            fault "[$inst getName] lies in the keep-out of $name"
        }
    }
    if {[llength $notch] && [overlaps $corners $notch]} {
        fault "[$inst getName] lies in the notch"
    }
}

# NOTCH BLOCKAGES
# The notch must hold a hard placement blockage and an obstruction on every routing layer.
if {[llength $notch]} {
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y &&
            [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no hard placement blockage covers the notch"
    }
    set inset [dbu 0.1]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || ![regexp {^M\d+$} [$layer getName]]} continue
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x + $inset &&
                [$box yMin] <= $notch_y + $inset && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            fault "no obstruction covers the notch on [$layer getName]"
        }
    }
}

# PIN ORDER
# Every signal pin belongs to one span of the level's settings. It lies on the span's edge and
# layer, the first within one track of the span's offset, and each next one exactly one pitch
# further north or east.
source flow/pin_order.tcl
if {![info exists pin_spans] || ![llength $pin_spans]} {
    fault "flow/${level}_settings.tcl gives no pin spans"
}
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set notch_dimensions [expr {[info exists notch_size] ? $notch_size : {0 0}}]
set spanned {}
foreach span $pin_spans {
    lassign $span edge offset pitch layer_name items
    lassign [span_edge $edge $die_width $die_height {*}$notch_dimensions] fixed line side first last
    set track [expr {[[$tech findLayer $layer_name] getPitch]}]
    set previous ""
    foreach port [span_ports $items] {
        dict incr spanned $port
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            fault "the $edge span names $port, which has no pin"
            continue
        }
        set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
        if {[llength $boxes] != 1} {
            fault "pin $port has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        if {[[$box getTechLayer] getName] ne $layer_name} {
            fault "pin $port is on [[$box getTechLayer] getName], not on $layer_name"
        }
        if {$fixed eq "x"} {
            set edge_side [expr {$side > 0 ? [$box xMin] : [$box xMax]}]
            set along [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set edge_side [expr {$side > 0 ? [$box yMin] : [$box yMax]}]
            set along [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {$edge_side != [dbu $line] || $along < [dbu $first] || $along > [dbu $last]} {
            fault "pin $port is not on the $edge edge"
            set previous ""
            continue
        }
        if {$previous eq ""} {
            set distance [expr {$along - [dbu [expr {$first + $offset}]]}]
            if {$distance < 0 || $distance >= $track} {
                fault "pin $port starts the $edge span [format %.3f [um $distance]] um from its offset"
            }
        } elseif {$along - $previous_along != [dbu $pitch]} {
            fault "pin $port is out of order: [format %.3f [um [expr {$along - $previous_along}]]] um\
                from $previous, where the $edge span's pitch is $pitch um"
        }
        set previous $port
        set previous_along $along
    }
}
dict for {port count} $spanned {
    if {$count > 1} {
        fault "pin $port is in $count spans"
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $spanned [$bterm getName]]} {
        fault "pin [$bterm getName] belongs to no pin span"
    }
}

# ROUTING LAYERS
# Every signal pin and wire stays at or below the top layer, and no wire enters the notch. A
# wire segment that enters a notch at a corner of the die ends inside it.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin [$bterm getName] lies above $top_layer"
            }
        }
    }
}
set high_nets 0
set notch_nets 0
set end_code $odb::dbWireDecoder_END_DECODE
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
if {[llength $notch]} {
    set inside [list [expr {$notch_x + [dbu 0.1]}] [expr {$notch_y + [dbu 0.1]}] [$die xMax] [$die yMax]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set high 0
    set entered 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $end_code} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            set high 1
        }
        if {[llength $notch] && $op in $point_codes} {
            lassign [$decoder getPoint] x y
            if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $inside]} { set entered 1 }
        }
    }
    incr high_nets $high
    incr notch_nets $entered
}
if {$high_nets} {
    fault "$high_nets signal nets run above $top_layer"
}
if {$notch_nets} {
    fault "$notch_nets signal nets enter the notch"
}

finish
