# ------------------------------------------------------------------
# grid_ir_estimate.tcl   static drop of a grid variant, for comparison
# ------------------------------------------------------------------
# Run as: DB=6_final.odb POWER=instances.tsv GRID=pdn.tcl|stock OUT=prefix \
#         openroad -exit scripts/grid_ir_estimate.tcl
# POWER is the instance power table of a sign-off run (instance, cell,
# internal, switching, leakage, total in W). The solver's own bumps and the
# kit's layer resistances stand in for sign-off's feed points and rules,
# and the macros carry no power, so only the ratio between two grids on
# the same database means anything.
read_db $::env(DB)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# grid variant
if {$::env(GRID) ne "stock"} {
    pdngen -ripup
    pdngen -reset
    source $::env(GRID)
    pdngen
}

# instance power
set block [ord::get_db_block]
set table [open $::env(POWER)]
gets $table
set count 0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $total
    incr count
}
close $table
if {$count == 0} {
    error "grid estimate: no instance of $::env(POWER) found in $::env(DB)"
}
puts "grid estimate: power on $count instances"

# drop
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
foreach net {VSS VDD} {
    analyze_power_grid -net $net -source_type BUMPS -voltage_file $::env(OUT).$net.csv
}
