FLOW_HOME ?= /opt/orfs/flow
RAM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RAMS := fakeram_256x128 fakeram7_256x32 fakeram7_128x64

# ram liberty copies with zero power
.PHONY: libs
libs:
	@mkdir -p build/lib
	@for ram in $(RAMS); do \
	  python3 scripts/zero_macro_power.py $(RAM_LIB_DIR)/$$ram.lib build/lib/$$ram.lib || exit 1; \
	done
