source flow/common.tcl
load_stage floorplan

# PORT REGISTERS
# A register that takes an input port straight into D is held next to its pin through both
# global placements. The input budget leaves such a path less than half a cycle, while the
# register's fan-out has a whole one.
set port_registers {}
if {[info exists port_register_ports]} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
    }
    foreach pattern $port_register_ports {
        foreach port [get_ports $pattern] {
            set bterm [$block findBTerm [get_full_name $port]]
            set pin [$bterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} continue
                set width [[$inst getMaster] getWidth]
                set best {}
                foreach row $rows {
                    lassign $row x_min y x_max
                    set x [expr {min(max($pin_x, $x_min), $x_max - $width)}]
                    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y]
                    }
                }
                $inst setLocation [lindex $best 1] [lindex $best 2]
                $inst setPlacementStatus LOCKED
                lappend port_registers $inst
            }
        }
    }
    puts "place: [llength $port_registers] port registers held at their pins"
}

# FIRST PLACEMENT
global_placement -density $place_density
if {[llength $port_registers]} {
    foreach inst $port_registers { $inst setPlacementStatus PLACED }
    detailed_placement
    foreach inst $port_registers { $inst setPlacementStatus LOCKED }
}

# SCAN STITCH
# A level with a stitch of its own runs it in place of the common one.
if {[file exists flow/${level}_scan.tcl]} {
    run_level_script scan
} else {
    source flow/scan_stitch.tcl
}

# TIMING PLACEMENT
global_placement -skip_initial_place -timing_driven -density $place_density

foreach inst $port_registers { $inst setPlacementStatus PLACED }

# PORT BUFFERS AND DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

save_stage place
report_stage place
