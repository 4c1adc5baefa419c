# carnallite-srq build and check targets

SHELL := /bin/bash
BUILD := build
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all test signoff clean

all: test

-include mk/*.mk

# checks run on every landing
test:
	bash scripts/ci_checks.sh

# every level from a clean checkout to GDS, signoff at both levels and the project's own checks
signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/*
