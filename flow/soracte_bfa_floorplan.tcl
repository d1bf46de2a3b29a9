set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# Inside corner of the L, and the core edges that face the notch
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set leg_right [expr {$notch_x - $core_margin}]
set leg_top [expr {$notch_y - $core_margin}]

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# NOTCH
# Rows that reach into the notch end one core margin before it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $leg_top] || [$box xMax] <= [dbu $leg_right]} continue
    set site [$row getSite]
    set sites [expr {([dbu $leg_right] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# The fusion block owns the notch: no cell and no wire of any layer may enter it. The grid
# and the router stop at its edges, and the pin layers step back in front of the pins once
# these are placed.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
}

# MACROS
set features {}
set embeddings {}
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $sram_master} {
        if {[regexp {u_feat_b(\d)_s(\d)\.} $name -> bank slice]} {
            dict set features $bank,$slice $name
        } elseif {[regexp {u_emb_b(\d)\.} $name -> bank]} {
            dict set embeddings $bank $name
        } else {
            error "floorplan: SRAM $name belongs to no ring"
        }
    } elseif {$master eq $lane_master} {
        if {![regexp {g_lane\\?\[(\d)\\?\]\.u_lane} $name -> lane]} {
            error "floorplan: lane instance $name has no lane number"
        }
        dict set lanes $lane $name
    }
}
if {[dict size $features] != 16 || [dict size $embeddings] != 4 || [dict size $lanes] != 2} {
    error "floorplan: found [dict size $features] feature SRAMs, [dict size $embeddings]\
        embedding SRAMs and [dict size $lanes] lanes"
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]

# A pair faces its channel with both pin edges: the west macro is mirrored, the east one not.
proc place_pair {west east x y} {
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $::sram_width + $::sram_channel}] $y] \
        -orientation R0
}

# North group: banks 0 and 1 in one row on the north edge of the west leg, one pair a slice,
# so that each channel carries both reads that the slice's x interpolation adds.
set gap [expr {($leg_right - $core_left - 4 * $pair_width) / 3}]
set y [expr {$core_top - $sram_height}]
for {set slice 0} {$slice < 4} {incr slice} {
    set x [expr {$core_left + $slice * ($pair_width + $gap)}]
    place_pair [dict get $features 0,$slice] [dict get $features 1,$slice] $x $y
}

# South-east group: banks 2 and 3 as two rows of two pairs at the east end of the south leg.
# The rows sit on the leg's edges and the strip between them takes the x interpolation, which
# the channels of both rows open into.
set gap [expr {$macro_halo + 0.78}]
set group_west [expr {$core_right - 2 * $pair_width - $gap}]
foreach slices {{0 1} {2 3}} y [list [expr {$leg_top - $sram_height}] $core_bottom] {
    set x $group_west
    foreach slice $slices {
        place_pair [dict get $features 2,$slice] [dict get $features 3,$slice] $x $y
        set x [expr {$x + $pair_width + $gap}]
    }
}

# Embedding ring: two pairs on the south edge below the gap between the lanes, with the
# channels opening north towards the window store.
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set lane_west [expr {$core_left + $macro_halo}]
set window_x [expr {$lane_west + $lane_width + $lane_gap / 2}]
set x [expr {$window_x - $pair_width - $gap / 2}]
place_pair [dict get $embeddings 0] [dict get $embeddings 1] $x $core_bottom
place_pair [dict get $embeddings 2] [dict get $embeddings 3] [expr {$x + $pair_width + $gap}] \
    $core_bottom

# The channels of the embedding pairs open north right below the lanes' input corners, where
# the window store, its gated clocks and the lanes' feed meet. Global routing overflowed at
# these mouths, so soft blockages keep the global placement out of them; repair buffers may
# still use them. A blockage with a density cap would also bar the taps in those rows.
foreach pair_x [list $x [expr {$x + $pair_width + $gap}]] {
    set channel_x [expr {$pair_x + $sram_width + $sram_channel / 2}]
    create_blockage -region [list [expr {$channel_x - $mouth_size / 2}] [expr {$core_bottom + $sram_height}] \
        [expr {$channel_x + $mouth_size / 2}] $lane_south] -soft
}

# LANES
# No wire of this level crosses a lane from west to east, since M7 is the only layer above
# it, so the lanes leave no column at the west edge that only routes round them could leave.
# They face each other with their input edges, lane 0 mirrored, so that the window store
# between them feeds both. Lane 1's results leave towards the inside corner.
place_macro -macro_name [dict get $lanes 0] -location [list $lane_west $lane_south] -orientation MY
place_macro -macro_name [dict get $lanes 1] \
    -location [list [expr {$lane_west + $lane_width + $lane_gap}] $lane_south] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts [format "floorplan: %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# ROWS BESIDE MACROS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# OUTPUT REGISTER
# out_ready is not registered first: within its cycle it reaches the enable of the output
# register's clock gate, which the placer had put 37 um from the pin. A fence at the inside
# corner holds the gate next to the pin. The placer closes a fence to all other cells, so it
# is only as large as the gate needs.
set fence [odb::dbRegion_create $block output_gate]
lassign $output_gate_box fence_width fence_height
odb::dbBox_create $fence [dbu [expr {$leg_right - $fence_width / 2}]] \
    [dbu [expr {$leg_top - $fence_height}]] [dbu [expr {$leg_right + $fence_width / 2}]] [dbu $leg_top]
set fenced 0
foreach inst [$block getInsts] {
    foreach pattern $output_gate_cells {
        if {[string match $pattern [$inst getName]]} {
            $fence addInst $inst
            incr fenced
        }
    }
}
if {$fenced != 1} {
    error "floorplan: $fenced cells match the output register's clock gate"
}
