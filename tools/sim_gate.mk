# Gate-level runs of the simulator

# A macro for the bench: $(call sim_define,NAME)
sim_define = +define+$(1)

# Layout delays on one instance: $(call sim_sdf,min or max,instance,file).
# The wires to the instance's ports take their delays too.
sim_sdf = -sdf $(1):$(2)=$(3)
SIM_SDF_OPTIONS = -sdf_port_wires

# Timing checks are reported to a file and leave registers as they are,
# since the synchronizers on the PHY clocks violate them by design:
# $(call sim_timing_checks,report file)
sim_timing_checks = +no_notifier -tchk_report $(1)
