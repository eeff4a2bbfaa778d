First flat timing run and the partition budgets, version 2
===========================================================

``make flat-timing`` at commit b60ae26 linked the first routed top
(``build/smap/final/smap.v``) with four instances of the routed partition
netlist (``build/smap_chain/final/smap_chain.v``), read the top's parasitics
as extracted by the sign-off run and the partition's as written by the flow,
each instance by its path, and timed both modes at both corners, one session
each. About 11 s in all.

=============== ========== ========= ==================================
mode, corner    setup (ns) hold (ns) nets with parasitics
=============== ========== ========= ==================================
func, slow      +0.349     +0.157    top 99.85%, each partition 100%
func, fast      +2.308     +0.043
shift, slow     +2.819     +0.157
shift, fast     +5.619     +0.043
=============== ========== ========= ==================================

The worst instance of each partition port group, counted from the mean clock
arrival at that instance's port registers (slow corner):

========== ==================== ========== ========= =========
group      worst pin            measured   version 1 margin
========== ==================== ========== ========= =========
bc_*       u_chain2/bc_xf_size  1.632 in   1.5       -0.132
mw_*       u_chain1/mw_valid    0.936 in   1.5       +0.564
cfg_*      u_chain2/cfg_lcs[0]  1.200 in   1.5       +0.300
rst_n      u_chain3             1.136 in   1.5       +0.364
smp_*      u_chain2/smp_data[6] 5.042 out  3.7       -1.342
ft_in      u_chain1/ft_in[35]   1.494 in   3.5       +2.006
ft_out     u_chain0/ft_out[72]  1.089 out  3.5       +2.411
scan_in    u_chain0/scan_in[2]  4.210 in   3.5       -0.710
scan_out   u_chain3/scan_out[0] 10.845 out 3.5       -7.345 (shift)
========== ==================== ========== ========= =========

Two findings changed the budgets. The top's wires from the partitions' south
pins to the sample ports take about 2 ns, not the 0.8 ns that the plan
allowed, so the partition must get its samples out faster. And in shift the
last partition's ``scan_out`` drives the top's ``scan_out`` port with no
register between, so the scan output budget differs by mode (1.45 ns in
``func``, 11.05 ns in ``shift``); one budget for both modes can't hold.

Version 2 (``constraints/smap_chain.budgets_v2.sdc``) takes each group's worst
measured figure plus about 0.2 ns, rounded up to 0.05 ns: ``bc_*`` 1.85,
``mw_*`` 1.15, ``cfg_*`` 1.4, ``rst_n`` 1.35, ``smp_*`` 5.25, ``ft_in`` 1.7,
``ft_out`` 1.3 ns. This is the one revision the specification allows.

Open: the partition is not yet closed to version 2, and the IR drop of both
levels is not yet measured.
