# Lodwar-MCS build, test and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
CONFIG := signoff/lodwar_mcs.toml
THREADS ?= 8

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: help bench lint model xcheck xcheck-fault signoff signoff-early clean

help:
	@echo "make bench          build the testbench in Verilator and run every bench run"
	@echo "make lint           Verilator lint of the RTL"
	@echo "make model          Murphi models of the ordering protocol (rumur)"
	@echo "make xcheck         four-state simulation: no control output unknown after reset"
	@echo "make synth floorplan place cts route final   the physical flow, stage by stage"
	@echo "make check-floorplan  floorplan, pin, macro, M7 and scan targets on the databases"
	@echo "make picture        a PNG of the placed database"
	@echo "make eco eco-final eco-views   the ECO revision on the base's routed database"
	@echo "make signoff        everything from a clean checkout to GDS, ECO included, then signoff and own checks (make -j2 runs both sign-offs side by side)"

# Bench on RTL, run by the sign-off command itself
bench:
	signoff run $(CONFIG) --only lock,design,bench

lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Irtl --top-module lodwar_mcs $(RTL_FILES) $(wildcard tb/macros/*.sv)

# Four-state check in Icarus, and the same check on a copy with a planted fault
xcheck:
	scripts/xcheck.sh

xcheck-fault:
	scripts/xcheck.sh --fault

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Physical flow
include flow/flow.mk
include eco/eco.mk

# Sign-off
signoff-early: place
	signoff run $(CONFIG) --early $(PLACED_ODB)

# Everything from a clean checkout: the flow to GDS, the ECO revision, the hand-off views of both,
# the project's own checks and the full sign-off runs of the base and the revision. The ECO comes
# first, so that under make -j2 it routes while the base is signed off.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 5
SIGNOFF_ARGS ?=
.PHONY: base-signoff
signoff: eco-signoff base-signoff

# The own checks read the databases as they stand, so they start once the final stage is made
base-signoff: final views xcheck
	status=0; \
	$(MAKE) --no-print-directory -k check-floorplan check-final scan-shift port-clocks || status=1; \
	signoff run $(CONFIG) -D flow=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/bench $(BUILD)/flow $(BUILD)/eco $(BUILD)/signoff
