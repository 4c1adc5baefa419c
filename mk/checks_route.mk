# The clock rule on the routed databases of both levels (checks/clock_rule/clock_rule.py): every
# net of the stage's list keeps its rule, at the rule's width, and long nets run on M6 or M7.
RULE_OUT ?= $(BUILD)/checks/clock_rule
RULE_STAGE ?= 6_final

.PHONY: check-clock-rule check-clock-rule-fault

check-clock-rule:
	@mkdir -p $(RULE_OUT)
	@status=0; \
	for level in $(CHECK_PF) $(CHECK_TOP); do \
	  name=$$(basename $$level); \
	  RULE_DB=$$level/$(RULE_STAGE).odb RULE_NETS=$$level/clock_rule_nets.txt RULE_LEVEL=$$name \
	    RULE_CSV=$(RULE_OUT)/$$name.csv timeout $(CHECK_TIMEOUT) $(OPENROAD) -python -no_splash \
	    checks/clock_rule/clock_rule.py > $(RULE_OUT)/$$name.log 2>&1 || status=1; \
	  grep '^clock rule' $(RULE_OUT)/$$name.log || { echo "clock rule: FAIL $$name wrote no result"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-clock-rule: PASS"; else echo "check-clock-rule: FAIL"; exit 1; fi

# the top's longest rule net without its rule, a signal net on M6 and one below M6 put under it
check-clock-rule-fault:
	@rm -rf $(RULE_OUT)/fault
	@RULE_DB=$(CHECK_TOP)/$(RULE_STAGE).odb RULE_NETS=$(CHECK_TOP)/clock_rule_nets.txt RULE_FAULT_DIR=$(RULE_OUT)/fault \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -python -no_splash checks/clock_rule/faults.py > $(RULE_OUT)/faults.log 2>&1 && \
	  grep -q '^clock rule faults:' $(RULE_OUT)/faults.log || \
	  { tail -n 20 $(RULE_OUT)/faults.log; echo "check-clock-rule-fault: FAIL, the faulty database was not written"; exit 1; }
	$(call expect_failure,env RULE_DB=$(RULE_OUT)/fault/rule_fault.odb RULE_NETS=$(RULE_OUT)/fault/rule_nets.txt RULE_LEVEL=fault $(OPENROAD) -python -no_splash checks/clock_rule/clock_rule.py,$(RULE_OUT)/fault/lost.txt,check-clock-rule-fault,a rule net without its rule,has lost its non-default rule)
	$(call expect_failure,env RULE_DB=$(RULE_OUT)/fault/rule_fault.odb RULE_NETS=$(RULE_OUT)/fault/rule_nets.txt RULE_LEVEL=fault $(OPENROAD) -python -no_splash checks/clock_rule/clock_rule.py,$(RULE_OUT)/fault/narrow.txt,check-clock-rule-fault,a net at default width under the rule,wire below the rule)
	$(call expect_failure,env RULE_DB=$(RULE_OUT)/fault/rule_fault.odb RULE_NETS=$(RULE_OUT)/fault/rule_nets.txt RULE_LEVEL=fault $(OPENROAD) -python -no_splash checks/clock_rule/clock_rule.py,$(RULE_OUT)/fault/low.txt,check-clock-rule-fault,a long net off M6 and M7 under the rule,with no wire on M6 or M7)
