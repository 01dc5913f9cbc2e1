# Implementation flow: ORFS with the project's hooks, one database per stage under build/flow

NUM_CORES ?= $(or $(THREADS),8)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_CONFIG ?= flow/config.mk

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From the clock tree on, the HB delay cells (HB1xp67 to HB4xp67), which the platform's *xp*
# pattern bars, are free for hold repair. Every other weak cell stays barred.
FLOW_DONT_USE_REPAIR = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS's steps within a stage follow one another, so its make runs them in order under make -j too
ORFS_COMMON = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(NUM_CORES)
ORFS = $(ORFS_COMMON) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_REPAIR = $(ORFS_COMMON) DONT_USE_CELLS='$(FLOW_DONT_USE_REPAIR)'
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/lodwar_mcs/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/lodwar_mcs/base
PLACED_ODB = $(FLOW_BUILD)/placed.odb

# Inputs of each stage
FLOW_RTL = $(wildcard rtl/*.sv)
FLOW_SDC = constraints/lodwar_mcs_flow.sdc constraints/lodwar_mcs_common.sdc
SYNTH_FILES = $(FLOW_RTL) $(FLOW_SDC) flow/synth_clock_gate.tcl
FLOORPLAN_FILES = flow/floorplan.tcl flow/pins.tcl flow/post_floorplan.tcl flow/macro_place.tcl \
  flow/pdn.tcl flow/post_pdn.tcl
PLACE_FILES = flow/scan_stitch.tcl flow/post_resize.tcl flow/parasitics.tcl
CTS_FILES = flow/pre_cts.tcl flow/post_cts.tcl flow/repair.tcl flow/split_clock_nets.tcl
GROUTE_FILES = flow/post_groute.tcl flow/repair.tcl flow/fastroute.tcl flow/split_clock_nets.tcl
ROUTE_FILES = flow/pre_route.tcl flow/repair.tcl flow/fastroute.tcl
FIX_FILES = flow/fix_timing.tcl flow/routed_session.tcl flow/split_clock_nets.tcl flow/extract.tcl flow/parasitics.tcl \
  flow/fastroute.tcl flow/vt_swaps.tcl flow/far_loads.tcl \
  $(FLOW_SDC)

# Settings of flow/config.mk by the first stage that reads them. A setting that no list names
# counts for synthesis, so a new one restarts the flow rather than being missed.
FLOORPLAN_SETTINGS = LODWAR_% REMOVE_ABC_BUFFERS %FLOORPLAN_TCL FOOTPRINT_TCL MACRO_PLACEMENT_TCL \
  MACRO_PLACE_HALO MACRO_ROWS_HALO_% PDN_TCL POST_PDN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
PLACE_SETTINGS = PLACE_DENSITY GPL_% %GLOBAL_PLACE_TCL %DETAIL_PLACE_TCL %RESIZE_TCL \
  LAYER_PARASITICS_FILE
CTS_SETTINGS = CTS_% %CTS_TCL SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
GROUTE_SETTINGS = %GLOBAL_ROUTE_TCL FASTROUTE_TCL SKIP_INCREMENTAL_REPAIR %_ANTENNAS_%
ROUTE_SETTINGS = %DETAIL_ROUTE_TCL DETAILED_ROUTE_% FILL_% %FILLCELL_TCL
FINAL_SETTINGS = %FINAL_REPORT_TCL %FINAL_TCL
LATER_SETTINGS = $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(GROUTE_SETTINGS) \
  $(ROUTE_SETTINGS) $(FINAL_SETTINGS)

# Stages named here are taken as they stand while their database exists, for example to go on
# from a kept netlist while the RTL moves (make place FLOW_KEEP=synth)
FLOW_KEEP ?=

# Stage keys.
# A stage's key hashes the key that the stage before it was built with, the content of its own
# files and its settings as make expands them. Dates play no part, because a checkout or a
# restored cache gives every file a new one. $(1) stage before, $(2) files, $(3) setting
# patterns, $(4) patterns left out, $(5) further text.
stage_key = { $(if $(1),cat $(FLOW_BUILD)/$(1).stamp &&) $(if $(strip $(2)),sha256sum $(2) &&) \
  $(MAKE) -s --no-print-directory -f flow/settings.mk FLOW_CONFIG=$(FLOW_CONFIG) \
    SETTINGS='$(3)' EXCEPT='$(4)' settings && echo '$(5)'; } | sha256sum | cut -c1-32

# Runs a stage unless its database is there and its key equals the one it was built with.
# $(1) stage, $(2) database, $(3) key.
define flow_stage
@mkdir -p $(FLOW_BUILD)
@set -o pipefail; key=$$($(3)) || exit 1; \
if [ -f $(2) ] && [ -n "$(filter $(1),$(FLOW_KEEP))" ]; then \
  [ -f $(FLOW_BUILD)/$(1).stamp ] || echo "kept $$(date -u +%FT%TZ)" > $(FLOW_BUILD)/$(1).stamp; \
  echo "$(1): kept as it stands"; \
elif [ -f $(2) ] && [ "$$key" = "$$(cat $(FLOW_BUILD)/$(1).stamp 2>/dev/null)" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  echo "$(1): running"; \
  rm -f $(FLOW_BUILD)/$(1).stamp; \
  start=$$(date +%s); \
  $(MAKE) --no-print-directory $(1)-run || exit 1; \
  echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_BUILD)/$(1).time; \
  echo "$$key" > $(FLOW_BUILD)/$(1).stamp; \
  cat $(FLOW_BUILD)/$(1).time; \
fi
endef

# The tools' versions count for synthesis, so that a new installation rebuilds everything
FLOW_TOOLS = $(shell yosys -V) $(shell openroad -version)
SYNTH_KEY = $(call stage_key,,$(SYNTH_FILES),,$(LATER_SETTINGS),$(FLOW_DONT_USE) $(FLOW_TOOLS))
FLOORPLAN_KEY = $(call stage_key,synth,$(FLOORPLAN_FILES),$(FLOORPLAN_SETTINGS))
PLACE_KEY = $(call stage_key,floorplan,$(PLACE_FILES),$(PLACE_SETTINGS))
CTS_KEY = $(call stage_key,place,$(CTS_FILES),$(CTS_SETTINGS),,$(FLOW_DONT_USE_REPAIR))
GROUTE_KEY = $(call stage_key,cts,$(GROUTE_FILES),$(GROUTE_SETTINGS))
ROUTE_KEY = $(call stage_key,groute,$(ROUTE_FILES),$(ROUTE_SETTINGS))
FIX_KEY = $(call stage_key,route,$(FIX_FILES),HOLD_SLACK_MARGIN LAYER_PARASITICS_FILE,,$(FLOW_DONT_USE_REPAIR) $(FIX_SETUP_MARGIN))
# FIX_TIMING=0 takes the routed database to the final stage as it stands, without the timing ECO.
# FIX_REROUTE=1 puts the fix round, which routes every net again (about three hours), ahead of
# mend. Without it mend repairs the routed database directly.
FIX_TIMING ?= 1
FIX_REROUTE ?= 0
MEND_FROM = $(if $(filter 1,$(FIX_REROUTE)),fix,route)
MEND_DB_IN = $(if $(filter 1,$(FIX_REROUTE)),fixed.odb,routed.odb)
MEND_KEY = $(call stage_key,$(MEND_FROM),$(FIX_FILES),,,$(MEND_SETUP_MARGIN) $(MEND_HOLD_MARGIN) $(MEND_ROUTE))
FINAL_FROM = $(if $(filter 1,$(FIX_TIMING)),mend,route)
FINAL_DB_IN = $(if $(filter 1,$(FIX_TIMING)),mended.odb,routed.odb)
FINAL_SDC_IN = $(if $(filter 1,$(FIX_TIMING)),mended.sdc,routed.sdc)
FINAL_KEY = $(call stage_key,$(FINAL_FROM),,$(FINAL_SETTINGS))

.PHONY: synth floorplan place cts groute route fix mend final flow-status flow-clean
.PHONY: synth-run floorplan-run place-run cts-run groute-run route-run fix-run mend-run final-run

synth:
	$(call flow_stage,synth,$(FLOW_BUILD)/synth.odb,$(SYNTH_KEY))

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_BUILD)/floorplan.odb,$(FLOORPLAN_KEY))

place: floorplan
	$(call flow_stage,place,$(FLOW_BUILD)/placed.odb,$(PLACE_KEY))

cts: place
	$(call flow_stage,cts,$(FLOW_BUILD)/cts.odb,$(CTS_KEY))

groute: cts
	$(call flow_stage,groute,$(FLOW_BUILD)/grouted.odb,$(GROUTE_KEY))

route: groute
	$(call flow_stage,route,$(FLOW_BUILD)/routed.odb,$(ROUTE_KEY))

fix: route
	$(call flow_stage,fix,$(FLOW_BUILD)/fixed.odb,$(FIX_KEY))

mend: $(MEND_FROM)
	$(call flow_stage,mend,$(FLOW_BUILD)/mended.odb,$(MEND_KEY))

final: $(FINAL_FROM)
	$(call flow_stage,final,$(FLOW_BUILD)/final.odb,$(FINAL_KEY))

# Each stage's key now against the one it was built with, without running anything
flow-status:
	@set -o pipefail; \
	for stage in synth floorplan place cts groute route $(if $(filter 1,$(FIX_REROUTE)),fix) mend final; do \
	  [ -f $(FLOW_BUILD)/$$stage.stamp ] || { echo "$$stage: not built"; break; }; \
	  case $$stage in \
	    synth) key=$$($(SYNTH_KEY)) ;; \
	    floorplan) key=$$($(FLOORPLAN_KEY)) ;; \
	    place) key=$$($(PLACE_KEY)) ;; \
	    cts) key=$$($(CTS_KEY)) ;; \
	    groute) key=$$($(GROUTE_KEY)) ;; \
	    route) key=$$($(ROUTE_KEY)) ;; \
	    fix) key=$$($(FIX_KEY)) ;; \
	    mend) key=$$($(MEND_KEY)) ;; \
	    final) key=$$($(FINAL_KEY)) ;; \
	  esac; \
	  if [ "$$key" = "$$(cat $(FLOW_BUILD)/$$stage.stamp)" ]; then \
	    echo "$$stage: current, $$(cat $(FLOW_BUILD)/$$stage.time 2>/dev/null)"; \
	  else \
	    echo "$$stage: stale, its inputs changed since it was built"; \
	  fi; \
	done

# Each stage starts from the database and SDC that this folder keeps of the stage before, so a
# kept or restored stage needs nothing else from the ORFS work area
synth-run:
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(FLOW_RESULTS)/1_synth.sdc $(FLOW_BUILD)/synth.sdc
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb

# The stock metrics reports are skipped up to the clock tree: at floorplan the report took
# ten of twelve minutes, and scripts/report_placed.tcl gives the placed figures
floorplan-run:
	$(ORFS) clean_floorplan
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_BUILD)/synth.odb $(FLOW_RESULTS)/1_synth.odb
	cp $(FLOW_BUILD)/synth.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) SKIP_REPORT_METRICS=1 do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_BUILD)/floorplan.sdc
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb

# The pins are placed at floorplan, so ORFS's placement without pins and its pin placement would
# only load and copy the database. The floorplan goes straight to global placement instead.
place-run:
	$(ORFS) clean_place
	cp $(FLOW_BUILD)/floorplan.odb $(FLOW_RESULTS)/2_floorplan.odb
	cp $(FLOW_BUILD)/floorplan.sdc $(FLOW_RESULTS)/2_floorplan.sdc
	cp $(FLOW_BUILD)/floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) SKIP_REPORT_METRICS=1 do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	  do-3_place do-3_place.sdc
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/placed.sdc
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb

# The stock report at the tree shows slack from before post_cts.tcl repairs it
cts-run:
	$(ORFS_REPAIR) clean_cts
	cp $(FLOW_BUILD)/placed.odb $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_BUILD)/placed.sdc $(FLOW_RESULTS)/3_place.sdc
	$(ORFS_REPAIR) SKIP_REPORT_METRICS=1 do-cts
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_BUILD)/cts.sdc
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb

# Global routing with its repairs. Congestion is read here, before detailed routing starts.
groute-run:
	$(ORFS_REPAIR) clean_route
	cp $(FLOW_BUILD)/cts.odb $(FLOW_RESULTS)/4_cts.odb
	cp $(FLOW_BUILD)/cts.sdc $(FLOW_RESULTS)/4_cts.sdc
	$(ORFS_REPAIR) SKIP_REPORT_METRICS=1 do-5_1_grt
	rm -f $(FLOW_BUILD)/congestion.rpt
	[ ! -f $(FLOW_REPORTS)/congestion.rpt ] || cp $(FLOW_REPORTS)/congestion.rpt $(FLOW_BUILD)/congestion.rpt
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_BUILD)/grouted.sdc
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/grouted.odb

# Detailed routing peaks near 47 GB at 10 threads and at 14 alike (r14, r15), on a machine of
# 47 GB, so it needs a swap file beside the flow. 14 threads took the first iteration in 64
# minutes against 81 at 10 threads, with the same result.
ROUTE_THREADS ?= 14
route-run:
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.*
	cp $(FLOW_BUILD)/grouted.odb $(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_BUILD)/grouted.sdc $(FLOW_RESULTS)/5_1_grt.sdc
	$(ORFS_REPAIR) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_BUILD)/routed.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/routed.odb

# Timing ECO on the routed database, on extracted parasitics. mend repairs with small margins.
# fix, run ahead of it only with FIX_REROUTE=1, repairs with every move and routes every signal
# net again on its guides, with a setup margin for the change that this brings to every path.
# FIX_RESUME=1 starts a round again from the repaired database that it saved ahead of
# detailed routing.
FIX_SETUP_MARGIN = 10
FIX_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(FLOW_CONFIG))
MEND_SETUP_MARGIN = 5
MEND_HOLD_MARGIN = 5
# mend swaps Vt for setup, slew and hold (the capturing register too), and a buffer that is
# already RVT on a hold path for an HB delay cell that fits its wires, so it routes nothing
# (MEND_ROUTE=vt).
# MEND_ROUTE=repeaters first puts repeaters at far loads over the slew limit and routes only
# their nets among the kept wires; on r18's database that routing left 1,496 violations after
# its first iteration, 1,438 halfway through the second, and was stopped (r19). MEND_ROUTE=changed repairs with every move and routes the changed nets
# among the kept wires.
MEND_ROUTE ?= vt
FIX_RESUME ?= 0
# $(1) database in, $(2) database out, $(3) routing, $(4) setup margin, $(5) hold margin, $(6) log
define fix_round
mkdir -p $(FLOW_REPORTS)
[ "$(FIX_RESUME)" = 1 ] || rm -f $(FLOW_BUILD)/$(basename $(2))_repaired.odb
rm -f $(FLOW_BUILD)/$(2)
set -o pipefail; FIX_DB_IN=$(FLOW_BUILD)/$(1) FIX_DB_OUT=$(FLOW_BUILD)/$(2) \
  FIX_REPORTS=$(abspath $(FLOW_REPORTS)) FIX_RESUME=$(FIX_RESUME) FIX_ROUTE=$(3) \
  FIX_SETUP_MARGIN=$(4) FIX_HOLD_MARGIN=$(5) \
  LODWAR_SDC=$(abspath constraints/lodwar_mcs_flow.sdc) LODWAR_CONSTRAINTS=$(abspath constraints) \
  DONT_USE_CELLS='$(FLOW_DONT_USE_REPAIR)' FLOW_HOME=$(FLOW_HOME) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/fix_timing.tcl 2>&1 | tee $(FLOW_BUILD)/$(6)
endef

fix-run:
	$(call fix_round,routed.odb,fixed.odb,all,$(FIX_SETUP_MARGIN),$(FIX_HOLD_MARGIN),fix.log)

mend-run:
	$(call fix_round,$(MEND_DB_IN),mended.odb,$(MEND_ROUTE),$(MEND_SETUP_MARGIN),$(MEND_HOLD_MARGIN),mend.log)

final-run:
	$(ORFS_REPAIR) clean_finish
	cp $(FLOW_BUILD)/$(FINAL_DB_IN) $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/$(FINAL_SDC_IN) $(FLOW_RESULTS)/5_route.sdc
	$(ORFS_REPAIR) do-finish
	$(ORFS_REPAIR) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_BUILD)/final.spef
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_BUILD)/final.sdc
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_BUILD)/final.odb

# Hand-off views: GDS, abstract LEF, netlist, SPEF, Liberty and SDC of each corner, then the
# check of their port budgets. The SDC files are those of mode func in the sign-off
# configuration, read in its order.
# $(1) folder with final.odb, final.spef and final.gds, $(2) views folder, $(3) sign-off
# configuration, $(4) revision, base or eco
define write_views
mkdir -p $(2)
sdc=$$(python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; print(*next(mode["sdc"] for mode in modes if mode["name"] == "func"))' $(3)) \
  || { echo "no SDC of mode func in $(3)"; exit 1; }; \
for corner in slow fast; do \
  VIEW_CORNER=$$corner VIEW_SDC="$$sdc" VIEWS=$(2) FINAL_DB=$(1)/final.odb FINAL_SPEF=$(1)/final.spef \
    FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(NUM_CORES) scripts/write_views.tcl \
    > $(2)/views_$$corner.log 2>&1 || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
done
cp $(1)/final.gds $(2)/lodwar_mcs.gds
cp $(1)/final.spef $(2)/lodwar_mcs.spef
set -o pipefail; VIEWS=$(2) VIEW_REVISION=$(4) openroad -exit -no_init scripts/check_views.tcl 2>&1 \
  | tee $(2)/check_views.log | grep '^ok\|^FAIL\|^check_views'
endef

VIEWS ?= $(BUILD)/views
.PHONY: views
views: final
	$(call write_views,$(FLOW_BUILD),$(VIEWS),signoff/lodwar_mcs.toml,base)

flow-clean:
	rm -rf $(FLOW_BUILD)

# Picture of the placed database for the README and the run records
PICTURE_PNG ?= $(FLOW_BUILD)/placed.png
.PHONY: picture
picture:
	PICTURE_DB=$(PLACED_ODB) PICTURE_PNG=$(PICTURE_PNG) openroad -exit -no_init scripts/layout_picture.tcl

# Placed cells, area, Vt mix, timing and congestion, read from the database as it stands
.PHONY: report-placed
report-placed:
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) DB=$(PLACED_ODB) openroad -exit -no_init -threads $(NUM_CORES) scripts/report_placed.tcl \
	  | tee $(FLOW_BUILD)/report_placed.log

# Floorplan and scan targets on the floorplan and placed databases
.PHONY: check-floorplan check-floorplan-faults
# They read the databases as they stand, so that a check never starts a flow run
check-floorplan:
	CHECK_DB=$(FLOW_BUILD)/floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/placed.odb openroad -exit -no_init scripts/check_floorplan.tcl

# The same targets on the routed database, where the M7 check also covers the signal wires and
# the abstract LEF of the views
.PHONY: check-final
check-final:
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_LEF=$(VIEWS)/lodwar_mcs.lef openroad -exit -no_init scripts/check_floorplan.tcl

# Scan shift through every chain of a database's netlist, and the same check on a copy with two
# broken chains
SCAN_DB ?= $(FLOW_BUILD)/final.odb
.PHONY: scan-shift scan-shift-fault
scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(BUILD)/scan

scan-shift-fault:
	tests/cases/scan_fault.sh $(SCAN_DB) $(BUILD)/scan_fault

# Global-route usage map by tiles, from the route guides of the global-route database
.PHONY: congestion
congestion:
	set -o pipefail; DB=$(FLOW_BUILD)/grouted.odb openroad -exit -no_init scripts/report_congestion.tcl \
	  | sed -n '/^Global-route usage/,$$p' | tee $(FLOW_BUILD)/congestion_map.txt

# Clock insertion delay at the port registers, at each corner, on the routed database
.PHONY: port-clocks
port-clocks:
	for corner in slow fast; do \
	  DB=$(FLOW_BUILD)/final.odb SPEF=$(FLOW_BUILD)/final.spef CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/report_port_clocks.tcl \
	    > $(FLOW_BUILD)/port_clocks_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/port_clocks_$$corner.log; exit 1; }; \
	  grep -v '^\[' $(FLOW_BUILD)/port_clocks_$$corner.log | sed -n '/^Port registers/,$$p'; \
	done

# Each faulty copy of the placed database must be rejected
FLOORPLAN_FAULTS = south_east_pin macro_r90 m7_strap m7_wire open_chain slvt flop_slvt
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

# Faulty copies of the views, and a faulty abstract LEF, that the view checks must reject
.PHONY: check-views-faults
check-views-faults:
	tests/cases/views_faults.sh $(VIEWS) $(FLOW_BUILD)/final.odb $(BUILD)/views_faults
