# ------------------------------------------------------------------
# eco_slew.tcl   nets whose routed wire breaks a load pin's slew limit
# ------------------------------------------------------------------
# Sourced by flow/eco.tcl in its slew step, while the routed run's own
# extraction still gives every net's parasitics. repair_design estimates
# each net that it visits from placement, so a slew that only the detailed
# route's wire makes can escape it. Here each net with a load pin over its
# limit in the routed extraction first has the half of its loads farthest
# from the driver moved to a new buffer at their centre, which drives a
# short net of its own.
# On run 28's routed database one net, a BUFx10 driving 65 NOR2 inputs
# over a 106 ps wire, had five load pins 1.4 to 2.5 ps over the 320 ps
# limit at FF. The split moved 33 of its loads to a new BUFx6f and left no
# pin over the limit (the ECO run up to legalization); repair_design alone
# had buffered the same net, after which the re-extracted database had no
# pin over the limit either.

# Load pins over their slew limit, from the timer's own report.
proc lce_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line]
            || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            lappend pins $name
            continue
        }
        error "eco slew: unparsed line of the slew report: $line"
    }
    return $pins
}

proc lce_pin_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lce_split_slew_nets {buffer_cell} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set nets {}
    foreach name [lce_slew_violators] {
        set net [get_nets -of_objects [get_pins $name]]
        if {[get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    set count 0
    foreach name $nets {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "eco slew: net $name over the slew limit has [llength $driver] driver pins"
        }
        lassign [lce_pin_xy $driver] dx dy
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lassign [lce_pin_xy $pin] x y
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [get_full_name $pin]]
        }
        set loads [lsort -real -decreasing -index 0 $loads]
        set far [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]]
        set sx 0
        set sy 0
        set pins {}
        foreach load $far {
            lassign $load - x y pin
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend pins [get_pins $pin]
        }
        set x [expr {double($sx) / [llength $far] / $unit}]
        set y [expr {double($sy) / [llength $far] / $unit}]
        # Without a name the command crashed in OpenROAD 26Q2.
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name eco_slew_buf$count -net_name eco_slew_net$count
        puts [format "eco slew: %s, %d of its %d loads to a %s at (%.2f, %.2f) um" \
                  $name [llength $far] [llength $loads] $buffer_cell $x $y]
        incr count
    }
    puts "eco slew: $count nets over the slew limit in the routed extraction split"
}
