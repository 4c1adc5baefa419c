OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON3 ?= python3

power_build := $(BUILD)/checks/power
power_comma := ,
ir_build := $(BUILD)/checks/ir

# both rails at the typical corner that the power check runs
power_volts := 0.7

# bump sources from the top's grid, read from the routed database once it exists
power_grid_db = $(firstword $(wildcard $(BUILD)/srq_top/6_final.odb) $(BUILD)/srq_top/3_pdn.odb)

.PHONY: power-sources power-sources-fault
power-sources:
	@mkdir -p $(power_build)
	@BUMPS_DB=$(power_grid_db) BUMPS_OUT=signoff/srq_top.bumps.toml $(OPENROAD) -no_init -exit checks/power/bumps.tcl \
	  > $(power_build)/bumps.log 2>&1 || \
	  { tail -n 5 $(power_build)/bumps.log; echo "power-sources: FAIL, log in $(power_build)/bumps.log"; exit 1; }
	@grep "^power-sources:" $(power_build)/bumps.log

power-sources-fault:
	@mkdir -p $(power_build)
	@if BUMPS_DB=$(power_grid_db) BUMPS_OUT=$(power_build)/fault.bumps.toml BUMPS_FAULT=no_vdd_pf_straps \
	    $(OPENROAD) -no_init -exit checks/power/bumps.tcl > $(power_build)/bumps_fault.log 2>&1; then \
	  echo "power-sources-fault: FAIL, sources were written for a grid without VDD_PF straps"; exit 1; \
	fi
	@grep -q "VDD_PF has no M9 strap" $(power_build)/bumps_fault.log || \
	  { tail -n 5 $(power_build)/bumps_fault.log; echo "power-sources-fault: FAIL, the generator stopped for another reason"; exit 1; }
	@echo "power-sources-fault: PASS, the generator stopped on a grid without VDD_PF straps"

# The top's run includes the bump sources, through a copy of its configuration until
# signoff/srq_top.toml includes them itself.
ir_top_config := $(if $(shell grep -l srq_top.bumps.toml signoff/srq_top.toml 2>/dev/null),signoff/srq_top.toml,$(ir_build)/srq_top.toml)

