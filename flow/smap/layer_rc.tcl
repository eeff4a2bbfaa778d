# Wire and via values for the top's estimates and extraction
#
# The platform's values, except that every cut takes the resistance of the
# kit's technology LEF, which the platform's values set ten times lower
# (flow/via_resistance.tcl, as the partition's routed repair does). The
# top's routed repair extracts with these values, so with the platform's own
# it saw via-rich strip paths too fast: on the layouts of release 2.1 the
# top met 6.25 ns with +0.076 ns at sign-off on them, and with the LEF's
# cuts with +0.177 ns, the rest of the flow unchanged.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/via_resistance.tcl
