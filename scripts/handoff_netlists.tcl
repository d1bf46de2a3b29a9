# Usage: sta -no_init -exit scripts/handoff_netlists.tcl, with READBACK_LIBS, READBACK_TOP,
# READBACK_NETLISTS, READBACK_SPEF, READBACK_BLOCKS ({module spef} pairs) and READBACK_OUT set.
set top $::env(READBACK_TOP)
set out $::env(READBACK_OUT)
file mkdir [file dirname $out]
set lines {}

# LINK
foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(READBACK_NETLISTS) {
    read_verilog $netlist
}
link_design $top

# A reference that is neither a Liberty cell nor a module of the netlists is left unresolved.
set counts {}
set hierarchical {}
foreach inst [get_cells -hierarchical *] {
    set ref [get_property $inst ref_name]
    if {[get_property $inst is_hierarchical]} {
        dict incr hierarchical $ref
    } else {
        dict incr counts $ref
    }
}
dict for {ref count} $counts {
    if {![llength [get_lib_cells -quiet */$ref]]} {
        lappend lines "unresolved $ref $count"
    } else {
        lappend lines "cell $ref $count"
    }
}
dict for {ref count} $hierarchical {
    lappend lines "module $ref $count"
}

# PARASITICS
# Each copy of a block takes its own level's SPEF under its instance path.
# The messages are caught to be judged, and an error still stops the session.
proc read_parasitics {args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "handoff_netlists: read_spef $args: $result"
    }
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} {
            lappend ::lines "spef_message $line"
        }
    }
}

read_parasitics $::env(READBACK_SPEF)
lappend lines "spef_read $top [file tail $::env(READBACK_SPEF)]"
set blocks {}
foreach {module spef} $::env(READBACK_BLOCKS) {
    set instances [get_cells -filter "ref_name == $module" *]
    if {![llength $instances]} {
        error "handoff_netlists: $top holds no instance of $module"
    }
    foreach instance $instances {
        read_parasitics -path [get_full_name $instance] $spef
        lappend blocks [get_full_name $instance]
        lappend lines "spef_read [get_full_name $instance] [file tail $spef]"
    }
}

# A driver whose net has no load needs no parasitics, so only loaded drivers count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set found 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^Found (\d+) } $name -> number]} {
        incr found
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set pin [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    if {![llength $pin]} {
        error "handoff_netlists: unread annotation line '$line'"
    }
    if {![llength $net] || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        set owner $top
        foreach block $blocks {
            if {[string first "$block/" $name] == 0} {
                set owner $block
            }
        }
        lappend lines "unannotated $owner $name"
    }
}
if {$found != 2} {
    error "handoff_netlists: the annotation report has no driver counts"
}
lappend lines "nets [llength [get_nets -hierarchical *]]"

set file [open $out.tmp w]
puts $file [join $lines \n]
close $file
file rename -force $out.tmp $out