# Sign-off power and ir runs, redone when the content of their inputs changes or when a check
# could not run. A verdict of SIGNOFF FAIL still lets the checks below read what the run wrote.
ir_pf_inputs := $(BUILD)/srq_pf/6_final.odb $(BUILD)/srq_pf/6_final.gds $(BUILD)/srq_pf/synth.v $(BUILD)/lib/*.lib signoff/srq_pf.toml \
  signoff/srq_pf.limits.toml constraints/srq_pf/*.sdc designs/srq_pf.json rtl/* sim/* tb/*
ir_top_inputs := $(BUILD)/srq_top/6_final.odb $(BUILD)/srq_top/synth.v $(BUILD)/lib/*.lib $(BUILD)/srq_pf/srq_pf.lef \
  $(BUILD)/srq_pf/srq_pf_*.lib signoff/srq_top.toml signoff/srq_top.limits.toml signoff/srq_top.bumps.toml \
  constraints/srq_top/*.sdc designs/srq_top.json rtl/* sim/* tb/*

# folder, configuration, checks, inputs
define power_signoff_run
	@mkdir -p $(ir_build)
	@hash=$$(cat $(4) 2>/dev/null | sha256sum | cut -c1-64); \
	if [ -f $(ir_build)/$(1)/report.json ] && [ "$$(cat $(ir_build)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "ir: $(ir_build)/$(1) is up to date"; exit 0; \
	fi; \
	rm -f $(ir_build)/$(1).hash; \
	echo "ir: signoff power and ir on $(2), in $(ir_build)/$(1)"; \
	$(SIGNOFF) run $(2) --only $(3) --out $(ir_build)/$(1) > $(ir_build)/$(1).log 2>&1; \
	status=$$?; grep "^SIGNOFF" $(ir_build)/$(1).log; \
	if [ $$status -gt 1 ] || [ ! -f $(ir_build)/$(1)/report.json ]; then \
	  echo "ir: signoff could not run on $(2), log in $(ir_build)/$(1).log"; exit 1; \
	fi; \
	if ! grep -q "^ *error " $(ir_build)/$(1).log; then echo $$hash > $(ir_build)/$(1).hash; fi
endef

.PHONY: ir-run-pf ir-run-top ir-maps ir-maps-fault check-ram-power check-ram-power-fault

# The partition's run takes lvs too, because it reads the GDS. The top's run then finds this
# run's power for the partition, as the run beside it on the same GDS.
ir-run-pf:
	$(call power_signoff_run,pf,signoff/srq_pf.toml,power$(power_comma)ir$(power_comma)lvs,$(ir_pf_inputs))

ir-run-top: ir-run-pf
	@mkdir -p $(ir_build)
	@if [ $(ir_top_config) != signoff/srq_top.toml ]; then \
	  sed 's|^include = "\(.*\)"$$|include = ["\1", "signoff/srq_top.bumps.toml"]|' signoff/srq_top.toml > $(ir_top_config); \
	  grep -q srq_top.bumps.toml $(ir_top_config) || { echo "ir: no include line to extend in signoff/srq_top.toml"; exit 1; }; \
	fi
	$(call power_signoff_run,top,$(ir_top_config),power$(power_comma)ir,$(ir_top_inputs) $(ir_top_config) $(ir_build)/pf.hash)

ir-maps: ir-run-pf ir-run-top
	@$(PYTHON3) checks/power/ir_map.py --out $(ir_build) --volts $(power_volts) --block $(BUILD)/srq_pf/srq_pf.lef \
	  --bumps srq_top=signoff/srq_top.bumps.toml srq_pf=$(ir_build)/pf srq_top=$(ir_build)/top

# a voltage file without its Voltage column, and one with a row that has lost its voltage
ir-maps-fault: ir-run-pf
	@for fault in column row; do \
	  rm -rf $(ir_build)/fault_$$fault; mkdir -p $(ir_build)/fault_$$fault/ir; \
	  ln -s ../pf/layout $(ir_build)/fault_$$fault/layout; \
	  ln -s ../../pf/ir/VSS.voltage.csv $(ir_build)/fault_$$fault/ir/VSS.voltage.csv; \
	  if [ $$fault = column ]; then \
	    cut -d, -f1-5 $(ir_build)/pf/ir/VDD_PF.voltage.csv > $(ir_build)/fault_$$fault/ir/VDD_PF.voltage.csv; \
	    expected="lacks one of"; \
	  else \
	    awk -F, -v OFS=, 'NR == 1000 { $$6 = "" } { print }' $(ir_build)/pf/ir/VDD_PF.voltage.csv \
	      > $(ir_build)/fault_$$fault/ir/VDD_PF.voltage.csv; \
	    expected="unparsable row"; \
	  fi; \
	  if $(PYTHON3) checks/power/ir_map.py --out $(ir_build)/fault_$$fault srq_pf=$(ir_build)/fault_$$fault \
	      > $(ir_build)/fault_$$fault.log 2>&1; then \
	    echo "ir-maps-fault: FAIL, the $$fault fault drew maps"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(ir_build)/fault_$$fault.log || \
	    { cat $(ir_build)/fault_$$fault.log; echo "ir-maps-fault: FAIL, the $$fault fault stopped for another reason"; exit 1; }; \
	done
	@echo "ir-maps-fault: PASS, the maps stopped on a missing Voltage column and on a row without a voltage"

check-ram-power: ir-run-pf ir-run-top
	@$(PYTHON3) checks/power/check_ram_power.py $(ir_build)/pf=signoff/srq_pf.toml $(ir_build)/top=$(ir_top_config)

# one ring ram with the kit's internal power, and one map ram missing
check-ram-power-fault: ir-run-pf
	@for fault in power missing; do \
	  rm -rf $(power_build)/fault_$$fault; mkdir -p $(power_build)/fault_$$fault/power; \
	  cp $(ir_build)/pf/report.json $(power_build)/fault_$$fault/; \
	  if [ $$fault = power ]; then \
	    awk -F'\t' -v OFS='\t' '$$2 == "fakeram_256x128" && !done { $$3 = 8.4e-4; $$6 = $$3 + $$4 + $$5; done = 1 } { print }' \
	      $(ir_build)/pf/power/instances.tsv > $(power_build)/fault_$$fault/power/instances.tsv; \
	    expected="expected 1.5 mW"; \
	  else \
	    awk -F'\t' '$$2 == "fakeram7_256x32" && !done { done = 1; next } { print }' \
	      $(ir_build)/pf/power/instances.tsv > $(power_build)/fault_$$fault/power/instances.tsv; \
	    expected="3 instances of fakeram7_256x32"; \
	  fi; \
	  if $(PYTHON3) checks/power/check_ram_power.py $(power_build)/fault_$$fault=signoff/srq_pf.toml \
	      > $(power_build)/fault_$$fault.log 2>&1; then \
	    echo "check-ram-power-fault: FAIL, the $$fault fault passed"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(power_build)/fault_$$fault.log || \
	    { cat $(power_build)/fault_$$fault.log; echo "check-ram-power-fault: FAIL, the $$fault fault stopped for another reason"; exit 1; }; \
	done
	@echo "check-ram-power-fault: PASS, the check stopped on a ring ram at the kit's power and on a missing map ram"
