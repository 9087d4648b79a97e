# Heap unit bench and synthesis check, run from the repository root:
#   make -f tb/unit/heap.mk          Verilator, full run
#   make -f tb/unit/heap.mk icarus   Icarus, short four-state run
#   make -f tb/unit/heap.mk synth    Yosys, latch check and cell count

BUILD   := build/heap
SEED    ?= 1
THREADS ?= 3
KIT     := $(FLOW_HOME)/platforms/asap7

RTL := rtl/heap_compare.sv \
       rtl/heap_smallest.sv \
       rtl/heap_stage.sv \
       rtl/sram_64x256.sv \
       rtl/sram_256x128.sv \
       rtl/clock_gate.sv \
       rtl/heap_sram_level.sv \
       rtl/heap_pipeline.sv

# The kit's fakeram_256x128 model ORs each write into the old word. The bench uses a copy
# in which a write replaces the word, and without the timing checks that Icarus rejects.
MODELS := tb/models/fakeram7_64x256.sv \
          $(BUILD)/fakeram_256x128.v \
          $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: verilator icarus synth

verilator: $(BUILD)/obj/heap_tb
	$(BUILD)/obj/heap_tb +seed=$(SEED)

icarus: $(BUILD)/heap_tb.vvp
	vvp -n $(BUILD)/heap_tb.vvp +seed=$(SEED) +short

synth: $(BUILD)/synth.ys
	yosys -q -l $(BUILD)/synth.log $(BUILD)/synth.ys
	tail -n 60 $(BUILD)/synth_stat.txt

$(BUILD)/fakeram_256x128.v: $(KIT)/verilog/fakeram_256x128.v
	mkdir -p $(BUILD)
	sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
	       -e '/^ *specify/,/endspecify/d' $< > $@

$(BUILD)/obj/heap_tb: tb/unit/heap_tb.sv $(RTL) $(MODELS)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module heap_tb -Mdir $(BUILD)/obj -o heap_tb tb/unit/heap_tb.sv $(RTL) $(MODELS)

$(BUILD)/heap_tb.vvp: tb/unit/heap_tb.sv $(RTL) $(MODELS)
	iverilog -g2012 -gno-specify -s heap_tb -o $@ tb/unit/heap_tb.sv $(RTL) $(MODELS)

# Macros and the clock gate cell are black boxes. The mapping uses the RVT cells at SS with
# the platform's excluded cells, as a first count.
LIB     := $(KIT)/lib/NLDM
LIBS    := $(LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
           $(LIB)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
           $(LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
           $(LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SEQ_LIB := $(LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EXCLUDE := -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*

$(BUILD)/synth.ys: $(RTL) $(BUILD)/fakeram_256x128.v tb/unit/heap.mk
	mkdir -p $(BUILD)
	printf '%s\n' \
	  'read_liberty -lib $(SEQ_LIB)' \
	  'read_verilog -lib $(KIT)/verilog/fakeram7_64x256.sv $(BUILD)/fakeram_256x128.v' \
	  'read_slang $(RTL) --top heap_pipeline' \
	  'synth -top heap_pipeline -flatten' \
	  'select -assert-none t:$$dlatch t:$$_DLATCH_*' \
	  'tee -q -o $(BUILD)/synth_generic.txt stat' \
	  'dfflibmap -liberty $(SEQ_LIB) $(EXCLUDE)' \
	  'abc -D 937 $(addprefix -liberty ,$(LIBS) $(SEQ_LIB)) $(EXCLUDE)' \
	  'opt_clean -purge' \
	  'tee -q -o $(BUILD)/synth_stat.txt stat' > $@
