# sky130 reference synthesis and the two port checks, included by the root Makefile

PORT_DIR        := build/sky130
PORT_PYTHON     ?= python3
PORT_THREADS    ?= 3
PORT_IHP_RTL    := $(shell $(PORT_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ete_top.json"))["files"]))')
PORT_SKY130_RTL := $(subst rtl/ihp/,rtl/sky130/,$(PORT_IHP_RTL))
PORT_KITS       := sky130 ihp
PORT_PARTS      := wrappers slice top
PORT_NETLISTS   := $(foreach kit,$(PORT_KITS),$(PORT_DIR)/ete_top_$(kit).v)
PORT_ENV        := TMPDIR=/tmp
SKY130_CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
IHP_CELLS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

.PHONY: sky130-synth port-equiv port-equiv-bad port-sim port-map

# Synthesis
# One netlist per kit and part (wrappers, ete_slice, ete_top with the slice as a black box), joined per kit.
port_kit = $(word 1,$(subst _, ,$(1)))
port_part = $(word 2,$(subst _, ,$(1)))

$(PORT_DIR)/synth/%.v: flow/sky130/synth.tcl $(PORT_IHP_RTL) $(PORT_SKY130_RTL)
	mkdir -p $(@D)
	$(PORT_ENV) PORT_KIT=$(call port_kit,$*) PORT_PART=$(call port_part,$*) PORT_OUT=$(PORT_DIR)/synth/$* \
	  PORT_FILES="$(if $(filter sky130,$(call port_kit,$*)),$(PORT_SKY130_RTL),$(PORT_IHP_RTL))" \
	  yosys -c flow/sky130/synth.tcl > $(PORT_DIR)/synth/$*.log 2>&1 || (tail -20 $(PORT_DIR)/synth/$*.log; exit 1)

PORT_PART_NETLISTS := $(foreach kit,$(PORT_KITS),$(foreach part,$(PORT_PARTS),$(PORT_DIR)/synth/$(kit)_$(part).v))
.SECONDARY: $(PORT_PART_NETLISTS) $(foreach kit,$(PORT_KITS),$(PORT_DIR)/sim/$(kit)/bench) $(foreach kit,$(PORT_KITS),$(foreach part,slice top,$(PORT_DIR)/equiv/$(kit)_$(part).aig))

$(PORT_DIR)/ete_top_%.v: $(foreach part,$(PORT_PARTS),$(PORT_DIR)/synth/%_$(part).v)
	cat $^ > $@

PORT_LIBERTY_sky130 := $(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                       $(SKY130_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PORT_LIBERTY_ihp := $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(IHP_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

$(PORT_DIR)/cells_%.txt: $(PORT_DIR)/ete_top_%.v
	$(PORT_ENV) yosys -q -p "read_liberty -lib $(PORT_LIBERTY_$*); read_verilog $<; hierarchy -top ete_top; \
	  tee -q -o $@ stat $(foreach lib,$(PORT_LIBERTY_$*),-liberty $(lib))"

$(PORT_DIR)/timing.log: $(PORT_DIR)/ete_top_sky130.v sdc/sky130/ete_top_func.sdc flow/sky130/timing.tcl
	PORT_NETLIST=$< PORT_SDC=sdc/sky130/ete_top_func.sdc \
	  openroad -exit -no_splash -threads $(PORT_THREADS) flow/sky130/timing.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -E '^(before sizing|after sizing|worst slack|tns)' $@

sky130-synth: $(PORT_NETLISTS) $(foreach kit,$(PORT_KITS),$(PORT_DIR)/cells_$(kit).txt) $(PORT_DIR)/timing.log
	$(PORT_PYTHON) scripts/port_cells.py $(foreach kit,$(PORT_KITS),$(PORT_DIR)/cells_$(kit).txt)

# Equivalence
# Each part is proved on its own: ete_slice with the wrappers cut out, ete_top with the wrappers and the four
# slices cut out. dsec must say the networks are equivalent; a counterexample, an undecided result or a
# time-out fails.
PORT_DSEC_SECONDS ?= 900

# The cut-out parts are read as boxes, so every part's netlist is built first
$(PORT_DIR)/equiv/%.aig: $(PORT_DIR)/synth/%.v flow/sky130/equiv.tcl $(PORT_PART_NETLISTS)
	mkdir -p $(@D)
	$(PORT_ENV) PORT_KIT=$(call port_kit,$*) PORT_TOP=$(if $(filter slice,$(call port_part,$*)),ete_slice,ete_top) \
	  PORT_BOXES="$(PORT_DIR)/synth/$(call port_kit,$*)_wrappers.v \
	  $(if $(filter top,$(call port_part,$*)),$(PORT_DIR)/synth/$(call port_kit,$*)_slice.v)" \
	  PORT_NETLIST=$< PORT_OUT=$@ yosys -c flow/sky130/equiv.tcl > $(PORT_DIR)/equiv/$*.log 2>&1 \
	  || (tail -20 $(PORT_DIR)/equiv/$*.log; exit 1)

$(PORT_DIR)/equiv/%.dsec: $(PORT_DIR)/equiv/sky130_%.aig $(PORT_DIR)/equiv/ihp_%.aig
	cd $(@D) && $(PORT_ENV) timeout $(PORT_DSEC_SECONDS) yosys-abc -c "dsec -v -r -m sky130_$*.aig ihp_$*.aig" > $*.dsec.log 2>&1; \
	  status=$$?; tail -3 $*.dsec.log; \
	  [ $$status -eq 0 ] && grep -q '^Networks are equivalent' $*.dsec.log && mv $*.dsec.log $*.dsec

port-equiv: $(PORT_DIR)/equiv/slice.dsec $(PORT_DIR)/equiv/top.dsec $(PORT_NETLISTS)
	$(PORT_PYTHON) scripts/port_clocks.py $(PORT_DIR)/ete_top_sky130.v $(PORT_DIR)/ete_top_ihp.v
	tests/cases/port_equiv_bad/run.sh

port-equiv-bad: $(PORT_DIR)/synth/sky130_wrappers.v $(PORT_DIR)/synth/sky130_slice.v $(PORT_DIR)/equiv/ihp_slice.aig
	tests/cases/port_equiv_bad/run.sh

# Netlist simulation
# Both netlists run the testbench's sustained workload without delays, at the same clock period. The monitor
# bound into ete_top prints each accepted beat with its cycle, and the two streams must match line for line.
# The cells come from their Liberty functions, with flops on nonblocking assignments, because both kits'
# Verilog cell models failed the workload in Verilator on netlists that the proof had matched. The clock gates
# have no Liberty function and take small models of their own, as does port 0 of the sky130 SRAM.
PORT_BENCH   := model/ete_model.sv tb/ete_tb_pkg.sv tb/ete_tb.sv
PORT_MONITOR := flow/sky130/port_monitor.sv
PORT_KIT_sky130 := $(PORT_DIR)/sim/cells_sky130.v flow/sky130/clock_gate_models.v flow/sky130/sky130_sram_model.v
PORT_KIT_ihp := $(PORT_DIR)/sim/cells_ihp.v flow/sky130/clock_gate_models.v \
                $(IHP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(IHP_SRAM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
PORT_RUN     := +verilator+seed+1 +test=workload +period_ns=8.695

$(PORT_DIR)/sim/cells_%.v:
	mkdir -p $(@D)
	$(PORT_ENV) yosys -q -p "read_liberty -ignore_miss_func $(word 1,$(PORT_LIBERTY_$*)); write_verilog -noattr $@"

$(PORT_DIR)/sim/%/bench: $(PORT_DIR)/ete_top_%.v $(PORT_BENCH) tb/ete_tb_tests.svh $(PORT_MONITOR) $(PORT_KIT_sky130) $(PORT_KIT_ihp)
	mkdir -p $(@D)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module ete_tb \
	  -Itb --Mdir $(@D)/obj -o ../bench -j $(PORT_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  $(PORT_KIT_$*) $< $(PORT_BENCH) $(PORT_MONITOR) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

$(PORT_DIR)/sim/%/workload.log: $(PORT_DIR)/sim/%/bench
	./$< $(PORT_RUN) > $@ 2>&1; tail -3 $@

port-sim: $(foreach kit,$(PORT_KITS),$(PORT_DIR)/sim/$(kit)/workload.log)
	$(PORT_PYTHON) scripts/port_compare.py $^

# Instance map
port-map: $(PORT_NETLISTS)
	$(PORT_PYTHON) scripts/port_map.py $(PORT_DIR)/ete_top_sky130.v $(PORT_DIR)/ete_top_ihp.v > doc/port_map.rst
