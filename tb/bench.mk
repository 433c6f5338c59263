# Testbench runs in Verilator

BENCH_DIR ?= build/bench
BENCH_PYTHON ?= python3
BENCH_PERIOD_NS ?= 0.889
BENCH_BIN := $(BENCH_DIR)/obj/dpd_top_tb
BENCH_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

# RTL in the order of the design file, then the SRAM models
BENCH_RTL ?= $(shell $(BENCH_PYTHON) -c "import json; print(' '.join(json.load(open('designs/dpd_top.json'))['files']))")
BENCH_MODELS := rtl/models/fakeram7_64x256.sv $(BENCH_KIT_VERILOG)/fakeram_256x64.v
BENCH_TB := tb/dpd_tb_if.sv tb/dpd_tb_pkg.sv tb/dpd_tb_host.sv tb/dpd_top_tb.sv
BENCH_ICG := $(BENCH_DIR)/icg_cell.v

# The gate bench binds the clock gate check into every tile, which the design's own bench may
# not do, so it is a bench of its own with fewer runs.
BENCH_GATE_DIR := $(BENCH_DIR)/gates
BENCH_GATE_BIN := $(BENCH_GATE_DIR)/obj/dpd_top_tb
BENCH_GATE_TB := tb/dpd_tb_gate.sv

# one line of plusargs for each run
define BENCH_RUNS
+test=workload
+test=banks
+test=kernels
+test=startstop
+test=triggers
+test=registers
+test=arith
+test=resets +seed=1
+test=resets +seed=2
+test=random +seed=1
+test=random +seed=2
+test=random +seed=3
endef
export BENCH_RUNS

define BENCH_GATE_RUNS
+test=workload +gates
+test=kernels +gates
+test=startstop +gates
+test=resets +seed=1 +gates
endef
export BENCH_GATE_RUNS

.PHONY: bench bench-build bench-run bench-gates bench-gates-build

# Copy the kit's clock gate under the name the RTL uses. The specify block goes
# because Verilator ignores it and would leave the delayed_ nets undriven.
$(BENCH_ICG): $(BENCH_KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(BENCH_DIR)
	awk '/^primitive altos_latch \(/ {keep = 1} keep {print} /^endprimitive/ && keep {exit}' $< > $@
	sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $< | \
	  sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e 's/delayed_\(ENA\|SE\|CLK\)/\1/g' \
	      -e '/specify/,/endspecify/d' >> $@

bench-build: $(BENCH_ICG)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --threads 1 -j 4 --top-module dpd_top_tb -Mdir $(BENCH_DIR)/obj -o dpd_top_tb \
	  $(BENCH_ICG) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

bench-gates-build: $(BENCH_ICG)
	mkdir -p $(BENCH_GATE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --threads 1 -j 4 --top-module dpd_top_tb -Mdir $(BENCH_GATE_DIR)/obj -o dpd_top_tb \
	  $(BENCH_ICG) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_GATE_TB)

# Run one entry, for example: make bench-run RUN="+test=resets +seed=1 +trace"
bench-run:
	$(BENCH_BIN) $(RUN) +period_ns=$(BENCH_PERIOD_NS)

# Run each line of a run list against a program and tell how many failed
define BENCH_LOOP
	@printf '%s\n' "$$$(1)" > $(2)/runs.txt; \
	failed=0; \
	total=0; \
	while read -r args; do \
	  total=$$((total + 1)); \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(2)/$$name.log; \
	  echo "bench: $$name"; \
	  start=$$(date +%s.%N); \
	  $(3) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf 'PASS  %-22s %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-22s %6.2f s  %s\n' "$$name" "$$seconds" \
	      "$$(grep -v -e '^- ' -e '^BENCH FAIL' $$log | tail -n 1)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(2)/runs.txt; \
	echo "bench: $$failed of $$total runs failed"; \
	[ $$failed -eq 0 ]
endef

bench: bench-build
	$(call BENCH_LOOP,BENCH_RUNS,$(BENCH_DIR),$(BENCH_BIN))

bench-gates: bench-gates-build
	$(call BENCH_LOOP,BENCH_GATE_RUNS,$(BENCH_GATE_DIR),$(BENCH_GATE_BIN))
