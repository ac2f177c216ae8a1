# ------------------------------------------------------------------
# macro_place.tcl   SRAM macro placement by query
# ------------------------------------------------------------------
source $::env(LCE_PLAN)/floorplan.tcl

set block [ord::get_db_block]

# Each master's instances are taken role by role (tag before state, data
# before flags) and in name order within a role, then given the slots of
# floorplan.py in turn.
foreach master {fakeram7_128x64 fakeregfile_64x64} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    set ordered {}
    foreach role $lce_plan($master,roles) {
        lappend ordered {*}[lsort -dictionary [lsearch -all -inline -regexp $found "(^|\\.)u_${role}\\d*\\."]]
    }
    set slots $lce_plan($master,slots)
    if {[llength $ordered] != [llength $found] || [llength $found] != [llength $slots]} {
        error "macro place: $master has [llength $found] instances, [llength $ordered] with a role, for [llength $slots] slots"
    }
    foreach name $ordered slot $slots {
        place_macro -macro_name $name -location $slot -orientation $lce_plan($master,orient) -exact
        [$block findInst $name] setPlacementStatus LOCKED
    }
    puts "macro place: $master at [llength $slots] slots"
}
