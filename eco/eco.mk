# ECO revision: a script on the base's routed database, in a folder of its own. Its stages are
# keyed like the flow's, on the base's final stage and on their own files.

ECO_BUILD ?= $(BUILD)/eco
# Ten threads, so that the revision routes beside the base's sign-off at five jobs (make -j2 signoff)
ECO_THREADS ?= 10
ECO_RESULTS = $(ECO_BUILD)/results/asap7/lodwar_mcs/base
ECO_FILES = eco/eco.tcl eco/route.tcl eco/finish.tcl eco/session.tcl eco/cells.tcl eco/pins.tcl eco/timing.tcl \
  eco/lodwar_mcs_eco.sdc flow/routed_session.tcl flow/extract.tcl flow/parasitics.tcl flow/fastroute.tcl \
  flow/vt_swaps.tcl $(FLOW_SDC)

# The stage runs three sessions: eco.tcl (pins and repair, eco_repaired.odb), route.tcl
# (eco_routed.odb) and finish.tcl (repair on the routed wires, fill, eco.odb). ECO_FROM=route
# or finish starts again from the database that the session before it saved.
# ECO_REPAIR=vt repairs by Vt swaps alone, and moves repairs with buffers, sizes and moves.
# ECO_ROUTE=all takes up every wire and routes the block again on a new global route, with a
# repair on it, and changed routes only the nets taken up among the kept wires. In r22 routing
# among the kept wires stopped three times with DRT-1231 at kept flops that no ECO step had
# touched, after 26 to 45 minutes each, so the full route is the default. ECO_ACCESS_PINS, set
# in the environment, names pins where an earlier attempt stopped with DRT-1231.
ECO_REPAIR ?= vt
ECO_ROUTE ?= all
ECO_FROM ?= repair
ECO_KEY = $(call stage_key,final,$(ECO_FILES),HOLD_SLACK_MARGIN,,$(FLOW_DONT_USE_REPAIR) $(ECO_REPAIR) $(ECO_ROUTE))
ECO_FINAL_KEY = $(call stage_key,eco,,$(FINAL_SETTINGS))

.PHONY: eco eco-run eco-final eco-final-run eco-timing eco-views eco-check-final eco-signoff

eco: final
	$(call flow_stage,eco,$(ECO_BUILD)/eco.odb,$(ECO_KEY))

# $(1) script, $(2) log
define eco_session
set -o pipefail; ECO_DB_IN=$(FLOW_BUILD)/final.odb ECO_DB_OUT=$(ECO_BUILD)/eco.odb \
  ECO_SPEF=$(ECO_BUILD)/start.spef ECO_REPORTS=$(abspath $(ECO_BUILD)/reports) ECO_ROUTE=$(ECO_ROUTE) \
  ECO_REPAIR=$(ECO_REPAIR) \
  LODWAR_SDC=$(abspath constraints/lodwar_mcs_flow.sdc) LODWAR_CONSTRAINTS=$(abspath constraints) \
  DONT_USE_CELLS='$(FLOW_DONT_USE_REPAIR)' FLOW_HOME=$(FLOW_HOME) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  openroad -exit -no_init -threads $(ECO_THREADS) $(1) 2>&1 | tee $(ECO_BUILD)/$(2)
endef

# Parasitics of the base layout are extracted in a session of their own
eco-run:
	mkdir -p $(ECO_BUILD)/reports
	rm -f $(ECO_BUILD)/eco.odb
	case "$(ECO_FROM)" in repair|route|finish) ;; *) echo "ECO_FROM must be repair, route or finish"; exit 1 ;; esac
	if [ "$(ECO_FROM)" = repair ]; then rm -f $(ECO_BUILD)/eco_repaired.odb; \
	  EXTRACT_DB=$(FLOW_BUILD)/final.odb EXTRACT_SPEF=$(ECO_BUILD)/start.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(ECO_THREADS) flow/extract.tcl > $(ECO_BUILD)/extract.log 2>&1; fi
	[ "$(ECO_FROM)" != repair ] || { $(call eco_session,eco/eco.tcl,eco.log); }
	[ "$(ECO_FROM)" = finish ] || { rm -f $(ECO_BUILD)/eco_routed.odb; $(call eco_session,eco/route.tcl,eco_route.log); }
	$(call eco_session,eco/finish.tcl,eco_finish.log)
	[ -f $(ECO_BUILD)/eco.odb ]

# Mode func with the revision's budgets on one of its databases (by default the repaired one,
# before the wires of the nets beside the changed cells are taken up); nets without wires are
# estimated
ECO_TIMING_DB ?= $(ECO_BUILD)/eco_timing.odb
eco-timing:
	set -o pipefail; TIMING_DB=$(ECO_TIMING_DB) TIMING_SPEF=$(ECO_BUILD)/start.spef FLOW_HOME=$(FLOW_HOME) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  openroad -exit -no_init -threads $(ECO_THREADS) eco/report_timing.tcl 2>&1 \
	  | tee $(ECO_BUILD)/timing_$(notdir $(basename $(ECO_TIMING_DB))).log

# Fill, final report and GDS by ORFS's finish, in the ECO's own work area
ECO_ORFS = $(ORFS_REPAIR) WORK_HOME=$(abspath $(ECO_BUILD))
eco-final: eco
	$(call flow_stage,eco-final,$(ECO_BUILD)/final.odb,$(ECO_FINAL_KEY))

eco-final-run:
	$(ECO_ORFS) clean_finish
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BUILD)/eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BUILD)/eco.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	for kind in gds spef v sdc odb; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_BUILD)/final.$$kind; done

eco-views: eco-final
	$(call write_views,$(ECO_BUILD),$(ECO_BUILD)/views,signoff/lodwar_mcs_eco.toml,eco)

# Floorplan, pin, M7, Vt and scan targets on the revision's database and abstract LEF, with
# channel 1's data-path pins on the south edge's east half
eco-check-final:
	CHECK_DB=$(ECO_BUILD)/final.odb CHECK_LEF=$(ECO_BUILD)/views/lodwar_mcs.lef CHECK_REVISION=eco \
	  openroad -exit -no_init scripts/check_floorplan.tcl

eco-signoff: eco-final eco-views
	status=0; \
	$(MAKE) --no-print-directory eco-check-final || status=1; \
	signoff run signoff/lodwar_mcs_eco.toml -D flow=$(ECO_BUILD) -D base=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
