# Constraints that the top's flow adds to the functional SDC for its
# repairs. Sign-off does not read this file: it times the top on
# constraints/smap.func.sdc alone, hold on these paths included.

# The repair at global routing, on its estimates, saw hold misses on the
# partitions' outputs that sign-off does not read, and put up to two delay
# cells (up to 1.5 ns at the slow corner) on feedthrough outputs, self-test
# results and samples, which took them 0.2 to 0.4 ns past their setup
# budgets of version 3. Sign-off read 0.26 ns of hold on the samples at the
# fast corner with no delay cell, and 0.2 to 0.33 ns on the others before
# the repair. The repair leaves the hold of these paths to sign-off; the
# samples' hold budget gets its delay cell from flow/smap/budget_delays.tcl.
set_false_path -hold -through [get_pins {u_chain*/ft_out* u_chain*/bist_done u_chain*/bist_fail* u_chain*/smp_*}]

# Edges at most 0.6 ns for the repairs from global routing on. Long strip
# wires were left behind weak cells: an inv_2 drove 394 fF from the
# register block to the matrix port, 3,000 um, with a 1.04 ns edge at
# sign-off, and that path missed 6.25 ns by 0.10 ns. Liberty allows 2.5 ns.
set_max_transition 0.6 [current_design]
