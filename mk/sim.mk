SIM_BUILD ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 1.25
SIM_TESTS := workload distinct spread refill latency race fasthost events sleep resets ring bist

# SIM_SRQ_COUNT builds from a copy of rtl/ with that default for SRQ_COUNT, since the bench may not override it
SIM_SRQ_COUNT ?=
ifeq ($(SIM_SRQ_COUNT),)
sim_rtl := $(sort $(wildcard rtl/*.sv))
else
sim_rtl := $(patsubst rtl/%,$(SIM_BUILD)/rtl/%,$(sort $(wildcard rtl/*.sv)))
endif
sim_models := $(sort $(wildcard sim/*.v))
sim_tb := tb/srq_ref_model.sv $(filter-out tb/srq_ref_model.sv,$(sort $(wildcard tb/*.sv)))

.PHONY: bench bench-one bench-build

bench-build: $(SIM_BUILD)/Vsrq_tb

$(SIM_BUILD)/rtl/%.sv: rtl/%.sv mk/sim.mk
	@mkdir -p $(SIM_BUILD)/rtl
	sed 's/parameter int SRQ_COUNT = [0-9]*/parameter int SRQ_COUNT = $(SIM_SRQ_COUNT)/' $< > $@

$(SIM_BUILD)/Vsrq_tb: $(sim_rtl) $(sim_models) $(sim_tb) mk/sim.mk
	@mkdir -p $(SIM_BUILD)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module srq_tb --Mdir $(SIM_BUILD)/obj -o ../Vsrq_tb \
	  $(sim_tb) $(sim_rtl) $(sim_models) > $(SIM_BUILD)/build.log 2>&1 || \
	  { tail -n 40 $(SIM_BUILD)/build.log; exit 1; }

# every run, with its last line
bench: $(SIM_BUILD)/Vsrq_tb
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s%N); \
	  $(SIM_BUILD)/Vsrq_tb +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$$test.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/$$test.log | tail -n 1); \
	  printf '%-9s %6d ms  %s\n' $$test $$ms "$$last"; \
	  grep -h '^FIGURE' $(SIM_BUILD)/$$test.log | grep -v 'FIGURE cycles' | sed 's/^/          /'; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

bench-one: $(SIM_BUILD)/Vsrq_tb
	$(SIM_BUILD)/Vsrq_tb +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) | tee $(SIM_BUILD)/$(TEST).log | grep -v '^- '
	@[ "$$(grep -v '^- ' $(SIM_BUILD)/$(TEST).log | tail -n 1)" = "BENCH PASS" ]
