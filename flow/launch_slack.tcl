# Worst slack of the paths that named groups of registers launch, one corner

source $::env(SCRIPTS_DIR)/util.tcl

foreach name {LAUNCH_LAYOUT LAUNCH_SPEF LAUNCH_SDC} {
    if {![env_var_exists_and_non_empty $name] || ![file readable $::env($name)]} {
        error "$name: no readable file"
    }
}
set groups $::env(LAUNCH_GROUPS)
if {![llength $groups] || [llength $groups] % 2} { error "LAUNCH_GROUPS must hold pairs of name and pattern" }
if {[llength $::env(CORNERS)] != 1} { error "CORNERS must name one corner" }

# design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set layout $::env(LAUNCH_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $layout
}

# The SPEF goes in ahead of the SDC, since the port budgets take their
# reference clock pin from the arrivals on the extracted wires.
read_spef $::env(LAUNCH_SPEF)

# Unused spares and a leaf clock buffer without loads have no wire, so only
# a driver with loads must be in the SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated} $annotation -> listed partial]} {
    error "no parasitic annotation report"
}
set missing [lmap name $listed {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    set name
}]
if {[llength $missing] || $partial} {
    error "$::env(LAUNCH_SPEF) misses [llength $missing] loaded nets and $partial in part, such as [lrange $missing 0 4]"
}
set ::clock_tree_built 1
read_sdc $::env(LAUNCH_SDC)
set_propagated_clock [all_clocks]

set check [expr {$::env(CORNERS) eq "fast" ? "min" : "max"}]
set label [dict get {max setup min hold} $check]

# Endpoints named in LAUNCH_SKIP (glob patterns, such as the self-test's
# compare registers) are passed over, to leave the functional paths.
set skip [expr {[env_var_exists_and_non_empty LAUNCH_SKIP] ? $::env(LAUNCH_SKIP) : {}}]

proc worst_path {args} {
    set count [expr {[llength $::skip] ? 1000000 : 1}]
    foreach path [find_timing_paths -path_delay $::check -sort_by_slack -group_path_count $count {*}$args] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set skipped 0
        foreach pattern $::skip { if {[string match $pattern $endpoint]} { set skipped 1 } }
        if {!$skipped} { return [list [get_property $path slack] $endpoint] }
    }
    return ""
}

proc load_count {cell} {
    set loads 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    return $loads
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [$pin instance]] $pin
}

# groups
set report $::env(REPORTS_DIR)/$::env(LAUNCH_REPORT)
set out [open $report w]
puts $out [format "%-10s %-5s %9s %9s %-8s %s" group check registers slack fanout "worst endpoint"]
foreach {group pattern} $groups {
    set pins {}
    set loads {}
    set registers 0
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {![dict exists $clock_pins $name]} continue
        lappend pins {*}[dict get $clock_pins $name]
        lappend loads [load_count $cell]
        incr registers
    }
    if {!$registers} { error "group $group: no register matches $pattern" }
    set worst [worst_path -from $pins]
    if {$worst eq ""} { error "group $group: no constrained path from $pattern" }
    lassign $worst slack endpoint
    set loads [lsort -integer $loads]
    set fanout [join [list [lindex $loads 0] [lindex $loads [expr {[llength $loads] / 2}]] [lindex $loads end]] /]
    puts $out [format "%-10s %-5s %9d %+9.4f %-8s %s" $group $label $registers $slack $fanout $endpoint]
}

# whole partition
set worst [worst_path]
if {$worst eq ""} { error "no constrained path in the partition" }
lassign $worst slack endpoint
puts $out [format "%-10s %-5s %9d %+9.4f %-8s %s" all $label [dict size $clock_pins] $slack - $endpoint]
close $out
puts [exec cat $report]
