# Slack of the paths that the macro read registers launch, setup at the slow
# corner and hold at the fast one, on the wires of the partition's sign-off.
# The second report leaves out the self-test's compare, the scan ports and
# the scan inputs of the next register.
LAUNCH_GROUPS = port_a_q port_a_q* port_b_q port_b_q* copy_q u_matrix.copy*_q*
LAUNCH_SKIP = *.bist_* */SCD scan_out*
CHAIN_SIGNOFF_SPEF = build/signoff/smap_chain/parasitics

.PHONY: chain-launch-slack

chain-launch-slack:
	for corner in slow fast; do \
	    spef=$(abspath $(CHAIN_SIGNOFF_SPEF))/$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	    test $$spef -nt $(CHAIN_FINAL)/smap_chain.def || { echo "chain-launch-slack: run the partition's sign-off on this layout first"; exit 1; }; \
	    for view in all functional; do \
	        $(call layout_script,$(CHAIN_CONFIG),$(CHAIN_ORFS),flow/launch_slack.tcl,launch_$${corner}_$$view,$(CHAIN_LAYOUT_VARS) \
	            CORNERS=$$corner LAUNCH_LAYOUT=$(abspath $(CHAIN_FINAL))/smap_chain.def LAUNCH_SPEF=$$spef \
	            LAUNCH_SDC=$(CHAIN_SDC) "LAUNCH_GROUPS=$(LAUNCH_GROUPS)" \
	            "LAUNCH_SKIP=$$([ $$view = functional ] && echo '$(LAUNCH_SKIP)')" \
	            LAUNCH_REPORT=launch_$${corner}_$$view.rpt) > /dev/null; \
	        cat $(CHAIN_ORFS)/reports/ihp-sg13g2/smap_chain/base/launch_$${corner}_$$view.rpt; \
	    done; \
	done
