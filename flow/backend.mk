BACKEND_WORK ?= $(FLOW_WORK)
BACKEND_HOME = $(abspath $(BACKEND_WORK))
BACKEND_RESULTS = $(BACKEND_HOME)/results
BACKEND_CORES ?= 6

# ORFS INVOCATION
# The stages after placement run ORFS's do- targets, so make checks the
# dependencies below and not ORFS's own chain from synthesis.
ORFS_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config_backend.mk \
	WORK_HOME=$(BACKEND_HOME) \
	RESULTS_DIR=$(BACKEND_RESULTS) \
	LOG_DIR=$(BACKEND_HOME)/logs \
	REPORTS_DIR=$(BACKEND_HOME)/reports \
	OBJECTS_DIR=$(BACKEND_HOME)/objects \
	NUM_CORES=$(BACKEND_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
BACKEND_RUN = $(ORFS_BACKEND) SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" run

# STAGE INPUTS
# A change to a stage's scripts restarts the flow from that stage.
BACKEND_CTS = $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/config_backend.mk $(FLOW_SDC) \
	$(addprefix $(FLOW_ROOT)/flow/,cts.tcl post_cts.tcl sram_clocks.tcl scan_order.tcl padding.tcl)
BACKEND_GRT = $(addprefix $(FLOW_ROOT)/flow/,route.tcl routing_layers.tcl clock_leaves.tcl port_buffers.tcl global_routed.tcl reserved_check.tcl)
BACKEND_TRUNKS = $(addprefix $(FLOW_ROOT)/flow/,trunk_route.tcl trunk_pass.tcl trunk_check.tcl trunk_hold.tcl reserved_check.tcl)
BACKEND_ROUTE = $(addprefix $(FLOW_ROOT)/flow/,detail_route.tcl trunk_hold.tcl reserved_check.tcl)
BACKEND_ECO = $(addprefix $(FLOW_ROOT)/flow/,eco_parasitics.tcl eco_swap.tcl eco.tcl eco_extract.tcl eco_lock.tcl eco_commit.tcl routing_layers.tcl padding.tcl)
BACKEND_ECO_SKEW = $(addprefix $(FLOW_ROOT)/flow/,eco_swap.tcl eco_skew.tcl eco_slew.tcl eco_extract.tcl eco_lock.tcl eco_commit.tcl routing_layers.tcl padding.tcl)
BACKEND_ECO_ROUTE = $(addprefix $(FLOW_ROOT)/flow/,eco_route.tcl eco_extract.tcl trunk_hold.tcl reserved_check.tcl)
BACKEND_CLEAR = $(addprefix $(FLOW_ROOT)/flow/,trunk_clear.tcl trunk_hold.tcl reserved_check.tcl)
BACKEND_MEND = $(addprefix $(FLOW_ROOT)/flow/,trunk_mend.tcl trunk_hold.tcl)
BACKEND_FINISH = $(FLOW_ROOT)/flow/finish.tcl
BACKEND_STAMPS = $(BACKEND_HOME)/stamps
STAMP_INPUTS_cts = $(BACKEND_CTS)
STAMP_INPUTS_grt = $(BACKEND_GRT)
STAMP_INPUTS_trunks = $(BACKEND_TRUNKS)
STAMP_INPUTS_route = $(BACKEND_ROUTE)
STAMP_INPUTS_eco = $(BACKEND_ECO)
STAMP_INPUTS_eco_skew = $(BACKEND_ECO_SKEW)
STAMP_INPUTS_eco_route = $(BACKEND_ECO_ROUTE)
STAMP_INPUTS_clear = $(BACKEND_CLEAR)
STAMP_INPUTS_mend = $(BACKEND_MEND)
STAMP_INPUTS_supply = $(FLOW_ROOT)/flow/supply_connect.tcl
STAMP_INPUTS_finish = $(BACKEND_FINISH)

.PHONY: cts grt route eco finish gds backend-copy routed-picture

cts: $(BACKEND_RESULTS)/4_cts.odb
grt: $(BACKEND_RESULTS)/5_1_grt.odb
route: $(BACKEND_RESULTS)/5_3_fillcell.odb
eco: $(BACKEND_RESULTS)/5_route.odb
finish: $(BACKEND_RESULTS)/6_final.odb
gds: $(BACKEND_RESULTS)/6_final.gds

# A work folder of its own starts from a copy of the placed database, taken
# only by this target, so that no trial rebuilds the placement.
backend-copy:
	mkdir -p $(BACKEND_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(BACKEND_RESULTS)/

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb $(BACKEND_STAMPS)/cts.sha256
	$(ORFS_BACKEND) do-cts

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_STAMPS)/grt.sha256
	$(ORFS_BACKEND) do-5_1_grt

# The clock trunks are routed alone first, then the offenders again in
# passes of their own (each pass an OpenROAD session, since the router reads
# the design once a session), then everything else. A pass with nothing to
# route copies its input (about 20 s). Routed 9 had work up to pass 19.
# After the passes, flow/trunk_check.tcl looks for violations between two
# trunks, which no pass sees, and marks one trunk of each pair for another
# pass, up to TRUNK_CHECKS times; a pair still left after that is routed
# freely by the main routing (property trunk_violation) and the clearance.
TRUNK_PASSES = $(shell seq 2 30)
TRUNK_CHECKS = 1 2 3 4 5
$(BACKEND_RESULTS)/5_2_trunks.odb: $(BACKEND_RESULTS)/5_1_grt.odb $(BACKEND_STAMPS)/trunks.sha256
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_2_trunks_1
	set -e; for pass in $(TRUNK_PASSES); do \
	  $(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_pass.tcl RUN_LOG_NAME_STEM=5_2_trunks_$$pass \
	    TRUNK_PASS=$$pass TRUNK_PASS_IN=5_2_trunks_$$((pass - 1)).odb \
	    TRUNK_PASS_OUT=$(BACKEND_RESULTS)/5_2_trunks_$$pass.odb TRUNK_ZONE=0 TRUNK_REACH=0.9; \
	done
	cp $(BACKEND_RESULTS)/5_2_trunks_$(lastword $(TRUNK_PASSES)).odb $(BACKEND_RESULTS)/5_2_trunks_c0.odb
	set -e; for round in $(TRUNK_CHECKS); do \
	  found=$(BACKEND_HOME)/objects/5_2_trunks_check_$$round.txt; \
	  $(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_check.tcl RUN_LOG_NAME_STEM=5_2_trunks_check_$$round \
	    TRUNK_CHECK_IN=5_2_trunks_c$$((round - 1)).odb TRUNK_CHECK_OUT=$(BACKEND_RESULTS)/5_2_trunks_m$$round.odb \
	    TRUNK_CHECK_FOUND=$$found; \
	  if [ "$$(cat $$found)" = 0 ]; then \
	    cp $(BACKEND_RESULTS)/5_2_trunks_c$$((round - 1)).odb $@; exit 0; \
	  fi; \
	  $(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_pass.tcl RUN_LOG_NAME_STEM=5_2_trunks_$$((30 + round)) \
	    TRUNK_PASS=$$((30 + round)) TRUNK_PASS_IN=5_2_trunks_m$$round.odb \
	    TRUNK_PASS_OUT=$(BACKEND_RESULTS)/5_2_trunks_c$$round.odb TRUNK_ZONE=0 TRUNK_REACH=0.9; \
	done; \
	echo "Trunk check: pairs of trunks may be left after the last check round; the main routing routes them freely." >&2; \
	cp $(BACKEND_RESULTS)/5_2_trunks_c$(lastword $(TRUNK_CHECKS)).odb $@

$(BACKEND_RESULTS)/5_3_fillcell.odb: $(BACKEND_RESULTS)/5_2_trunks.odb $(BACKEND_STAMPS)/route.sha256
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	$(ORFS_BACKEND) do-5_3_fillcell

# CLOCK TRUNK CLEARANCE
# The routings after the trunk passes hold the trunks, and the router does
# not see a wire inside a held trunk's end-of-line keep-out or corner
# spacing, nor violations between two held trunks. flow/trunk_clear.tcl
# finds them with a DRC check and routes the other nets out of the way with
# the trunks held (trunks that meet each other routed freely), in rounds
# until a check finds none (each round a check session and a routing
# session). Arguments: the result's stem, the routed database.
CLEAR_ROUNDS = 1 2 3 4 5 6
CLEAR_GROW = 0.03
define trunk_clear_recipe
	rm -f $(BACKEND_HOME)/objects/$(1)_boxes.txt $(BACKEND_HOME)/objects/$(1)_free.txt $(BACKEND_HOME)/objects/$(1)_*_reroute.txt
	touch $(BACKEND_HOME)/objects/$(1)_boxes.txt $(BACKEND_HOME)/objects/$(1)_free.txt
	cp $(BACKEND_RESULTS)/$(2) $(BACKEND_RESULTS)/$(1)_0.odb
	for round in $(CLEAR_ROUNDS); do \
		found=$(BACKEND_HOME)/objects/$(1)_found_$$round.txt; \
		$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_clear.tcl RUN_LOG_NAME_STEM=$(1)_check_$$round \
			CLEAR_MODE=check CLEAR_ROUND=$$round CLEAR_IN=$(1)_$$((round - 1)).odb CLEAR_GROW=$(CLEAR_GROW) \
			CLEAR_BOXES=$(BACKEND_HOME)/objects/$(1)_boxes.txt CLEAR_FREE=$(BACKEND_HOME)/objects/$(1)_free.txt \
			CLEAR_FOUND=$$found || exit 1; \
		if [ "$$(cut -d' ' -f1 $$found)" = 0 ]; then \
			cp $(BACKEND_RESULTS)/$(1)_$$((round - 1)).odb $(BACKEND_RESULTS)/$(1).odb; exit 0; \
		fi; \
		routed=0; \
		for attempt in 1 2 3 4; do \
			log=$(BACKEND_HOME)/logs/$(1)_route_$${round}_$$attempt.log; \
			$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_clear.tcl RUN_LOG_NAME_STEM=$(1)_route_$${round}_$$attempt \
				CLEAR_MODE=route CLEAR_ROUND=$$round CLEAR_IN=$(1)_$$((round - 1)).odb \
				CLEAR_OUT=$(BACKEND_RESULTS)/$(1)_$$round.odb \
				CLEAR_BOXES=$(BACKEND_HOME)/objects/$(1)_boxes.txt CLEAR_FREE=$(BACKEND_HOME)/objects/$(1)_free.txt \
				&& { routed=1; break; }; \
			grep -q "DRT-1231" $$log || exit 1; \
			sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log \
				>> $(BACKEND_HOME)/objects/$(1)_$${round}_reroute.txt; \
		done; \
		[ $$routed = 1 ] || exit 1; \
	done; \
	echo "Clock trunk clearance: markers left after the last round." >&2; \
	exit 1
endef

$(BACKEND_RESULTS)/5_3_clear.odb: $(BACKEND_RESULTS)/5_3_fillcell.odb $(BACKEND_STAMPS)/clear.sha256
	$(call trunk_clear_recipe,5_3_clear,5_3_fillcell.odb)

# POST-ROUTE REPAIR
# flow/eco_parasitics.tcl extracts the routed and filled database,
# flow/eco_swap.tcl swaps thresholds with every wire kept, flow/eco.tcl
# repairs the rest against those parasitics, and flow/eco_route.tcl routes
# what the repair changed into 5_5_eco_route.odb.
$(BACKEND_RESULTS)/5_4_eco_repaired.odb: $(BACKEND_RESULTS)/5_3_clear.odb $(BACKEND_STAMPS)/eco.sha256
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_parasitics
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# A pin that the router finds without an access point (DRT-1231) is listed,
# and the step runs again with that pin's net rerouted whole. Arguments: the
# routed database's stem, the repaired database, the extraction's stem.
define eco_route_recipe
	rm -f $(BACKEND_HOME)/objects/$(1)_reroute.txt
	for attempt in 1 2 3 4; do \
		log=$(BACKEND_HOME)/logs/$(1)_$$attempt.log; \
		$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(1)_$$attempt \
			ECO_ROUTE_IN=$(2) ECO_ROUTE_OUT=$(1).odb ECO_ROUTE_SPEF=$(3) && exit 0; \
		grep -q "DRT-1231" $$log || exit 1; \
		sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log >> $(BACKEND_HOME)/objects/$(1)_reroute.txt; \
	done; \
	exit 1
endef

$(BACKEND_RESULTS)/5_5_eco_route.odb: $(BACKEND_RESULTS)/5_4_eco_repaired.odb $(BACKEND_STAMPS)/eco_route.sha256
	$(call eco_route_recipe,5_5_eco_route,5_4_eco_repaired.odb,5_4_eco_after)

# SECOND PASS
# flow/eco_swap.tcl swaps thresholds again against the first pass's routed
# extraction, flow/eco_skew.tcl delays the clock of registers that still
# miss setup and repairs hold, and flow/eco_route.tcl routes that
# into 5_7_eco_route.odb.
$(BACKEND_RESULTS)/5_6_eco_repaired.odb: $(BACKEND_RESULTS)/5_5_eco_route.odb $(BACKEND_STAMPS)/eco_skew.sha256
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_6_eco_swap \
		ECO_SWAP_IN=5_5_eco_route.odb ECO_SWAP_SPEF=5_4_eco_after ECO_SWAP_OUT=5_6_eco_swapped.odb
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=5_6_eco_skew

$(BACKEND_RESULTS)/5_7_eco_route.odb: $(BACKEND_RESULTS)/5_6_eco_repaired.odb $(BACKEND_STAMPS)/eco_route.sha256
	$(call eco_route_recipe,5_7_eco_route,5_6_eco_repaired.odb,5_7_eco_after)

# flow/supply_connect.tcl ties the supply pins of the cells that the repair
# marked do-not-touch, which global_connect passes over.
$(BACKEND_RESULTS)/5_7_clear.odb: $(BACKEND_RESULTS)/5_7_eco_route.odb $(BACKEND_STAMPS)/clear.sha256
	$(call trunk_clear_recipe,5_7_clear,5_7_eco_route.odb)

# CLOCK TRUNK MEND
# flow/trunk_mend.tcl straightens the detours that the clearance left off M6
# and M7 on a trunk that it routed freely (a metal ECO, one session); the
# clearance then checks the result once more.
$(BACKEND_RESULTS)/5_7_mend.odb: $(BACKEND_RESULTS)/5_7_clear.odb $(BACKEND_STAMPS)/mend.sha256
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_mend.tcl RUN_LOG_NAME_STEM=5_7_mend \
		MEND_IN=5_7_clear.odb MEND_OUT=$@ MEND_FOUND=$(BACKEND_HOME)/objects/5_7_mend_found.txt

$(BACKEND_RESULTS)/5_7_mend_clear.odb: $(BACKEND_RESULTS)/5_7_mend.odb $(BACKEND_STAMPS)/clear.sha256
	$(call trunk_clear_recipe,5_7_mend_clear,5_7_mend.odb)

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_7_mend_clear.odb $(BACKEND_STAMPS)/supply.sha256
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/supply_connect.tcl RUN_LOG_NAME_STEM=5_8_supply_connect
	cp $(BACKEND_RESULTS)/5_1_grt.sdc $(BACKEND_RESULTS)/5_route.sdc

$(BACKEND_RESULTS)/6_final.odb: $(BACKEND_RESULTS)/5_route.odb $(BACKEND_STAMPS)/finish.sha256
	$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.odb
	$(ORFS_BACKEND) do-gds

# LAYOUT PICTURE OF THE ROUTED DATABASE
routed-picture: $(BACKEND_RESULTS)/6_final.odb
	RESULTS_DIR=$(BACKEND_RESULTS) PICTURE_DB=6_final.odb PICTURE=$(FLOW_ROOT)/doc/layout_routed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_ROOT)/flow/picture.tcl
