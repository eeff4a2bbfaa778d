Changes made in metal only
==========================

The spare cells that both levels place (``doc/plan.rst``, "Spare cells")
serve a later change of function that keeps the base layers. The procedures
in ``flow/eco.tcl`` make such a change on a routed database: they take the
nearest unused spare of a master, move pins between nets, add a spare
register to a leaf clock net with room and to a scan chain, and route again
only the nets that they touched, without creating, removing or moving a
cell.

Release 1.2.1 (transmit chain disable) was made so on the routed top of
release 1.2. Its change script, the patch of RTL and bench that it answered,
and the sign-off configuration that froze the base layers are in that
release's commit, 3771a68, and build from there. From release 2.0 on, that
function is in the RTL of record, and the build lays the top out from it
with every spare unused.
