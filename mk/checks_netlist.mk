# four-state power-down and memory BIST simulations on the final netlists of both levels
CHECKS_TOP_NETLIST ?= $(BUILD)/srq_top/6_final.v
CHECKS_PF_NETLIST ?= $(BUILD)/srq_pf/6_final.v

# CHECKS_PLUSARGS=+pf_random brings the partition back at random values instead of unknowns,
# for comparison only, so the check never passes with it
CHECKS_PLUSARGS ?=
checks_simulate = FLOW_HOME=$(FLOW_HOME) CHECKS_PLUSARGS=$(CHECKS_PLUSARGS) bash checks/power_down/simulate.sh

.PHONY: check-power-down check-power-down-fault check-bist check-bist-fault

check-power-down:
	@$(checks_simulate) power-down $(BUILD)/checks/power_down $(CHECKS_TOP_NETLIST) $(CHECKS_PF_NETLIST)

# passes only when the check fails on a copy of the top with one clamp tied open
check-power-down-fault:
	@$(checks_simulate) power-down-fault $(BUILD)/checks/power_down/fault $(CHECKS_TOP_NETLIST) $(CHECKS_PF_NETLIST)

check-bist:
	@$(checks_simulate) bist $(BUILD)/checks/bist $(CHECKS_TOP_NETLIST) $(CHECKS_PF_NETLIST)

# passes only when the check fails with a stuck bit in each ram type in turn
check-bist-fault:
	@$(checks_simulate) bist-fault $(BUILD)/checks/bist/fault $(CHECKS_TOP_NETLIST) $(CHECKS_PF_NETLIST)
