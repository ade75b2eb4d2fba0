# Testbenches of ete_top and of ete_slice alone: build each with Verilator and run every run

BENCH_DIR     := build/bench
BENCH_JOBS    ?= 4
BENCH_PERIOD  ?= 8.695
BENCH_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_KIT     := $(BENCH_DIR)/sg13g2_stdcell.v $(BENCH_CELLS)/sg13g2_udp.v \
                 $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
BENCH_RTL     := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) \
                 $(wildcard rtl/ihp/*.sv)
BENCH_SOURCES := model/ete_model.sv tb/ete_tb_pkg.sv tb/ete_tb.sv
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench

# One run per entry, plusargs joined by commas
BENCH_RUNS := test=workload \
              test=latency \
              test=tables \
              test=corner \
              test=stalls \
              test=apb \
              test=random,seed=1 \
              test=random,seed=2 \
              test=reset_core,seed=3 \
              test=reset_apb,seed=4 \
              test=reset_both,seed=5 \
              test=resets,seed=6

# The slice alone, with membership answers later than the top gives them
SLICE_BENCH_DIR     := $(BENCH_DIR)/slice
SLICE_BENCH_RTL      = $(call design_files,ete_slice)
SLICE_BENCH_SOURCES := tb/slice/ete_slice_tb.sv
SLICE_BENCH_PROGRAM := $(SLICE_BENCH_DIR)/obj/slice_bench
SLICE_BENCH_RUNS    := test=alternate,latency=12 \
                       test=member,latency=16 \
                       test=random,seed=1 \
                       test=random,seed=2 \
                       test=alternate,latency=6 \
                       test=random,seed=3,latency=6

# The cell models take their data through the delayed_ nets of their timing checks, which Verilator leaves
# undriven, so a copy outside the repository ties each delayed_ net to its pin
$(BENCH_DIR)/sg13g2_stdcell.v: $(BENCH_CELLS)/sg13g2_stdcell.v
	mkdir -p $(BENCH_DIR)
	perl -pe 's/\bwire\s+((?:delayed_\w+\s*,?\s*)+);/join(" ", map { my $$n = $$_; (my $$p = $$n) =~ s{^delayed_}{}; "wire $$n = $$p;" } split(m{\s*,\s*}, $$1))/e' $< > $@

$(BENCH_PROGRAM): $(BENCH_SOURCES) tb/ete_tb_tests.svh $(BENCH_RTL) $(BENCH_DIR)/sg13g2_stdcell.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module ete_tb \
	  -I. -Irtl -Irtl/ihp --Mdir $(BENCH_DIR)/obj -o bench -j $(BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  $(BENCH_KIT) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

$(SLICE_BENCH_PROGRAM): $(SLICE_BENCH_SOURCES) $(SLICE_BENCH_RTL) $(BENCH_DIR)/sg13g2_stdcell.v
	mkdir -p $(SLICE_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module ete_slice_tb \
	  -I. -Irtl -Irtl/ihp --Mdir $(SLICE_BENCH_DIR)/obj -o slice_bench -j $(BENCH_JOBS) \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  $(BENCH_KIT) $(SLICE_BENCH_RTL) $(SLICE_BENCH_SOURCES) > $(SLICE_BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(SLICE_BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-build bench-slice
bench-build: $(BENCH_PROGRAM) $(SLICE_BENCH_PROGRAM)

# Every run is made, and the target fails when any run does not end with BENCH PASS
slice_bench_loop = for run in $(SLICE_BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(SLICE_BENCH_DIR)/run.$$run.log; \
	  ./$(SLICE_BENCH_PROGRAM) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^$$' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "pass  slice $$run"; \
	  else \
	    echo "FAIL  slice $$run: $$(grep -m1 'ERROR' $$log)"; failed=1; \
	  fi; \
	done

bench: $(BENCH_PROGRAM) $(SLICE_BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '+' '_'); \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  ./$(BENCH_PROGRAM) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^$$' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run: $$(grep -m1 'ERROR' $$log)"; failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log | sed 's/^/      /'; \
	done; \
	$(slice_bench_loop); \
	exit $$failed

# The slice's runs alone; their names in the listing start with "slice"
bench-slice: $(SLICE_BENCH_PROGRAM)
	@failed=0; \
	$(slice_bench_loop); \
	exit $$failed
