# Placed partition: constraints in one mode, legal placement, connected supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures {}

# constraints
with_output_to_variable setup { check_setup -verbose }
puts $setup

# Unused spare flops have their clock tied off by plan. Their clock pins are
# taken out of the unclocked list; any other line still fails.
set block [ord::get_db_block]
set spare_clocks 0
set remaining {}
set listing 0
foreach line [split $setup "\n"] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
        set listing 1
        continue
    }
    if {$listing && [regexp {^  (\S+)/CLK$} $line -> name]} {
        set inst [$block findInst $name]
        set open 1
        if {$inst eq "NULL" || ![string match "spare_*" $name]} { set open 0 }
        if {$open} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
            }
        }
        if {$open} {
            incr spare_clocks
        } else {
            lappend remaining $line
        }
        continue
    }
    set listing 0
    if {[string trim $line] ne ""} { lappend remaining $line }
}
puts "check_setup: $spare_clocks unused spare flops with their clock tied off"
if {[llength $remaining]} { lappend failures "check_setup" }
with_output_to_variable unconstrained { report_checks -unconstrained -format end }
puts $unconstrained
if {[regexp -line {^\s*\S+\s+\(unconstrained\)} $unconstrained]} { lappend failures "unconstrained endpoint" }

# placement
if {[catch { check_placement -verbose } message]} {
    puts $message
    lappend failures "check_placement"
}

# macros inside the core and apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] outside the core"
    }
    if {![$inst isFixed]} { lappend failures "macro [$inst getName] not fixed" }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supplies
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        puts $message
        lappend failures "supply $net"
    }
}

report_worst_slack -max
report_worst_slack -min
report_tns

if {[llength $failures]} {
    puts "checks failed: [join $failures {, }]"
    exit 1
}
puts "checks passed"
