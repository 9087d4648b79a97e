FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results

# ORFS INVOCATION
# ORFS's stage rules race under a shared job server, so it always runs with -j1.
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin; without it flops map to DFFHQN. RVT serves only
# the kit cells that the RTL instantiates. Synthesis maps to LVT alone, and
# repair swaps critical cells to SLVT, which keeps SLVT to the paths that need
# it (at most 32% of cells).
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL
ORFS_SYNTH = $(ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)"
ORFS_STAGES = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_WORK)/logs \
	REPORTS_DIR=$(FLOW_WORK)/reports \
	OBJECTS_DIR=$(FLOW_WORK)/objects \
	NUM_CORES=6

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates:
# a fresh checkout dates every file anew. Each stage depends on a stamp that
# holds its inputs' checksums, by paths inside the repository, and that is
# rewritten only when they differ. make reads a stamp's date again after its
# recipe, so an unchanged stamp restarts nothing.
.PHONY: FORCE
FORCE:
%.sha256: FORCE
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(STAMP_INPUTS_$(notdir $*))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $*) changed"; fi
FLOW_STAMPS = $(FLOW_WORK)/stamps

# STAGE INPUTS
# A change to a stage's scripts restarts the flow from that stage. Settings
# in config.mk restart floorplan and placement; synthesis settings need
# make flow-clean.
FLOW_RTL = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))'))
FLOW_SDC = $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
FLOW_MODES = flow func shift
FLOW_FLOORPLAN = $(FLOW_ROOT)/flow/config.mk \
	$(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl reserved_tracks.tcl)
FLOW_PLACE = $(FLOW_ROOT)/flow/config.mk \
	$(addprefix $(FLOW_ROOT)/flow/,padding.tcl scan_stitch.tcl placed.tcl)

.PHONY: synth floorplan place flow-checks flow-ci flow-congestion flow-picture flow-clean

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

STAMP_INPUTS_synth = $(FLOW_RTL) $(FLOW_SDC)
STAMP_INPUTS_floorplan = $(FLOW_FLOORPLAN)
STAMP_INPUTS_place = $(FLOW_PLACE)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha256
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha256
	$(ORFS_STAGES) clean_floorplan
	$(ORFS_STAGES) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha256
	$(ORFS_STAGES) clean_place
	$(ORFS_STAGES) place

# CHECKS THROUGH PLACEMENT
# Each check exits non-zero on a failure, so CI stops here.
# Each mode's SDC is read afresh on the placed design. make's own shell would
# lose the tool's exit status in the pipe to the log.
FLOW_RUN = $(ORFS_STAGES) SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" run

flow-checks: $(FLOW_RESULTS)/3_place.odb
	for mode in $(FLOW_MODES); do \
		$(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_$$mode \
			CHECK_SDC=$(FLOW_ROOT)/constraints/$$mode.sdc \
			CHECK_ENDPOINTS=$$([ $$mode = shift ] && echo 0 || echo 1) || exit 1; \
	done
	$(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

flow-ci: flow-checks

# REVIEW OF A PLACEMENT
# Global route for overflow and its places (half an hour), and the layout
# picture.
flow-congestion: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion

flow-picture: $(FLOW_RESULTS)/3_place.odb
	RESULTS_DIR=$(FLOW_RESULTS) PICTURE=$(FLOW_ROOT)/doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit $(FLOW_ROOT)/flow/picture.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
