# Top-level bench with a register reset in the apply cycle of a CONTROL write,
# run from the repository root:
#   make -f tb/unit/apply.mk
# APPLY_PROBE lets the bench read the register block inside the design, which
# signoff's own bench runs may not do, so this build stays outside signoff.

BUILD   := build/apply
THREADS ?= 4
KIT     := $(FLOW_HOME)/platforms/asap7

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The kit's fakeram_256x128 model ORs each write into the old word, so the bench
# uses a copy in which a write replaces the word. The kit's cell models are
# built from primitives that Verilator does not run, so two cells have our own.
MODELS := tb/models/fakeram7_64x256.sv \
          $(BUILD)/fakeram_256x128.v \
          tb/unit/kit_cells.sv

.PHONY: run

run: $(BUILD)/obj/bench
	$(BUILD)/obj/bench +test=apply_reset +period_ns=0.9375 | tee $(BUILD)/apply.log
	grep -a '^BENCH' $(BUILD)/apply.log | tail -n 1 | grep -qx 'BENCH PASS'

$(BUILD)/fakeram_256x128.v: $(KIT)/verilog/fakeram_256x128.v
	mkdir -p $(BUILD)
	sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
	       -e '/^ *specify/,/endspecify/d' $< > $@

# Verilator inlines the bench's tasks into one process of about 60 MB of C++, which takes
# half an hour to optimise. The run is short, so nothing is optimised.
$(BUILD)/obj/bench: tb/kayes_topn_tb.sv $(RTL) $(MODELS)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL -DAPPLY_PROBE --x-initial unique --x-assign unique \
	  --output-groups $(THREADS) --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0' \
	  --top-module kayes_topn_tb -Mdir $(BUILD)/obj -o bench $(MODELS) $(RTL) tb/kayes_topn_tb.sv
