# Cut resistances of the kit's technology LEF, per cut
#
# The platform's RC settings give every via a resistance ten times below
# the LEF's (2 ohm for 20 on Via1 to Via4), and set_layer_rc writes that
# into the database, so extraction after them reads a via-rich net's
# resistance far too low. One 778 um net round a matrix macro had 457 ohm in
# the flow's extraction and 791 ohm at sign-off, and its path lost 0.5 ns.

set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "via_resistance: $layer $ohms ohm"
    }
}
close $lef
