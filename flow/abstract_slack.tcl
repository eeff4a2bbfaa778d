# Times at the partition pins of the top on the partitions' timing views, one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
read_spef $::env(ABSTRACT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# Same records as the flat run's data.tsv, so that both read alike
set out [open $::env(ABSTRACT_DATA) w]
proc record {args} { puts $::out [join $args \t] }
record period [get_property [get_clocks clk] period]
set instances [get_cells -filter "ref_name == $::env(ABSTRACT_PARTITION)"]
if {![llength $instances]} { error "no instance of $::env(ABSTRACT_PARTITION)" }
foreach instance $instances {
    set name [get_full_name $instance]
    foreach pin [get_pins -of_objects $instance] {
        set times [lmap property {arrival_max arrival_min required_max required_min} {
            set value [get_property $pin $property]
            expr {$value eq "" || abs($value) > 1e6 ? "-" : $value}
        }]
        record pin $name [lindex [split [get_full_name $pin] /] end] [get_property $pin direction] {*}$times
    }
}
record done
close $out
