# Timer command line of the flat timing run (laypnr)

FLAT_THREADS ?= 4
FLAT_CPUS ?= 7-10
FLAT_TIMEOUT ?= 900

# One session of flow/flat_timing.tcl under a time limit
# $(1) log, $(2) variables
define flat_timer
env $(2) timeout $(FLAT_TIMEOUT) taskset -c $(FLAT_CPUS) laypnr -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $(1) 2>&1 \
    || { status=$$?; [ $$status = 124 ] && echo "timer: time-out after $(FLAT_TIMEOUT) s, see $(1)" \
    || { echo "timer: exit $$status, see $(1)"; tail -5 $(1); }; exit 1; }
endef

# Fail where a SPEF node names a pin that the netlists lack: the timer then
# cuts that net's RC tree, and the loads behind the node lose their wire.
# $(1) log
define flat_cut_trees
{ ! grep -m 5 -E '\[WARNING STA-(1647|1654)\]' $(1) || { echo "FAIL  $(1): SPEF nodes missing from the netlists"; exit 1; }; }
endef
