# OWN CHECKS
# The checks that signoff does not make. Each exits non-zero on a miss and
# on an input that it cannot read.
OWN_WORK ?= $(BACKEND_HOME)/own
OWN_DB ?= $(BACKEND_RESULTS)/6_final.odb

.PHONY: own-checks rule-report scan-shift-sim four-state-sim four-state-gates own-targets

own-checks: rule-report scan-shift-sim four-state-sim four-state-gates own-targets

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
