# ------------------------------------------------------------------
# handoff_abstract.tcl   LEF and Liberty abstracts linked in a top
# ------------------------------------------------------------------
# Run through the flow's environment with both corners named in CORNERS,
# after the read-back of the func mode, which writes lce_ports.txt.
set views $::env(LCE_VIEWS)
set problems {}

read_lef $::env(TECH_LEF)
read_lef $views/lce.lef
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    read_liberty -corner $corner $views/lce_$corner.lib
}

# ------------------------------------------------------------------
# pins of the LEF
# ------------------------------------------------------------------
set master [[ord::get_db] findMaster lce]
if {$master eq "NULL"} {
    error "abstract: no macro lce in [file tail $views/lce.lef]"
}
set lef_pins {}
set supplies {}
set buses {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set direction [string tolower [$mterm getIoType]]
    dict set lef_pins $name $direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}

# ------------------------------------------------------------------
# top of one instance
# ------------------------------------------------------------------
set top [open $views/lce_abstract_top.v w]
puts $top "module lce_top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set range ""
    if {[llength $indices]} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $top "  [dict get $bus_direction $base] $range$base;"
}
puts $top "  lce u_lce ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
puts $top "endmodule"
close $top

read_verilog $views/lce_abstract_top.v
link_design lce_top

# ------------------------------------------------------------------
# pins of the Liberty cell and of the netlist
# ------------------------------------------------------------------
# The pins of each corner's Liberty cell, bit by bit: a bus is listed both
# by its name and by its bits, and the supply pins are listed as pins.
set lib_pins {}
foreach corner $::env(CORNERS) {
    set names {}
    foreach pin [get_lib_pins lce_$corner/lce/*] {
        dict set names [get_full_name $pin] [get_property $pin direction]
    }
    set found {}
    dict for {name direction} $names {
        if {[llength [dict filter $names key "$name\\\[*"]]} {
            continue
        }
        if {$name in $supplies} {
            continue
        }
        dict set found $name $direction
    }
    foreach name $supplies {
        if {![dict exists $names $name]} {
            lappend problems "LEF supply pin $name is not in lce_$corner"
        }
    }
    if {![dict size $lib_pins]} {
        set lib_pins $found
    } elseif {[lsort [dict keys $found]] ne [lsort [dict keys $lib_pins]]} {
        lappend problems "the pins of lce_$corner differ from those of the first corner"
    }
}

set net_pins {}
set ports [open $views/lce_ports.txt]
foreach line [split [string trim [read $ports]] "\n"] {
    dict set net_pins [lindex $line 0] [lindex $line 1]
}
close $ports

foreach {label other} [list Liberty $lib_pins netlist $net_pins] {
    foreach name [lsort -dictionary [dict keys $lef_pins]] {
        if {![dict exists $other $name]} {
            lappend problems "LEF pin $name is not in the $label"
        } elseif {[dict get $other $name] ne [dict get $lef_pins $name]} {
            lappend problems "LEF pin $name is [dict get $lef_pins $name], [dict get $other $name] in the $label"
        }
    }
    foreach name [lsort -dictionary [dict keys $other]] {
        if {![dict exists $lef_pins $name]} {
            lappend problems "$label pin $name is not in the LEF"
        }
    }
}
puts "abstract: [dict size $lef_pins] LEF signal pins, [dict size $lib_pins] Liberty pins, [dict size $net_pins] netlist ports"


# ------------------------------------------------------------------
# timing through the abstract
# ------------------------------------------------------------------
# The functional constraints without their reference pins and without the
# lines that name objects inside the block or kit cells. The clocks are
# propagated, so the view's own insertion delay is used, and the budgets
# count from the block's clock pins rather than from its mean register
# arrival: each input figure gains, and each output figure loses, that
# insertion delay. The figures show that the arcs are there and what the
# top sees; they are not the block's sign-off.
set source [open $views/lce_func.sdc]
set text [string map {"\\\n" " "} [read $source]]
close $source
set kept {}
foreach line [split $text "\n"] {
    regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
    if {[regexp {get_pins|get_lib_cells|set_driving_cell|set_timing_derate|current_design} $line]} {
        continue
    }
    lappend kept $line
}
set top_sdc [open $views/lce_abstract_top.sdc w]
puts $top_sdc [join $kept "\n"]
close $top_sdc

utl::teeStringBegin
read_sdc $views/lce_abstract_top.sdc
set said [utl::teeStringEnd]
foreach line [split $said "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend problems "constraints: $line"
    }
}
foreach corner $::env(CORNERS) {
    foreach check {max min} {
        set worst [sta::worst_slack -$check -corner $corner]
        set total [sta::total_negative_slack -$check -corner $corner]
        puts [format "abstract %-4s %-3s worst %9.2f ps  total %11.2f ps" $corner $check $worst $total]
    }
}
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

foreach problem $problems {
    puts "ABSTRACT FAIL: $problem"
}
if {[llength $problems]} {
    exit 1
}
puts "ABSTRACT PASS"
