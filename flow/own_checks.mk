# OWN CHECKS
# The checks that signoff does not make. Each exits non-zero on a miss and
# on an input that it cannot read.
OWN_WORK ?= $(BACKEND_HOME)/own
OWN_DB ?= $(BACKEND_RESULTS)/6_final.odb

.PHONY: own-checks rule-report scan-shift-sim four-state-sim four-state-gates own-targets clock-delays

own-checks: rule-report scan-shift-sim four-state-sim four-state-gates own-targets clock-delays

# RULE REPORT
rule-report: $(OWN_DB)
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/rule_report.tcl RUN_LOG_NAME_STEM=rule_report \
		RULE_DB=$(abspath $(OWN_DB))

# SCAN SHIFT
# The netlist is written from the database on every run, so that it is never
# older than the database it stands for.
scan-shift-sim: $(OWN_DB)
	mkdir -p $(OWN_WORK)/scan_shift
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=scan_netlist \
		ODB_FILE=$(abspath $(OWN_DB)) VERILOG_FILE=$(abspath $(OWN_WORK))/scan_shift/netlist.v
	python3 $(FLOW_ROOT)/scripts/scan_shift_sim.py $(OWN_WORK)/scan_shift/netlist.v --work $(OWN_WORK)/scan_shift

# FOUR-STATE
four-state-sim:
	python3 $(FLOW_ROOT)/scripts/four_state_sim.py --work $(OWN_WORK)/four_state_rtl

four-state-gates: $(OWN_DB)
	mkdir -p $(OWN_WORK)/four_state_gates
	$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=four_state_netlist \
		ODB_FILE=$(abspath $(OWN_DB)) VERILOG_FILE=$(abspath $(OWN_WORK))/four_state_gates/netlist.v
	python3 $(FLOW_ROOT)/scripts/four_state_sim.py --netlist $(OWN_WORK)/four_state_gates/netlist.v \
		--work $(OWN_WORK)/four_state_gates

# TARGETS
# The starting utilization is read from the floorplan, before any repair.
# Without a SPEF the script estimates the parasitics from placement.
OWN_SPEF ?= $(BACKEND_RESULTS)/6_final.spef
OWN_START_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
OWN_MODES = func shift

own-targets: $(OWN_DB)
	status=0; \
	for mode in $(OWN_MODES); do \
		$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/own_targets.tcl RUN_LOG_NAME_STEM=own_targets_$$mode \
			OWN_MODE=$$mode OWN_SDC=$(FLOW_ROOT)/constraints/$$mode.sdc OWN_DB=$(abspath $(OWN_DB)) \
			OWN_SPEF=$(abspath $(OWN_SPEF)) OWN_START_DB=$(abspath $(OWN_START_DB)) || status=1; \
	done; \
	exit $$status

# CLOCK DELAY BUFFERS
# A report, not a check: the paths on both sides of each clock delay buffer
# that the post-route repair added, at SS and at FF, one corner a session,
# with sign-off's parasitics (written by signoff run, which make signoff runs
# first). It fails only on an input that it cannot read. In the functional
# mode the scan flip-flops' SI pins keep their own setup and hold checks, so
# the scan links are timed there too; in the shift mode, with the clock gates' SE held at 1, OpenSTA passes no clock
# edge through them and leaves their registers untimed (sign-off times
# them), so that mode is not reported.
DELAY_MODES = func
OWN_SIGNOFF_PARASITICS ?= build/signoff/kayes_topn/parasitics
clock-delays: $(OWN_DB)
	mkdir -p $(OWN_WORK)
	status=0; \
	for mode in $(DELAY_MODES); do \
	for pair in SS:slow FF:fast; do \
		corner=$${pair%%:*}; lib=$${pair##*:}; \
		$(BACKEND_RUN) RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_delays.tcl RUN_LOG_NAME_STEM=clock_delays_$${mode}_$$corner \
			CORNERS=$$lib DELAY_CORNER=$$corner DELAY_MODE=$$mode DELAY_DB=$(abspath $(OWN_DB)) \
			DELAY_SDC=$(FLOW_ROOT)/constraints/$$mode.sdc \
			DELAY_SPEF=$(abspath $(OWN_SIGNOFF_PARASITICS))/$$corner.spef \
			DELAY_OUT=$(abspath $(OWN_WORK))/clock_delays_$${mode}_$$corner.tsv || status=1; \
	done; \
	done; \
	exit $$status
