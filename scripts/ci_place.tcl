# ------------------------------------------------------------------
# ci_place.tcl   constraint, macro and supply checks after global placement
# ------------------------------------------------------------------
# Run through the flow's environment (make run RUN_SCRIPT=...). Prints
# CI_PLACE PASS as its last line only when every check ran and passed.
source $::env(SCRIPTS_DIR)/util.tcl

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "CI_PLACE MISS $message"
}

# ------------------------------------------------------------------
# database and constraints
# ------------------------------------------------------------------
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# The project's own file is read, not the flow's rewritten copy, so that a
# pattern matching nothing shows as STA's "not found".
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(LCE_SDC)} sdc_message]
set sdc_log [utl::teeStringEnd]
if {$sdc_error} {
    fail "constraints: read_sdc stopped: $sdc_message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        fail "constraints: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
# unconstrained endpoints
# ------------------------------------------------------------------
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set unconstrained 0
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        incr unconstrained
    }
}
if {$unconstrained} {
    fail "timing setup: $unconstrained lines from check_setup"
}

# ------------------------------------------------------------------
# macros
# ------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % [[[ord::get_db] getTech] getManufacturingGrid] != 0} {
            fail "macro $name is off the manufacturing grid"
        }
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
if {[llength $macros] != 11} {
    fail "[llength $macros] macros placed, 11 expected"
}

# ------------------------------------------------------------------
# supplies
# ------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "$open_supplies supply pins in all are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

# ------------------------------------------------------------------
# verdict
# ------------------------------------------------------------------
if {[llength $failures]} {
    puts "CI_PLACE FAIL [llength $failures] misses"
    exit 1
}
puts "CI_PLACE PASS"
