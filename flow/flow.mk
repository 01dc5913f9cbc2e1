# Implementation flow: ORFS with the project's hooks, one database per stage under build/flow

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_CONFIG ?= flow/config.mk

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/lodwar_mcs/base
PLACED_ODB = $(FLOW_BUILD)/placed.odb

FLOW_RTL = $(wildcard rtl/*.sv)
FLOW_SDC = $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place cts route final flow-clean

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/placed.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/routed.odb
final: $(FLOW_BUILD)/final.odb

# Each stage is cleaned and run again when its own inputs change, and the later stages follow.
# To carry on from a kept netlist while the RTL moves, clear FLOW_RTL and give VERILOG_FILES a
# file older than the netlist (make place FLOW_RTL= VERILOG_FILES=$PWD/rtl/lodwar_mcs_pkg.sv).
$(FLOW_BUILD)/synth.odb: $(FLOW_RTL) $(FLOW_SDC) $(FLOW_CONFIG) flow/synth_clock_gate.tcl
	@mkdir -p $(FLOW_BUILD)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(FLOW_RESULTS)/1_synth.odb $@

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb flow/floorplan.tcl flow/pins.tcl \
    flow/post_floorplan.tcl flow/macro_place.tcl flow/pdn.tcl flow/post_pdn.tcl
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/floorplan.odb flow/scan_stitch.tcl flow/parasitics.tcl
	$(ORFS) clean_place
	$(ORFS) place
	cp $(FLOW_RESULTS)/3_place.odb $@
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/placed.sdc

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/placed.odb flow/pre_cts.tcl flow/post_cts.tcl
	$(ORFS) clean_cts
	$(ORFS) cts
	cp $(FLOW_RESULTS)/4_cts.odb $@

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/cts.odb
	$(ORFS) clean_route
	$(ORFS) route
	cp $(FLOW_RESULTS)/5_route.odb $@

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/routed.odb
	$(ORFS) clean_finish
	$(ORFS) finish
	cp $(FLOW_RESULTS)/6_final.odb $@
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds

flow-clean:
	rm -rf $(FLOW_BUILD)

# Floorplan and scan targets on the floorplan and placed databases
.PHONY: check-floorplan check-floorplan-faults
# They read the databases as they stand, so that a check never starts a flow run
check-floorplan:
	CHECK_DB=$(FLOW_BUILD)/floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/placed.odb openroad -exit -no_init scripts/check_floorplan.tcl

# Each faulty copy of the placed database must be rejected
FLOORPLAN_FAULTS = south_east_pin macro_r90 m7_strap open_chain
check-floorplan-faults:
	@for fault in $(FLOORPLAN_FAULTS); do \
	  CHECK_DB=$(FLOW_BUILD)/placed.odb FAULT=$$fault FAULTY_DB=$(FLOW_BUILD)/fault_$$fault.odb \
	    openroad -exit -no_init tests/cases/floorplan_faults.tcl > $(FLOW_BUILD)/fault_$$fault.log 2>&1 || exit 1; \
	  if CHECK_DB=$(FLOW_BUILD)/fault_$$fault.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	      >> $(FLOW_BUILD)/fault_$$fault.log 2>&1; then \
	    echo "$$fault: accepted"; exit 1; \
	  else \
	    echo "$$fault: rejected, $$(grep -m1 ^FAIL $(FLOW_BUILD)/fault_$$fault.log)"; \
	  fi; \
	done
