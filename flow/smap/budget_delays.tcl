# Delay cells on partition pins whose hold budget the top's clocks spend
#
# Budget version 3 gives every partition output a hold budget of -min 0,
# counted from the mean clock arrival at the partition's port registers. At
# the fast corner two kinds of capture take their clock later than that:
# - the branch registers of the self-test results, behind their own clock
#   gate, up to 0.12 ns later, which the flat runs read as -0.02 to
#   -0.07 ns against the budget;
# - the register whose clock the sample ports' output delays refer to,
#   which with no delay cell on the samples read -0.01 ns.
# Each such net gets one delay cell of a fixed size beside its load, kept
# from the repair, which leaves the hold of these paths to sign-off
# (flow/smap/flow_budgets.sdc). The self-test results take the longer cell:
# with the short one, u_chain1/bist_fail[1] read -0.002 ns against the
# budget on one tree, and these paths keep about 0.7 ns of setup.

set block [ord::get_db_block]

# pin pattern of the partition, delay cell
set budget_delay_kinds {
    {bist_done sg13g2_dlygate4sd2_1}
    {bist_fail* sg13g2_dlygate4sd2_1}
    {smp_* sg13g2_dlygate4sd1_1}
}

set delayed 0
set chains [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "smap_chain" ? $inst : [continue]} }]
foreach chain $chains {
    foreach out [$chain getITerms] {
        if {![$out isOutputSignal]} continue
        set pin [[$out getMTerm] getName]
        set cell ""
        foreach kind $budget_delay_kinds {
            lassign $kind pattern master_name
            if {[string match $pattern $pin]} { set cell $master_name; break }
        }
        if {$cell eq ""} continue
        set net [$out getNet]
        if {$net eq "NULL"} { error "budget_delays: [$chain getName]/$pin is open" }
        set loads [lmap iterm [$net getITerms] { expr {$iterm eq $out ? [continue] : $iterm} }]
        if {![llength $loads] || [llength [$net getBTerms]]} {
            error "budget_delays: [$chain getName]/$pin drives [llength $loads] cells and [llength [$net getBTerms]] ports"
        }
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "budget_delays: no cell $cell" }

        # the delay cell drives every load, and stands beside the first
        set name "budget_delay_[$chain getName]_[regsub -all {[\[\]]} $pin {}]"
        set delay [odb::dbInst_create $block $master $name]
        set delayed_net [odb::dbNet_create $block "${name}_net"]
        foreach load $loads {
            $load disconnect
            $load connect $delayed_net
        }
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $delayed_net
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        incr delayed
    }
}
# 4 partitions, each with bist_done, 4 bist_fail bits and 25 samples
if {$delayed < 4 * 30} { error "budget_delays: only $delayed delay cells" }
puts "budget_delays: $delayed delay cells on partition outputs"

# Partition inputs whose hold budget the top's own registers nearly spend.
# In release 2.1 the flat run read the hold of bc_* (u_chain0/bc_valid) at
# +0.043 ns, mw_* (u_chain0/mw_addr[7]) at +0.049 ns and the west column's
# feedthrough into u_chain0 (ft_in[67]) at +0.032 ns against budget version
# 3 at the fast corner, where at least +0.05 ns is asked. One buf_1 in front
# of each such pin adds about 0.04 ns there and 0.11 ns at the slow corner,
# where these inputs kept 0.35 ns and more of their setup budgets.
set input_delay_cell sg13g2_buf_1
set westmost [lindex [lsort -real -index 0 [lmap chain $chains { list [lindex [$chain getLocation] 0] $chain }]] 0 1]
set held 0
foreach chain $chains {
    set patterns {bc_* mw_*}
    if {$chain eq $westmost} { lappend patterns ft_in* }
    foreach in [$chain getITerms] {
        if {![$in isInputSignal]} continue
        set pin [[$in getMTerm] getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $pin] ? 1 : [continue]} }]]} continue
        set net [$in getNet]
        if {$net eq "NULL"} { error "budget_delays: [$chain getName]/$pin is open" }
        set master [[ord::get_db] findMaster $input_delay_cell]
        if {$master eq "NULL"} { error "budget_delays: no cell $input_delay_cell" }

        # the delay cell drives the pin alone, and stands beside the driver,
        # a branch register or column register next to the pin
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "budget_delays: [$chain getName]/$pin has no driving cell" }
        set name "budget_delay_[$chain getName]_[regsub -all {[\[\]]} $pin {}]"
        set delay [odb::dbInst_create $block $master $name]
        set delayed_net [odb::dbNet_create $block "${name}_net"]
        $in disconnect
        $in connect $delayed_net
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $delayed_net
        lassign [$driver getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        incr held
    }
}
# 4 partitions, each with 64 bc_* and 58 mw_* pins, and 104 feedthrough bits
if {$held != 4 * (64 + 58) + 104} { error "budget_delays: $held delay cells on partition inputs" }
puts "budget_delays: $held delay cells on partition inputs"
